#!/usr/bin/env python3
"""Fail a routed DEF where a clock net above the leaf cells runs over a macro."""

import argparse
import collections
import re
import sys

# cell kinds by master, with the pins that take the clock and the output that passes it on.
# The tree kinds are every cell of the kit's library that passes one input on, as it is or
# inverted (buffers, inverters, delay cells, the tri-state buffers and inverters), and the
# clock gates. A master that no pattern takes is of no known kind, and a clock net that
# reaches one fails the check, since the nets behind it cannot be judged.
CELL_KINDS = [
    ("buffer", re.compile(r"sg13g2_buf_\d+$"), {"A"}, "X"),
    ("inverter", re.compile(r"sg13g2_inv_\d+$"), {"A"}, "Y"),
    ("delay cell", re.compile(r"sg13g2_dlygate4sd\d_\d+$"), {"A"}, "X"),
    ("tri-state buffer", re.compile(r"sg13g2_ebufn_\d+$"), {"A"}, "Z"),
    ("tri-state inverter", re.compile(r"sg13g2_einvn_\d+$"), {"A"}, "Z"),
    ("clock gate", re.compile(r"sg13g2_s?lgcp_\d+$"), {"CLK"}, "GCLK"),
    ("register", re.compile(r"sg13g2_s?df\w+_\d+$"), {"CLK"}, None),
    ("latch", re.compile(r"sg13g2_dlh\w*_\d+$"), {"GATE"}, None),
    ("latch", re.compile(r"sg13g2_dll\w*_\d+$"), {"GATE_N"}, None),
    ("macro", re.compile(r"RM_IHPSG13_\w+$"), {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}, None),
    ("antenna diode", re.compile(r"sg13g2_antennanp$"), {"A"}, None),
]
TREE_KINDS = {"buffer", "inverter", "delay cell", "tri-state buffer", "tri-state inverter", "clock gate"}
CLOCK_PORTS = ["clk", "hclk"]
ROTATED = {"W", "E", "FW", "FE"}

Box = collections.namedtuple("Box", "x0 y0 x1 y1")


class ParseError(Exception):
    pass


# the one signal layer that the macros do not block
TOP_SIGNAL_LAYER = "Metal5"


def kind_of(master):
    for kind, pattern, inputs, output in CELL_KINDS:
        if pattern.match(master):
            return kind, inputs, output
    return None, set(), None


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def overlap(a, b):
    return min(a.x1, b.x1) > max(a.x0, b.x0) and min(a.y1, b.y1) > max(a.y0, b.y0)


def um(value, units):
    return value / units


# LEF: macro sizes, routing widths, via shapes
def read_lefs(paths):
    sizes, widths, layer_types, vias = {}, {}, {}, {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
        block = None
        name = None
        via_layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "MACRO":
                block, name = "macro", words[1]
            elif keyword in ("VIARULE", "NONDEFAULTRULE", "SITE") and block is None:
                block, name = "other", words[1]
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS") and block is None:
                block, name = "other", keyword
            elif keyword == "LAYER" and block is None and len(words) > 1:
                block, name = "layer", words[1]
            elif keyword == "VIA" and block is None and len(words) > 1:
                block, name = "via", words[1]
                vias[name] = []
            elif keyword == "END" and len(words) > 1 and words[1] in (name, name and name.upper()):
                block = name = via_layer = None
            elif block == "macro" and keyword == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif block == "layer" and keyword == "TYPE":
                layer_types[name] = words[1].upper()
            elif block == "layer" and keyword == "WIDTH" and name not in widths and len(words) == 2:
                widths[name] = float(words[1])
            elif block == "via" and keyword == "LAYER":
                via_layer = words[1]
            elif block == "via" and keyword == "RECT" and via_layer:
                x0, y0, x1, y1 = map(float, words[1:5])
                vias[name].append((via_layer, x0, y0, x1, y1))
    return sizes, widths, layer_types, vias


# DEF
def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    """Split a section into its statements, one '- name ... ;' each, as word lists."""
    for match in re.finditer(r'(?:[^;"]|"[^"]*")*;', body):
        words = match.group(0).rstrip(";").split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"statement not understood: {' '.join(words[:6])}")
        yield words[1:]


