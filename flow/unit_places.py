#!/usr/bin/env python3
"""Where each unit's registers stand in a placed or routed DEF.

Registers keep their hierarchical names through synthesis, so a unit is the
first part of a register's name (g_lane[0], u_issue, ...). For each unit the
script prints the number of named cells, their mean place and the box that
holds the middle 80% of them in x and in y, in core coordinates, and the
floorplan region that holds the mean.
"""
import argparse
import re
import sys
import tkinter
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_regions(config, variant):
    tcl = tkinter.Tcl()
    tcl.eval(f"set ::env(VARIANT) {variant}")
    tcl.eval(f"source {{{config}}}")
    items = tcl.splitlist(tcl.eval("set regions"))
    return {items[i]: [float(v) for v in tcl.splitlist(items[i + 1])] for i in range(0, len(items), 2)}


def read_units(path):
    units = None
    core = None
    places = defaultdict(list)
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW ") and units:
                words = line.split()
                x, y = int(words[3]) / units, int(words[4]) / units
                core = (x, y) if core is None else (min(core[0], x), min(core[1], y))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y = match.groups()
                name = name.replace("\\", "")
                if "." not in name or master.startswith(("sg13g2_fill", "sg13g2_decap")):
                    continue
                unit = name.split(".")[0]
                places[unit].append((int(x) / units, int(y) / units))
    if units is None or core is None:
        sys.exit(f"{path}: no UNITS or ROW lines")
    if not places:
        sys.exit(f"{path}: no placed cell with a hierarchical name")
    return core, places


def middle(values):
    values = sorted(values)
    return values[int(0.1 * (len(values) - 1))], values[int(0.9 * (len(values) - 1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--min-cells", type=int, default=20, help="leave out units with fewer named cells")
    arguments = parser.parse_args()
    regions = read_regions(arguments.config, arguments.variant)
    core, places = read_units(arguments.def_file)
    print(f"{'unit':16s} {'cells':>6s} {'mean x':>8s} {'mean y':>8s} {'x, middle 80%':>17s} {'y, middle 80%':>17s}  region of the mean")
    for unit in sorted(places, key=lambda name: -len(places[name])):
        points = [(x - core[0], y - core[1]) for x, y in places[unit]]
        if len(points) < arguments.min_cells:
            continue
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        x0, x1 = middle([x for x, _ in points])
        y0, y1 = middle([y for _, y in points])
        holder = [name for name, (bx0, by0, bx1, by1) in regions.items() if bx0 <= mean_x < bx1 and by0 <= mean_y < by1]
        print(f"{unit:16s} {len(points):6d} {mean_x:8.0f} {mean_y:8.0f} {x0:8.0f}-{x1:<8.0f} {y0:8.0f}-{y1:<8.0f}  "
              f"{', '.join(holder) or 'outside the listed regions'}")


if __name__ == "__main__":
    main()
