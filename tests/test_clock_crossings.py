import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE_DEF = ROOT / "tests/cases/clock_crossing.def"
CASE_LEF = ROOT / "tests/cases/clock_crossing.lef"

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
