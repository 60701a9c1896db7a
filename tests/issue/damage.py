import argparse
import sys
from pathlib import Path

COMPARE = "entry_write[l][k] && (((entry_address[l][k] ^ address{}) & keep_mask) == '0)"
LANE0 = COMPARE.format(0)
LANE1 = COMPARE.format(1)

DAMAGES = {
    # the sign-off draw's mutant 105
    "mutant105": [(LANE0, LANE0.replace("entry_write[l][k] && ", "entry_write[l][k] && !(l == 1 && k == 6) && "))],
    "lane0-out": [(text, text.replace("entry_write[l][k] && ", "entry_write[l][k] && l != 0 && ")) for text in (LANE0, LANE1)],
    "unmasked": [(text, text.replace(" & keep_mask", "")) for text in (LANE0, LANE1)],
}


def main():
    parser = argparse.ArgumentParser(description="write a damaged copy of rce_issue.sv")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    text = args.source.read_text()
    for old, new in DAMAGES[args.damage]:
        if text.count(old) != 1:
            sys.exit(f"damage.py: {args.damage}: '{old}' found {text.count(old)} times in {args.source}, not once")
        text = text.replace(old, new)
    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(text)


if __name__ == "__main__":
    main()
