import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
NETS = [0.012, 0.0305, 0.0071]


def write_spef(path, factor=1.0, unit="1 PF"):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "rce"', "*T_UNIT 1 NS", f"*C_UNIT {unit}", "*R_UNIT 1 OHM", ""]
    for index, total in enumerate(NETS, start=1):
        lines += [f"*D_NET *{index} {total * factor:.6f}", "*CONN", "*CAP", "*RES", "*END", ""]
    path.write_text("\n".join(lines))
    return path


def write_report(folder, layout, scale=1.0):
    total = sum(NETS)
    report = {
        "inputs": {"build/rce-base/final/rce.def": hashlib.sha256(layout.read_bytes()).hexdigest()},
        "figures": {
            "wire_capacitance_slow_1p08V_125C_pf": total * 1.12 * scale,
            "wire_capacitance_typ_1p20V_25C_pf": total,
            "wire_capacitance_fast_1p32V_m40C_pf": total * 0.88,
        },
    }
    path = folder / "report.json"
    path.write_text(json.dumps(report))
    return path


def run_check(folder, spefs, report=None, layout=None):
    command = [sys.executable, "flow/spef_capacitance.py"]
    command += [f"--spef={corner}={path}" for corner, path in spefs.items()]
    if report:
        command += ["--report", str(report), "--def", str(layout)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def corner_set(folder, slow_factor=1.12):
    return {
        "slow": write_spef(folder / "slow.spef", slow_factor),
        "typ": write_spef(folder / "typ.spef"),
        "fast": write_spef(folder / "fast.spef", unit="0.88 PF"),
    }


def test_corners_agree_with_report(tmp_path):
    layout = tmp_path / "rce.def"
    layout.write_text("DESIGN rce ;\n")
    result = run_check(tmp_path, corner_set(tmp_path), write_report(tmp_path, layout), layout)
    assert result.returncode == 0, result.stdout
    assert "spef_capacitance: PASS, 3 corners" in result.stdout


def test_nominal_slow_spef_fails(tmp_path):
    result = run_check(tmp_path, corner_set(tmp_path, slow_factor=1.0))
    assert result.returncode == 1
    assert "FAIL slow: 1.0000 times the typical capacitance" in result.stdout


def test_report_of_another_layout_fails(tmp_path):
    layout = tmp_path / "rce.def"
    layout.write_text("DESIGN rce ;\n")
    report = write_report(tmp_path, layout)
    layout.write_text("DESIGN rce ;\nDIEAREA ( 0 0 ) ( 10 10 ) ;\n")
    result = run_check(tmp_path, corner_set(tmp_path), report, layout)
    assert result.returncode == 1
    assert "so the figures are of another layout" in result.stdout


def test_figure_apart_from_report_fails(tmp_path):
    layout = tmp_path / "rce.def"
    layout.write_text("DESIGN rce ;\n")
    result = run_check(tmp_path, corner_set(tmp_path), write_report(tmp_path, layout, scale=1.02), layout)
    assert result.returncode == 1
    assert "FAIL slow:" in result.stdout and "-1.961%" in result.stdout


def test_spef_without_nets_fails(tmp_path):
    empty = tmp_path / "empty.spef"
    empty.write_text("*C_UNIT 1 PF\n")
    result = run_check(tmp_path, {"typ": empty})
    assert result.returncode != 0
    assert "no *C_UNIT or no *D_NET" in result.stderr
