#!/usr/bin/env python3
import argparse
import json
import re
import sys

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
KEEP = "00000000000000000000000000000001"


def fail(message):
    sys.exit(f"power_duty: {message}")


def stubs(args):
    lines = []
    for path in args.models:
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
            ports = [(kind, width, port.strip())
                     for kind, width, group in re.findall(
                         r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\])?\s*(\w+(?:\s*,\s*\w+)*)\s*;", body, re.M)
                     for port in group.split(",")]
            if not ports:
                continue
            declared = ", ".join(f"{kind} {width} {port}".replace("  ", " ") for kind, width, port in ports)
            lines.append(f"(* blackbox *) module {name}({declared}); endmodule")
    if not lines:
        fail("no module found in the models")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if len(bits) == 1 and offset == 0:
                alias = name
            else:
                index = offset + len(bits) - 1 - position if net.get("upto") else offset + position
                alias = f"{name}[{index}]"
            names.setdefault(bit, []).append(alias)
    return names


def readable(name):
    return re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9]", "_", name)).strip("_")


def probes(args):
    design = json.load(open(args.json))
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.json}")
    names = bit_names(module)
    ports = {}
    for port, entry in module["ports"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int):
                ports[bit] = port
    drivers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, pin)

    def clock_of(bit):
        gates = []
        for _ in range(16):
            if not isinstance(bit, int):
                return None, gates
            if bit in ports:
                return ports[bit], gates
            driver = drivers.get(bit)
            if driver is None or module["cells"][driver[0]]["type"] != args.gate_cell:
                return None, gates
            gates.append(driver[0])
            bit = module["cells"][driver[0]]["connections"][args.gate_in][0]
        return None, gates

    used = set()

    def probe(base, signal):
        name = f"probe_{base}"
        number = 1
        while name in used or name in module["netnames"]:
            number += 1
            name = f"probe_{base}_{number}"
        used.add(name)
        module["netnames"][name] = {"hide_name": 0, "bits": [signal], "attributes": {"keep": KEEP}}
        return name

    clocks = {}
    for port in args.clocks:
        if port not in module["ports"]:
            fail(f"no clock port {port}")
        clocks[port] = probe(f"clock_{port}", module["ports"][port]["bits"][0])
    gate_probes = {}
    registers = []
    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind not in FLOP_TYPES:
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        q_bits = connections["Q"]
        clock, gates = clock_of(connections["CLK"][0])
        if clock not in clocks:
            fail(f"the clock of {cell_name} ({kind}) is not one of {', '.join(args.clocks)}")
        if int(parameters.get("CLK_POLARITY", "1"), 2) != 1:
            fail(f"{cell_name} is clocked on the falling edge")
        aliases = [names.get(bit, []) for bit in q_bits]
        label = next((sorted(a, key=lambda n: (-n.count("."), len(n)))[0] for a in aliases if a), cell_name)
        loads = []
        if "EN" in connections:
            loads.append([probe(f"en_{readable(label)}", connections["EN"][0]),
                          int(parameters.get("EN_POLARITY", "1"), 2)])
        if kind == "$sdffe":
            loads.append([probe(f"srst_{readable(label)}", connections["SRST"][0]),
                          int(parameters.get("SRST_POLARITY", "1"), 2)])
        gated = []
        for gate in gates:
            if gate not in gate_probes:
                gate_probes[gate] = probe(f"gclk_{readable(gate)}", module["cells"][gate]["connections"][args.gate_out][0])
            gated.append(gate_probes[gate])
        registers.append({"cell": cell_name, "type": kind, "clock": clock, "gated_clock": gated[0] if gated else None,
                          "loads": loads, "bits": aliases})
    if not registers:
        fail(f"no registers in {args.json}")
    json.dump(design, open(args.out, "w"))
    json.dump({"clocks": clocks, "registers": registers}, open(args.map, "w"), indent=1)
    print(f"power_duty: {len(registers)} registers, "
          f"{sum(1 for r in registers if r['loads'])} with an enable, {len(gate_probes)} clock gates probed")


def read_vcd(path, scope, wanted):
    codes = {}
    stack = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and ".".join(stack) == scope and words[4] in wanted:
                if words[2] != "1":
                    fail(f"probe {words[4]} is {words[2]} bits wide in {path}")
                codes.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                break
        missing = wanted - {name for names in codes.values() for name in names}
        if missing:
            fail(f"{len(missing)} probes are not in {path} under {scope}, such as {sorted(missing)[0]}")
        yield "codes", codes
        for line in vcd:
            yield "line", line


