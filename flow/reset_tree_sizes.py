#!/usr/bin/env python3
"""Load limits and longest links of the core reset tree's buffers at a slew target.

Prints the table of the backend document's core reset tree section from the slow
corner's Liberty and the flow's signal wire RC.
"""
import argparse
import math
import re
import sys

CELLS = ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
LINK_LOADS = ["sg13g2_buf_8", "sg13g2_buf_16"]


def cell_text(liberty, name):
    match = re.search(r"cell \(\"?%s\"?\) \{" % re.escape(name), liberty)
    if not match:
        sys.exit(f"no cell {name} in the Liberty")
    depth = 0
    for index in range(match.end() - 1, len(liberty)):
        if liberty[index] == "{":
            depth += 1
        elif liberty[index] == "}":
            depth -= 1
            if depth == 0:
                return liberty[match.start():index]
    sys.exit(f"cell {name} is not closed")


def table(text, kind):
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                      text, re.S)
    if not match:
        sys.exit(f"no {kind} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        sys.exit(f"{kind} table does not match its indices")
    return slews, loads, rows


def lookup(grid, slew, load):
    slews, loads, rows = grid

    def place(index, value):
        for position in range(len(index) - 2):
            if value <= index[position + 1]:
                break
        else:
            position = len(index) - 2
        return position, (value - index[position]) / (index[position + 1] - index[position])

    row, row_part = place(slews, slew)
    column, column_part = place(loads, load)
    low = rows[row][column] * (1 - column_part) + rows[row][column + 1] * column_part
    high = rows[row + 1][column] * (1 - column_part) + rows[row + 1][column + 1] * column_part
    return low * (1 - row_part) + high * row_part


def pin_capacitance(text, pin):
    match = re.search(r"pin \(\"?%s\"?\) \{.*?\bcapacitance : ([0-9.eE+-]+);" % pin, text, re.S)
    if not match:
        sys.exit(f"no capacitance on pin {pin}")
    return float(match.group(1))


def wire_rc(path):
    text = open(path).read()
    match = re.search(r"set_wire_rc -signal -resistance ([0-9.eE+-]+) -capacitance ([0-9.eE+-]+)", text)
    if not match:
        sys.exit(f"no signal wire RC in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="slow corner's cell Liberty")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--slew", type=float, default=0.15, help="slew target in ns")
    arguments = parser.parse_args()

    liberty = open(arguments.liberty).read()
    resistance, capacitance = wire_rc(arguments.rc)
    texts = {cell: cell_text(liberty, cell) for cell in CELLS}
    grids = {cell: [table(texts[cell], kind) for kind in ("rise_transition", "fall_transition")] for cell in CELLS}
    inputs = {cell: pin_capacitance(texts[cell], "A") for cell in CELLS}

    def driver_slew(cell, load):
        return max(lookup(grid, arguments.slew, load) for grid in grids[cell])

    # slews run from 20 to 80% of the swing, ln 4 of an RC time constant
    def far_slew(cell, length, load):
        wire = math.log(4) * resistance * length * (capacitance * length / 2 + load)
        return math.hypot(driver_slew(cell, capacitance * length + load), wire)

    print(f"wire {resistance * 1000:.2f} ohm/um, {capacitance * 1000:.3f} fF/um; slew target {arguments.slew} ns")
    print("cell, input fF, load limit fF, " + ", ".join(f"longest link into {load} um" for load in LINK_LOADS))
    for cell in CELLS:
        limit = max((step / 1000 for step in range(1, 2000) if driver_slew(cell, step / 1000) <= arguments.slew),
                    default=0.0)
        links = []
        for load in LINK_LOADS:
            lengths = [length for length in range(10, 3000, 10) if far_slew(cell, length, inputs[load]) <= arguments.slew]
            links.append(max(lengths, default=0))
        print(f"{cell}, {inputs[cell] * 1000:.1f}, {limit * 1000:.0f}, " + ", ".join(str(length) for length in links))
    print(f"sg13g2_sdfrbpq_1 RESET_B, {pin_capacitance(cell_text(liberty, 'sg13g2_sdfrbpq_1'), 'RESET_B') * 1000:.1f}")


if __name__ == "__main__":
    main()
