"""Stream a routed DEF to GDS with the kit's cell and macro layouts in place of their LEF views."""

import argparse
import collections
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cell_layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    known = {cell.name for layout in cell_layouts for cell in layout.each_cell()}

    # Every LEF is named here with its full path. A LEF found next to the DEF, or
    # one whose path does not resolve, would leave the routing without its vias.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layouts = cell_layouts
    config.produce_cell_outlines = True

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no top cell {arguments.top} in {arguments.def_file}")

    # every placed master must come from a layout, not from its LEF
    faults = []
    masters = {}
    for instance in top.each_inst():
        name = instance.cell.name
        masters[name] = masters.get(name, 0) + 1
    via_prefix = config.via_cellname_prefix
    for name in sorted(masters):
        if name.startswith(via_prefix):
            continue
        if name not in known:
            faults.append(f"{name} ({masters[name]} placed) has no layout in the GDS files")

    # every via that the DEF's wiring places must be in the layout, as often as it is placed
    with open(arguments.def_file) as handle:
        text = handle.read()
    placed_vias = collections.Counter()
    for section in ("NETS", "SPECIALNETS"):
        start = text.find(f"\n{section} ")
        end = text.find(f"\nEND {section}")
        if start < 0 or end < 0:
            faults.append(f"the DEF has no {section} section")
            continue
        for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]$.]*)", text[start:end]):
            if name not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                placed_vias[name] += 1
    for name, count in sorted(placed_vias.items()):
        found = masters.get(via_prefix + name, 0)
        if found != count:
            faults.append(f"via {name}: {count} in the DEF, {found} in the layout")

    layout.write(arguments.output)
    print(f"merge: {len(masters)} masters, {sum(masters.values())} instances in {arguments.top}")
    print(f"merge: {sum(placed_vias.values())} vias of {len(placed_vias)} kinds in the wiring")
    if faults:
        for fault in faults:
            print(f"merge: {fault}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
