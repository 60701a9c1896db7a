import argparse
import csv
import json
import sys
from pathlib import Path

GROUPS = ["scan_gate", "scan_enable", "input", "output", "memory_read", "memory_write", "clock_gate", "reg2reg", "bus", "other"]
CHECKS = ["setup", "hold"]


def read_session(path, session):
    if not path.exists():
        sys.exit(f"path-groups: no table {path}")
    mode, corner = session.split("_")
    with path.open() as handle:
        rows = list(csv.DictReader(handle))
    found = {}
    for row in rows:
        if row["mode"] != mode or row["corner"] != corner:
            sys.exit(f"path-groups: {path} holds a row of {row['mode']} {row['corner']}")
        found[(row["check"], row["group"])] = row
    for check in CHECKS:
        for group in GROUPS + ["all"]:
            if (check, group) not in found:
                sys.exit(f"path-groups: {path} has no {check} row for {group}")
    return found


def signoff_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"path-groups: {path} has no figures")
    return figures


def find_figure(figures, check, mode, corner):
    prefix = f"{check}_slack_{mode}_{corner}_"
    keys = [key for key in figures if isinstance(key, str) and key.startswith(prefix) and key.endswith("_ns")]
    if len(keys) != 1:
        sys.exit(f"path-groups: sign-off report has {len(keys)} figures named {prefix}*_ns")
    value = figures[keys[0]]
    if not isinstance(value, (int, float)):
        sys.exit(f"path-groups: sign-off figure {keys[0]} is not a number")
    return keys[0], float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--signoff")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    tables = {session: read_session(args.dir / f"{session}.csv", session) for session in args.sessions}

    # all rows in one table
    with open(args.dir / f"{args.sessions[0]}.csv") as handle:
        columns = next(csv.reader(handle))
    with args.out.with_suffix(".csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        for session in args.sessions:
            for check in CHECKS:
                for group in GROUPS + ["all"]:
                    writer.writerow(tables[session][(check, group)])

    # worst slack in ns (endpoints) by group, one column for each mode and corner
    lines = []
    for check in CHECKS:
        lines.append(f"{check:<13}" + "".join(f"{session:>19}" for session in args.sessions))
        for group in GROUPS + ["all"]:
            cells = []
            for session in args.sessions:
                row = tables[session][(check, group)]
                worst = row["worst_ns"] or "-"
                cells.append(f"{worst:>10} ({row['endpoints'] or 0:>5})")
            lines.append(f"{group:<13}" + "".join(f"{cell:>19}" for cell in cells))
        lines.append("")

    # limiting path of each group
    for session in args.sessions:
        for check in CHECKS:
            for group in GROUPS:
                row = tables[session][(check, group)]
                if row["worst_ns"]:
                    lines.append(f"{session} {check} {group}: {row['worst_ns']} ns, {row['start']} -> {row['end']}, "
                                 f"{row['cause']}")
    lines.append("")

    if args.signoff:
        figures = signoff_figures(args.signoff)
        lines.append(f"worst over the groups against sign-off ({args.signoff}):")
        for session in args.sessions:
            mode, corner = session.split("_")
            for check in CHECKS:
                key, figure = find_figure(figures, check, mode, corner)
                ours = float(tables[session][(check, "all")]["worst_ns"])
                lines.append(f"  {session} {check}: {ours:.4f} ns, sign-off {figure:.6f} ns ({key}), "
                             f"difference {1000 * (ours - figure):+.1f} ps")
    else:
        lines.append("not compared with sign-off: no report given")

    text = "\n".join(lines) + "\n"
    args.out.with_suffix(".txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
