#!/usr/bin/env python3
"""Horizontal wires across vertical cut lines of the channels, from a routed DEF.

For each cut line and each horizontal layer the script counts the signal nets
whose routed wires cross the line between the channel's edges, and sets that
against the layer's tracks there. Cut lines and channels come from the command
line in core coordinates, so the figures follow the floorplan that is read.
"""
import argparse
import re
import sys
from collections import defaultdict

HORIZONTAL = {"Metal1": 0.42, "Metal3": 0.42, "Metal5": 0.42}
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def read_segments(path):
    units = None
    core = None
    segments = defaultdict(list)
    section = None
    net = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                pass
            elif words[0] == "ROW" and units:
                x, y = int(words[3]) / units, int(words[4]) / units
                core = (x, y) if core is None else (min(core[0], x), min(core[1], y))
            elif words[0] in ("NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
            if section != "NETS":
                continue
            if words[0] == "-":
                net = words[1]
                layer = None
                last = None
                continue
            if net is None:
                continue
            match = re.search(r"(?:ROUTED|NEW|FIXED)\s+(Metal\d|TopMetal\d)", line)
            if match:
                layer = match.group(1)
                last = None
            for x_text, y_text in POINT.findall(line):
                x = last[0] if x_text == "*" else int(x_text) / units
                y = last[1] if y_text == "*" else int(y_text) / units
                if last is not None and layer in HORIZONTAL and y == last[1] and x != last[0]:
                    segments[layer].append((min(x, last[0]), max(x, last[0]), y, net))
                last = (x, y)
            if line.rstrip().endswith(";"):
                net = None
    if units is None or core is None:
        sys.exit(f"{path}: no UNITS or ROW lines, so no core origin")
    if not segments:
        sys.exit(f"{path}: no routed horizontal wires")
    return core, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--channel", action="append", required=True,
                        help="NAME:Y0:Y1, channel edges in core coordinates")
    parser.add_argument("--cut", action="append", required=True, type=float,
                        help="x of a vertical cut line in core coordinates")
    arguments = parser.parse_args()
    core, segments = read_segments(arguments.def_file)
    print(f"{'channel':10s} {'cut x':>8s} {'layer':7s} {'nets':>6s} {'tracks':>7s} {'use':>6s}")
    for channel in arguments.channel:
        name, y0, y1 = channel.split(":")
        y0 = float(y0) + core[1]
        y1 = float(y1) + core[1]
        for cut in arguments.cut:
            x = cut + core[0]
            for layer, pitch in HORIZONTAL.items():
                nets = {net for left, right, y, net in segments[layer] if left < x < right and y0 <= y <= y1}
                tracks = int((y1 - y0) / pitch)
                print(f"{name:10s} {cut:8.1f} {layer:7s} {len(nets):6d} {tracks:7d} {len(nets) / tracks:6.1%}")


if __name__ == "__main__":
    main()
