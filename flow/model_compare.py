"""Compare the Liberty model's port figures with the flat netlist's, corner by corner."""
import argparse
import csv
import re
import sys

GROUPS = {
    "adc": lambda name: name.startswith("adc_"),
    "map": lambda name: name.startswith("map_"),
    "ahb": lambda name: name.startswith("h") and name != "hclk",
    "irq": lambda name: name == "irq",
}
FIGURES = {"input": ("setup", "hold"), "output": ("out_max", "out_min")}
# the worst of each figure for the integration, the earliest for a minimum output delay
WORST = {"setup": max, "hold": max, "out_max": max, "out_min": min}
# sign of a difference (model less flat) that makes the model pessimistic
PESSIMISM = {"setup": 1, "hold": 1, "out_max": 1, "out_min": -1}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--dir", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--pessimism", type=float, required=True)
parser.add_argument("--optimism", type=float, required=True)
parser.add_argument("--label", default="")
args = parser.parse_args()
failures = []


def expected_figures(netlist):
    """(port, figure) of every bit of the four port groups, from the module header."""
    header = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;\s*$")
    found = {}
    with open(netlist) as lines:
        for line in lines:
            match = header.match(line)
            if not match:
                if found and line.strip().startswith("wire"):
                    break
                continue
            direction, high, low, name = match.groups()
            group = next((group for group, test in GROUPS.items() if test(name)), None)
            if group is None:
                continue
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                for figure in FIGURES[direction]:
                    found[(bit, figure)] = group
    return found


def read_figures(path):
    figures = {}
    try:
        with open(path) as table:
            for row in csv.DictReader(table):
                key = (row["port"], row["figure"])
                if row["ns"] == "none":
                    figures[key] = None
                    continue
                try:
                    figures[key] = float(row["ns"])
                except (TypeError, ValueError):
                    failures.append(f"{path}: unreadable figure {row}")
    except OSError as error:
        failures.append(f"{path}: {error}")
    return figures


expected = expected_figures(args.netlist)
if not expected:
    sys.exit(f"model_compare: no ports of the four groups in {args.netlist}")

summary = []
ports = []
untimed = set()
for corner in args.corners:
    flat = read_figures(f"{args.dir}/flat_{corner}.csv")
    model = read_figures(f"{args.dir}/model_{corner}.csv")
    for view, figures in (("flat", flat), ("model", model)):
        for key in sorted(set(expected) - set(figures)):
            failures.append(f"{corner} {view}: no figure for {key[0]} {key[1]}")
        for key in sorted(set(figures) - set(expected)):
            failures.append(f"{corner} {view}: figure for unknown port {key[0]} {key[1]}")

    # a port that one view times and the other does not is a failure
    rows = {}
    for key, group in sorted(expected.items()):
        if key not in flat or key not in model:
            continue
        if flat[key] is None and model[key] is None:
            untimed.add(key)
            continue
        if flat[key] is None or model[key] is None:
            failures.append(f"{corner}: {key[0]} {key[1]} is timed in one view only")
            continue
        difference = model[key] - flat[key]
        ports.append([corner, group, key[0], key[1], f"{flat[key]:.4f}", f"{model[key]:.4f}", f"{difference:+.4f}"])
        rows.setdefault((group, key[1]), []).append((key[0], flat[key], model[key], difference))
        pessimism = PESSIMISM[key[1]] * difference
        if pessimism > args.pessimism or -pessimism > args.optimism:
            side, limit = ("pessimistic", args.pessimism) if pessimism > 0 else ("optimistic", args.optimism)
            failures.append(f"{corner}: {key[0]} {key[1]} model {model[key]:.4f} flat {flat[key]:.4f} ns, "
                            f"difference {difference:+.4f}, {side} beyond {limit:.3f} ns")

    for group in GROUPS:
        for figure in ("setup", "hold", "out_max", "out_min"):
            if (group, figure) not in rows:
                continue
            entries = rows[(group, figure)]
            worst = WORST[figure]
            worst_flat = worst(entry[1] for entry in entries)
            worst_model = worst(entry[2] for entry in entries)
            largest = max(entries, key=lambda entry: abs(entry[3]))
            summary.append([corner, group, figure, len(entries), f"{worst_flat:.3f}", f"{worst_model:.3f}",
                            f"{worst_model - worst_flat:+.3f}", f"{largest[3]:+.3f}", largest[0]])

with open(f"{args.dir}/compare.csv", "w", newline="") as output:
    writer = csv.writer(output)
    writer.writerow(["corner", "group", "figure", "ports", "flat_ns", "model_ns", "worst_difference_ns",
                     "largest_port_difference_ns", "port"])
    writer.writerows(summary)
with open(f"{args.dir}/ports.csv", "w", newline="") as output:
    writer = csv.writer(output)
    writer.writerow(["corner", "group", "port", "figure", "flat_ns", "model_ns", "difference_ns"])
    writer.writerows(ports)

heading = ["corner", "group", "figure", "ports", "flat", "model", "worst diff", "largest diff", "at port"]
widths = [max(len(str(row[column])) for row in summary + [heading]) for column in range(len(heading))]
lines = [f"model against flat netlist{' (' + args.label + ')' if args.label else ''}, ns, difference model "
         f"less flat, at most {args.pessimism:.3f} pessimistic and {args.optimism:.3f} optimistic"]
lines.append("  ".join(text.ljust(width) for text, width in zip(heading, widths)))
for row in summary:
    lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
for port, figure in sorted(untimed):
    lines.append(f"untimed in both views: {port} {figure}")
if ports:
    signed = [PESSIMISM[row[3]] * float(row[6]) for row in ports]
    lines.append(f"most pessimistic port: {max(signed):+.4f} ns, most optimistic port: {-min(signed):+.4f} ns")
for failure in failures:
    lines.append(f"FAIL {failure}")
lines.append(f"model_compare: {'FAIL' if failures else 'PASS'}, {len(ports)} figures, {len(failures)} failures")
with open(f"{args.dir}/compare.txt", "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