def def_vias(body):
    vias = {}
    for words in statements(body or ""):
        name = words[0]
        text = " ".join(words)
        rects = re.findall(r"\+ (?:RECT )?(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        rule = re.search(r"\+ VIARULE \S+", text)
        if rule:
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", text)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
            if not (cut and layers and spacing and enclosure) or "+ PATTERN" in text:
                raise ParseError(f"via {name} not understood")
            cut_x, cut_y = map(int, cut.groups())
            space_x, space_y = map(int, spacing.groups())
            rows, columns = map(int, rowcol.groups()) if rowcol else (1, 1)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom_x, bottom_y, top_x, top_y = map(int, enclosure.groups())
            ox, oy = map(int, origin.groups()) if origin else (0, 0)
            bx, by, tx, ty = map(int, offset.groups()) if offset else (0, 0, 0, 0)
            bottom, cut_layer, top = layers.groups()
            vias[name] = [
                (bottom, ox + bx - half_x - bottom_x, oy + by - half_y - bottom_y,
                 ox + bx + half_x + bottom_x, oy + by + half_y + bottom_y),
                (cut_layer, ox - half_x, oy - half_y, ox + half_x, oy + half_y),
                (top, ox + tx - half_x - top_x, oy + ty - half_y - top_y,
                 ox + tx + half_x + top_x, oy + ty + half_y + top_y),
            ]
        elif rects:
            vias[name] = [(layer, *map(int, corners)) for layer, *corners in rects]
        else:
            raise ParseError(f"via {name} not understood")
    return vias


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError(f"{path} has no UNITS DISTANCE MICRONS line")
    design = {"units": int(units.group(1))}
    for name in ("COMPONENTS", "PINS", "NETS"):
        if section(text, name) is None:
            raise ParseError(f"{path} has no {name} section")
    design["vias"] = def_vias(section(text, "VIAS"))

    rules = {}
    for words in statements(section(text, "NONDEFAULTRULES") or ""):
        rules[words[0]] = {words[i + 1]: int(words[i + 3]) for i in range(len(words) - 3)
                           if words[i] == "LAYER" and words[i + 2] == "WIDTH"}
    design["rules"] = rules

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        text_words = " ".join(words)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text_words)
        components[words[0]] = {"master": words[1],
                                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None}
    design["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        if "NET" not in words:
            raise ParseError(f"pin {words[0]} has no net")
        pins[words[0]] = words[words.index("NET") + 1]
    design["pins"] = pins

    nets = {}
    for match in re.finditer(r'(?:[^;"]|"[^"]*")*;', section(text, "NETS")):
        statement = match.group(0)
        words = statement.split(None, 2)
        if not words or words[0] == ";":
            continue
        if words[0] != "-" or len(words) < 2:
            raise ParseError(f"net statement not understood: {statement.strip()[:60]}")
        nets[words[1]] = statement
    design["nets"] = nets
    return design


def connections(statement):
    """Connections of a net, up to its first option."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        inner = words[index + 1:end]
        if len(inner) < 2 or inner[0] == "*" or (len(inner) > 2 and inner[2:] != ["+", "SYNTHESIZED"]):
            raise ParseError(f"connection not understood in net {words[1]}: {' '.join(inner)}")
        pins.append((inner[0], inner[1]))
        index = end + 1
    if index < len(words) and words[index] not in ("+", ";"):
        raise ParseError(f"net {words[1]} not understood at '{words[index]}'")
    return pins


# routing: a shape is (layer, box, centre length, kind)
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
               "PATTERN", "ESTCAP", "SHIELDNET", "VPIN", "XTALK"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def routing(statement, design, widths, layer_types, lef_vias):
    words = statement.rstrip().rstrip(";").replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    rule = None
    if "NONDEFAULTRULE" in words:
        rule = words[words.index("NONDEFAULTRULE") + 1]
        if rule not in design["rules"]:
            raise ParseError(f"net {name} uses rule {rule}, which the DEF does not define")
    units = design["units"]
    shapes = []
    index = words.index("+") if "+" in words else len(words)

    def width(layer, taper):
        if not taper and rule and layer in design["rules"][rule]:
            return design["rules"][rule][layer]
        if layer not in widths:
            raise ParseError(f"net {name}: no width for layer {layer}")
        return round(widths[layer] * units)

    def point(at, last):
        if words[at] != "(":
            raise ParseError(f"net {name}: point expected at '{words[at]}'")
        end = words.index(")", at)
        values = words[at + 1:end]
        if len(values) not in (2, 3):
            raise ParseError(f"net {name}: point not understood: ( {' '.join(values)} )")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y), extension, end + 1

    def via(via_name, at, orient):
        geometry = design["vias"].get(via_name)
        if geometry is None and via_name in lef_vias:
            geometry = [(layer, *(round(value * units) for value in corners)) for layer, *corners in lef_vias[via_name]]
        if not geometry:
            raise ParseError(f"net {name}: via {via_name} is defined neither in the DEF nor in the LEF")
        # one shape per via, its outline over every layer, named by its cut layer
        x0 = min(min(shape[1], shape[3]) for shape in geometry)
        y0 = min(min(shape[2], shape[4]) for shape in geometry)
        x1 = max(max(shape[1], shape[3]) for shape in geometry)
        y1 = max(max(shape[2], shape[4]) for shape in geometry)
        corners = [transform(x, y, orient or "N") for x in (x0, x1) for y in (y0, y1)]
        x0, y0 = min(c[0] for c in corners), min(c[1] for c in corners)
        x1, y1 = max(c[0] for c in corners), max(c[1] for c in corners)
        cuts = [shape[0] for shape in geometry if layer_types.get(shape[0]) == "CUT"]
        shapes.append((cuts[0] if cuts else via_name, Box(at[0] + x0, at[1] + y0, at[0] + x1, at[1] + y1), 0, "via"))

    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"net {name} not understood at '{words[index]}'")
        option = words[index + 1]
        index += 2
        if option == "SUBNET":
            raise ParseError(f"net {name} has a SUBNET, which this check does not read")
        if option not in WIRING:
            if option not in NET_OPTIONS:
                raise ParseError(f"net {name}: option {option} not understood")
            while index < len(words) and words[index] != "+":
                index += 1
            continue
        while index < len(words) and words[index] != "+":
            if words[index] == "NEW":
                index += 1
            layer = words[index]
            index += 1
            taper = False
            if words[index] == "TAPER":
                taper, index = True, index + 1
            elif words[index] == "TAPERRULE":
                taper, index = True, index + 2
            if words[index] == "STYLE":
                raise ParseError(f"net {name}: wire STYLE is not read by this check")
            wire = width(layer, taper)
            last, extension, index = point(index, (None, None))
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "MASK":
                    index += 2
                    continue
                if word == "(":
                    following, following_extension, index = point(index, last)
                    if following[0] != last[0] and following[1] != last[1]:
                        raise ParseError(f"net {name}: diagonal wire on {layer} at {last}")
                    start = wire // 2 if extension is None else extension
                    stop = wire // 2 if following_extension is None else following_extension
                    (x0, y0), (x1, y1) = sorted([last, following])
                    if y0 == y1:
                        box = Box(x0 - start, y0 - wire // 2, x1 + stop, y0 + wire // 2)
                    else:
                        box = Box(x0 - wire // 2, y0 - start, x0 + wire // 2, y1 + stop)
                    shapes.append((layer, box, abs(x1 - x0) + abs(y1 - y0), "wire"))
                    last, extension = following, following_extension
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        raise ParseError(f"net {name}: RECT not understood")
                    dx0, dy0, dx1, dy1 = map(int, words[index + 2:index + 6])
                    shapes.append((layer, Box(last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                                              last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)), 0, "patch"))
                    index += 7
                elif word == "VIRTUAL":
                    last, extension, index = point(index + 1, last)
                else:
                    orient = None
                    if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        orient = words[index + 1]
                    via(word, last, orient)
                    index += 2 if orient else 1
    return shapes


# clock networks from the ports through the tree cells
def trace(design, clocks, report):
    components = design["components"]
    networks = {}
    seen = {}
    for clock in clocks:
        if clock not in design["pins"]:
            report.miss(f"clock port {clock} is not in the DEF")
            continue
        root = design["pins"][clock]
        if root not in design["nets"]:
            report.miss(f"net {root} of clock port {clock} is not in the DEF")
            continue
        nets = []
        queue = collections.deque([(root, ("PIN", clock), "port")])
        while queue:
            net, driver, driver_master = queue.popleft()
            if net in seen:
                if seen[net] != clock:
                    report.miss(f"net {net} is reached by both {seen[net]} and {clock}")
                continue
            seen[net] = clock
            tree_loads = 0
            for instance, pin in connections(design["nets"][net]):
                if (instance, pin) == driver:
                    continue
                if instance == "PIN":
                    report.miss(f"clock {clock} reaches port {pin} through net {net}")
                    continue
                master = components.get(instance, {}).get("master")
                if master is None:
                    report.miss(f"net {net} connects {instance}, which is not a component of the DEF")
                    continue
                kind, inputs, output = kind_of(master)
                if kind is None:
                    report.miss(f"clock {clock} reaches {instance} ({master}) on net {net}, "
                                f"whose kind of cell is not known, so the nets behind it are not judged")
                    continue
                if pin not in inputs:
                    report.miss(f"clock {clock} reaches pin {pin} of {instance} ({kind}) on net {net}, "
                                f"not a clock input")
                    continue
                if kind in TREE_KINDS:
                    tree_loads += 1
                    output_net = design["drives"].get((instance, output))
                    if output_net is None:
                        report.miss(f"{instance} ({master}) of clock {clock} drives no net from {output}")
                        continue
                    queue.append((output_net, (instance, output), master))
            nets.append({"name": net, "driver": driver, "master": driver_master,
                         "above": driver[0] == "PIN" or tree_loads > 0})
        networks[clock] = nets
    return networks


def pin_nets(design):
    drives = {}
    for net, statement in design["nets"].items():
        for instance, pin in connections(statement):
            if instance != "PIN":
                drives[(instance, pin)] = net
    return drives


def macro_boxes(design, sizes, report):
    units = design["units"]
    macros = {}
    for name, component in design["components"].items():
        kind, _, _ = kind_of(component["master"])
        if kind != "macro":
            continue
        if component["master"] not in sizes:
            report.miss(f"macro {name} ({component['master']}) has no size in the LEF files given")
            continue
        if component["place"] is None:
            report.miss(f"macro {name} is not placed")
            continue
        x, y, orient = component["place"]
        width, height = (round(size * units) for size in sizes[component["master"]])
        if orient in ROTATED:
            width, height = height, width
        macros[name] = (component["master"], Box(x, y, x + width, y + height))
    return macros


class Report:
    def __init__(self):
        self.misses = []

    def miss(self, message):
        self.misses.append(message)


def depth(box, macro):
    """How far a shape reaches into a macro from its nearest edge."""
    middle_x = min(max((macro.x0 + macro.x1) / 2, box.x0), box.x1)
    middle_y = min(max((macro.y0 + macro.y1) / 2, box.y0), box.y1)
    return min(middle_x - macro.x0, macro.x1 - middle_x, middle_y - macro.y0, macro.y1 - middle_y)


def along(box, other, length):
    """Length of a wire's shape over a box, along the wire."""
    dx = min(box.x1, other.x1) - max(box.x0, other.x0)
    dy = min(box.y1, other.y1) - max(box.y0, other.y0)
    if not length:
        return 0
    return dx if box.x1 - box.x0 >= box.y1 - box.y0 else dy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF and macro LEFs")
    parser.add_argument("--clocks", nargs="+", default=CLOCK_PORTS)
    arguments = parser.parse_args()
    report = Report()

    try:
        sizes, widths, layer_types, lef_vias = read_lefs(arguments.lef)
        design = read_def(arguments.def_path)
        design["drives"] = pin_nets(design)
    except ParseError as error:
        print(f"MISS: {error}")
        print("clock_crossings: FAIL (the inputs could not be read)")
        return 1
    units = design["units"]

    macros = macro_boxes(design, sizes, report)
    print(f"macros: {len(macros)} ({', '.join(sorted(collections.Counter(m for m, _ in macros.values())))})")
    if not macros:
        report.miss("the DEF holds no macros")

    networks = trace(design, arguments.clocks, report)
    if not any(re.search(r"\+\s*ROUTED\s", statement) for statement in design["nets"].values()):
        report.miss(f"{arguments.def_path} holds no routed wires, and the check needs a routed layout")
        networks = {}
    crossings = []
    for clock, nets in networks.items():
        above = [net for net in nets if net["above"]]
        length = 0
        crossing_nets = set()
        top_layer_nets = set()
        for net in above:
            try:
                shapes = routing(design["nets"][net["name"]], design, widths, layer_types, lef_vias)
            except ParseError as error:
                report.miss(str(error))
                continue
            if not shapes:
                report.miss(f"net {net['name']} of clock {clock} has no routing; a routed DEF is needed")
                continue
            length += sum(shape[2] for shape in shapes)
            if any(layer == TOP_SIGNAL_LAYER and kind in ("wire", "patch") for layer, _, _, kind in shapes):
                top_layer_nets.add(net["name"])
            over = collections.defaultdict(lambda: [0, 0, 0])
            for layer, box, centre, shape_kind in shapes:
                for macro, (master, macro_box) in macros.items():
                    if overlap(box, macro_box):
                        tally = over[(macro, layer)]
                        tally[2] = max(tally[2], depth(box, macro_box))
                        if shape_kind in ("wire", "patch"):
                            tally[0] += along(box, macro_box, centre)
                        else:
                            tally[1] += 1
            for (macro, layer), (wire_length, vias, inside) in sorted(over.items()):
                crossing_nets.add(net["name"])
                crossings.append((clock, net, macro, layer, wire_length, vias, inside))
        print(f"clock {clock}: {len(nets)} nets, {len(above)} above the leaves with {um(length, units):.1f} um "
              f"of wire, {len(crossing_nets)} crossing a macro, {len(top_layer_nets)} with wire on {TOP_SIGNAL_LAYER}")
        cells = collections.Counter(kind_of(net["master"])[0] for net in nets if net["driver"][0] != "PIN")
        print(f"clock {clock}: traced through "
              + (", ".join(f"{count} {kind}{'s' if count > 1 else ''}" for kind, count in sorted(cells.items()))
                 or "no cells"))

    for clock, net, macro, layer, wire_length, vias, inside in crossings:
        instance, pin = net["driver"]
        driver = f"port {pin}" if instance == "PIN" else f"{instance} ({net['master']})"
        shape = f"{um(wire_length, units):.2f} um of wire" if wire_length or not vias else ""
        if vias:
            shape += (", " if shape else "") + f"{vias} via shape{'s' if vias > 1 else ''}"
        report.miss(f"clock {clock} net {net['name']} driven by {driver} crosses {macro} on {layer}: {shape}, "
                    f"up to {um(inside, units):.2f} um inside its edge")

    for miss in report.misses:
        print(f"MISS: {miss}")
    print(f"clock_crossings: {'FAIL' if report.misses else 'PASS'} ({len(report.misses)} misses)")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
