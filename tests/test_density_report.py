import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <items>
  <item>
   <category>'M5.j'</category>
   <values>
    <value>text: 'ratio_percent     : 8.350'</value>
    <value>text: 'limit_percent     : 35.000 (min)'</value>
   </values>
  </item>
 </items>
</report-database>
"""


def write_run(folder, layers=LAYERS, complete=True):
    lines = ["Executing rule M5.j", "Executing rule M5.k"]
    lines += [f"x : {layer:<10} Density % = 10.00%  [Min = 35.00%,  Max = 60.00%]" for layer in layers]
    if complete:
        lines += ["INFO | Completed running Density checks.", "INFO | Total DRC Run time: 1.00 seconds"]
    log = folder / "density.log"
    log.write_text("\n".join(lines) + "\n")
    (folder / "run").mkdir()
    (folder / "run" / "rce_rce_density.lyrdb").write_text(REPORT)
    return log


def run_report(folder, log, status):
    return subprocess.run(
        [sys.executable, "flow/density_report.py", "--log", str(log), "--run-dir", str(folder / "run"),
         "--status", str(status), "--out", str(folder / "density.txt")],
        cwd=ROOT, capture_output=True, text=True)


def test_complete_run_lists_failing_rule(tmp_path):
    result = run_report(tmp_path, write_run(tmp_path), 1)
    assert result.returncode == 0, result.stdout
    assert "rule M5.j: fail, 1 marker, worst 8.35% against min 35.00%" in result.stdout
    assert "rule M5.k: pass" in result.stdout


def test_missing_layer_figure_fails(tmp_path):
    result = run_report(tmp_path, write_run(tmp_path, layers=LAYERS[:-1]), 1)
    assert result.returncode == 1
    assert "no density figure for LBE" in result.stdout


def test_unfinished_run_fails(tmp_path):
    result = run_report(tmp_path, write_run(tmp_path, complete=False), 1)
    assert result.returncode == 1


def test_time_out_fails(tmp_path):
    result = run_report(tmp_path, write_run(tmp_path), 124)
    assert result.returncode == 1
    assert "status 124" in result.stdout
