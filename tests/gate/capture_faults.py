#!/usr/bin/env python3
"""Fault list of the clock gate enables of a flat netlist, for capture_faults_tb."""

import argparse
import re
import sys
from collections import defaultdict

from chains import CLOCK_GATE_CELLS, INVERT_CELLS, PASS_CELLS, name, parse

FLOP_CELLS = re.compile(r"sg13g2_sdfrbpq_\d+")
SEQUENTIAL_CELLS = re.compile(r"sg13g2_\w*(df|dl[hl]|dll|latch)\w*")
IGNORED_CELLS = re.compile(r"sg13g2_(antennanp|fill\w*|decap\w*)")
CELL_OUTPUTS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"\w+_DOUT")
CONSTANT = re.compile(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+")


def nets_of(value):
    """Net names of a pin connection, with the bits of a concatenation apart."""
    if value is None:
        return []
    if isinstance(value, str):
        return [] if CONSTANT.fullmatch(value) else [value]
    nets = []
    position = 0
    while position < len(value):
        token = value[position]
        if position + 3 < len(value) and value[position + 1] == "[" and value[position + 3] == "]":
            nets.append(f"{name(token)}[{value[position + 2]}]")
            position += 4
            continue
        if not CONSTANT.fullmatch(token):
            nets.append(name(token))
        position += 1
    return nets


class Design:
    def __init__(self, path):
        self.cells, assigns, self.ports = parse(path)
        if assigns:
            raise SystemExit(f"capture_faults: {len(assigns)} assign statements in {path}, which are not read")
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in self.cells.items():
            if IGNORED_CELLS.fullmatch(master):
                continue
            macro = not master.startswith("sg13g2_")
            for pin, value in pins.items():
                output = MACRO_OUTPUT.fullmatch(pin) if macro else pin in CELL_OUTPUTS
                for net in nets_of(value):
                    if output:
                        if net in self.driver:
                            raise SystemExit(f"capture_faults: {net} has two drivers")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.cells[instance][0]

    def is_port(self, net):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
        if match and self.ports.get(match.group(1), ("", 1))[1] > 1:
            return True
        return net in self.ports

    def pin(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def combinational(self, instance):
        master = self.master(instance)
        return master.startswith("sg13g2_") and not (
            FLOP_CELLS.fullmatch(master) or CLOCK_GATE_CELLS.fullmatch(master))

    def outputs(self, instance):
        return [net for pin, value in self.cells[instance][1].items() if pin in CELL_OUTPUTS for net in nets_of(value)]

    def inputs(self, instance):
        return [net for pin, value in self.cells[instance][1].items() if pin not in CELL_OUTPUTS
                for net in nets_of(value)]

    def clock_source(self, net):
        """Clock port and clock gate that reach a clock pin."""
        gate = None
        for _ in range(64):
            if self.is_port(net):
                return net, gate
            source = self.driver.get(net)
            if source is None:
                return None, gate
            instance, _ = source
            master = self.master(instance)
            if PASS_CELLS.fullmatch(master) or INVERT_CELLS.fullmatch(master):
                net = self.pin(instance, "A")
            elif CLOCK_GATE_CELLS.fullmatch(master):
                if gate is not None:
                    return None, gate
                gate = instance
                net = self.pin(instance, "CLK")
            else:
                return None, gate
        return None, gate


def reference(design, net):
    """The net as the testbench names it below the instance dut."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if match and design.ports.get(match.group(1), ("", 1))[1] > 1:
        return f"dut.{net}"
    return f"dut.\\{net} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells, which join no chain")
    parser.add_argument("--apart", default=r"u_bank\.u_output_gate\.",
                        help="clock gates that must be among those counted apart, the bank output gates")
    parser.add_argument("--apart-count", type=int, default=8, help="gates that --apart must match")
    parser.add_argument("--table", required=True, help="flops, gates and faults for the testbench")
    parser.add_argument("--access", required=True, help="include file with the testbench's forces and reads")
    parser.add_argument("--list", required=True, help="fault list to read")
    arguments = parser.parse_args()

    design = Design(arguments.netlist)
    gates = sorted(instance for instance in design.cells if CLOCK_GATE_CELLS.fullmatch(design.master(instance)))
    if not gates:
        print(f"capture_faults: no clock gate in {arguments.netlist}", file=sys.stderr)
        return 1
    gate_index = {gate: index for index, gate in enumerate(gates)}
    gate_clock = {}
    for gate in gates:
        clock, upstream = design.clock_source(design.pin(gate, "CLK"))
        if clock is None or upstream is not None:
            print(f"capture_faults: no clock port reaches {gate} through buffers alone", file=sys.stderr)
            return 1
        gate_clock[gate] = clock
    # faults of different gates share a capture in the testbench, so a gated clock must reach flops alone
    for gate in gates:
        pending = [design.pin(gate, "GCLK")]
        while pending:
            net = pending.pop()
            for instance, pin in design.loads.get(net, []):
                master = design.master(instance)
                if pin == "A" and (PASS_CELLS.fullmatch(master) or INVERT_CELLS.fullmatch(master)):
                    pending.extend(design.outputs(instance))
                elif pin != "CLK" or not FLOP_CELLS.fullmatch(master):
                    print(f"capture_faults: the clock of {gate} reaches {instance}/{pin}", file=sys.stderr)
                    return 1
    banks = {gate for gate in gates if re.search(arguments.apart, gate)}
    if len(banks) != arguments.apart_count:
        print(f"capture_faults: {len(banks)} gates match {arguments.apart}, not {arguments.apart_count}",
              file=sys.stderr)
        return 1

    # scan flops, their clock and gate
    flops = sorted(instance for instance in design.cells
                   if FLOP_CELLS.fullmatch(design.master(instance)) and not instance.startswith(arguments.spare_prefix))
    for instance, (master, _) in design.cells.items():
        if SEQUENTIAL_CELLS.fullmatch(master) and not FLOP_CELLS.fullmatch(master):
            print(f"capture_faults: {instance} is a {master}, which the testbench cannot load", file=sys.stderr)
            return 1
    flop_clock = {}
    flop_gate = {}
    for flop in flops:
        clock, gate = design.clock_source(design.pin(flop, "CLK"))
        if clock is None:
            print(f"capture_faults: no clock port reaches {flop}", file=sys.stderr)
            return 1
        flop_clock[flop] = clock
        flop_gate[flop] = gate
    clocks = sorted(set(flop_clock.values()))

    # sources of each data input: memory outputs and the flops of each clock
    sources = {}

    def source_kinds(net):
        if net in sources:
            return sources[net]
        found = set()
        pending = [net]
        seen = {net}
        while pending:
            current = pending.pop()
            if design.is_port(current) and current not in design.driver:
                continue
            driver = design.driver.get(current)
            if driver is None:
                found.add("undriven")
                continue
            instance, _ = driver
            master = design.master(instance)
            if not master.startswith("sg13g2_"):
                found.add("memory")
            elif FLOP_CELLS.fullmatch(master):
                found.add(flop_clock.get(instance, "spare"))
            elif CLOCK_GATE_CELLS.fullmatch(master):
                found.add("clock")
            else:
                for upstream in design.inputs(instance):
                    if upstream in sources:
                        found |= sources[upstream]
                    elif upstream not in seen:
                        seen.add(upstream)
                        pending.append(upstream)
        sources[net] = found
        return found

    flop_mask = {}
    for flop in flops:
        found = set()
        for net in nets_of(design.pin(flop, "D")):
            found |= source_kinds(net)
        if "undriven" in found or "spare" in found or "clock" in found:
            kind = sorted(found & {"undriven", "spare", "clock"})[0]
            print(f"capture_faults: the data input of {flop} is reached from a {kind} net", file=sys.stderr)
            return 1
        if "memory" in found:
            flop_mask[flop] = "memory"
        elif found - {flop_clock[flop]}:
            flop_mask[flop] = "crossing"
        else:
            flop_mask[flop] = "-"

    # A gate whose every register is masked cannot be observed by any capture, so its faults
    # are counted apart. The bank output gates must be among them.
    apart = set()
    for gate in gates:
        clocked = [flop for flop in flops if flop_gate[flop] == gate]
        if all(flop_mask[flop] != "-" for flop in clocked):
            apart.add(gate)
    if not banks <= apart:
        print(f"capture_faults: bank output gates with a compared register: {sorted(banks - apart)}", file=sys.stderr)
        return 1

    # cell outputs whose every load, through logic, is a gate enable
    reach = {}

    def enables(net):
        """Gates reached, or None where any other load is reached."""
        if net in reach:
            return reach[net]
        reach[net] = None
        found = set()
        if design.is_port(net):
            return None
        for instance, pin in design.loads.get(net, []):
            if CLOCK_GATE_CELLS.fullmatch(design.master(instance)) and pin == "GATE":
                found.add(instance)
            elif design.combinational(instance):
                for downstream in design.outputs(instance):
                    further = enables(downstream)
                    if further is None:
                        return None
                    found |= further
            else:
                return None
        reach[net] = found if found else None
        return reach[net]

    # The simulator joins an input port to the net outside, so a force on GATE would also fault the
    # other loads of that net. The model's own copy of the pin is forced instead.
    faults = []
    for gate in gates:
        for value in (0, 1):
            faults.append((f"{gate}/GATE", value, {gate}, f"force {reference(design, gate)}.delayed_GATE",
                           f"release {reference(design, gate)}.delayed_GATE"))
    cone_nets = []
    for instance in sorted(design.cells):
        master = design.master(instance)
        if not master.startswith("sg13g2_") or IGNORED_CELLS.fullmatch(master):
            continue
        for pin, value in sorted(design.cells[instance][1].items()):
            if pin not in CELL_OUTPUTS:
                continue
            for net in nets_of(value):
                reached = enables(net)
                if reached:
                    cone_nets.append((instance, pin, net, reached))
    for instance, pin, net, reached in cone_nets:
        for value in (0, 1):
            faults.append((f"{instance}/{pin} ({net})", value, reached, f"force {reference(design, net)}",
                           f"release {reference(design, net)}"))

    # table for the testbench
    with open(arguments.table, "w") as table:
        table.write(f"clocks {' '.join(clocks)}\n")
        for index, gate in enumerate(gates):
            group = "apart" if gate in apart else "figure"
            table.write(f"gate {index} {gate_clock[gate]} {group} {gate}\n")
        for index, flop in enumerate(flops):
            gate = flop_gate[flop]
            table.write(f"flop {index} {flop_clock[flop]} {flop_mask[flop]} "
                        f"{gate_index[gate] if gate else -1} {flop}\n")
        for index, (site, value, reached, _, _) in enumerate(faults):
            group = "apart" if reached <= apart else "figure"
            indices = ",".join(str(gate_index[gate]) for gate in sorted(reached, key=gate_index.get))
            table.write(f"fault {index} {value} {group} {indices} {site}\n")

    # forces and reads, one line an instance
    with open(arguments.access, "w") as access:
        access.write(f"// written by tests/gate/capture_faults.py from {arguments.netlist}\n")
        access.write(f"localparam int FLOPS = {len(flops)};\n")
        access.write(f"localparam int GATES = {len(gates)};\n")
        access.write(f"localparam int FAULTS = {len(faults)};\n\n")
        access.write("bit load_bits [FLOPS];\n\n")
        access.write("task automatic force_loads();\n")
        for index, flop in enumerate(flops):
            access.write(f"  force {reference(design, flop)}.int_fwire_d = load_bits[{index}];\n")
        access.write("endtask\n\ntask automatic release_loads();\n")
        for flop in flops:
            access.write(f"  release {reference(design, flop)}.int_fwire_d;\n")
        access.write("endtask\n\ntask automatic read_flops(output logic response [FLOPS]);\n")
        for index, flop in enumerate(flops):
            access.write(f"  response[{index}] = {reference(design, flop)}.int_fwire_IQ;\n")
        access.write("endtask\n\n")
        access.write("task automatic read_gates(output logic latched [GATES], output logic test [GATES]);\n")
        for index, gate in enumerate(gates):
            access.write(f"  latched[{index}] = {reference(design, gate)}.int_fwire_int_GATE;\n")
            access.write(f"  test[{index}] = {reference(design, gate)}.SCE;\n")
        access.write("endtask\n\ntask automatic inject(int fault);\n  case (fault)\n")
        for index, (_, value, _, force, _) in enumerate(faults):
            access.write(f"    {index}: {force} = 1'b{value};\n")
        access.write("    default: $fatal(1, \"no fault %0d\", fault);\n  endcase\nendtask\n\n")
        access.write("task automatic remove(int fault);\n  case (fault)\n")
        for index, (_, _, _, _, release) in enumerate(faults):
            access.write(f"    {index}: {release};\n")
        access.write("    default: $fatal(1, \"no fault %0d\", fault);\n  endcase\nendtask\n")

    # readable list
    masked = defaultdict(int)
    for flop in flops:
        masked[flop_mask[flop]] += 1
    with open(arguments.list, "w") as listing:
        for gate in gates:
            clocked = [flop for flop in flops if flop_gate[flop] == gate]
            open_flops = sum(1 for flop in clocked if flop_mask[flop] == "-")
            listing.write(f"gate {gate} ({gate_clock[gate]}{', apart' if gate in apart else ''}): "
                          f"{len(clocked)} flops, {open_flops} compared\n")
        for site, value, reached, _, _ in faults:
            group = "apart" if reached <= apart else "figure"
            listing.write(f"fault {site} stuck-at-{value} ({group}): {', '.join(sorted(reached))}\n")
    print(f"{len(gates)} clock gates ({len(apart)} apart, every register masked: "
          f"{', '.join(sorted(apart))}), {len(cone_nets)} enable cone outputs, {len(faults)} faults")
    print(f"{len(flops)} scan flops, {masked['-']} compared, {masked['memory']} masked for memory data, "
          f"{masked['crossing']} masked for the other clock's data")
    return 0


if __name__ == "__main__":
    sys.exit(main())
