import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "capture"]
VIEWS = ["rce.v", "rce.lef"] + [f"rce_{mode}.sdc" for mode in MODES] + [
    f"rce_{corner}.{kind}" for corner in CORNERS for kind in ("spef", "lib")]
CHECKS = ["scan-sim", "xprop-sim", "latency-bound", "utilization-skew", "check-floorplan", "clock-crossings"]


def write_build(folder, views=VIEWS):
    build = folder / "build"
    (build / "final").mkdir(parents=True)
    (build / "views").mkdir()
    for name in views:
        (build / "views" / name).write_text(f"{name}\n")
    layout = {}
    for name in ("rce.gds", "rce.def"):
        path = build / "final" / name
        path.write_text(f"{name}\n")
        layout[str(path)] = hashlib.sha256(path.read_bytes()).hexdigest()
    report = folder / "signoff"
    report.mkdir()
    (report / "report.json").write_text(json.dumps({"verdict": "PASS", "release": True, "inputs": layout}))
    checks = folder / "checks"
    checks.mkdir()
    (checks / "command.txt").write_text("SIGNOFF PASS (30 / 30 passed)\n")
    for check in CHECKS:
        (checks / f"{check}.txt").write_text(f"{check}: passed\n")
        (checks / f"{check}.status").write_text("0\n")
    return build, report, checks


def run_handoff(folder, build, report, checks):
    return subprocess.run(
        [sys.executable, str(ROOT / "flow/handoff.py"), "--variant", "base", "--build", str(build),
         "--report", str(report), "--checks", str(checks), "--out", str(folder / "handoff")],
        cwd=ROOT, capture_output=True, text=True)


def test_package_holds_every_corner(tmp_path):
    result = run_handoff(tmp_path, *write_build(tmp_path))
    assert result.returncode == 0, result.stderr
    manifest = json.loads((tmp_path / "handoff" / "MANIFEST.json").read_text())
    files = {entry["file"]: entry["kind"] for entry in manifest["files"]}
    for corner, rc in (("slow", "max RC"), ("typ", "nominal RC"), ("fast", "min RC")):
        assert files[f"rce_{corner}.spef"].endswith(f"({rc})")
        assert f"rce_{corner}.lib" in files
    assert "rce.spef" not in files
    for mode in MODES:
        assert files[f"rce_{mode}.sdc"] == f"constraints, {mode} mode"


def test_missing_corner_spef_fails(tmp_path):
    views = [name for name in VIEWS if name != "rce_fast.spef"]
    result = run_handoff(tmp_path, *write_build(tmp_path, views))
    assert result.returncode == 1
    assert "no parasitics, fast corner (min RC)" in result.stderr
    assert not (tmp_path / "handoff").exists()


def test_missing_capture_sdc_fails(tmp_path):
    views = [name for name in VIEWS if name != "rce_capture.sdc"]
    result = run_handoff(tmp_path, *write_build(tmp_path, views))
    assert result.returncode == 1
    assert "no constraints, capture mode" in result.stderr
    assert not (tmp_path / "handoff").exists()
