#!/usr/bin/env python3
"""Chain table of a flat scan-stitched netlist, for scan_shift_tb."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_?\d*")
INVERT_CELLS = re.compile(r"sg13g2_inv_\d+")
CLOCK_GATE_CELLS = re.compile(r"sg13g2_(slgcp|lgcp)_\d+")


def name(token):
    return token[1:] if token.startswith("\\") else token


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse(path):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    cells = {}
    assigns = []
    ports = {}
    position = 0

    def expression():
        nonlocal position
        # one net, a bit of a bus, or a concatenation (kept as a list)
        if tokens[position] == "{":
            depth = 0
            parts = []
            while True:
                token = tokens[position]
                position += 1
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                    if depth == 0:
                        return parts
                elif token != ",":
                    parts.append(token)
        base = name(tokens[position])
        position += 1
        if tokens[position] == "[":
            base += "[" + tokens[position + 1] + "]"
            position += 3
        return base

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule", ";", ",", "(", ")"):
            position += 1
            if token == "module":
                while tokens[position] != ";":
                    position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            direction = token
            position += 1
            width = 1
            if tokens[position] == "[":
                width = int(tokens[position + 1]) - int(tokens[position + 3]) + 1
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if direction != "wire":
                        ports[name(tokens[position])] = (direction, width)
                position += 1
            continue
        if token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            assigns.append((left, right))
            continue

        master = token
        instance = name(tokens[position + 1])
        position += 2
        if tokens[position] == "#":
            raise SystemExit(f"chains: parameters on {instance} are not read")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    pins[pin] = None
                else:
                    pins[pin] = expression()
                position += 1
            else:
                position += 1
        position += 1
        cells[instance] = (master, pins)
    return cells, assigns, ports


class Netlist:
    OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

    def __init__(self, path):
        self.cells, assigns, self.ports = parse(path)
        self.loads = defaultdict(list)
        self.driver = {}
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                if pin in self.OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        # an assign is a buffer without a cell
        for left, right in assigns:
            if isinstance(left, str) and isinstance(right, str):
                self.driver[left] = ("assign", right)
                self.loads[right].append(("assign", left))

    def master(self, instance):
        return self.cells[instance][0]

    def pin(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def is_scan_flop(self, instance):
        return instance in self.cells and "SCD" in self.cells[instance][1]

    def clock_root(self, net):
        for _ in range(64):
            if net in self.ports:
                return net
            source = self.driver.get(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "assign":
                net = pin
                continue
            master = self.master(instance)
            if PASS_CELLS.fullmatch(master) or INVERT_CELLS.fullmatch(master):
                net = self.pin(instance, "A")
            elif CLOCK_GATE_CELLS.fullmatch(master):
                net = self.pin(instance, "CLK")
            else:
                return None
        return None

    def scan_loads(self, net, inverted):
        """Scan inputs reached from net through buffers and inverters."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    pending.append((pin, inverted))
                    continue
                master = self.master(instance)
                if pin == "SCD" and self.is_scan_flop(instance):
                    found.append((instance, inverted))
                elif pin == "A" and instance.startswith("scan_out_gate_"):
                    found.append((instance, inverted))
                elif pin == "A" and PASS_CELLS.fullmatch(master):
                    pending.append((self.pin(instance, "X"), inverted))
                elif pin == "A" and INVERT_CELLS.fullmatch(master):
                    pending.append((self.pin(instance, "Y"), not inverted))
        return found

    def reaches_port(self, net, port):
        # through buffers and inverter pairs that repair put in, with the polarity kept
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net == port and not inverted:
                return True
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    pending.append((pin, inverted))
                elif pin == "A" and PASS_CELLS.fullmatch(self.master(instance)):
                    pending.append((self.pin(instance, "X"), inverted))
                elif pin == "A" and re.fullmatch(r"sg13g2_inv_\d+", self.master(instance)):
                    pending.append((self.pin(instance, "Y"), not inverted))
        return False


def trace(netlist, index, scan_in, scan_out):
    flops = []
    inverted = False
    net = f"{scan_in}[{index}]"
    visited = set()
    while True:
        found = netlist.scan_loads(net, inverted)
        where = flops[-1] if flops else net
        if not found:
            raise ValueError(f"chain {index} stops after {where}")
        if len(found) > 1:
            names = ", ".join(instance for instance, _ in found)
            raise ValueError(f"chain {index} forks after {where} into {names}")
        instance, inverted = found[0]
        if instance.startswith("scan_out_gate_"):
            if instance != f"scan_out_gate_{index}":
                raise ValueError(f"chain {index} ends on {instance}")
            if not netlist.reaches_port(netlist.pin(instance, "X"), f"{scan_out}[{index}]"):
                raise ValueError(f"{instance} does not drive {scan_out}[{index}]")
            return flops, inverted
        if instance in visited:
            raise ValueError(f"chain {index} loops at {instance}")
        visited.add(instance)
        flops.append(instance)
        output = netlist.pin(instance, "Q")
        if output is None:
            output = netlist.pin(instance, "Q_N")
            inverted = not inverted
        net = output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--order", required=True, help="flop order of every chain")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells, which join no chain")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chain_count = netlist.ports.get(arguments.scan_in, ("input", 0))[1]
    if chain_count == 0:
        print(f"chains: no port {arguments.scan_in} in {arguments.netlist}", file=sys.stderr)
        return 1

    # scan flops by the clock port that reaches them
    domains = defaultdict(list)
    clocks = {}
    spares = 0
    for instance in netlist.cells:
        if netlist.is_scan_flop(instance) and instance.startswith(arguments.spare_prefix):
            spares += 1
        elif netlist.is_scan_flop(instance):
            clock = netlist.clock_root(netlist.pin(instance, "CLK"))
            if clock is None:
                print(f"chains: no clock port reaches {instance}", file=sys.stderr)
                return 1
            domains[clock].append(instance)
            clocks[instance] = clock

    failures = 0
    table = []
    order = []
    for index in range(chain_count):
        try:
            flops, inverted = trace(netlist, index, arguments.scan_in, arguments.scan_out)
        except ValueError as error:
            print(f"chains: {error}", file=sys.stderr)
            failures += 1
            continue
        chain_clocks = sorted({clocks[instance] for instance in flops})
        clock = chain_clocks[0] if len(chain_clocks) == 1 else "mixed"
        table.append(f"chain {index} {clock} {len(flops)} {int(inverted)}")
        order.extend(f"{index} {position} {instance}" for position, instance in enumerate(flops))
        print(f"chain {index}: {clock}, {len(flops)} flops{', inverted' if inverted else ''}")
    for clock in sorted(domains):
        table.append(f"domain {clock} {len(domains[clock])}")
        print(f"domain {clock}: {len(domains[clock])} scan flops")
    print(f"spare flops, in no chain: {spares}")

    with open(arguments.table, "w") as output:
        output.write("\n".join(table) + "\n")
    with open(arguments.order, "w") as output:
        output.write("\n".join(order) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
