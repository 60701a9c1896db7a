#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

# planned size of each level, by revision
PLANNED = {"base": 30000, "mitigation": 32500, "dual-base": 30000, "dual-mitigation": 32500}
STANDARD_CELL = re.compile(r"sg13g2_\w+$")
CLOCK_GATE = "sg13g2_slgcp_1"

MODULE_LINE = re.compile(r"=== (\S+) ===$")
PORT_LINE = re.compile(r"(\d+)\s+- (ports|port bits)$")
TOTAL_LINE = re.compile(r"(\d+)\s+([0-9.]+) cells$")
CELL_LINE = re.compile(r"(\d+)\s+([0-9.]+)\s+(\w+)$")
CHIP_AREA_LINE = re.compile(r"Chip area for module '\\?(\S+)': ([0-9.]+)$")
SEQUENTIAL_LINE = re.compile(r"of which used for sequential elements: [0-9.]+ \([0-9.]+%\)$")
INSTANCE_LINE = re.compile(r"^  (\w+) \\?(\S+)\s+\($")
GATED = re.compile(r"behind the clock gate (\S+)$")


class ReportError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


# cell report: every line must parse, and the sums must agree with the totals
def read_cells(path):
    modules, total, chip_area = [], None, None
    cells = {}
    for number, raw in enumerate(read(path).splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if match := MODULE_LINE.match(line):
            modules.append(match.group(1))
        elif PORT_LINE.match(line) or SEQUENTIAL_LINE.match(line):
            pass
        elif match := TOTAL_LINE.match(line):
            total = (int(match.group(1)), float(match.group(2)))
        elif match := CELL_LINE.match(line):
            name = match.group(3)
            if name in cells:
                raise ReportError(f"{path}:{number}: {name} is listed twice")
            cells[name] = (int(match.group(1)), float(match.group(2)))
        elif match := CHIP_AREA_LINE.match(line):
            chip_area = float(match.group(2))
        else:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    if len(modules) != 1:
        raise ReportError(f"{path}: expected the report of one flat module, found {len(modules)}")
    if total is None or chip_area is None or not cells:
        raise ReportError(f"{path}: no total, chip area or cell lines")
    count = sum(number for number, _ in cells.values())
    area = sum(area for _, area in cells.values())
    if count != total[0]:
        raise ReportError(f"{path}: the cell lines add up to {count}, the total says {total[0]}")
    if abs(area - total[1]) > 0.001 * len(cells) or abs(chip_area - total[1]) > 0.01:
        raise ReportError(f"{path}: the cell areas add up to {area:.3f}, the totals say {total[1]:.3f} and {chip_area:.3f}")
    return cells


# netlist: one flat module, with its instances by cell
def read_netlist(path):
    text = read(path)
    if len(re.findall(r"^module ", text, re.M)) != 1 or len(re.findall(r"^endmodule", text, re.M)) != 1:
        raise ReportError(f"{path}: expected one flat module")
    instances = {}
    for line in text.splitlines():
        if match := INSTANCE_LINE.match(line):
            if match.group(2) in instances:
                raise ReportError(f"{path}: instance {match.group(2)} is written twice")
            instances[match.group(2)] = match.group(1)
    if not instances:
        raise ReportError(f"{path}: no instance found")
    return instances


# register record: kept registers with the gate in front of each
def read_registers(path, instances):
    kept = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        source, fate, instance, _, _, detail = fields
        if fate == "removed":
            continue
        if fate != "kept":
            raise ReportError(f"{path}:{number}: unknown fate '{fate}' of {source}")
        if instance not in instances:
            raise ReportError(f"{path}:{number}: register {instance} is not in the netlist")
        gate = None
        if detail != "-":
            match = GATED.match(detail)
            if not match:
                raise ReportError(f"{path}:{number}: unparsed detail '{detail}'")
            gate = match.group(1)
            if instances.get(gate) != CLOCK_GATE:
                raise ReportError(f"{path}:{number}: {gate} in front of {instance} is no {CLOCK_GATE} of the netlist")
        kept[instance] = gate
    if not kept:
        raise ReportError(f"{path}: no kept register")
    return kept


def count_level(name, folder):
    folder = Path(folder)
    cells = read_cells(folder / "cells.rpt")
    instances = read_netlist(folder / "rce.v")
    registers = read_registers(folder / "registers.tsv", instances)

    by_cell = collections.Counter(instances.values())
    listed = {cell: number for cell, (number, _) in cells.items()}
    if by_cell != listed:
        differing = sorted(cell for cell in set(by_cell) | set(listed) if by_cell[cell] != listed.get(cell, 0))
        raise ReportError(f"{folder}: the netlist and cells.rpt disagree on {', '.join(differing[:5])}")

    # every instance of a register's cell must be in the record
    register_cells = {instances[instance] for instance in registers}
    if CLOCK_GATE in register_cells:
        raise ReportError(f"{folder}: a clock gate is recorded as a register")
    flops = sum(by_cell[cell] for cell in register_cells)
    if flops != len(registers):
        raise ReportError(f"{folder}: {flops} instances of register cells, {len(registers)} kept registers recorded")

    standard = [cell for cell in cells if STANDARD_CELL.match(cell)]
    return {
        "level": name,
        "cells": sum(number for number, _ in cells.values()),
        "macros": sum(number for cell, (number, _) in cells.items() if cell not in standard),
        "registers": len(registers),
        "gates": by_cell[CLOCK_GATE],
        "gated": sum(1 for gate in registers.values() if gate),
        "area": sum(cells[cell][1] for cell in standard),
        "planned": PLANNED[name],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = []
    try:
        for name, folder in args.level:
            if name not in PLANNED:
                raise ReportError(f"no planned size for level {name}")
            rows.append(count_level(name, folder))
    except ReportError as error:
        print(f"synth-counts: {error}")
        return 1

    header = ["level", "cells", "macros", "registers", "clock gates", "gated flops", "cell area um2", "planned",
              "distance"]
    table = [header]
    for row in rows:
        table.append([row["level"], f"{row['cells']:,}", f"{row['macros']}", f"{row['registers']:,}",
                      f"{row['gates']}", f"{row['gated']:,}", f"{row['area']:,.1f}", f"{row['planned']:,}",
                      f"{row['cells'] - row['planned']:+,}"])
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                       for column, (cell, width) in enumerate(zip(line, widths))) for line in table]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
