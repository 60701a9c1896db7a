#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import math
import re
import sys
import tkinter

ORIENTATIONS = {"R0": "N", "MX": "FS", "R90": "W", "MY": "FN", "R180": "S", "R270": "E"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_WIRE_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
METAL5_SPACING_UM = 0.21
METAL5_WIDTH_UM = 0.20
PORT_REGISTER_REACH_UM = 150.0
PORT_REGISTER_STAGES = 3
RELAY_MASTERS = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER_MASTERS = re.compile(r"sg13g2_inv_\d+$")
SCAN_ENABLE_FANOUT_MAX = 16

Box = collections.namedtuple("Box", "x0 y0 x1 y1")


class Report:
    def __init__(self):
        self.misses = []

    def check(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition

    def note(self, message):
        print(f"note: {message}")


# the revisions whose routed area set their outline
TARGET_REVISIONS = ("base", "dual-base")


def read_settings(path, variant):
    tcl = tkinter.Tcl()
    tcl.eval(f"set ::env(VARIANT) {variant}")
    tcl.eval(f"source {{{path}}}")

    def value(name):
        return tcl.eval(f"set {name}")

    def number(name):
        return float(value(name))

    def dictionary(name):
        items = tcl.splitlist(value(name))
        return {items[i]: items[i + 1] for i in range(0, len(items), 2)}

    settings = {name: number(name) for name in (
        "site_width", "row_height", "manufacturing_grid", "macro_halo", "bank_width", "bank_height",
        "param_width", "param_height", "window_width", "window_height", "utilization_target",
        "utilization_cap", "utilization_tolerance", "outline_frozen", "region_density_max", "metal5_free_min",
        "port_loads_on_register_side")}
    for name in ("bank_master", "bank_index_pattern", "param_master", "window_master", "window_orient", "param_orient",
                 "signal_layer_min", "signal_layer_max", "rail_layer", "strap_layer", "macro_strap_layer",
                 "scan_enable_port", "scan_mode_port", "scan_in_port", "scan_out_port", "sync_first_stage", "power_net",
                 "ground_net", "clock_gate_cell"):
        settings[name] = value(name)
    settings["scan_clocks"] = list(tcl.splitlist(value("scan_clocks")))
    settings["scan_masters"] = dictionary("scan_masters")
    settings["pin_groups"] = {group: (tcl.splitlist(spec)[0], list(tcl.splitlist(tcl.splitlist(spec)[1])))
                              for group, spec in dictionary("pin_groups").items()}
    settings["regions"] = {name: Box(*map(float, tcl.splitlist(box))) for name, box in dictionary("regions").items()}
    settings["bank_places"] = {int(index): tcl.splitlist(place)[2] for index, place in dictionary("bank_places").items()}
    settings["soft_blockages"] = {name: Box(*map(float, tcl.splitlist(box)))
                                  for name, box in dictionary("soft_blockages").items()}
    settings["filler_cells"] = set(tcl.splitlist(value("filler_cells")))
    settings["spare_prefix"] = value("spare_prefix")
    settings["spare_reach"] = number("spare_reach")
    settings["spare_tie_fanout"] = int(number("spare_tie_fanout"))
    settings["spare_masters"] = dictionary("spare_masters")
    settings["spare_rows"] = [list(tcl.splitlist(row)) for row in tcl.splitlist(value("spare_rows"))]
    settings["spare_groups"] = {}
    for name, group in dictionary("spare_groups").items():
        code, x, y, x0, y0, x1, y1, clock = tcl.splitlist(group)
        settings["spare_groups"][name] = {"code": code, "target": (float(x), float(y)),
                                          "area": Box(float(x0), float(y0), float(x1), float(y1)), "clock": clock}
    return settings


def read_lef_pins(path):
    """Signal pins of each cell with their directions."""
    pins = collections.defaultdict(dict)
    macro = pin = direction = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin, direction = words[1], None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin and words[1] in ("SIGNAL", "CLOCK"):
                pins[macro][pin] = direction
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def read_relays(lef_pins):
    """One-input one-output cells that pass a signal on, buffers and delay cells, and inverters."""
    relays = {}
    for master, pins in lef_pins.items():
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and len(pins) == 2:
            if RELAY_MASTERS.match(master):
                relays[master] = (inputs[0], outputs[0], False)
            elif INVERTER_MASTERS.match(master):
                relays[master] = (inputs[0], outputs[0], True)
    return relays


def read_lef_outputs(path):
    outputs = collections.defaultdict(set)
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def statements(section):
    """Split a DEF section into its '- name ... ;' statements."""
    text = re.sub(r"\s+", " ", section)
    return [part.strip() for part in re.split(r"(?:^| );? ?- ", text) if part.strip()]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = list(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
        self.die = Box(*die)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
            self.rows.append((x, y, count_x, count_y, step_x))
        self.vias = self._vias(self._section(text, "VIAS"))
        self.components = {}
        for statement in statements(self._section(text, "COMPONENTS")):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.components[words[0]] = {
                "master": words[1],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for statement in statements(self._section(text, "PINS")):
            words = statement.split()
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[words[0]] = {
                "net": net,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "x": int(place.group(1)) if place else None,
                "y": int(place.group(2)) if place else None,
            }
        self.special = self._special(self._section(text, "SPECIALNETS"))
        self.nets = {}
        self.routed = False
        for statement in statements(self._section(text, "NETS")):
            name = statement.split()[0]
            connections = statement.split(" + ")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
            self.routed = self.routed or " + ROUTED " in statement

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _vias(section):
        vias = {}
        for statement in statements(section):
            words = statement.split()
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            if not (layers and cut and spacing and enclosure):
                vias[words[0]] = {"layers": (None, None, None), "rects": {}}
                continue
            rows, columns = map(int, rowcol.groups()) if rowcol else (1, 1)
            cut_x, cut_y = map(int, cut.groups())
            space_x, space_y = map(int, spacing.groups())
            bottom_x, bottom_y, top_x, top_y = map(int, enclosure.groups())
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom, _, top = layers.groups()
            vias[words[0]] = {
                "layers": layers.groups(),
                "rects": {
                    bottom: Box(-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y),
                    top: Box(-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y),
                },
            }
        return vias

    def _special(self, section):
        shapes = []
        for statement in statements(section):
            net = statement.split()[0]
            for part in re.split(r" (?:\+ ROUTED|NEW) ", statement)[1:]:
                wire = re.match(r"(\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\*|-?\d+) (\*|-?\d+) (?:-?\d+ )?\)", part)
                via = re.match(r"(\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) (\S+)", part)
                if wire:
                    layer, width = wire.group(1), int(wire.group(2))
                    x0, y0 = int(wire.group(3)), int(wire.group(4))
                    x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
                    y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
                    half = width / 2
                    box = Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                    shapes.append((net, "wire", layer, box, None))
                elif via and via.group(5) in self.vias:
                    x, y = int(via.group(3)), int(via.group(4))
                    name = via.group(5)
                    for layer, rect in self.vias[name]["rects"].items():
                        shapes.append((net, "via", layer, Box(x + rect.x0, y + rect.y0, x + rect.x1, y + rect.y1), name))
                    shapes.append((net, "cut", self.vias[name]["layers"][1], Box(x, y, x, y), name))
                else:
                    shapes.append((net, "unread", part.split()[0], None, part))
        return shapes


def overlap(a, b):
    return a.x0 < b.x1 and b.x0 < a.x1 and a.y0 < b.y1 and b.y0 < a.y1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", required=True, help="standard-cell LEF, for pin directions")
    parser.add_argument("--variant", default="base", choices=("base", "mitigation", "dual-base", "dual-mitigation"),
                        help="a base revision is held to the utilization target, the others to the cap alone")
    parser.add_argument("--used-spares", action="append", default=[], metavar="PATCH",
                        help="metal-only patch whose use lines name the spare cells it connects; may be repeated")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config, arguments.variant)
    settings["variant"] = arguments.variant
    design = Def(arguments.def_path)
    outputs = read_lef_outputs(arguments.lef)
    report = Report()
    units = design.units
    um = lambda value: value / units
    dbu = lambda value: round(value * units)

    # settings
    halo = dbu(settings["macro_halo"])
    report.check(settings["macro_halo"] == 20.0, f"macro halo is {settings['macro_halo']} um, not 20 um")
    report.check(settings["signal_layer_max"] == "Metal5", f"signals route up to {settings['signal_layer_max']}, not Metal5")
    report.check(settings["signal_layer_min"] in SIGNAL_LAYERS, f"signals route from {settings['signal_layer_min']}")
    report.check(settings["rail_layer"] == "Metal1" and settings["strap_layer"] == "TopMetal1"
                 and settings["macro_strap_layer"] == "Metal5",
                 "the grid is not Metal1 rails, Metal5 macro straps and TopMetal1 straps")
    report.check(settings["scan_clocks"] == ["clk"] * 7 + ["hclk"],
                 f"scan chains are {settings['scan_clocks']}, not seven on clk and one on hclk")

    # outline and rows
    site = dbu(settings["site_width"])
    row_height = dbu(settings["row_height"])
    core = Box(min(r[0] for r in design.rows), min(r[1] for r in design.rows),
               max(r[0] + r[2] * r[4] for r in design.rows), max(r[1] + r[3] * row_height for r in design.rows))
    die_ratio = (design.die.x1 - design.die.x0) / (design.die.y1 - design.die.y0)
    report.check(1.4 <= die_ratio <= 1.6, f"die is {die_ratio:.2f}:1, not about 3:2")
    print(f"die {um(design.die.x1 - design.die.x0):.2f} x {um(design.die.y1 - design.die.y0):.2f} um, "
          f"core {um(core.x1 - core.x0):.2f} x {um(core.y1 - core.y0):.2f} um")

    # macros
    masters = {settings["bank_master"]: "bank", settings["param_master"]: "param", settings["window_master"]: "window"}
    macros = {}
    for name, component in design.components.items():
        kind = masters.get(component["master"])
        if not kind:
            continue
        if kind == "bank":
            index = re.search(settings["bank_index_pattern"], name)
            if not report.check(index, f"bank {name} has no bank index"):
                continue
            kind = f"bank{index.group(1)}"
        report.check(kind not in macros, f"{kind} appears twice, as {name}")
        macros[kind] = dict(component, name=name)
    size_of = {kind: (settings[f"{kind}_width"], settings[f"{kind}_height"]) for kind in ("bank", "param", "window")}
    for kind, macro in macros.items():
        width, height = size_of["bank" if kind.startswith("bank") else kind]
        if macro["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        macro["box"] = Box(macro["x"], macro["y"], macro["x"] + dbu(width), macro["y"] + dbu(height))
    expected = [f"bank{index}" for index in range(8)] + ["param", "window"]
    missing = [kind for kind in expected if kind not in macros]
    if not report.check(not missing, f"macros missing: {missing}"):
        return finish(report)

    grid = dbu(settings["manufacturing_grid"])
    for kind, macro in sorted(macros.items()):
        box = macro["box"]
        report.check(macro["status"] in ("FIXED", "FIRM"), f"{kind} is {macro['status']}, not fixed")
        report.check(box.x0 % grid == 0 and box.y0 % grid == 0, f"{kind} is off the manufacturing grid")
        report.check((box.x0 - core.x0) % site == 0 and (box.y0 - core.y0) % row_height == 0,
                     f"{kind} at ({um(box.x0)}, {um(box.y0)}) is not on a placement site")
        report.check(box.x0 >= core.x0 and box.y0 >= core.y0 and box.x1 <= core.x1 and box.y1 <= core.y1,
                     f"{kind} is not inside the core")
    for index, orient in settings["bank_places"].items():
        macro = macros[f"bank{index}"]
        report.check(macro["orient"] == ORIENTATIONS[orient],
                     f"bank {index} is {macro['orient']}, not {ORIENTATIONS[orient]} ({orient})")

    bank = {index: macros[f"bank{index}"]["box"] for index in range(8)}
    flush_top = lambda box: core.y1 - box.y1 < row_height
    flush_left = lambda box: box.x0 == core.x0
    flush_right = lambda box: core.x1 - box.x1 < site
    for index in (0, 1, 2):
        report.check(flush_top(bank[index]), f"bank {index} is not in the north strip at the core's top edge")
        report.check(macros[f"bank{index}"]["orient"] == "N", f"bank {index} pins do not face south (R0)")
    for index in (5, 6, 7):
        report.check(bank[index].y0 == core.y0, f"bank {index} is not in the south strip at the core's bottom edge")
        report.check(macros[f"bank{index}"]["orient"] == "FS", f"bank {index} pins do not face north (MX)")
    for index in (0, 3, 5):
        report.check(flush_left(bank[index]), f"bank {index} is not at the core's west edge")
    for index in (2, 4, 7):
        report.check(flush_right(bank[index]), f"bank {index} is not at the core's east edge")
    report.check(bank[1].x0 == bank[6].x0 and bank[0].x1 + halo <= bank[1].x0 and bank[1].x1 + halo <= bank[2].x0,
                 "banks 1 and 6 are not in the middle column")
    report.check(bank[3].y0 == bank[4].y0 and bank[5].y1 + halo < bank[3].y0 and bank[3].y1 + halo < bank[0].y0,
                 "banks 3 and 4 are not in the middle strip")
    report.check(macros["bank3"]["orient"] == "FS", "bank 3 is not MX (pins north)")
    report.check(macros["bank4"]["orient"] == "N", "bank 4 is not R0 (pins south)")

    window = macros["window"]["box"]
    report.check(macros["window"]["orient"] == ORIENTATIONS[settings["window_orient"]] == "W",
                 f"window memory is {macros['window']['orient']}, not W (R90, pins east)")
    report.check(halo <= window.x0 - bank[3].x1 <= halo + site,
                 f"window memory is {um(window.x0 - bank[3].x1):.2f} um from bank 3's east side, not one halo")
    overlap_y = min(window.y1, bank[3].y1) - max(window.y0, bank[3].y0)
    report.check(overlap_y >= 0.9 * (bank[3].y1 - bank[3].y0), "window memory is not beside bank 3")

    param = macros["param"]["box"]
    report.check(macros["param"]["orient"] == ORIENTATIONS[settings["param_orient"]] == "FS",
                 f"parameter memory is {macros['param']['orient']}, not FS (MX, pins north)")
    report.check(0 < param.y0 - bank[4].y1 <= 2 * row_height,
                 f"parameter memory is {um(param.y0 - bank[4].y1):.2f} um above bank 4, not within two rows")
    report.check(param.y1 + halo <= bank[2].y0 and param.x1 > bank[4].x0 and flush_right(param),
                 "parameter memory is not in channel N on bank 4's north face")

    boxes = [macro["box"] for macro in macros.values()]

    # the parameter memory and bank 4 face each other with pinless sides, held above
    names = list(macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if {names[first], names[second]} == {"bank4", "param"}:
                continue
            a, b = macros[names[first]]["box"], macros[names[second]]["box"]
            grown = Box(a.x0 - halo, a.y0 - halo, a.x1 + halo, a.y1 + halo)
            report.check(not overlap(grown, b), f"macros {names[first]} and {names[second]} are closer than one halo")

    # halos: rows are cut and no cell stands in them
    halo_boxes = [Box(b.x0 - halo, b.y0 - halo, b.x1 + halo, b.y1 + halo) for b in boxes]
    for x, y, count_x, count_y, step_x in design.rows:
        row = Box(x, y, x + count_x * step_x, y + count_y * row_height)
        report.check(not any(overlap(row, h) for h in halo_boxes),
                     f"row at ({um(x)}, {um(y)}) reaches into a macro halo")
    cell_boxes = {}
    cell_area = 0
    fill_count = fill_area = 0
    lef_sizes = read_lef_sizes(arguments.lef, units)
    for name, component in design.components.items():
        if component["master"] in masters:
            continue
        if not report.check(component["master"] in lef_sizes, f"cell {name} has no LEF size ({component['master']})"):
            continue
        if not report.check(component["x"] is not None, f"cell {name} is not placed"):
            continue
        width, height = lef_sizes[component["master"]]
        box = Box(component["x"], component["y"], component["x"] + width, component["y"] + height)
        report.check(not any(overlap(box, h) for h in halo_boxes), f"cell {name} stands in a macro halo")
        if component["master"] in settings["filler_cells"] or re.search(r"_decap_\d+$", component["master"]):
            fill_count += 1
            fill_area += width * height
            continue
        cell_boxes[name] = box
        cell_area += width * height

    # utilization of the core less the macro footprints
    core_area = (core.x1 - core.x0) * (core.y1 - core.y0)
    macro_area = sum((b.x1 - b.x0) * (b.y1 - b.y0) for b in boxes)
    utilization = cell_area / (core_area - macro_area)
    print(f"standard-cell utilization of the core less the macros: {100 * utilization:.1f}% "
          f"({cell_area / units ** 2:.0f} um2, {'routed' if design.routed else 'placed'} layout)")
    print(f"fill and decap cells left out of utilization and density: {fill_count}, {fill_area / units ** 2:.0f} um2")
    report.check(utilization <= settings["utilization_cap"],
                 f"utilization {100 * utilization:.1f}% is over the cap of {100 * settings['utilization_cap']:.0f}%")

    # the routed layout is held to the band of the flow's targets report
    if settings["outline_frozen"] and design.routed:
        low = settings["utilization_target"] - settings["utilization_tolerance"]
        high = settings["utilization_target"] + settings["utilization_tolerance"]
        if settings["variant"] not in TARGET_REVISIONS:
            high = settings["utilization_cap"]
        report.check(low <= utilization <= high,
                     f"utilization {100 * utilization:.1f}% of the routed layout is not within {100 * low:.1f} to {100 * high:.1f}%")
    elif settings["outline_frozen"] and settings["variant"] in TARGET_REVISIONS:
        low = settings["utilization_target"] - 0.03
        high = settings["utilization_target"] + 0.02
        report.check(low <= utilization <= high,
                     f"utilization {100 * utilization:.1f}% of the placed layout is not within {100 * low:.1f} to {100 * high:.1f}%")
    elif not settings["outline_frozen"]:
        report.note(f"outline not frozen: utilization against {100 * settings['utilization_target']:.1f}% not held")

    # density by region
    for region, box in settings["regions"].items():
        region_box = Box(core.x0 + dbu(box.x0), core.y0 + dbu(box.y0), core.x0 + dbu(box.x1), core.y0 + dbu(box.y1))
        rows = 0
        for x, y, count_x, count_y, step_x in design.rows:
            dx = min(region_box.x1, x + count_x * step_x) - max(region_box.x0, x)
            dy = min(region_box.y1, y + count_y * row_height) - max(region_box.y0, y)
            if dx > 0 and dy > 0:
                rows += dx * dy
        cells = sum((b.x1 - b.x0) * (b.y1 - b.y0) for b in cell_boxes.values()
                    if region_box.x0 <= (b.x0 + b.x1) / 2 < region_box.x1 and region_box.y0 <= (b.y0 + b.y1) / 2 < region_box.y1)
        density = cells / rows if rows else 0.0
        # The limit is the placer's, for routability. Port buffers and the trees that come
        # after placement raise a region's density, and the router then judges the result.
        if design.routed:
            print(f"density {region}: {100 * density:.1f}% (the placement limit is not held on a routed layout)")
            continue
        print(f"density {region}: {100 * density:.1f}%")
        report.check(density <= settings["region_density_max"],
                     f"{region} density {100 * density:.1f}% is over {100 * settings['region_density_max']:.0f}%")

    check_pins(design, settings, macros, core, halo, report)
    check_grid(design, settings, macros, core, report)
    relays = read_relays(read_lef_pins(arguments.lef))
    check_scan(design, settings, outputs, relays, report)
    check_port_registers(design, settings, relays, report)
    patches = read_patches(arguments.used_spares, report) if arguments.used_spares else None
    check_spares(design, settings, core, lef_sizes, read_lef_pins(arguments.lef), macros, report, patches)
    return finish(report)


def read_lef_sizes(path, units):
    sizes = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def check_pins(design, settings, macros, core, halo, report):
    bank = {index: macros[f"bank{index}"]["box"] for index in range(8)}
    spans = {
        "adc": ("left", bank[5].y1 + halo, bank[3].y0 - halo),
        "map": ("right", bank[7].y1 + halo, bank[4].y0 - halo),
        "bus": ("bottom", bank[5].x1, bank[6].x0),
        "scan": ("bottom", bank[6].x1, bank[7].x0),
    }
    expected_edges = {"adc": "left", "map": "right", "bus": "bottom", "scan": "bottom"}
    groups = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check(set(pin["layers"]) == {settings["strap_layer"]},
                         f"supply pin {name} is on {sorted(set(pin['layers']))}, not {settings['strap_layer']} alone")
            continue
        base = name.split("[")[0]
        group = next((g for g, (_, patterns) in settings["pin_groups"].items()
                      if any(re.fullmatch(p.replace("*", ".*"), base) for p in patterns)), None)
        if not report.check(group, f"port {name} is in no pin group"):
            continue
        groups.setdefault(group, []).append(name)
        report.check(all(layer in SIGNAL_LAYERS for layer in pin["layers"]),
                     f"port {name} is on {pin['layers']}, outside Metal1 to Metal5")
        x, y = pin["x"], pin["y"]
        edge, low, high = spans[group]
        on_edge = {"left": x <= core.x0 and x - design.die.x0 < 2000, "right": x >= core.x1 and design.die.x1 - x < 2000,
                   "bottom": y <= core.y0 and y - design.die.y0 < 2000}[edge]
        along = y if edge in ("left", "right") else x
        report.check(on_edge and low <= along <= high,
                     f"port {name} at ({x / design.units}, {y / design.units}) is not on the {edge} edge "
                     f"between {low / design.units} and {high / design.units}")
        report.check(settings["pin_groups"][group][0] == expected_edges[group],
                     f"pin group {group} is set on the {settings['pin_groups'][group][0]} edge")
    for group in spans:
        report.check(groups.get(group), f"pin group {group} has no ports")
    print("pins: " + ", ".join(f"{group} {len(names)}" for group, names in sorted(groups.items())))


def check_grid(design, settings, macros, core, report):
    nets = {settings["power_net"], settings["ground_net"]}
    layers_used = collections.Counter()
    for net, kind, layer, box, extra in design.special:
        report.check(kind != "unread", f"special wiring of {net} not read: {str(extra)[:60]}")
        report.check(net in nets, f"special net {net} is not a supply net")
        report.check(layer != "TopMetal2", f"{net} has a {kind} on TopMetal2")
        if kind == "wire":
            layers_used[layer] += 1
            report.check(layer in GRID_WIRE_LAYERS, f"{net} has a strap on {layer}")
    for name, pin in design.pins.items():
        report.check("TopMetal2" not in pin["layers"], f"pin {name} is on TopMetal2")
    print("grid wires by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers_used.items())))

    # every macro reached on its Metal4 stripes by both supplies
    metal4_vias = [(net, box) for net, kind, layer, box, extra in design.special
                   if kind == "via" and layer == "Metal4"]
    for kind, macro in sorted(macros.items()):
        box = macro["box"]
        for net in sorted(nets):
            count = sum(1 for via_net, via in metal4_vias if via_net == net and overlap(via, box))
            report.check(count > 0, f"{kind} has no {net} via onto its Metal4 supply stripes")

    # share of Metal5 track length left free of supply metal, over each macro
    pitch = round(0.42 * design.units)
    keep = (METAL5_SPACING_UM + METAL5_WIDTH_UM / 2) * design.units
    blocked_by_track = collections.defaultdict(list)
    for net, kind, layer, box, extra in design.special:
        if layer == "Metal5" and kind in ("wire", "via"):
            for track in range(math.ceil((box.y0 - keep) / pitch), math.floor((box.y1 + keep) / pitch) + 1):
                blocked_by_track[track].append((box.x0, box.x1))

    def free_share(area):
        tracks = range(math.ceil(area.y0 / pitch), math.floor(area.y1 / pitch) + 1)
        blocked = 0.0
        for track in tracks:
            end = area.x0
            for start, stop in sorted(blocked_by_track.get(track, ())):
                start, stop = max(start, area.x0), min(stop, area.x1)
                if stop > start and stop > end:
                    blocked += stop - max(start, end)
                    end = stop
        return 1 - blocked / (len(tracks) * (area.x1 - area.x0))

    shares = {kind: free_share(macro["box"]) for kind, macro in sorted(macros.items())}
    shares["core"] = free_share(core)
    for kind, share in shares.items():
        report.check(share >= settings["metal5_free_min"],
                     f"only {100 * share:.1f}% of Metal5 tracks over {kind} are free, under {100 * settings['metal5_free_min']:.0f}%")
    print("Metal5 tracks free: " + ", ".join(f"{kind} {100 * share:.1f}%" for kind, share in shares.items()))


def passed_from(design, relays, instance_pins, driver, net, stages=256):
    """The cell that drives a net, looking back through buffers, delay cells and inverters, and whether it is inverted."""
    source = driver.get(net, ("", ""))[0]
    inverted = False
    for _ in range(stages):
        relay = relays.get(design.components.get(source, {}).get("master"))
        if not relay:
            break
        inverted ^= relay[2]
        source = driver.get(instance_pins[source].get(relay[0]), ("", ""))[0]
    return source, inverted


def trace_loads(design, net, outputs, instance_pins, wanted, relays, stages=None):
    """Pins of kind `wanted` reached from a net through buffers, delay cells and inverter pairs, the nets
    reached with their inversion, and the pins of kind `wanted` behind an odd number of inverters."""
    found = []
    inverted_loads = []
    queue = collections.deque([(net, False, 0)])
    seen = set()
    while queue:
        net, inverted, depth = queue.popleft()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        onward_depth = depth + 1 if stages is None or depth < stages else None
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                continue
            master = design.components[inst]["master"]
            if pin in outputs.get(master, ()):
                continue
            relay = relays.get(master)
            if relay and pin == relay[0]:
                onward = instance_pins[inst].get(relay[1])
                if onward and onward_depth:
                    queue.append((onward, inverted ^ relay[2], onward_depth))

            # the gate that holds scan_out low outside scan
            elif re.match(r"scan_out_gate_\d+$", inst) and pin == "A":
                onward = instance_pins[inst].get("X")
                if onward and onward_depth:
                    queue.append((onward, inverted, onward_depth))
            elif pin in wanted:
                (inverted_loads if inverted else found).append((inst, pin))
    return found, seen, inverted_loads


def check_scan(design, settings, outputs, relays, report):
    scan_masters = set(settings["scan_masters"].values())
    plain_masters = set(settings["scan_masters"])
    instance_pins = collections.defaultdict(dict)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                instance_pins[inst][pin] = net
    port_nets = {name: pin["net"] for name, pin in design.pins.items()}
    flops = {name for name, c in design.components.items()
             if c["master"] in scan_masters and not name.startswith(settings["spare_prefix"])}
    plain = [name for name, c in design.components.items() if c["master"] in plain_masters]
    report.check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")

    driver = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif pin in outputs.get(design.components[inst]["master"], ()):
                driver[net] = (inst, pin)

    def clock_of(inst):
        net = instance_pins[inst].get("CLK")
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            pins = instance_pins[source]
            net = pins.get("CLK") if "CLK" in pins else pins.get("A")
        return None

    clocks = {flop: clock_of(flop) for flop in flops.union(plain)}
    gating_port = settings["scan_enable_port"]
    gating_nets = set(trace_loads(design, port_nets.get(gating_port), outputs, instance_pins, set(), relays)[1])
    sync = re.compile(settings["sync_first_stage"])
    chains = {}
    for index, clock in enumerate(settings["scan_clocks"]):
        chain = []
        net = port_nets.get(f"{settings['scan_in_port']}[{index}]")
        while net:
            loads, _, inverted = trace_loads(design, net, outputs, instance_pins, {"SCD"}, relays)
            loads = [inst for inst, pin in loads]
            report.check(not inverted, f"chain {index} reaches {inverted[:2]} through an odd number of inverters")
            if not loads:
                break
            if not report.check(len(loads) == 1, f"chain {index} splits after {chain[-1:] or 'scan_in'}: {loads[:3]}"):
                break
            if not report.check(loads[0] not in chain, f"chain {index} loops at {loads[0]}"):
                break
            chain.append(loads[0])
            net = instance_pins[loads[0]].get("Q")
        chains[index] = chain
        if not report.check(chain, f"chain {index} has no flops"):
            continue
        _, reached, _ = trace_loads(design, instance_pins[chain[-1]].get("Q"), outputs, instance_pins, set(), relays)
        out_net = port_nets.get(f"{settings['scan_out_port']}[{index}]")
        report.check((out_net, False) in reached, f"chain {index} does not end on {settings['scan_out_port']}[{index}]")
        gate = f"scan_out_gate_{index}"
        report.check(gate in instance_pins and (instance_pins[gate].get("B"), False) in gating_nets,
                     f"{settings['scan_out_port']}[{index}] is not gated by {gating_port}")
        wrong = [flop for flop in chain if clocks.get(flop) != clock]
        report.check(not wrong, f"chain {index} on {clock} holds {len(wrong)} flops of other clocks, such as {wrong[:2]}")
        # a first stage is named so in the synchronizer wrappers; a capture flop takes D from another clock's flop
        last = chain[-1]
        source, _ = passed_from(design, relays, instance_pins, driver, instance_pins[last].get("D"))
        crossing = source in clocks and clocks[source] != clocks.get(last)
        report.check(not (sync.search(last) or crossing),
                     f"chain {index} ends on a synchronizer's first stage or a crossing's capture flop, {last}")

    chained = [flop for chain in chains.values() for flop in chain]
    report.check(len(chained) == len(set(chained)), "a flop is in more than one chain")
    report.check(set(chained) == flops, f"{len(flops - set(chained))} scan flops are in no chain")
    for clock in set(settings["scan_clocks"]):
        lengths = [len(chains[i]) for i, c in enumerate(settings["scan_clocks"]) if c == clock]
        report.check(max(lengths) - min(lengths) <= 1, f"chains on {clock} are not balanced: {lengths}")
    print("scan chains: " + ", ".join(f"{index}:{settings['scan_clocks'][index]}:{len(chain)}"
                                      for index, chain in sorted(chains.items())))

    # scan enable through a buffer tree to every flop and clock gate
    gates = {name for name, c in design.components.items()
             if c["master"] == settings["clock_gate_cell"] and not name.startswith(settings["spare_prefix"])}
    enable = port_nets.get(settings["scan_enable_port"])
    loads, nets, inverted = trace_loads(design, enable, outputs, instance_pins, {"SCE"}, relays)
    reached = {inst for inst, pin in loads}
    missed_flops = sorted(flops - reached)
    missed_gates = sorted(gates - reached)
    others = sorted(reached - flops - gates)
    report.check(not missed_flops, f"scan enable misses the SCE pin of {len(missed_flops)} scan flops, "
                                   f"such as {missed_flops[:3]}")
    report.check(not others, f"scan enable reaches the SCE pin of {len(others)} cells that are neither scan flops nor "
                             f"clock gates, such as {others[:3]}")
    report.check(not inverted, f"scan enable reaches {len(inverted)} SCE pins through an odd number of inverters")
    nets = {net for net, _ in nets}
    widest = max(len(design.nets[net]) - 1 for net in nets)
    print(f"scan enable: {len(reached & flops)} scan flops and {len(reached & gates)} of {len(gates)} clock gates")
    print(f"scan enable tree: {len(nets)} nets, widest drives {widest} pins")
    report.check(widest <= SCAN_ENABLE_FANOUT_MAX,
                 f"scan enable has no buffer tree: a net of its tree drives {widest} pins")

    # clock gates on scan enable alone, so that capture runs through their enables
    mode_loads, _, mode_inverted = trace_loads(design, port_nets.get(settings["scan_mode_port"]), outputs, instance_pins,
                                               {"SCE", "GATE", "CLK"}, relays)
    held_open = sorted({inst for inst, pin in mode_loads + mode_inverted if inst in gates})
    report.check(not missed_gates, f"scan enable misses the SCE pin of {len(missed_gates)} clock gates, "
                                   f"such as {missed_gates[:3]}")
    report.check(not held_open, f"scan mode reaches {len(held_open)} clock gates, such as {held_open[:3]}")


def check_port_registers(design, settings, relays, report):
    instance_pins = collections.defaultdict(dict)
    driver = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            instance_pins[inst][pin] = net
            relay = relays.get(design.components[inst]["master"])
            if pin == "Q" or (relay and pin == relay[1]):
                driver[net] = (inst, pin)
    scan_masters = set(settings["scan_masters"].values())
    far = []
    for name, pin in design.pins.items():
        base = name.split("[")[0]
        if not (base.startswith("adc_") or base in ("map_valid", "map_data", "map_last")):
            continue
        if pin["direction"] == "OUTPUT":
            source, inverted = passed_from(design, relays, instance_pins, driver, pin["net"], PORT_REGISTER_STAGES)
            flops = [source] if design.components.get(source, {}).get("master") in scan_masters and not inverted else []
        else:
            loads, _, _ = trace_loads(design, pin["net"], {}, instance_pins, {"D"}, relays, PORT_REGISTER_STAGES)
            flops = [inst for inst, _ in loads if design.components[inst]["master"] in scan_masters]
        if not report.check(flops, f"port {name} has no register at its pin"):
            continue
        distance = min(math.hypot(design.components[f]["x"] - pin["x"], design.components[f]["y"] - pin["y"]) for f in flops)
        if distance > PORT_REGISTER_REACH_UM * design.units:
            far.append(f"{name} {distance / design.units:.0f} um")
    report.check(not far, f"port registers far from their pins: {far[:5]}")

    # where the flow moves every load of an output to the register side of its port
    # buffer, no cell but that buffer may stay on the port's net once it is routed
    if settings["port_loads_on_register_side"] and design.routed:
        read_back = sorted(name for name, pin in design.pins.items() if pin["direction"] == "OUTPUT"
                           and sum(1 for inst, _ in design.nets.get(pin["net"], []) if inst != "PIN") > 1)
        report.check(not read_back, f"outputs read inside the block on their port net: {len(read_back)} "
                                    f"({', '.join(read_back[:5])})")


def read_patches(paths, report):
    """Spares that metal-only patches use, and the net each patch line puts on a pin."""
    used = {}
    pin_nets = collections.defaultdict(dict)
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            report.check(False, f"patch file {path} cannot be read: {error.strerror}")
            continue
        count = 0
        for number, line in enumerate(lines, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            place = f"{path}:{number}"
            keyword, fields = words[0], words[1:]
            pins = {"use": [], "cut": fields, "join": fields[:1], "new": fields[1:]}.get(keyword)
            sizes = {"use": (1, 1), "cut": (1, 1), "join": (2, 2), "new": (3, None)}.get(keyword, (1, 0))
            understood = (pins is not None and sizes[0] <= len(fields) and (sizes[1] is None or len(fields) <= sizes[1])
                          and all(re.fullmatch(r"[^/]+/[^/]+", pin) for pin in pins))
            if not report.check(understood, f"{place}: line not understood: {line.strip()}"):
                continue
            count += 1
            if keyword == "use":
                report.check(fields[0] not in used, f"{place}: {fields[0]} is listed as used twice")
                used.setdefault(fields[0], place)
                continue
            net = {"cut": None, "join": fields[-1], "new": fields[0]}[keyword]
            for pin in pins:
                instance, name = pin.split("/")
                pin_nets[instance][name] = (net, place)
        report.check(count, f"patch file {path} holds no patch lines")
    return used, pin_nets


def check_spares(design, settings, core, sizes, lef_pins, macros, report, patches=None):
    units = design.units
    prefix = settings["spare_prefix"]
    groups = settings["spare_groups"]
    name_pattern = re.compile(rf"{re.escape(prefix)}([a-z]+[0-9]+)_([a-z0-9]+)_([0-9]+)$")
    contents = collections.Counter(kind for row in settings["spare_rows"] for kind in row)
    tie_masters = {master for kind, master in settings["spare_masters"].items() if kind.startswith("tie")}
    used, pin_nets = patches or ({}, {})
    plain = lambda name: name.replace("\\", "") if name else name

    members = collections.defaultdict(dict)
    for name, component in design.components.items():
        if not name.startswith(prefix):
            continue
        match = name_pattern.match(name)
        if not report.check(match and match.group(1) in groups, f"spare cell {name} belongs to no spare group"):
            continue
        members[match.group(1)][name] = (match.group(2), component)
    report.check(len(members) == len(groups), f"{len(members)} spare groups are placed, the settings ask for {len(groups)}")

    # the patches name spares of the groups, and touch no spare they do not list
    spare_names = {name for cells in members.values() for name in cells}
    for name, place in used.items():
        report.check(name in spare_names, f"{place}: {name} is listed as used but is no spare cell of the layout")
    for instance, pins in pin_nets.items():
        if instance.startswith(prefix) and instance not in used:
            places = sorted({place for _, place in pins.values()})
            report.check(False, f"{places[0]}: the patch connects {instance}, which no use line lists")

    instance_pins = collections.defaultdict(dict)
    driver = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            instance_pins[inst][pin] = net
            if lef_pins.get(design.components[inst]["master"], {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    def clock_of(net):
        for _ in range(64):
            if net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            pins = instance_pins[source]
            net = pins.get("CLK", pins.get("A"))
        return None

    centres = {}
    free = collections.defaultdict(list)
    area = 0
    for group, setting in sorted(groups.items()):
        cells = members.get(group, {})
        if not report.check(cells, f"spare group {group} is missing"):
            continue
        kinds = collections.Counter(kind for kind, _ in cells.values())
        report.check(kinds == contents, f"spare group {group} holds {dict(kinds)}, not {dict(contents)}")
        region = setting["area"]
        region = Box(core.x0 + round(region.x0 * units), core.y0 + round(region.y0 * units),
                     core.x0 + round(region.x1 * units), core.y0 + round(region.y1 * units))
        group_used = any(name in used for name in cells)
        boxes = []
        for name, (kind, component) in sorted(cells.items()):
            master = settings["spare_masters"].get(kind)
            report.check(component["master"] == master, f"spare cell {name} is {component['master']}, not {master}")
            report.check(component["status"] == "FIXED", f"spare cell {name} is {component['status']}, not FIXED")
            if component["x"] is None or component["master"] not in sizes:
                continue
            width, height = sizes[component["master"]]
            box = Box(component["x"], component["y"], component["x"] + width, component["y"] + height)
            boxes.append(box)
            area += width * height
            report.check(region.x0 <= box.x0 and box.x1 <= region.x1 and region.y0 <= box.y0 and box.y1 <= region.y1,
                         f"spare cell {name} lies outside the area of group {group}")
            is_tie = component["master"] in tie_masters
            if name not in used and not is_tie:
                free[kind].append(((box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2))

            # inputs on the group's ties and outputs open, but for the pins a patch gives a used cell
            named = pin_nets.get(name, {}) if name in used else {}
            misses = []
            connected = False
            for pin, direction in lef_pins.get(component["master"], {}).items():
                net = instance_pins[name].get(pin)
                if direction == "OUTPUT":
                    loads = [c for c in design.nets.get(net, []) if c != (name, pin)]
                    outside = [load for load in loads if load[0] not in cells]
                    if is_tie and name in used:
                        connected = connected or bool(outside)
                    elif is_tie:
                        fewest = 0 if group_used else 1
                        report.check(fewest <= len(loads) <= settings["spare_tie_fanout"],
                                     f"spare tie {name} drives {len(loads)} pins")
                        if outside:
                            misses.append(f"spare tie {name} drives cells of other groups")
                    elif name in used:
                        connected = connected or bool(loads)
                        report.check(loads, f"spare cell {name} is listed as used but its output {pin} is open")
                    elif loads:
                        misses.append(f"spare cell {name} drives {loads[:2]}")
                elif pin == "CLK":
                    clock = clock_of(net)
                    report.check(clock == setting["clock"], f"spare flop {name} is clocked by {clock}, not {setting['clock']}")
                else:
                    source = driver.get(net, ("", ""))[0]
                    tied = source in cells and cells[source][1]["master"] in tie_masters
                    connected = connected or not tied
                    if pin in named:
                        report.check(not tied, f"spare cell {name} pin {pin} is named in the patch but still tied")
                        wanted, place = named[pin]
                        report.check(plain(net) == plain(wanted),
                                     f"spare cell {name} pin {pin} is on {net or 'no net'}, {place} puts it on {wanted or 'no net'}")
                    elif not tied:
                        misses.append(f"spare cell {name} pin {pin} is not tied in its own group")
            for pin in sorted(set(named) - set(lef_pins.get(component["master"], {}))):
                report.check(False, f"{named[pin][1]}: {name} has no pin {pin}")
            for miss in misses:
                report.check(False, miss)
            if name in used:
                report.check(connected, f"spare cell {name} is listed as used but is still tied")
            elif patches and misses:
                report.check(False, f"spare cell {name} is connected but no patch lists it as used")
        if boxes:
            centres[group] = ((min(b.x0 for b in boxes) + max(b.x1 for b in boxes)) / 2,
                              (min(b.y0 for b in boxes) + max(b.y1 for b in boxes)) / 2)

    placed = sum(len(cells) for cells in members.values())
    expected = len(groups) * sum(contents.values()) - len(used)
    remaining = placed - len(used.keys() & spare_names)
    report.check(remaining == expected, f"{remaining} spare cells are free, not {expected}")
    free_groups = {group for group, cells in members.items()
                   if any(name not in used and cell[1]["master"] not in tie_masters for name, cell in cells.items())}
    open_centres = [centre for group, centre in centres.items() if group in free_groups]

    # every logic cell within reach of a group with free cells, but those in a soft blockage
    reach = settings["spare_reach"] * units
    blocked = [Box(core.x0 + round(b.x0 * units), core.y0 + round(b.y0 * units),
                   core.x0 + round(b.x1 * units), core.y0 + round(b.y1 * units)) for b in settings["soft_blockages"].values()]
    macro_names = {macro["name"] for macro in macros.values()}
    logic_masters = {master for master, pins in lef_pins.items() if "OUTPUT" in pins.values()}
    farthest = (0, None)
    blocked_farthest = (0, None)
    blocked_count = 0
    beyond = []
    kind_farthest = {kind: (0, None) for kind in free}
    for name, component in design.components.items():
        if (name in macro_names or name.startswith(prefix) or component["x"] is None
                or component["master"] not in sizes or component["master"] not in logic_masters):
            continue
        width, height = sizes[component["master"]]
        x, y = component["x"] + width / 2, component["y"] + height / 2
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in open_centres), default=math.inf)
        if any(b.x0 <= x < b.x1 and b.y0 <= y < b.y1 for b in blocked):
            blocked_count += 1
            blocked_farthest = max(blocked_farthest, (distance, name))
            continue
        farthest = max(farthest, (distance, name))
        if distance > reach:
            beyond.append(f"{name} {distance / units:.0f} um")
        for kind, points in free.items():
            nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in points)
            if nearest > kind_farthest[kind][0]:
                kind_farthest[kind] = (nearest, name)
    report.check(not beyond, f"{len(beyond)} logic cells lie farther than {settings['spare_reach']:.0f} um "
                             f"from a spare group with free cells, such as {beyond[:3]}")
    print(f"spare groups: {len(centres)} of {len(groups)}, {placed} cells, {area / units ** 2:.0f} um2")
    print(f"spare cells: {len(used)} used, {remaining} free, in {len(free_groups)} groups with free cells")
    print(f"spare reach: farthest logic cell {farthest[0] / units:.1f} um from a group with free cells ({farthest[1]}), "
          f"limit {settings['spare_reach']:.0f} um; {blocked_count} cells in soft blockages, "
          f"farthest {blocked_farthest[0] / units:.1f} um")
    for kind in settings["spare_masters"]:
        if kind in contents and settings["spare_masters"][kind] not in tie_masters:
            if kind in kind_farthest:
                distance, name = kind_farthest[kind]
                print(f"spare reach of {kind}: farthest logic cell {distance / units:.1f} um from a free one ({name})")
            else:
                print(f"spare reach of {kind}: no free {kind} left")


def finish(report):
    for miss in report.misses:
        print(f"MISS: {miss}")
    print(f"check_floorplan: {'FAIL' if report.misses else 'PASS'} ({len(report.misses)} misses)")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
