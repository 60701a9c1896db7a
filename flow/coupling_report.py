#!/usr/bin/env python3
"""Coupling of the patched nets, from an extracted SPEF.

For each patched net as victim: its total capacitance, the part coupled to
other nets, and the largest single neighbour's part. For each neighbour of a
patched net: the part of its capacitance that couples to the patched nets.
The glitch bound is charge sharing with the largest single neighbour, VDD x
Cc / Ctotal, which ignores the victim's driver and so lies above a real
glitch from one neighbour. A net whose bound passes the limit, and is higher
than in the start layout's extraction, fails and would need noise analysis,
which this flow does not have. The same figure over every net of the layout
is printed for comparison.
"""

import argparse
import re
import sys
from collections import defaultdict


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line.startswith("*NAME_MAP"):
            section = "names"
            continue
        if section == "names" and line.startswith("*") and not line.startswith("*D_NET"):
            parts = line.split(maxsplit=1)
            if len(parts) == 2 and parts[0][1:].isdigit():
                names[parts[0]] = parts[1].replace("\\", "")
                continue
        if line.startswith("*D_NET"):
            section = "net"
            parts = line.split()
            net = names.get(parts[1], parts[1])
            nets[net] = {"total": float(parts[2]), "ground": 0.0, "coupled": defaultdict(float)}
            continue
        if line.startswith("*CAP"):
            section = "cap"
            continue
        if line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
            section = "other" if net else section
            continue
        if section == "cap":
            parts = line.split()
            if len(parts) == 3:
                nets[net]["ground"] += float(parts[2])
            elif len(parts) == 4:
                other = parts[2].split(":")[0]
                other = names.get(other, other)
                nets[net]["coupled"][other] += float(parts[3])
            else:
                sys.exit(f"coupling: line not understood in {path}: {line}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--start-spef", required=True, help="extraction of the start layout")
    parser.add_argument("--nets", required=True, help="file with one patched net a line")
    parser.add_argument("--vdd", type=float, default=1.08)
    parser.add_argument("--limit", type=float, default=0.4, help="largest bound, as a fraction of VDD")
    args = parser.parse_args()

    patched = [line.split()[0].replace("\\", "") for line in open(args.nets) if line.strip()]
    nets = read_spef(args.spef)
    start = read_spef(args.start_spef)
    if not nets or not start:
        sys.exit("coupling: no net in a SPEF")

    def share(table, victim, aggressors=None):
        if victim not in table:
            return None
        coupled = table[victim]["coupled"]
        caps = [cap for other, cap in coupled.items() if aggressors is None or other in aggressors]
        return max(caps, default=0.0) / table[victim]["total"]

    def judged(now, before):
        return now * args.vdd > args.limit * args.vdd and (before is None or now > before + 0.01)

    failures = 0
    print(f"{'patched net':32} {'C pF':>8} {'Cc pF':>8} {'Cc/C':>6} {'max one':>8} {'start':>6} {'bound V':>8}")
    for name in patched:
        if name not in nets:
            sys.exit(f"coupling: {name} is not in the SPEF")
        net = nets[name]
        coupled = sum(net["coupled"].values())
        now = share(nets, name)
        before = share(start, name)
        failed = judged(now, before)
        failures += failed
        print(f"{name:32} {net['total']:8.4f} {coupled:8.4f} {coupled / net['total']:6.2f} {now:8.2f} "
              f"{'new' if before is None else format(before, '.2f'):>6} {args.vdd * now:8.3f}{'  FAIL' if failed else ''}")

    # the same figure over the whole layout
    everyone = sorted(max(net["coupled"].values(), default=0.0) / net["total"]
                      for net in nets.values() if net["total"] > 0)
    median = everyone[len(everyone) // 2]
    high = everyone[int(0.99 * (len(everyone) - 1))]
    print(f"\nlargest single neighbour over {len(everyone)} nets: median {median:.2f}, "
          f"99th percentile {high:.2f}, most {everyone[-1]:.2f} of the net's C")

    # neighbours as victims of the patched nets
    neighbours = set()
    for name in patched:
        neighbours.update(other for other in nets[name]["coupled"] if other not in patched)
    worst = sorted(((share(nets, other, patched), other) for other in neighbours if other in nets), reverse=True)
    print(f"\nneighbours of the patched nets: {len(worst)}")
    for now, other in worst:
        before = share(start, other, patched)
        failed = judged(now, before)
        failures += failed
        if failed or now > args.limit or now == worst[0][0]:
            print(f"  {other:40} {now:5.2f} of its C on one patched net ({'new' if before is None else format(before, '.2f')}"
                  f" in the start), bound {args.vdd * now:.3f} V{'  FAIL' if failed else ''}")
    if failures:
        print(f"coupling: FAIL, {failures} nets above {args.limit:.2f} VDD and above their start figure")
        return 1
    print(f"coupling: PASS, every bound under {args.limit:.2f} VDD ({args.limit * args.vdd:.3f} V)"
          " or no higher than in the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
