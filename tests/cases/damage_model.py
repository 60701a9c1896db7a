"""Copy a Liberty model with the setup arc of one input pin moved by a fixed time."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("--shift", type=float, required=True)
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()

lines = open(args.source).read().split("\n")
start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{'), None)
if start is None:
    sys.exit(f"damage_model: no pin {args.pin} in {args.source}")

# the values lines of the first setup_rising group of the pin
in_setup = False
shifted = 0
for index in range(start + 1, len(lines)):
    line = lines[index]
    if line.strip().startswith("pin("):
        break
    if "timing_type : setup_rising" in line:
        in_setup = True
    elif in_setup and "timing_type" in line:
        break
    elif in_setup and re.match(r'^\s*(values\()?"', line):
        lines[index] = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                              lambda match: f"{float(match.group(0)) + args.shift:.5f}", line)
        shifted += 1
if not shifted:
    sys.exit(f"damage_model: no setup_rising values on pin {args.pin}")
open(args.output, "w").write("\n".join(lines))
print(f"damage_model: {shifted} lines of the setup arc of {args.pin} moved by {args.shift} ns in {args.output}")
