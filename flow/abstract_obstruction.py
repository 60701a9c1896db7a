"""Rewrite the abstract's obstruction on the supply-pin layer so that it leaves the pins clear.

The abstract writer covers the supply straps of that layer with one obstruction. Some
tools then refuse a via onto a pin under it, so the obstruction becomes the rest of the
outline, held one spacing away from every pin shape of the layer.
"""

import argparse
import re
import sys


def fail(message):
    print(f"abstract_obstruction: {message}", file=sys.stderr)
    sys.exit(1)


def layer_spacing(tech_lef, layer):
    match = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", tech_lef, re.S | re.M)
    if not match:
        fail(f"no layer {layer} in the technology LEF")
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", match.group(1), re.M)
    if not spacing:
        fail(f"no spacing for {layer} in the technology LEF")
    return float(spacing.group(1))


def pin_rects(macro, layer):
    rects = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro, re.S | re.M):
        current = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                rects.append(tuple(float(value) for value in words[1:5]))
    return rects


# outline less the bloated pins, as slabs between x breakpoints, merged where equal
def free_rects(width, height, blocked):
    xs = sorted({0.0, width} | {x for rect in blocked for x in (rect[0], rect[2]) if 0.0 < x < width})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in blocked if rect[0] < right and rect[2] > left)
        free, y = [], 0.0
        for low, high in spans:
            if low > y:
                free.append((y, low))
            y = max(y, high)
        if y < height:
            free.append((y, height))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    text = open(arguments.lef).read()
    macro_match = re.search(rf"^MACRO {arguments.macro}\n(.*?)^END {arguments.macro}\n", text, re.S | re.M)
    if not macro_match:
        fail(f"no macro {arguments.macro} in {arguments.lef}")
    macro = macro_match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro, re.M)
    if not size:
        fail("the macro has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    spacing = layer_spacing(open(arguments.tech_lef).read(), arguments.layer)
    pins = pin_rects(macro, arguments.layer)
    if not pins:
        fail(f"no pin shapes on {arguments.layer}")
    blocked = [(x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing) for x0, y0, x1, y1 in pins]

    obstruction = re.search(rf"^  OBS\n(.*?)^  END\n", macro, re.S | re.M)
    if not obstruction:
        fail("the macro has no OBS section")
    body = obstruction.group(1)
    layer_block = re.search(rf"^    LAYER {arguments.layer} ;\n(?:^     RECT [^\n]*\n)+", body, re.M)
    if not layer_block:
        fail(f"the OBS section has no {arguments.layer} rectangles")

    rects = free_rects(width, height, blocked)
    lines = [f"    LAYER {arguments.layer} ;\n"]
    lines += ["     RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in rect) + " ;\n" for rect in rects]
    new_body = body[:layer_block.start()] + "".join(lines) + body[layer_block.end():]
    new_macro = macro[:obstruction.start(1)] + new_body + macro[obstruction.end(1):]
    text = text[:macro_match.start(1)] + new_macro + text[macro_match.end(1):]
    open(arguments.lef, "w").write(text)
    print(f"abstract_obstruction: {arguments.layer} obstruction as {len(rects)} rectangles,"
          f" {spacing:g} um clear of {len(pins)} pin shapes")


if __name__ == "__main__":
    main()
