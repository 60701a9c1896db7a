#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "DOUT", "Z", "ZN"}
FLOP = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)$")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp\w*$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)\w*$")
CLOCK_NAME = re.compile(r"^(clkbuf|clk_|clkload|clknet|cts_)")
CLOCKS = ("clk", "hclk")
UNITS = [
    ("ingest", {"u_ingest"}),
    ("sequencer", {"u_seq"}),
    ("address generators and scoreboard", {"u_issue"}),
    ("crossbar", {"u_xbar", "g_bank"}),
    ("lane", {"g_lane"}),
    ("map", {"u_map"}),
    ("statistics", {"u_stats"}),
    ("bridge and registers", {"u_bridge", "u_ahb", "u_regs", "u_reset_sync", "u_sync", "u_level_sync"}),
    ("mitigation", {"g_mitigation"}),
]
MACROS, CLOCK_TREE, UNASSIGNED = "SRAM macros", "clock tree", "unassigned"
UNIT_OF_SCOPE = {scope: unit for unit, scopes in UNITS for scope in scopes}
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]
TOLERANCE = 0.001


class Failure(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path):
        raise Failure(f"no {what} {path}")
    return path


def read_instances(path):
    power = {}
    with open(need(path, "instances table")) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise Failure(f"{path}:1: header {header} is not {expected}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()!r}") from None
            if fields[0] in power:
                raise Failure(f"{path}:{number}: instance {fields[0]} twice")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}:{number}: {fields[0]}'s total is not the sum of its parts")
            power[fields[0]] = (fields[1], *values)
    if not power:
        raise Failure(f"{path}: no instances")
    return power


def read_report(path):
    with open(need(path, "sign-off report")) as report:
        try:
            figures = json.load(report)["figures"]
        except (ValueError, KeyError) as error:
            raise Failure(f"{path}: unparsed report ({error})") from None
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    tail = 0
    with open(need(path, "activity file")) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            match = pattern.match(text)
            if match and tail == 0:
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line {text!r}") from None
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
            elif tail < len(ACTIVITY_TAIL) and text == ACTIVITY_TAIL[tail]:
                tail += 1
            elif text:
                raise Failure(f"{path}:{number}: unparsed line {text!r}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+(?:\s+\[\d+\](?=[\s,;)}]))?)|([A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
                   r"|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\[\d+:\d+\])|([().,;{}=]))", re.S)


def tokens(text, path):
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if not rest:
                return
            line += text.count("\n", 0, position)
            raise Failure(f"{path}: unparsed text near line {text.count(chr(10), 0, position) + 1}: {rest[:60]!r}")
        position = match.end()
        if match.group(1):
            continue
        word = next(group for group in match.groups()[1:] if group is not None)
        yield re.sub(r"\s+", "", word) if not word.startswith("\\") else word.split()[0][1:] + "".join(word.split()[1:]), \
            match.start()


def read_netlist(path):
    text = open(need(path, "netlist")).read()
    words = list(tokens(text, path))
    position = [0]

    def where():
        offset = words[min(position[0], len(words) - 1)][1]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        return words[position[0]][0] if position[0] < len(words) else None

    def take(expected=None):
        if position[0] >= len(words):
            raise Failure(f"{path}: ends in a statement")
        word = words[position[0]][0]
        if expected is not None and word != expected:
            raise Failure(f"{where()}: unparsed statement, {expected!r} expected, {word!r} found")
        position[0] += 1
        return word

    def expression():
        if peek() == "{":
            take("{")
            bits = [take()]
            while peek() == ",":
                take(",")
                bits.append(take())
            take("}")
            return bits
        if peek() == ")":
            return []
        return [take()]

    if take() != "module":
        raise Failure(f"{path}: no module")
    top = take()
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")
    ports = {}
    instances = {}
    aliases = {}
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if re.match(r"^\[\d+:\d+\]$", peek() or ""):
                high, low = map(int, take()[1:-1].split(":"))
                width = range(min(high, low), max(high, low) + 1)
            names = [take()]
            while peek() == ",":
                take(",")
                names.append(take())
            take(";")
            if word != "wire":
                for name in names:
                    for bit in ([f"{name}[{index}]" for index in width] if width else [name]):
                        ports[bit] = word
            continue
        if word == "assign":
            left = take()
            take("=")
            right = take()
            take(";")
            aliases[left] = right
            continue
        if not re.match(r"^[A-Za-z_][\w$]*$", word):
            raise Failure(f"{where()}: unparsed statement at {word!r}")
        cell, name = word, take()
        take("(")
        pins = {}
        while peek() != ")":
            take(".") if peek() == "." else None
            pin = take()
            take("(")
            pins[pin] = expression()
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            raise Failure(f"{where()}: instance {name} twice")
        instances[name] = (cell, pins)
    if position[0] != len(words):
        raise Failure(f"{where()}: text after endmodule")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers, loads = {}, collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        elif direction == "output":
            loads[resolve(port)].append(("port", port))
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if re.match(r"^\d", net):
                    continue
                net = resolve(net)
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return top, ports, instances, drivers, loads


