#!/usr/bin/env python3
"""Fan-in cones of the registers whose inputs changed between two netlists.

Each register's next-state cone is traced back from its D pin through the
combinational cells to register outputs, macro outputs and ports. Registers
are matched by name. A register whose set of cone inputs differs between the
start netlist and the new one has a changed next state, and both of its cones
are printed, gate by gate, to write the metal-only patch from. Equal input
sets do not prove equal functions: the equivalence check of the patched
netlist does that.
"""

import argparse
import re
import sys
from collections import deque

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dfr|sdf|dlh|dll|lgcp|slgcp|dllr)")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    cells = {}
    assigns = []
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", text, re.M):
        assigns.append((match.group(1).strip(), match.group(2).strip()))
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name.lstrip("\\")] = (master, pins)
    return cells, assigns


def index(cells, assigns, directions):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "OUTPUT" and net:
                driver[net] = (name, pin)
    for left, right in assigns:
        driver.setdefault(left, ("assign", right))
    return driver


def cone(register, cells, driver, directions):
    master, pins = cells[register]
    start = pins.get("D")
    if start is None:
        return None
    gates = []
    leaves = set()
    seen = set()
    queue = deque([start])
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b") or net in ("", "1'b0", "1'b1"):
            leaves.add(net)
            continue
        source = driver.get(net)
        if source is None:
            leaves.add("port " + net)
            continue
        name, pin = source
        if name == "assign":
            queue.append(pin)
            continue
        cell_master, cell_pins = cells[name]
        if SEQUENTIAL.match(cell_master) or cell_master.startswith("RM_"):
            leaves.add(name)
            continue
        inputs = {p: n for p, n in cell_pins.items() if directions.get(cell_master, {}).get(p) == "INPUT"}
        gates.append((name, cell_master, net, inputs))
        queue.extend(inputs.values())
    return gates, leaves


def leaf_names(leaves):
    # scan and repair rename nothing at the register boundary, but buffers
    # of the tree may stand for a port
    return {re.sub(r"\$.*", "", leaf) for leaf in leaves}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", default=[], help="print these cones too")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old_cells, old_assigns = read_netlist(args.start)
    new_cells, new_assigns = read_netlist(args.new)
    old_driver = index(old_cells, old_assigns, directions)
    new_driver = index(new_cells, new_assigns, directions)

    def registers(cells):
        return {name for name, (master, pins) in cells.items() if SEQUENTIAL.match(master) and "D" in pins
                and not name.startswith("spare_")}

    old_registers = registers(old_cells)
    new_registers = registers(new_cells)
    if not new_registers or not old_registers:
        sys.exit("eco_cones: no registers found")
    only_old = sorted(old_registers - new_registers)
    only_new = sorted(new_registers - old_registers)
    changed = []
    for register in sorted(old_registers & new_registers):
        old_cone = cone(register, old_cells, old_driver, directions)
        new_cone = cone(register, new_cells, new_driver, directions)
        if leaf_names(old_cone[1]) != leaf_names(new_cone[1]) or register in args.register:
            changed.append((register, old_cone, new_cone))

    print(f"cones: {len(old_registers)} registers in the start netlist, {len(new_registers)} in the new one")
    print(f"cones: only in the start netlist: {len(only_old)} {' '.join(only_old[:10])}")
    print(f"cones: only in the new netlist: {len(only_new)} {' '.join(only_new[:10])}")
    print(f"cones: registers whose cone inputs changed: {len(changed)}")
    for register, old_cone, new_cone in changed:
        added = sorted(leaf_names(new_cone[1]) - leaf_names(old_cone[1]))
        removed = sorted(leaf_names(old_cone[1]) - leaf_names(new_cone[1]))
        print(f"\nregister {register}")
        print(f"  inputs added: {' '.join(added) or '-'}")
        print(f"  inputs removed: {' '.join(removed) or '-'}")
        for label, (gates, leaves) in (("start", old_cone), ("new", new_cone)):
            print(f"  {label} cone, {len(gates)} gates:")
            for name, master, net, inputs in gates:
                pins = " ".join(f"{pin}={net_in}" for pin, net_in in sorted(inputs.items()))
                print(f"    {net} = {master} {name} ({pins})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
