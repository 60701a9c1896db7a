"""Copy of a LEF abstract with the supply strap of largest x taken out, a bad input for the abstract trial."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--layer", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.lef) as source:
    lines = source.read().splitlines(keepends=True)

# supply pins' rectangles on the layer, by line
rect = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
supply = None
pin = None
layer = None
rects = []
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin, supply, layer = words[1], False, None
    elif words[:1] == ["USE"] and pin is not None:
        supply = words[1] in ("POWER", "GROUND")
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
        pin = None
    elif pin is not None and supply and layer == args.layer:
        match = rect.match(line)
        if match:
            rects.append((number, pin, *map(float, match.groups())))

if not rects:
    sys.exit(f"abstract_remove_strap: no supply rectangles on {args.layer} in {args.lef}")

# the strap is the tallest rectangle of largest centre; its end pieces share its x span
height = max(y1 - y0 for _, _, _, y0, _, y1 in rects)
straps = [entry for entry in rects if abs((entry[5] - entry[3]) - height) < 1e-6]
number, pin, x0, y0, x1, y1 = max(straps, key=lambda entry: entry[2] + entry[4])
removed = {entry[0] for entry in rects if entry[1] == pin and abs(entry[2] - x0) < 1e-6 and abs(entry[4] - x1) < 1e-6}

with open(args.output, "w") as output:
    output.writelines(line for index, line in enumerate(lines) if index not in removed)
print(f"abstract_remove_strap: {pin} strap at x {x0:.2f} to {x1:.2f} um taken out "
      f"({len(removed)} rectangles on {args.layer}), {len(straps) - 1} full straps left in {args.output}")