def output_nets(instance):
    return [net for pin, nets in instance[1].items() if pin in OUTPUT_PINS for net in nets]


def trace_clocks(ports, instances, loads):
    tree, gates, register_clocks, macro_clocks, other = {}, {}, {}, collections.Counter(), collections.Counter()
    for root in CLOCKS:
        if root not in ports:
            raise Failure(f"no clock port {root} in the netlist")
        stack = [(root, None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if name == "port":
                    other[root] += 1
                    continue
                cell = instances[name][0]
                if PASS_THROUGH.match(cell):
                    tree[name] = root
                    stack.extend((out, gate) for out in output_nets(instances[name]))
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    gates[name] = root
                    stack.extend((out, name) for out in output_nets(instances[name]))
                elif FLOP.match(cell) and pin == "CLK":
                    register_clocks[name] = (root, gate)
                elif not cell.startswith("sg13g2_") and pin.endswith("CLK"):
                    macro_clocks[root] += 1
                else:
                    other[root] += 1
    return tree, gates, register_clocks, macro_clocks, other


def scope_of(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]", "", name.split(".", 1)[0])


def assign_units(instances, drivers, loads, kinds, register_clocks):
    units = {}
    for name, (cell, _) in instances.items():
        if kinds[name] == "macro":
            units[name] = MACROS
        elif kinds[name] in ("clock tree", "clock gate"):
            units[name] = CLOCK_TREE
        elif scope_of(name) in UNIT_OF_SCOPE:
            units[name] = UNIT_OF_SCOPE[scope_of(name)]

    behind = collections.defaultdict(set)
    for flop, (_, gate) in register_clocks.items():
        if gate and scope_of(flop) in UNIT_OF_SCOPE:
            behind[gate].add(UNIT_OF_SCOPE[scope_of(flop)])

    def hierarchy_unit(name):
        if kinds[name] == "clock gate":
            if len(behind[name]) == 1:
                return next(iter(behind[name]))
            return UNIT_OF_SCOPE.get(scope_of(name))
        if kinds[name] == "macro":
            return UNIT_OF_SCOPE.get(scope_of(name), MACROS)
        if kinds[name] == "clock tree":
            return None
        return units.get(name)

    def cone(start, neighbours):
        reach = {}
        for origin in start:
            if origin in reach:
                continue
            stack = [(origin, iter(neighbours(origin)))]
            reach[origin] = set()
            while stack:
                node, remaining = stack[-1]
                step = next(remaining, None)
                if step is None:
                    stack.pop()
                    if stack:
                        reach[stack[-1][0]] |= reach[node]
                    continue
                known = hierarchy_unit(step) if step != "port" else None
                if step == "port" or known is not None or kinds.get(step) == "clock tree":
                    if known is not None:
                        reach[node].add(known)
                    continue
                if step in reach:
                    reach[node] |= reach[step]
                    continue
                reach[step] = set()
                stack.append((step, iter(neighbours(step))))
        return reach

    def forward(name):
        return [load for net in output_nets(instances[name]) for load, _ in loads.get(net, [])]

    def backward(name):
        return [drivers[net][0] for pin, nets in instances[name][1].items() if pin not in OUTPUT_PINS and pin != "CLK"
                for net in nets if net in drivers]

    open_cells = [name for name in instances if name not in units]
    ahead = cone(open_cells, forward)
    behind = None
    by_driver = set()
    for name in open_cells:
        reached = ahead[name]
        if len(reached) == 1:
            units[name] = next(iter(reached))
            continue
        if not reached and forward(name):
            behind = behind or cone([n for n in open_cells if not ahead[n] and forward(n)], backward)
            if len(behind[name]) == 1:
                units[name] = next(iter(behind[name]))
                by_driver.add(name)
                continue
        units[name] = UNASSIGNED
    return units, by_driver


def register_group(name):
    base = name.split("$_", 1)[0]
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[]", base)


def loose_key(name):
    return re.sub(r"\[\d*\]", "", name.split("$_", 1)[0])


def read_duty(path):
    duty = {}
    if path is None:
        return duty, {}
    with open(need(path, "duty file")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["register", "clock", "loads", "edges", "unknown", "style"]:
            raise Failure(f"{path}:1: unparsed header")
        edges = {}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[2].isdigit() or not fields[3].isdigit():
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            duty[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), fields[5])
            edges[fields[1]] = int(fields[3])
    return duty, edges


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "–"


def breakdown(args):
    power = read_instances(args.instances)
    figures = read_report(args.report)
    activity = read_activity(args.activity)
    top, ports, instances, drivers, loads = read_netlist(args.netlist)
    duty, duty_edges = read_duty(args.duty)

    missing = [name for name in instances if name not in power]
    if missing:
        raise Failure(f"{len(missing)} instances of {args.netlist} are not in {args.instances}, such as {missing[0]}")
    wrong = [name for name in instances if power[name][0] != instances[name][0]]
    if wrong:
        raise Failure(f"{len(wrong)} instances have another cell in {args.instances}, such as {wrong[0]}")
    total = sum(values[4] for values in power.values())
    reported = figures["power_mw"] * 1e-3
    if abs(total - reported) > TOLERANCE * reported:
        raise Failure(f"the instances sum to {total * 1e3:.4f} mW and report.json has {figures['power_mw']:.4f} mW, "
                      f"{100 * (total - reported) / reported:+.3f} %, more than {100 * TOLERANCE:.1f} %")

    tree, gates, register_clocks, macro_clocks, other_clock_loads = trace_clocks(ports, instances, loads)
    kinds = {}
    for name, (cell, _) in instances.items():
        if name in tree:
            kinds[name] = "clock tree"
        elif name in gates or CLOCK_GATE.match(cell):
            kinds[name] = "clock gate"
        elif FLOP.match(cell):
            kinds[name] = "flop"
        elif not cell.startswith("sg13g2_"):
            kinds[name] = "macro"
        else:
            kinds[name] = "logic"
    outside = [name for name in power if name not in instances]
    outside_power = sum(power[name][4] for name in outside)

    def total_of(names, column=4):
        return sum(power[name][column] for name in names)

    by_kind = collections.defaultdict(list)
    for name, kind in kinds.items():
        by_kind[kind].append(name)
    clock_frequency = {clock: activity[clock][0] / 2 for clock in CLOCKS if clock in activity}
    out = []
    title = f"Workload power of rce-{args.variant}"
    out.append(f"{title}\n{'=' * len(title)}\n")
    out.append(
        f"From the sign-off run's power of every instance ({args.instances}, {len(power)} instances), its report "
        f"({args.report}: {figures['power_mw']:.3f} mW over a workload of {figures['workload_ns']:.0f} ns), its "
        f"activity ({args.activity}, {len(activity)} pins and ports) and the routed netlist ({args.netlist}, "
        f"{len(instances)} instances). The instances sum to {total * 1e3:.3f} mW, "
        f"{100 * (total - reported) / reported:+.4f} % from report.json. "
        + ", ".join(f"``{clock}`` toggles at {clock_frequency[clock] / 1e6:.2f} MHz" for clock in clock_frequency)
        + " in the workload.\n")
    names_by_pattern = {name for name in instances if CLOCK_NAME.match(name)}
    traced = set(tree)
    out.append(
        "The clock networks are traced in the netlist from the ``clk`` and ``hclk`` ports through buffers, inverters "
        "and clock gates to the register clock pins: "
        f"{len(tree)} buffers and inverters ({sum(1 for r in tree.values() if r == 'clk')} on ``clk``, "
        f"{sum(1 for r in tree.values() if r == 'hclk')} on ``hclk``), {len(gates)} clock gates, "
        f"{len(register_clocks)} register clock pins and {sum(macro_clocks.values())} macro clock pins"
        + (f", and {sum(other_clock_loads.values())} other loads" if other_clock_loads else "")
        + f". Of the traced buffers and inverters, {len(traced & names_by_pattern)} have a clock tree name "
        f"(clkbuf*, clk_*, clkload*, ...) and {len(traced - names_by_pattern)} do not"
        + (f" (such as {sorted(traced - names_by_pattern)[0]})" if traced - names_by_pattern else "")
        + f"; {len(names_by_pattern - traced)} cells with such a name are not on a clock network.\n")
    out.append(
        "The wire power of the clock tree is in the clock rows: the switching power of a net is counted in the "
        "switching_w of the cell that drives it, so the clock nets' wire and pin load is in the switching power of "
        "the clock buffers, inverters and gates that drive them. The internal power of a register's clock pin "
        "stays with the register.\n")

    rows = []
    kind_rows = [("clock tree (buffers and inverters)", "clock tree"), ("clock gates", "clock gate"),
                 ("flip-flops", "flop"), ("combinational logic", "logic"), ("macros", "macro")]
    for label, kind in kind_rows:
        names = by_kind.get(kind, [])
        rows.append([label, str(len(names)), mw(total_of(names, 1)), mw(total_of(names, 2)), mw(total_of(names, 3)),
                     mw(total_of(names)), percent(total_of(names), total)])
    if outside:
        rows.append(["physical cells, not in the netlist", str(len(outside)), mw(total_of(outside, 1)),
                     mw(total_of(outside, 2)), mw(total_of(outside, 3)), mw(outside_power), percent(outside_power, total)])
    rows.append(["**total**", str(len(power)), mw(sum(v[1] for v in power.values())), mw(sum(v[2] for v in power.values())),
                 mw(sum(v[3] for v in power.values())), f"**{mw(total)}**", "100.0 %"])
    out.append(table("power by kind", ["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows))
    clock_kinds = total_of(by_kind.get("clock tree", []) + by_kind.get("clock gate", []))
    out.append(
        f"The sign-off report's own groups are clock {figures['clock_power_mw']:.3f} mW, sequential "
        f"{figures['sequential_power_mw']:.3f} mW, combinational {figures['combinational_power_mw']:.3f} mW and macro "
        f"{figures['macro_power_mw']:.3f} mW; here clock tree and gates are {clock_kinds * 1e3:.3f} mW, flip-flops "
        f"{total_of(by_kind.get('flop', [])) * 1e3:.3f} mW, combinational logic {total_of(by_kind.get('logic', [])) * 1e3:.3f} mW "
        f"and macros {total_of(by_kind.get('macro', [])) * 1e3:.3f} mW.\n")
    per_clock = []
    for clock in CLOCKS:
        buffers = [name for name, root in tree.items() if root == clock]
        clock_gates = [name for name, root in gates.items() if root == clock]
        per_clock.append(f"``{clock}`` {total_of(buffers + clock_gates) * 1e3:.3f} mW ({len(buffers)} buffers and "
                         f"inverters, {len(clock_gates)} gates)")
    out.append("By clock, the tree and its gates take " + ", ".join(per_clock) + ".\n")

    units, by_driver = assign_units(instances, drivers, loads, kinds, register_clocks)
    order = [unit for unit, _ in UNITS] + [MACROS, CLOCK_TREE, UNASSIGNED]
    flat = [name for name in instances if "." not in name]
    rows = []
    for unit in order:
        members = [name for name in instances if units[name] == unit]
        flops = [name for name in members if kinds[name] == "flop"]
        rest = [name for name in members if kinds[name] != "flop"]
        if not members and unit == "mitigation":
            continue
        moved = sum(1 for name in members if name in flat)
        rows.append([unit, str(len(flops)), str(len(rest)), mw(total_of(flops)), mw(total_of(rest)),
                     mw(total_of(members)), percent(total_of(members), total), str(moved)])
    if outside:
        rows.append(["physical cells, not in the netlist", "0", str(len(outside)), mw(0), mw(outside_power),
                     mw(outside_power), percent(outside_power, total), "–"])
    rows.append(["**total**", str(len(by_kind.get("flop", []))), str(len(power) - len(by_kind.get("flop", []))),
                 mw(total_of(by_kind.get("flop", []))), mw(total - total_of(by_kind.get("flop", []))), f"**{mw(total)}**",
                 "100.0 %", str(len(flat))])
    out.append(
        "Units follow the instance names' first scope. Cells without hierarchy (synthesis's own cells, repair and "
        "hold buffers, spares, port buffers, reset tree) are given to the unit of the cells that they drive, through "
        "any chain of such cells, when that unit is unique (a clock gate counts as the unit of the flops behind it, "
        "a macro as the unit of its scope, so that the banks' macros count as the crossbar); a cell that drives only output ports takes the unit of "
        f"the cells that drive it when that is unique ({len(by_driver)} cells), and the others are unassigned. "
        "Clock buffers, inverters and gates are all in the clock tree row, macros in the SRAM macros row.\n")
    out.append(table("power by unit", ["unit", "flops", "other cells", "flops mW", "rest mW", "total mW", "share",
                                       "cells without hierarchy"], rows))

    flops = by_kind.get("flop", [])
    styles = {}
    for name in flops:
        clock, gate = register_clocks.get(name, (None, None))
        if name.startswith("spare"):
            styles[name] = "spare (unused)"
        elif gate:
            styles[name] = "clock gate" + (" and enable multiplexer" if "$_DFFE_" in name else "")
        elif "$_DFFE_" in name:
            styles[name] = "enable multiplexer"
        else:
            styles[name] = "no enable (free-running)" if clock else "no clock (spare)"
    flop_total = total_of(flops)
    rows = []
    for style in ["no enable (free-running)", "enable multiplexer", "clock gate", "clock gate and enable multiplexer",
                  "no clock (spare)", "spare (unused)"]:
        for clock in CLOCKS + (None,):
            members = [name for name in flops if styles[name] == style and register_clocks.get(name, (None,))[0] == clock]
            if members:
                rows.append([style, clock or "–", str(len(members)), mw(total_of(members)),
                             f"{1e6 * total_of(members) / len(members):.2f}", percent(total_of(members), flop_total)])
    rows.append(["**all flip-flops**", "", str(len(flops)), f"**{mw(flop_total)}**",
                 f"{1e6 * flop_total / max(len(flops), 1):.2f}", "100.0 %"])
    out.append(table("flip-flops by holding style and clock", ["holding style", "clock", "flops", "mW", "uW per flop",
                                                               "share of flip-flops"], rows))
    rows = []
    for gate, root in sorted(gates.items()):
        behind = [name for name in flops if register_clocks.get(name, (None, None))[1] == gate]
        clock_in, clock_out = activity.get(f"{gate}.CLK"), activity.get(f"{gate}.GCLK")
        opened = f"{100 * clock_out[0] / clock_in[0]:.1f} %" if clock_in and clock_out and clock_in[0] else "–"
        rows.append([gate, root, str(len(behind)), mw(total_of(behind)), mw(power[gate][4]), opened])
    if rows:
        out.append("The clock gates, with the fraction of their clock's edges that pass them in the workload "
                   "(the activity of GCLK over that of CLK):\n")
        out.append(table("clock gates", ["clock gate", "clock", "flops behind it", "flops mW", "gate mW",
                                         "edges passed"], rows))

    loose_duty = collections.defaultdict(list)
    for alias, entry in duty.items():
        if entry[3] == "enable":
            loose_duty[loose_key(alias)].append(entry)
    gate_passed = {}
    for gate in gates:
        clock_in, clock_out = activity.get(f"{gate}.CLK"), activity.get(f"{gate}.GCLK")
        if clock_in and clock_out and clock_in[0]:
            gate_passed[gate] = clock_out[0] / clock_in[0]
    groups = collections.defaultdict(list)
    for name in flops:
        groups[register_group(name)].append(name)
    found_duty = 0
    found_by_register = 0
    rows = []
    small = []
    for group, members in sorted(groups.items(), key=lambda item: (-total_of(item[1]), item[0])):
        group_power = total_of(members)
        counted = collections.Counter(styles[name] for name in members)
        style = ", ".join(f"{key} ({value})" if len(counted) > 1 else key for key, value in counted.most_common())
        clocks = sorted({register_clocks.get(name, ("–",))[0] or "–" for name in members})
        enabled = [name for name in members if "$_DFFE_" in name]
        duty_text = "–"
        if enabled:
            measured = [duty[name.split("$_", 1)[0]] for name in enabled if name.split("$_", 1)[0] in duty
                        and duty[name.split("$_", 1)[0]][3] == "enable"]
            found_duty += len(measured)
            if measured:
                value = sum(loads / edges for _, loads, edges, _ in measured) / len(measured)
                duty_text = f"{100 * value:.2f} %" + (f" ({len(measured)} of {len(enabled)})" if len(measured) < len(enabled) else "")
            elif loose_duty.get(loose_key(group)):
                entries = loose_duty[loose_key(group)]
                found_by_register += len(enabled)
                value = sum(loads / edges for _, loads, edges, _ in entries) / len(entries)
                duty_text = f"{100 * value:.2f} % (register's mean)"
            else:
                duty_text = "not measured" if duty else "no duty file"
        gated = sorted({register_clocks[name][1] for name in members if register_clocks.get(name, (None, None))[1]})
        if gated and all(gate in gate_passed for gate in gated):
            passed = sum(gate_passed[gate] for gate in gated) / len(gated)
            duty_text = (duty_text + "; " if duty_text != "–" else "") + f"gate passes {100 * passed:.1f} %"
        toggles = [activity[f"{name}.Q"][0] / clock_frequency[register_clocks[name][0]] for name in members
                   if f"{name}.Q" in activity and register_clocks.get(name, (None,))[0] in clock_frequency]
        toggle_text = f"{100 * sum(toggles) / len(toggles):.2f} %" if toggles else "–"
        row = [f"``{group}``", style, "/".join(clocks), str(len(members)), mw(group_power),
               f"{1e6 * group_power / len(members):.2f}", duty_text, toggle_text]
        (rows if len(members) >= args.min_flops else small).append((row, members))
    rest_flops = sum(len(members) for _, members in small)
    rest_power = sum(total_of(members) for _, members in small)
    table_rows = [row for row, _ in rows]
    if small:
        table_rows.append([f"{len(small)} smaller groups", "", "", str(rest_flops), mw(rest_power),
                           f"{1e6 * rest_power / max(rest_flops, 1):.2f}", "", ""])
    enabled_all = sum(1 for name in flops if "$_DFFE_" in name)
    out.append(
        "Register groups are the flip-flops of one RTL register: the instance name without its bit index and its "
        f"``$_...`` suffix, array indices as ``[]``. Every group of {args.min_flops} or more flops is listed, by power. The enable "
        "duty is the fraction of the clock's rising edges in the workload run at which the register loads (its RTL "
        "enable is true), measured in an RTL simulation of the testbench's ``+test=workload`` run"
        + (" (" + ", ".join(f"{edges} edges of ``{clock}``" for clock, edges in sorted(duty_edges.items())) + ")"
           if duty_edges else "")
        + f", averaged over the group's flops with an enable multiplexer ({found_duty} of {enabled_all} found "
        f"bit by bit in the RTL's registers, {found_by_register} more whose group is named otherwise in the RTL, such "
        "as a packed array, given the mean over the RTL register's enabled bits). For flops behind a clock gate, "
        "the fraction of clock edges that the gate passes, from the sign-off activity. Q toggles is the Q pin's transitions per clock cycle in the sign-off "
        "activity.\n")
    out.append(table("register groups", ["register", "holding style", "clock", "flops", "mW", "uW per flop",
                                         "enable duty", "Q toggles"], table_rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--duty", help="flow/power_duty.py's table of enable loads")
    parser.add_argument("--min-flops", type=int, default=8, help="the smallest register group listed")
    parser.add_argument("--out", help="the reStructuredText, else standard output")
    args = parser.parse_args()
    try:
        text = breakdown(args)
    except (Failure, OSError) as error:
        sys.exit(f"power_breakdown: {error}")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out + ".new", "w") as out:
            out.write(text)
        os.replace(args.out + ".new", args.out)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
