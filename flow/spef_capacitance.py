"""Total wire capacitance of each corner's SPEF, as sign-off counts it, against its report of the same layout."""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# sign-off's capacitance factor of each RC corner against its one extraction
FACTORS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def total_pf(path):
    unit = None
    total = 0.0
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                match = re.match(r"\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$", line)
                if not match:
                    sys.exit(f"spef_capacitance: {path}: unreadable unit line {line.strip()}")
                unit = float(match.group(1)) * (1.0 if match.group(2) == "PF" else 1e-3)
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if unit is None or not nets:
        sys.exit(f"spef_capacitance: {path}: no *C_UNIT or no *D_NET")
    return total * unit, nets, unit


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--spef", action="append", required=True, metavar="CORNER=PATH")
parser.add_argument("--report", type=Path, help="sign-off report.json of the same layout")
parser.add_argument("--def", dest="layout", type=Path, help="the DEF that the SPEFs were extracted from")
parser.add_argument("--tolerance", type=float, default=0.001, help="largest relative difference from the report")
parser.add_argument("--label", default="")
args = parser.parse_args()

spefs = {}
for item in args.spef:
    corner, _, path = item.partition("=")
    if corner not in FACTORS or not path:
        sys.exit(f"spef_capacitance: --spef wants CORNER=PATH with a corner of {', '.join(FACTORS)}: {item}")
    spefs[corner] = Path(path)
if "typ" not in spefs:
    sys.exit("spef_capacitance: the typical corner's SPEF is needed for the ratios")

figures = {}
failures = []
if args.report:
    if not args.layout:
        sys.exit("spef_capacitance: --report needs --def")
    report = json.loads(args.report.read_text())
    judged = set(report.get("inputs", {}).values())
    if sha256(args.layout) not in judged:
        failures.append(f"{args.report} did not judge {args.layout} (no input with its SHA-256), so the figures are of "
                        "another layout")
    for name, value in report.get("figures", {}).items():
        match = re.fullmatch(r"wire_capacitance_([a-z]+)_\S+_pf", name)
        if match:
            figures[match.group(1)] = float(value)

totals = {corner: total_pf(path) for corner, path in spefs.items()}
typical = totals["typ"][0]
lines = [f"wire capacitance of each corner's SPEF{' (' + args.label + ')' if args.label else ''}, pF, "
         f"sum of *D_NET totals times *C_UNIT"
         + (f", against {args.report}, at most {100 * args.tolerance:.2f}% apart" if args.report else "")]
for corner, (total, nets, unit) in totals.items():
    ratio = total / typical
    text = f"{corner:5} {total:10.4f} pF in {nets} nets (C_UNIT {unit:g} pF), {ratio:.4f} times typical"
    ok = abs(ratio - FACTORS[corner]) <= args.tolerance * FACTORS[corner]
    if not ok:
        failures.append(f"{corner}: {ratio:.4f} times the typical capacitance, sign-off's factor is {FACTORS[corner]}")
    if args.report:
        if corner not in figures:
            failures.append(f"{corner}: {args.report} has no wire_capacitance figure for it")
        else:
            difference = total / figures[corner] - 1
            text += f"; sign-off {figures[corner]:.4f} pF, {100 * difference:+.3f}%"
            if abs(difference) > args.tolerance:
                failures.append(f"{corner}: {total:.4f} pF against sign-off's {figures[corner]:.4f} pF, "
                                f"{100 * difference:+.3f}%")
    lines.append(text)
for failure in failures:
    lines.append(f"FAIL {failure}")
lines.append(f"spef_capacitance: {'FAIL' if failures else 'PASS'}, {len(totals)} corners, {len(failures)} failures")
print("\n".join(lines))
sys.exit(1 if failures else 0)
