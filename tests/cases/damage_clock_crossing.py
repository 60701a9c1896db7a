"""Copy a routed DEF with one clock net above the leaves moved onto Metal5 over a macro.

The net is one that a tree buffer drives and that has a Metal3 run alongside a macro, or the
one given. Its horizontal Metal3 run, ends kept, moves onto Metal5 and into the macro's box,
--depth um inside the macro's nearer horizontal edge. The vias at its ends are left where they
were, so the copy is for the clock crossing check only. With --delay, the buffer that drives
the net becomes sg13g2_dlygate4sd3_1 (same pins A and X), so that the net lies behind a delay cell.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import clock_crossings as check  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--clock", default="clk")
parser.add_argument("--net", help="the net to move (default: the one whose Metal3 run lies nearest a macro)")
parser.add_argument("--depth", type=float, default=5.0, help="um inside the macro's edge")
parser.add_argument("--delay", action="store_true", help="make the net's driver a delay cell")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.def_path).read()
sizes, _, _, _ = check.read_lefs(args.lef)
design = check.read_def(args.def_path)
design["drives"] = check.pin_nets(design)
report = check.Report()
macros = check.macro_boxes(design, sizes, report)
nets = check.trace(design, [args.clock], report)[args.clock]
if report.misses:
    sys.exit("damage_clock_crossing: " + "; ".join(report.misses))
units = design["units"]
RUN = re.compile(r"\bMetal3 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)")

# candidates: (gap to the macro, net, run, macro name, box), runs that overlap a macro's width by 20 um
candidates = []
for net in nets:
    if not net["above"] or net["driver"][0] == "PIN" or check.kind_of(net["master"])[0] != "buffer":
        continue
    if args.net and net["name"] != args.net:
        continue
    for run in RUN.finditer(design["nets"][net["name"]]):
        x0, y, x1 = (int(value) for value in run.groups())
        x0, x1 = sorted((x0, x1))
        for macro, (_, box) in macros.items():
            if min(x1, box.x1) - max(x0, box.x0) < 20 * units:
                continue
            gap = 0 if box.y0 <= y <= box.y1 else min(abs(y - box.y0), abs(y - box.y1))
            candidates.append((gap, net["name"], net["driver"][0], run, macro, box))
if not candidates:
    sys.exit(f"damage_clock_crossing: no buffer-driven net of {args.clock} above the leaves"
             f"{' named ' + args.net if args.net else ''} with a Metal3 run alongside a macro")
gap, name, driver, run, macro, box = min(candidates, key=lambda candidate: candidate[:2])
x0, y, x1 = (int(value) for value in run.groups())
inside = round(args.depth * units)
new_y = box.y0 + inside if abs(y - box.y0) <= abs(y - box.y1) else box.y1 - inside
statement = design["nets"][name]
moved = statement[:run.start()] + f"Metal5 ( {x0} {new_y} ) ( {x1} * )" + statement[run.end():]
text = text.replace(statement, moved, 1)
print(f"damage_clock_crossing: net {name} (driven by {driver}): Metal3 ( {x0} {y} ) ( {x1} * ) "
      f"moved onto Metal5 at y {new_y}, {args.depth} um inside {macro}, {gap / units:.2f} um from it before")

if args.delay:
    component = re.compile(rf"^(\s*- {re.escape(driver)} )(sg13g2_buf_\d+)(\s)", re.M)
    text, count = component.subn(r"\1sg13g2_dlygate4sd3_1\3", text, count=1)
    if count != 1:
        sys.exit(f"damage_clock_crossing: component {driver} not found")
    print(f"damage_clock_crossing: {driver} made a sg13g2_dlygate4sd3_1")

Path(args.output).write_text(text)
print(f"damage_clock_crossing: written {args.output}")
