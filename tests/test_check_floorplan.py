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


def run_check(def_path):
    environment = dict(os.environ, FLOW_DIR="flow", PLATFORM_DIR=str(PLATFORM),
                       SRAM_DIR=str(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"))
    return subprocess.run(
        [sys.executable, "flow/check_floorplan.py", "--def", str(def_path), "--config", "flow/config.tcl",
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
    path = damaged(tmp_path, placed, r"^(\s*- adc_data\[0\] .*\n(?:.*\n)*?\s*\+ PLACED \( )(-?\d+) (-?\d+)",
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