def count(args):
    mapping = json.load(open(args.map))
    clocks = mapping["clocks"]
    registers = mapping["registers"]
    wanted = set(clocks.values())
    for register in registers:
        wanted.update(name for name, _ in register["loads"])
        if register["gated_clock"]:
            wanted.add(register["gated_clock"])
    stream = read_vcd(args.vcd, args.scope, wanted)
    _, codes = next(stream)
    names = sorted(wanted)
    index = {name: number for number, name in enumerate(names)}
    code_index = {code: [index[name] for name in found] for code, found in codes.items()}
    value = ["x"] * len(names)
    clock_index = {clock: index[probe] for clock, probe in clocks.items()}
    by_clock = {clock: [] for clock in clocks}
    for register in registers:
        by_clock[register["clock"]].append(register)
    edges = {clock: 0 for clock in clocks}
    hits = {}
    unknown = {}
    watched = {clock: sorted({index[n] for r in regs for n, _ in r["loads"]} |
                             {index[r["gated_clock"]] for r in regs if r["gated_clock"]})
               for clock, regs in by_clock.items()}
    gated_edges = {}
    pending = {}
    end_time = 0

    def commit():
        rising = [clock for clock, number in clock_index.items()
                  if number in pending and value[number] == "0" and pending[number] == "1"]
        for clock in rising:
            edges[clock] += 1
            for number in watched[clock]:
                state = value[number]
                if state == "1":
                    hits[number] = hits.get(number, 0) + 1
                elif state != "0":
                    unknown[number] = unknown.get(number, 0) + 1
        for number, new in pending.items():
            if names[number] in gate_names and value[number] == "0" and new == "1":
                gated_edges[number] = gated_edges.get(number, 0) + 1
            value[number] = new
        pending.clear()

    gate_names = {r["gated_clock"] for r in registers if r["gated_clock"]}
    for _, line in stream:
        first = line[:1]
        if first == "#":
            commit()
            end_time = int(line[1:])
            continue
        if first in "01xzXZ":
            code, state = line[1:].strip(), first.lower()
        elif first in "bB":
            text, code = line[1:].split()
            state = text[-1].lower()
        else:
            continue
        for number in code_index.get(code, ()):
            pending[number] = state
    commit()
    if not any(edges.values()):
        fail(f"no clock edge in {args.vcd}")

    with open(args.out, "w") as out:
        out.write("register\tclock\tloads\tedges\tunknown\tstyle\n")
        for register in registers:
            clock = register["clock"]
            if register["loads"]:
                style = "enable"
                loads = unknowns = 0
                for name, polarity in register["loads"]:
                    number = index[name]
                    active = hits.get(number, 0) if polarity else edges[clock] - hits.get(number, 0) - unknown.get(number, 0)
                    loads += active
                    unknowns += unknown.get(number, 0)
                loads = min(loads, edges[clock])
            elif register["gated_clock"]:
                style = "clock gate"
                loads, unknowns = gated_edges.get(index[register["gated_clock"]], 0), 0
            else:
                style = "none"
                loads, unknowns = edges[clock], 0
            for aliases in register["bits"]:
                for alias in aliases:
                    out.write(f"{alias}\t{clock}\t{loads}\t{edges[clock]}\t{unknowns}\t{style}\n")
    print(f"power_duty: {end_time} time units, " + ", ".join(f"{edges[c]} rising edges of {c}" for c in sorted(edges)))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("stubs", help="black boxes of the macro models and cells")
    step.add_argument("--out", required=True)
    step.add_argument("models", nargs="+")
    step.set_defaults(run=stubs)
    step = steps.add_parser("probes", help="a kept wire on each register's enable, in Yosys's JSON")
    step.add_argument("--json", required=True)
    step.add_argument("--top", default="rce")
    step.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    step.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    step.add_argument("--gate-in", default="CLK")
    step.add_argument("--gate-out", default="GCLK")
    step.add_argument("--out", required=True)
    step.add_argument("--map", required=True)
    step.set_defaults(run=probes)
    step = steps.add_parser("count", help="loads at the rising clock edges of a VCD")
    step.add_argument("--vcd", required=True)
    step.add_argument("--map", required=True)
    step.add_argument("--scope", default="rce_tb.dut")
    step.add_argument("--out", required=True)
    step.set_defaults(run=count)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
