import math
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
VARIANT = os.environ.get("VARIANT", "base")
PLACED_DEF = Path(os.environ.get("PLACED_DEF", ROOT / f"build/rce-{VARIANT}/place/rce.def"))
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
BANK = "RM_IHPSG13_2P_1024x32_c2_bm_bist"


def run_check(def_path, config="flow/config.tcl"):
    environment = dict(os.environ, FLOW_DIR="flow", PLATFORM_DIR=str(PLATFORM),
                       SRAM_DIR=str(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"))
    return subprocess.run(
        [sys.executable, "flow/check_floorplan.py", "--def", str(def_path), "--config", str(config),
         "--lef", str(PLATFORM / "lef/sg13g2_stdcell.lef"), "--variant", VARIANT],
        cwd=ROOT, env=environment, capture_output=True, text=True)


@pytest.fixture(scope="module")
def placed():
    assert PLACED_DEF.is_file(), f"no placed design at {PLACED_DEF}; run make place first"
    return PLACED_DEF.read_text()


def damaged(tmp_path, text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    assert count == 1, f"the damage found nothing to change: {pattern}"
    path = tmp_path / "damaged.def"
    path.write_text(changed)
    return path


def test_placed_design_passes():
    result = run_check(PLACED_DEF)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "check_floorplan: PASS" in result.stdout


def test_turned_bank_fails(tmp_path, placed):
    path = damaged(tmp_path, placed, rf"^(\s*- \S*bank\\?\[3\\?\]\S* {BANK} \+ FIXED \( -?\d+ -?\d+ \)) FS ;", r"\1 N ;")
    result = run_check(path)
    assert result.returncode == 1
    assert "MISS: bank 3 is N, not FS (MX)" in result.stdout


def test_moved_bank_fails(tmp_path, placed):
    path = damaged(tmp_path, placed, rf"^(\s*- \S*bank\\?\[6\\?\]\S* {BANK} \+ FIXED \( )(-?\d+) (-?\d+)",
                   lambda match: f"{match.group(1)}{int(match.group(2)) + 48000} {match.group(3)}")
    result = run_check(path)
    assert result.returncode == 1
    assert "MISS: banks 1 and 6 are not in the middle column" in result.stdout


def test_pin_on_wrong_edge_fails(tmp_path, placed):
    path = damaged(tmp_path, placed, r"^(\s*- adc_data\[0\] .*\n(?:.*\n)*?\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)",
                   lambda match: f"{match.group(1)}{match.group(2)} 1527120")
    result = run_check(path)
    assert result.returncode == 1
    assert re.search(r"MISS: port adc_data\[0\] at .* is not on the left edge", result.stdout)


def test_topmetal2_strap_fails(tmp_path, placed):
    path = damaged(tmp_path, placed, r"^(\s*NEW )TopMetal1( 3200 \+ SHAPE STRIPE)", r"\1TopMetal2\2")
    result = run_check(path)
    assert result.returncode == 1
    assert "has a wire on TopMetal2" in result.stdout


def test_plain_flop_fails(tmp_path, placed):
    path = damaged(tmp_path, placed, r"^(\s*- \S+ )sg13g2_sdfrbpq_1( \+)", r"\1sg13g2_dfrbpq_1\2")
    result = run_check(path)
    assert result.returncode == 1
    assert "MISS: 1 flops are not scan flops" in result.stdout


def test_missing_spare_group_fails(tmp_path, placed):
    text, cells = re.subn(r"^\s*- spare_gs01_\S+ \S+ \+ FIXED .*;\n", "", placed, flags=re.M)
    assert cells == 14, f"the damage removed {cells} cells of group gs01, not 14"
    text = re.sub(r" \( spare_gs01_\S+ \S+ \)", "", text)
    path = tmp_path / "damaged.def"
    path.write_text(text)
    result = run_check(path)
    assert result.returncode == 1
    assert "MISS: spare group gs01 is missing" in result.stdout
    count = re.search(r"MISS: (\d+) spare groups are placed, the settings ask for (\d+)", result.stdout)
    assert count and int(count.group(1)) == int(count.group(2)) - 1


# spare cells against the patches of metal-only changes, on a layout of group cs03 alone
sys.path.insert(0, str(ROOT / "flow"))
import check_floorplan  # noqa: E402

CASES = ROOT / "tests/cases"
SPARES_DEF = CASES / "spares_tied.def"
SPARES_PATCH = CASES / "spares_patch.txt"
SPARE_LOGIC = ["flop_1", "mux2_1", "a21oi_1", "o21ai_1", "buf_1", "nand2_1", "nand2_2", "nor2_1", "nor2_2",
               "inv_1", "inv_2"]


@pytest.fixture(scope="module")
def spare_setting():
    for name, value in (("FLOW_DIR", str(ROOT / "flow")), ("PLATFORM_DIR", str(PLATFORM)),
                        ("SRAM_DIR", str(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"))):
        os.environ.setdefault(name, value)
    settings = check_floorplan.read_settings(str(ROOT / "flow/config.tcl"), VARIANT)
    settings["spare_groups"] = {"cs03": settings["spare_groups"]["cs03"]}
    lef = PLATFORM / "lef/sg13g2_stdcell.lef"
    return settings, check_floorplan.read_lef_pins(lef), lef


def connect(text, instance, pin, net):
    """Move a pin of the layout onto a net, made if it is new, or off every net when net is None."""
    text, count = re.subn(rf" \( {re.escape(instance)} {re.escape(pin)} \)", "", text)
    assert count <= 1
    if net is None:
        return text
    line = re.compile(rf"^(    - {re.escape(net)} .*?)( \+ USE)", re.M | re.S)
    if line.search(text):
        return line.sub(lambda match: f"{match.group(1)} ( {instance} {pin} ){match.group(2)}", text, count=1)
    return text.replace("END NETS", f"    - {net} ( {instance} {pin} ) + USE SIGNAL ;\nEND NETS")


def applied(text, *patches):
    _, pin_nets = check_floorplan.read_patches([str(path) for path in patches], check_floorplan.Report())
    for instance, pins in pin_nets.items():
        for pin, (net, _) in pins.items():
            text = connect(text, instance, pin, net)
    return text


def test_routed_net_reads_pins_only():
    design = check_floorplan.Def(str(SPARES_DEF))
    assert design.nets["_21500_"] == [("_44298_", "Y"), ("_44299_", "B")]


def spare_check(tmp_path, setting, text, patches=None):
    settings, lef_pins, lef = setting
    path = tmp_path / "spares.def"
    path.write_text(text)
    design = check_floorplan.Def(str(path))
    sizes = check_floorplan.read_lef_sizes(str(lef), design.units)
    core = check_floorplan.Box(min(r[0] for r in design.rows), min(r[1] for r in design.rows), 0, 0)
    report = check_floorplan.Report()
    used = check_floorplan.read_patches([str(p) for p in patches], report) if patches is not None else None
    check_floorplan.check_spares(design, settings, core, sizes, lef_pins, {}, report, used)
    return report.misses


def patch_file(tmp_path, text, name="patch.txt"):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_tied_spares_pass(tmp_path, spare_setting, capsys):
    assert spare_check(tmp_path, spare_setting, SPARES_DEF.read_text()) == []
    printed = capsys.readouterr().out
    assert "spare cells: 0 used, 14 free, in 1 groups with free cells" in printed
    assert re.search(r"spare reach of mux2: farthest logic cell [\d.]+ um from a free one", printed)


def test_used_spare_listed_passes(tmp_path, spare_setting, capsys):
    text = applied(SPARES_DEF.read_text(), SPARES_PATCH)
    assert spare_check(tmp_path, spare_setting, text, [SPARES_PATCH]) == []
    assert "spare cells: 1 used, 13 free, in 1 groups with free cells" in capsys.readouterr().out


def test_patches_in_two_files_pass(tmp_path, spare_setting):
    second = patch_file(tmp_path, "use spare_cs03_inv_1\njoin spare_cs03_inv_1/A _21510_\n"
                                  "new eco_inverted spare_cs03_inv_1/Y _44310_/A\n")
    text = applied(SPARES_DEF.read_text(), SPARES_PATCH, second)
    assert spare_check(tmp_path, spare_setting, text, [SPARES_PATCH, second]) == []


@pytest.mark.parametrize("instance, pin, net", [
    ("spare_cs03_nand2_2", "A", "_21500_"),
    ("spare_cs03_nor2_1", "Y", "_21510_"),
    ("spare_cs03_tielo_3", "L_LO", "_21500_"),
])
def test_unlisted_connected_spare_fails(tmp_path, spare_setting, instance, pin, net):
    text = connect(applied(SPARES_DEF.read_text(), SPARES_PATCH), instance, pin, net)
    misses = spare_check(tmp_path, spare_setting, text, [SPARES_PATCH])
    assert f"spare cell {instance} is connected but no patch lists it as used" in misses


def test_listed_spare_still_tied_fails(tmp_path, spare_setting):
    misses = spare_check(tmp_path, spare_setting, SPARES_DEF.read_text(), [SPARES_PATCH])
    assert "spare cell spare_cs03_mux2_1 is listed as used but is still tied" in misses
    assert "spare cell spare_cs03_mux2_1 is listed as used but its output X is open" in misses


@pytest.mark.parametrize("pin, net, miss", [
    ("A0", "spare_cs03_tielo_1_net", "spare cell spare_cs03_mux2_1 pin A0 is named in the patch but still tied"),
    ("A0", "_21500_", f"spare cell spare_cs03_mux2_1 pin A0 is on _21500_, {SPARES_PATCH}:4 puts it on _21503_"),
    ("A1", "_21500_", "spare cell spare_cs03_mux2_1 pin A1 is not tied in its own group"),
    ("X", None, "spare cell spare_cs03_mux2_1 is listed as used but its output X is open"),
])
def test_used_spare_off_its_patch_fails(tmp_path, spare_setting, pin, net, miss):
    text = connect(applied(SPARES_DEF.read_text(), SPARES_PATCH), "spare_cs03_mux2_1", pin, net)
    assert miss in spare_check(tmp_path, spare_setting, text, [SPARES_PATCH])


@pytest.mark.parametrize("lines, miss", [
    ("uses spare_cs03_mux2_1\n", "patch.txt:1: line not understood: uses spare_cs03_mux2_1"),
    ("join spare_cs03_mux2_1/A0\n", "patch.txt:1: line not understood: join spare_cs03_mux2_1/A0"),
    ("new eco_net spare_cs03_mux2_1/X\n", "patch.txt:1: line not understood: new eco_net spare_cs03_mux2_1/X"),
    ("use spare_cs03_mux2_1\nuse spare_cs03_mux2_1\n", "patch.txt:2: spare_cs03_mux2_1 is listed as used twice"),
    ("use spare_cs09_mux2_1\n", "patch.txt:1: spare_cs09_mux2_1 is listed as used but is no spare cell of the layout"),
    ("join spare_cs03_nand2_1/A _21500_\n", "patch.txt:1: the patch connects spare_cs03_nand2_1, which no use line lists"),
    ("use spare_cs03_nand2_1\njoin spare_cs03_nand2_1/C _21500_\n", "patch.txt:2: spare_cs03_nand2_1 has no pin C"),
    ("# nothing\n", "holds no patch lines"),
    ("use spare_cs03_tielo_3\n", "spare cell spare_cs03_tielo_3 is listed as used but is still tied"),
])
def test_bad_patch_fails(tmp_path, spare_setting, lines, miss):
    path = patch_file(tmp_path, lines)
    misses = spare_check(tmp_path, spare_setting, SPARES_DEF.read_text(), [path])
    assert any(miss in text for text in misses), misses


def test_missing_patch_fails(tmp_path, spare_setting):
    misses = spare_check(tmp_path, spare_setting, SPARES_DEF.read_text(), [tmp_path / "absent.txt"])
    assert any("absent.txt cannot be read" in miss for miss in misses), misses


def test_free_count_fails(tmp_path, spare_setting):
    text = applied(SPARES_DEF.read_text(), SPARES_PATCH)
    text, count = re.subn(r"^    - spare_cs03_inv_2 .*\n| \( spare_cs03_inv_2 A \)", "", text, flags=re.M)
    assert count == 2
    assert "12 spare cells are free, not 13" in spare_check(tmp_path, spare_setting, text, [SPARES_PATCH])


def test_group_without_free_cells_leaves_reach(tmp_path, spare_setting, capsys):
    path = patch_file(tmp_path, "".join(f"use spare_cs03_{cell}\n" for cell in SPARE_LOGIC))
    misses = spare_check(tmp_path, spare_setting, SPARES_DEF.read_text(), [path])
    assert "5 logic cells lie farther than 250 um from a spare group with free cells, such as" in " ".join(misses)
    assert "spare reach of mux2: no free mux2 left" in capsys.readouterr().out


def test_used_tie_passes(tmp_path, spare_setting):
    second = patch_file(tmp_path, "use spare_cs03_tielo_3\njoin _44310_/A spare_cs03_tielo_3_net\n")
    text = applied(SPARES_DEF.read_text(), SPARES_PATCH, second)
    assert spare_check(tmp_path, spare_setting, text, [SPARES_PATCH, second]) == []


# scan enable and scan mode at the clock gates, on a routed layout of eight chains of one flop
SCAN_DEF = CASES / "scan_gates.def"


@pytest.fixture(scope="module")
def scan_setting(spare_setting):
    _, lef_pins, lef = spare_setting
    settings = check_floorplan.read_settings(str(ROOT / "flow/config.tcl"), VARIANT)
    return settings, check_floorplan.read_lef_outputs(str(lef)), check_floorplan.read_relays(lef_pins)


def scan_check(tmp_path, setting, text):
    settings, outputs, relays = setting
    path = tmp_path / "scan.def"
    path.write_text(text)
    report = check_floorplan.Report()
    check_floorplan.check_scan(check_floorplan.Def(str(path)), settings, outputs, relays, report)
    return report.misses


def unrouted(text):
    """The case as the flow places it: no wire."""
    text, count = re.subn(r"\n      \+ ROUTED [^;]*", "", text)
    assert count == 1
    return text


def test_gates_on_scan_enable_pass(tmp_path, scan_setting, capsys):
    assert scan_check(tmp_path, scan_setting, SCAN_DEF.read_text()) == []
    assert "scan enable: 8 scan flops and 2 of 2 clock gates" in capsys.readouterr().out


@pytest.mark.parametrize("gate", ["gate_0", "gate_1"])
def test_gate_left_on_scan_mode_fails(tmp_path, scan_setting, gate):
    text = connect(SCAN_DEF.read_text(), gate, "SCE", "scan_mode_0")
    misses = scan_check(tmp_path, scan_setting, text)
    assert misses == [f"scan enable misses the SCE pin of 1 clock gates, such as ['{gate}']",
                      f"scan mode reaches 1 clock gates, such as ['{gate}']"]


def test_gate_enabled_by_scan_mode_fails(tmp_path, scan_setting):
    text = connect(SCAN_DEF.read_text(), "gate_0", "GATE", "scan_mode_0")
    assert scan_check(tmp_path, scan_setting, text) == ["scan mode reaches 1 clock gates, such as ['gate_0']"]


@pytest.mark.parametrize("net", [None, "scan_mode_0", "state_2"])
def test_flop_without_scan_enable_fails(tmp_path, scan_setting, net):
    text = connect(SCAN_DEF.read_text(), "flop_5", "SCE", net)
    misses = scan_check(tmp_path, scan_setting, text)
    assert misses == ["scan enable misses the SCE pin of 1 scan flops, such as ['flop_5']"]


def test_spare_flop_on_scan_enable_fails(tmp_path, scan_setting):
    text = connect(SCAN_DEF.read_text(), "spare_cs01_flop_1", "SCE", "scan_enable_1")
    misses = scan_check(tmp_path, scan_setting, text)
    assert misses == ["scan enable reaches the SCE pin of 1 cells that are neither scan flops nor clock gates, "
                      "such as ['spare_cs01_flop_1']"]


@pytest.mark.parametrize("index", [0, 7])
def test_scan_out_gate_left_on_scan_mode_fails(tmp_path, scan_setting, index):
    text = connect(SCAN_DEF.read_text(), f"scan_out_gate_{index}", "B", "scan_mode_0")
    assert scan_check(tmp_path, scan_setting, text) == [f"scan_out[{index}] is not gated by scan_en"]


def test_gates_on_scan_enable_pass_before_routing(tmp_path, scan_setting):
    assert scan_check(tmp_path, scan_setting, unrouted(SCAN_DEF.read_text())) == []


@pytest.mark.parametrize("net", ["scan_mode_0", "state_5"])
def test_scan_out_gate_off_scan_enable_fails_before_routing(tmp_path, scan_setting, net):
    text = connect(unrouted(SCAN_DEF.read_text()), "scan_out_gate_2", "B", net)
    assert scan_check(tmp_path, scan_setting, text) == ["scan_out[2] is not gated by scan_en"]


def test_gate_on_scan_mode_fails_before_routing(tmp_path, scan_setting):
    text = unrouted(connect(SCAN_DEF.read_text(), "gate_0", "SCE", "scan_mode_0"))
    assert scan_check(tmp_path, scan_setting, text) == ["scan enable misses the SCE pin of 1 clock gates, such as ['gate_0']",
                                                        "scan mode reaches 1 clock gates, such as ['gate_0']"]


def test_flop_without_scan_enable_fails_before_routing(tmp_path, scan_setting):
    text = unrouted(connect(SCAN_DEF.read_text(), "flop_5", "SCE", None))
    assert scan_check(tmp_path, scan_setting, text) == ["scan enable misses the SCE pin of 1 scan flops, "
                                                        "such as ['flop_5']"]


# the cells that the stages after placement add, put into the placed layout
LEF_PINS = check_floorplan.read_lef_pins(PLATFORM / "lef/sg13g2_stdcell.lef")
LEF_SIZES = check_floorplan.read_lef_sizes(PLATFORM / "lef/sg13g2_stdcell.lef", 1000)


def relayed(text, net, masters, keep):
    """Put a row of new cells into a net, with every pin of the net but `keep` moved behind them."""
    statement = re.search(rf"^    - {re.escape(net)} (\(.*?) ;\n", text, re.M | re.S)
    assert statement, f"no net {net}"
    connections = re.findall(r"\( (\S+) (\S+) \)", statement.group(1).split(" + ")[0])
    assert keep in connections
    row = re.search(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)
    components, nets = [], []
    previous = [keep]
    names = [f"added_net_{index}" for index in range(len(masters) + 1)]

    # the net keeps its name on the side of its port
    names[0 if keep[0] == "PIN" else -1] = net
    for index, master in enumerate(masters):
        name = f"added_{index}"
        source = next(pin for pin, direction in LEF_PINS[master].items() if direction == "INPUT")
        drain = next(pin for pin, direction in LEF_PINS[master].items() if direction == "OUTPUT")
        components.append(f"    - {name} {master} + PLACED ( {row.group(1)} {row.group(2)} ) N ;\n")
        nets.append((names[index], previous + [(name, source)]))
        previous = [(name, drain)]
    nets.append((names[-1], previous + [c for c in connections if c != keep]))
    lines = "".join(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;\n"
                    for name, pins in nets)
    text = text[:statement.start()] + lines + text[statement.end():]
    return text.replace("END COMPONENTS", "".join(components) + "END COMPONENTS", 1)


def with_cells(text, master, count):
    """Spread new unconnected cells evenly over the length of the rows."""
    rows = [tuple(map(int, match.groups())) for match in
            re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    width = LEF_SIZES[master][0]
    lines = []
    usable = [(x, y, sites - math.ceil(width / step) + 1, step) for x, y, sites, step in rows]
    pitch = sum(room for _, _, room, _ in usable) / count if count else 0
    start = 0
    for x, y, room, step in usable:
        while len(lines) < count and (len(lines) + 0.5) * pitch < start + room:
            site = int((len(lines) + 0.5) * pitch - start)
            lines.append(f"    - extra_{len(lines)} {master} + PLACED ( {x + site * step} {y} ) N ;\n")
        start += room
    assert len(lines) == count
    return text.replace("END COMPONENTS", "".join(lines) + "END COMPONENTS", 1)


def routed(text):
    """Give one net a wire, which makes the layout a routed one for the check."""
    text, count = re.subn(r"^(    - scan_in\[0\] \(.*?) ;\n", r"\1 + ROUTED Metal2 ( 1457760 360 ) ( 1457760 5000 ) ;\n",
                          text, count=1, flags=re.M)
    assert count == 1
    return text


def written(tmp_path, text):
    path = tmp_path / "changed.def"
    path.write_text(text)
    return path


@pytest.fixture(scope="module")
def placed_output():
    return run_check(PLACED_DEF).stdout


def gates_on_scan_mode(path):
    """The layout's text with every clock gate's SCE pin moved onto the scan_mode port's net."""
    design = check_floorplan.Def(str(path))
    mode_net = design.pins["scan_mode"]["net"]
    gates = sorted(name for name, component in design.components.items()
                   if component["master"] == "sg13g2_slgcp_1" and not name.startswith("spare_"))
    text = path.read_text()
    for gate in gates:
        text = text.replace(f" ( {gate} SCE )", "", 1)
        end = text.index(" + USE", text.index(f"\n    - {mode_net} ("))
        text = text[:end] + f" ( {gate} SCE )" + text[end:]
    return text


def test_gates_on_scan_mode_fail(tmp_path, placed):
    result = run_check(written(tmp_path, gates_on_scan_mode(PLACED_DEF)))
    assert result.returncode == 1
    assert re.search(r"^MISS: scan mode reaches \d+ clock gates", result.stdout, re.M), result.stdout
    assert re.search(r"^MISS: scan enable misses the SCE pin of \d+ clock gates", result.stdout, re.M)


def test_routed_placed_layout_passes(tmp_path, placed):
    """A base revision's placed layout is under the routed utilization band, which may be its only miss here."""
    result = run_check(written(tmp_path, routed(placed)))
    misses = re.findall(r"^MISS: .*$", result.stdout, re.M)
    assert [miss for miss in misses if not miss.startswith("MISS: utilization ")] == [], result.stdout
    gates = re.search(r"^scan enable: \d+ scan flops and (\d+) of (\d+) clock gates", result.stdout, re.M)
    assert gates and gates.group(1) == gates.group(2) != "0"


def utilization_of(output):
    return float(re.search(r"utilization of the core less the macros: ([\d.]+)%", output).group(1))


@pytest.mark.parametrize("master, passes", [("sg13g2_fill_8", True), ("sg13g2_decap_8", True), ("sg13g2_buf_8", False)])
def test_fill_cells_left_out(tmp_path, placed, placed_output, master, passes):
    result = run_check(written(tmp_path, with_cells(placed, master, 5000)))
    if passes:
        assert result.returncode == 0, result.stdout
        assert utilization_of(result.stdout) == utilization_of(placed_output)
        assert re.findall(r"^density .*$", result.stdout, re.M) == re.findall(r"^density .*$", placed_output, re.M)
        assert "fill and decap cells left out of utilization and density: 5000," in result.stdout
    else:
        assert result.returncode == 1
        assert re.search(r"MISS: utilization [\d.]+% is over the cap of 56%", result.stdout)


def cells_to_reach(output, master, utilization):
    """Cells of a master that take the placed layout to a utilization, from the check's own figures."""
    placed_utilization = utilization_of(output) / 100
    cell_area = float(re.search(r"utilization of the core less the macros: [\d.]+% \((\d+) um2", output).group(1))
    free_area = cell_area / placed_utilization
    width, height = (size / 1000 for size in LEF_SIZES[master])
    return max(0, round((utilization - placed_utilization) * free_area / (width * height)))


@pytest.mark.skipif(VARIANT != "base", reason="the mitigation revision's band ends at the cap, as on a placed layout")
@pytest.mark.parametrize("utilization, miss", [
    (None, "of the routed layout is not within 51.0 to 52.0%"),
    (0.515, None),
    (0.525, "of the routed layout is not within 51.0 to 52.0%"),
])
def test_routed_utilization_band(tmp_path, placed, placed_output, utilization, miss):
    if utilization is None:
        assert utilization_of(placed_output) < 51.0
    cells = cells_to_reach(placed_output, "sg13g2_buf_8", utilization) if utilization else 0
    text = with_cells(placed, "sg13g2_buf_8", cells)
    assert run_check(written(tmp_path, text)).returncode == 0
    result = run_check(written(tmp_path, routed(text)))
    assert "routed layout" in result.stdout
    if miss:
        assert re.search(rf"MISS: utilization [\d.]+% {miss}", result.stdout), result.stdout
    else:
        assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("net, keep, masters, miss", [
    ("scan_in[0]", ("PIN", "scan_in[0]"), ["sg13g2_dlygate4sd3_1"], None),
    ("scan_in[0]", ("PIN", "scan_in[0]"), ["sg13g2_buf_4", "sg13g2_dlygate4sd1_1", "sg13g2_buf_1"], None),
    ("scan_in[0]", ("PIN", "scan_in[0]"), ["sg13g2_inv_1", "sg13g2_inv_2"], None),
    ("scan_in[0]", ("PIN", "scan_in[0]"), ["sg13g2_inv_1"], "chain 0 reaches"),
    ("scan_in[0]", ("PIN", "scan_in[0]"), ["sg13g2_and2_1"], "chain 0 has no flops"),
    ("scan_out[0]", ("scan_out_gate_0", "X"), ["sg13g2_buf_4"], None),
    ("scan_out[0]", ("scan_out_gate_0", "X"), ["sg13g2_inv_1"], "chain 0 does not end on scan_out[0]"),
    ("scan_mode", ("PIN", "scan_mode"), ["sg13g2_buf_4", "sg13g2_dlygate4sd2_1"], None),
    ("scan_en", ("PIN", "scan_en"), ["sg13g2_inv_1"], "scan_out[0] is not gated by scan_en"),
    ("scan_en", ("PIN", "scan_en"), ["sg13g2_inv_4", "sg13g2_inv_2"], None),
    ("scan_en", ("PIN", "scan_en"), ["sg13g2_inv_4"], "scan enable reaches"),
    ("adc_valid", ("PIN", "adc_valid"), ["sg13g2_buf_4", "sg13g2_dlygate4sd1_1"], None),
    ("adc_valid", ("PIN", "adc_valid"), ["sg13g2_buf_4", "sg13g2_inv_1", "sg13g2_inv_1"], None),
    ("adc_valid", ("PIN", "adc_valid"), ["sg13g2_buf_4", "sg13g2_inv_1"], "port adc_valid has no register at its pin"),
    ("adc_valid", ("PIN", "adc_valid"), ["sg13g2_buf_4"] * 4, "port adc_valid has no register at its pin"),
    ("map_valid", ("u_map.map_valid$_DFF_PP0_", "Q"), ["sg13g2_dlygate4sd3_1", "sg13g2_buf_4"], None),
    ("map_valid", ("u_map.map_valid$_DFF_PP0_", "Q"), ["sg13g2_inv_1"], "port map_valid has no register at its pin"),
])
def test_cells_added_in_a_net(tmp_path, placed, net, keep, masters, miss):
    result = run_check(written(tmp_path, relayed(placed, net, masters, keep)))
    if miss:
        assert result.returncode == 1
        assert f"MISS: {miss}" in result.stdout, result.stdout
    else:
        assert result.returncode == 0, result.stdout



def test_region_density_held_when_placed_only(tmp_path, placed):
    """With the region limit lowered under today's densities, the placed layout fails and the routed one passes."""
    config = tmp_path / "config.tcl"
    text = (ROOT / "flow/config.tcl").read_text()
    config.write_text(re.sub(r"^set region_density_max .*$", "set region_density_max 0.30", text, count=1, flags=re.M))
    failed = run_check(PLACED_DEF, config)
    assert re.search(r"MISS: \S+ density [\d.]+% is over 30%", failed.stdout), failed.stdout
    passed = run_check(written(tmp_path, routed(placed)), config)
    assert not re.search(r"MISS: \S+ density", passed.stdout), passed.stdout
    assert "the placement limit is not held on a routed layout" in passed.stdout


@pytest.mark.skipif(VARIANT != "base", reason="the mitigation revision is held to the cap alone")
def test_placed_utilization_band(tmp_path, placed, placed_output):
    cells = cells_to_reach(placed_output, "sg13g2_buf_8", 0.540)
    result = run_check(written(tmp_path, with_cells(placed, "sg13g2_buf_8", cells)))
    assert "placed layout" in result.stdout
    assert re.search(r"MISS: utilization [\d.]+% of the placed layout is not within 48.5 to 53.5%", result.stdout), result.stdout


def test_output_read_back_held_when_set(tmp_path, placed):
    """A routed layout whose outputs are read on their port nets fails once the flow is set to move those loads."""
    routed = re.sub(r"^(\s*- map_valid .*?)( ;)$", r"\1 + ROUTED Metal2 ( 1000 1000 ) ( 1000 2000 )\2",
                    placed, count=1, flags=re.M)
    assert routed != placed, "no net map_valid to mark as routed"
    path = tmp_path / "routed.def"
    path.write_text(routed)
    config = tmp_path / "config.tcl"
    text = (ROOT / "flow/config.tcl").read_text()
    config.write_text(re.sub(r"^set port_loads_on_register_side .*$", "set port_loads_on_register_side 1", text,
                             count=1, flags=re.M))
    result = run_check(path, config)
    assert "MISS: outputs read inside the block on their port net" in result.stdout, result.stdout
    assert "MISS: outputs read inside the block" not in run_check(path).stdout
