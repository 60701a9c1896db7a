import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE_DEF = ROOT / "tests/cases/clock_crossing.def"
CASE_LEF = ROOT / "tests/cases/clock_crossing.lef"
DELAY_DEF = ROOT / "tests/cases/clock_crossing_delay.def"
KIT_LIBERTY = (Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
               / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

# the port net runs up through the memory on Metal4, or round its east end
CROSSING_ROUTE = """      + ROUTED Metal4 ( 500000 360 ) ( * 201000 ) Via3_XY
      NEW Metal3 ( 500000 201000 ) Via2_YX ;"""
DETOUR_ROUTE = """      + ROUTED Metal4 ( 500000 360 ) ( * 20000 ) Via4_YX
      NEW Metal5 ( 500000 20000 ) ( 950000 * ) Via4_YX
      NEW Metal4 ( 950000 20000 ) ( * 201000 ) Via4_YX
      NEW Metal5 ( 950000 201000 ) ( 500000 * ) Via4_YX
      NEW Metal4 ( 500000 201000 ) Via3_XY
      NEW Metal3 ( 500000 201000 ) Via2_YX ;"""


def run_check(tmp_path, text, clocks=("clk",)):
    path = tmp_path / "case.def"
    path.write_text(text)
    return subprocess.run(
        [sys.executable, "flow/clock_crossings.py", "--def", str(path), "--lef", str(CASE_LEF), "--clocks", *clocks],
        cwd=ROOT, capture_output=True, text=True)


def changed(text, old, new):
    assert old in text, f"the case holds no '{old[:40]}'"
    return text.replace(old, new, 1)


@pytest.fixture
def case():
    return CASE_DEF.read_text()


def test_port_net_over_macro_fails(tmp_path, case):
    result = run_check(tmp_path, case)
    assert result.returncode == 1, result.stdout
    assert ("MISS: clock clk net clk driven by port clk crosses u_mem on Metal4: 64.36 um of wire, "
            "up to 32.18 um inside its edge") in result.stdout
    assert "clock clk: 2 nets, 1 above the leaves with 200.6 um of wire, 1 crossing a macro" in result.stdout
    assert result.stdout.rstrip().endswith("clock_crossings: FAIL (1 misses)")


def test_port_net_round_macro_passes(tmp_path, case):
    result = run_check(tmp_path, changed(case, CROSSING_ROUTE, DETOUR_ROUTE))
    assert result.returncode == 0, result.stdout
    assert "clock clk: 2 nets, 1 above the leaves with 1100.6 um of wire, 0 crossing a macro" in result.stdout
    assert result.stdout.rstrip().endswith("clock_crossings: PASS (0 misses)")


def test_leaf_net_over_macro_passes(tmp_path, case):
    text = changed(case, CROSSING_ROUTE, DETOUR_ROUTE)
    text = changed(text, "NEW Metal4 ( 503000 201000 ) ( * 251000 ) Via3_XY",
                   "NEW Metal4 ( 503000 201000 ) ( * 251000 ) Via3_XY\n      NEW Metal5 ( 400000 120000 ) ( 600000 * )")
    result = run_check(tmp_path, text)
    assert result.returncode == 0, result.stdout


def test_via_over_macro_fails(tmp_path, case):
    text = changed(case, CROSSING_ROUTE, DETOUR_ROUTE)
    text = changed(text, "NEW Metal3 ( 500000 201000 ) Via2_YX ;",
                   "NEW Metal3 ( 500000 201000 ) Via2_YX\n      NEW Metal4 ( 300000 150000 ) Via4_YX ;")
    result = run_check(tmp_path, text)
    assert result.returncode == 1
    assert "crosses u_mem on Via4: 1 via shape," in result.stdout


def test_unrouted_layout_fails(tmp_path, case):
    text = re.sub(r"\n\s*\+ ROUTED.*?;", " ;", case, flags=re.S)
    assert "ROUTED" not in text
    result = run_check(tmp_path, text)
    assert result.returncode == 1
    assert "holds no routed wires, and the check needs a routed layout" in result.stdout


def test_unrouted_net_fails(tmp_path, case):
    result = run_check(tmp_path, changed(case, "\n" + CROSSING_ROUTE, " ;"))
    assert result.returncode == 1
    assert "MISS: net clk of clock clk has no routing" in result.stdout


@pytest.mark.parametrize("old, new, miss", [
    ("sg13g2_buf_8", "sg13g2_mux2_1", "reaches clkbuf_0_clk (sg13g2_mux2_1) on net clk, whose kind of cell is not known"),
    ("( reg_b CLK )", "( reg_b D )", "reaches pin D of reg_b (register) on net clknet_0_clk, not a clock input"),
    ("- clk + NET clk", "- ref_clk + NET clk", "clock port clk is not in the DEF"),
    ("RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED", "RM_IHPSG13_1P_64x32_c2_bm_bist + FIXED", "has no size in the LEF files given"),
])
def test_unknown_network_fails(tmp_path, case, old, new, miss):
    result = run_check(tmp_path, changed(case, old, new))
    assert result.returncode == 1
    assert miss in result.stdout, result.stdout


@pytest.mark.parametrize("old, new, miss", [
    ("Via3_XY\n      NEW Metal3", "Via9_XY\n      NEW Metal3", "via Via9_XY is defined neither in the DEF nor in the LEF"),
    ("( * 201000 )", "( 510000 201000 )", "diagonal wire on Metal4"),
    ("END NETS", "END NET", "has no NETS section"),
    ("+ USE CLOCK\n      + ROUTED Metal4", "+ USE CLOCK\n      + ROTED Metal4", "option ROTED not understood"),
    ("    - reg_a", "    reg_a", "statement not understood"),
])
def test_unreadable_def_fails(tmp_path, case, old, new, miss):
    result = run_check(tmp_path, changed(case, old, new))
    assert result.returncode == 1
    assert miss in result.stdout, result.stdout
    assert "clock_crossings: FAIL" in result.stdout


# A clock net behind a delay cell: port clk, buffer, delay cell dly_0, buffer, two registers.
# The delay cell's output net runs on Metal5 across the memory, or round its north side.
DELAY_CROSSING_ROUTE = """      + ROUTED Metal4 ( 956000 130000 ) Via4_YX
      NEW Metal5 ( 956000 130000 ) ( 50000 * ) Via4_YX
      NEW Metal4 ( 50000 130000 ) Via3_XY ;"""
DELAY_DETOUR_ROUTE = """      + ROUTED Metal4 ( 956000 130000 ) ( * 200000 ) Via4_YX
      NEW Metal5 ( 956000 200000 ) ( 50000 * ) Via4_YX
      NEW Metal4 ( 50000 200000 ) ( * 130000 ) Via3_XY ;"""


def delay_case(master="sg13g2_dlygate4sd3_1", output="X", route=DELAY_CROSSING_ROUTE):
    text = DELAY_DEF.read_text()
    text = changed(text, "dly_0 sg13g2_dlygate4sd3_1", f"dly_0 {master}")
    text = changed(text, "( dly_0 X )", f"( dly_0 {output} )")
    return changed(text, DELAY_CROSSING_ROUTE, route)


# the kit's cells that pass one input on, with their output pins
PASSING_CELLS = [
    ("sg13g2_dlygate4sd1_1", "X"), ("sg13g2_dlygate4sd2_1", "X"), ("sg13g2_dlygate4sd3_1", "X"),
    ("sg13g2_buf_1", "X"), ("sg13g2_buf_16", "X"), ("sg13g2_inv_1", "Y"), ("sg13g2_inv_16", "Y"),
    ("sg13g2_ebufn_2", "Z"), ("sg13g2_einvn_8", "Z"),
]


@pytest.mark.parametrize("master, output", PASSING_CELLS)
def test_net_behind_delay_cell_over_macro_fails(tmp_path, master, output):
    """The net that a delay cell drives is traced: its Metal5 run across the memory is a crossing."""
    result = run_check(tmp_path, delay_case(master, output))
    assert result.returncode == 1, result.stdout
    assert (f"MISS: clock clk net clknet_dly_0 driven by dly_0 ({master}) crosses u_mem on Metal5: "
            "784.48 um of wire, up to 30.10 um inside its edge") in result.stdout
    assert "clock clk: 4 nets, 3 above the leaves with 1035.6 um of wire, 1 crossing a macro" in result.stdout
    assert "kind of cell is not known" not in result.stdout
    assert result.stdout.rstrip().endswith("clock_crossings: FAIL (1 misses)")


def test_net_behind_delay_cell_round_macro_passes(tmp_path):
    result = run_check(tmp_path, delay_case(route=DELAY_DETOUR_ROUTE))
    assert result.returncode == 0, result.stdout
    assert "clock clk: 4 nets, 3 above the leaves with 1175.6 um of wire, 0 crossing a macro" in result.stdout
    assert "clock clk: traced through 2 buffers, 1 delay cell" in result.stdout
    assert result.stdout.rstrip().endswith("clock_crossings: PASS (0 misses)")


@pytest.mark.parametrize("master", ["sg13g2_mux2_1", "sg13g2_dlygate4sd3_1_custom", "sg13g2_clkbuf_4"])
@pytest.mark.parametrize("route", [DELAY_CROSSING_ROUTE, DELAY_DETOUR_ROUTE], ids=["over", "round"])
def test_unknown_master_on_clock_net_fails(tmp_path, master, route):
    """A cell the check cannot classify fails it, whether or not the nets behind it cross."""
    result = run_check(tmp_path, delay_case(master, route=route))
    assert result.returncode == 1, result.stdout
    assert (f"MISS: clock clk reaches dly_0 ({master}) on net clknet_0_clk, whose kind of cell is not known, "
            "so the nets behind it are not judged") in result.stdout
    assert result.stdout.rstrip().endswith("clock_crossings: FAIL (1 misses)")


def test_clock_on_enable_of_tri_state_buffer_fails(tmp_path):
    text = delay_case("sg13g2_ebufn_2", "Z", DELAY_DETOUR_ROUTE)
    result = run_check(tmp_path, changed(text, "( dly_0 A )", "( dly_0 TE_B )"))
    assert result.returncode == 1
    assert "reaches pin TE_B of dly_0 (tri-state buffer) on net clknet_0_clk, not a clock input" in result.stdout


def liberty_groups(text, keyword):
    """(name, body) of each group 'keyword (name) { body }' at the top level of text."""
    groups = []
    depth = 0
    index = 0
    opener = re.compile(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{')
    while index < len(text):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            match = opener.match(text, index)
            if match:
                start = match.end()
                level, end = 1, start
                while level:
                    level += {"{": 1, "}": -1}.get(text[end], 0)
                    end += 1
                groups.append((match.group(1), text[start:end - 1]))
                index = end
                continue
        index += 1
    return groups


def kit_cells():
    if not KIT_LIBERTY.exists():
        pytest.skip(f"the kit's Liberty {KIT_LIBERTY} is not installed")
    library = liberty_groups(KIT_LIBERTY.read_text(), "library")[0][1]
    cells = {}
    for name, body in liberty_groups(library, "cell"):
        pins = {}
        for pin, pin_body in liberty_groups(body, "pin"):
            attributes = dict(re.findall(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', pin_body, re.M))
            pins[pin] = attributes
        cells[name] = pins
    return cells


def test_kit_cells_that_pass_a_clock_on_are_traced():
    """Every kit cell whose one output is one of its inputs, as it is or inverted, is a tree kind."""
    sys.path.insert(0, str(ROOT / "flow"))
    import clock_crossings
    cells = kit_cells()
    passing = {}
    for name, pins in cells.items():
        outputs = [(pin, attributes.get("function", "")) for pin, attributes in pins.items()
                   if attributes.get("direction") == "output"]
        if len(outputs) != 1:
            continue
        pin, function = outputs[0]
        source = re.fullmatch(r"\(?!?\(?(\w+)\)?\)?", function.replace(" ", ""))
        if source and source.group(1) in pins:
            passing[name] = (source.group(1), pin)
    assert {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"} <= set(passing)
    for name, (source, output) in sorted(passing.items()):
        kind, inputs, traced_output = clock_crossings.kind_of(name)
        assert kind in clock_crossings.TREE_KINDS, f"{name} passes {source} on to {output} but is not traced"
        assert inputs == {source} and traced_output == output, name


def test_kit_clock_pins_are_known():
    """Every kit cell with a clock pin is classified, and takes the clock on that pin."""
    sys.path.insert(0, str(ROOT / "flow"))
    import clock_crossings
    cells = kit_cells()
    clocked = {name: {pin for pin, attributes in pins.items() if attributes.get("clock") == "true"}
               for name, pins in cells.items()}
    clocked = {name: pins for name, pins in clocked.items() if pins}
    assert len(clocked) >= 15
    for name, pins in sorted(clocked.items()):
        kind, inputs, output = clock_crossings.kind_of(name)
        assert kind is not None, f"{name} has clock pin {pins} but no kind"
        assert pins <= inputs, f"{name}: clock pins {pins}, traced inputs {inputs}"
        if kind in clock_crossings.TREE_KINDS:
            assert cells[name].get(output, {}).get("direction") == "output", f"{name} has no output {output}"


def test_damage_script_moves_a_run_over_a_macro(tmp_path):
    """tests/cases/damage_clock_crossing.py, run on the real layout in runs/clock-crossings-trace.rst,
    moves a buffer's Metal3 run beside the memory onto Metal5 inside it and makes the buffer a delay cell."""
    text = delay_case(route=DELAY_DETOUR_ROUTE)
    text = changed(text, "NEW Metal3 ( 953000 20000 ) Via3_XY ;",
                   "NEW Metal3 ( 953000 20000 ) Via3_XY\n      NEW Metal3 ( 500000 95000 ) ( 900000 * ) ;")
    source = tmp_path / "source.def"
    source.write_text(text)
    damaged = tmp_path / "damaged.def"
    damage = subprocess.run(
        [sys.executable, "tests/cases/damage_clock_crossing.py", "--delay", "--def", str(source),
         "--lef", str(CASE_LEF), str(damaged)], cwd=ROOT, capture_output=True, text=True)
    assert damage.returncode == 0, damage.stdout + damage.stderr
    assert ("net clknet_0_clk (driven by clkbuf_0_clk): Metal3 ( 500000 95000 ) ( 900000 * ) moved onto Metal5 "
            "at y 105000, 5.0 um inside u_mem, 5.00 um from it before") in damage.stdout
    assert run_check(tmp_path, source.read_text()).returncode == 0
    result = run_check(tmp_path, damaged.read_text())
    assert result.returncode == 1
    assert ("MISS: clock clk net clknet_0_clk driven by clkbuf_0_clk (sg13g2_dlygate4sd3_1) crosses u_mem on Metal5: "
            "384.58 um of wire, up to 5.10 um inside its edge") in result.stdout
    assert "clock clk: traced through 1 buffer, 2 delay cells" in result.stdout
