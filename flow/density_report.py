import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
DENSITY_LINE = re.compile(
    r"\s(\w+)\s+Density % =\s*([0-9.]+)%\s*(?:\[(?:Min = ([0-9.]+)%)?,?\s*(?:Max = ([0-9.]+)%)?\])?\s*$")
RULE_LINE = re.compile(r"Executing rule (\S+)\s*$")
RATIO_TEXT = re.compile(r"ratio_percent\s*:\s*([0-9.]+)")
LIMIT_TEXT = re.compile(r"limit_percent\s*:\s*([0-9.]+) \((min|max)\)")


def fail(message):
    print(f"density: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--run-dir", required=True)
parser.add_argument("--status", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the kit's run ends with 0 when clean and 1 when a rule fails; anything else is a crash or time-out
if args.status not in (0, 1):
    fail(f"the density run ended with status {args.status}")
text = Path(args.log).read_text(errors="replace")
if "Completed running Density checks" not in text or "Total DRC Run time" not in text:
    fail(f"the density run did not complete, see {args.log}")

# figures of the deck's closing report
densities = {}
for line in text.splitlines():
    match = DENSITY_LINE.search(line)
    if match:
        name, value, low, high = match.groups()
        densities[name] = (float(value), low and float(low), high and float(high))
missing = [layer for layer in LAYERS if layer not in densities]
if missing:
    fail(f"no density figure for {', '.join(missing)} in {args.log}")

rules = [match.group(1) for match in map(RULE_LINE.search, text.splitlines()) if match]
if not rules:
    fail(f"no rule was run, see {args.log}")

# markers by rule, with the worst window of each local rule
reports = sorted(Path(args.run_dir).glob("*density*.lyrdb"))
if len(reports) != 1:
    fail(f"expected one density report in {args.run_dir}, found {len(reports)}")
markers = {}
for item in ElementTree.parse(reports[0]).getroot().iter("item"):
    rule = (item.findtext("category") or "").strip("'\"")
    values = " ".join(value.text or "" for value in item.iter("value"))
    ratio = RATIO_TEXT.search(values)
    limit = LIMIT_TEXT.search(values)
    entry = markers.setdefault(rule, {"count": 0, "ratios": [], "limit": None})
    entry["count"] += 1
    if ratio:
        entry["ratios"].append(float(ratio.group(1)))
    if limit:
        entry["limit"] = (float(limit.group(1)), limit.group(2))
unknown = sorted(set(markers) - set(rules))
if unknown:
    fail(f"markers of rules the log does not name: {', '.join(unknown)}")

lines = []
for layer in LAYERS:
    value, low, high = densities[layer]
    limits = " ".join(part for part in [f"min {low:.2f}%" if low else "", f"max {high:.2f}%" if high else ""] if part)
    lines.append(f"layer {layer}: {value:.2f}% ({limits or 'no limit'})")
failed = 0
for rule in rules:
    entry = markers.get(rule)
    if not entry:
        lines.append(f"rule {rule}: pass")
        continue
    failed += 1
    detail = f"{entry['count']} marker{'s' if entry['count'] > 1 else ''}"
    if entry["ratios"] and entry["limit"]:
        limit, mode = entry["limit"]
        worst = min(entry["ratios"]) if mode == "min" else max(entry["ratios"])
        detail += f", worst {worst:.2f}% against {mode} {limit:.2f}%"
    lines.append(f"rule {rule}: fail, {detail}")
lines.append(f"density: {len(LAYERS)} layer figures read, {len(rules)} rules run, {failed} failed")
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
