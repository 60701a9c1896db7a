"""Hand-off package of one revision, with its manifest."""

import argparse
import datetime
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

VIEWS = [
    ("layout", "final/rce.gds", "rce.gds"),
    ("netlist", "views/rce.v", "rce.v"),
    ("abstract", "views/rce.lef", "rce.lef"),
    ("timing model, slow corner", "views/rce_slow.lib", "rce_slow.lib"),
    ("timing model, typical corner", "views/rce_typ.lib", "rce_typ.lib"),
    ("timing model, fast corner", "views/rce_fast.lib", "rce_fast.lib"),
    ("parasitics, slow corner (max RC)", "views/rce_slow.spef", "rce_slow.spef"),
    ("parasitics, typical corner (nominal RC)", "views/rce_typ.spef", "rce_typ.spef"),
    ("parasitics, fast corner (min RC)", "views/rce_fast.spef", "rce_fast.spef"),
    ("constraints, func mode", "views/rce_func.sdc", "rce_func.sdc"),
    ("constraints, shift mode", "views/rce_shift.sdc", "rce_shift.sdc"),
    ("constraints, capture mode", "views/rce_capture.sdc", "rce_capture.sdc"),
]

OWN_CHECKS = ["scan-sim", "xprop-sim", "latency-bound", "utilization-skew", "check-floorplan", "clock-crossings"]


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def verdict_line(console):
    lines = [line for line in console.read_text().splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        fail(f"{console} holds no verdict line")
    return lines[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path, help="the sign-off command's output folder")
    parser.add_argument("--checks", required=True, type=Path, help="console and own checks of make signoff")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # every input first, so that a missing one leaves no partial package
    sources = []
    for kind, relative, name in VIEWS:
        path = arguments.build / relative
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"no {kind} at {path}")
        sources.append((kind, path, Path(name)))

    report = arguments.report / "report.json"
    console = arguments.checks / "command.txt"
    own = [arguments.checks / f"{check}.{suffix}" for check in OWN_CHECKS for suffix in ("txt", "status")]
    for path in [report, console] + own:
        if not path.is_file():
            fail(f"no {path}: run make signoff (or make release) first")

    # the report names the layout it judged by its SHA-256
    report_data = json.loads(report.read_text())
    judged = report_data.get("inputs", {})
    for relative in ("final/rce.gds", "final/rce.def"):
        path = arguments.build / relative
        if str(path) not in judged:
            fail(f"{report} does not name {path} among its inputs")
        if judged[str(path)] != sha256(path):
            fail(f"{path} differs from the one that {report} judged, so the report is not of this layout")

    line = verdict_line(console)
    recorded = report_data.get("verdict")
    if recorded is None:
        fail(f"{report} has no verdict")
    if recorded not in line:
        fail(f"{report} gives {recorded}, but {console} ends with '{line}'")

    check_status = {}
    for check in OWN_CHECKS:
        status = (arguments.checks / f"{check}.status").read_text().strip()
        check_status[check] = "PASS" if status == "0" else f"FAIL (exit {status or 'unknown'})"

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no")

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    (arguments.out / "reports" / "checks").mkdir(parents=True)

    for kind, path, name in sources:
        shutil.copyfile(path, arguments.out / name)
    shutil.copyfile(report, arguments.out / "reports" / "signoff_report.json")
    shutil.copyfile(console, arguments.out / "reports" / "signoff.txt")
    for check in OWN_CHECKS:
        shutil.copyfile(arguments.checks / f"{check}.txt", arguments.out / "reports" / "checks" / f"{check}.txt")

    kinds = {name: kind for kind, _, name in sources}
    kinds[Path("reports/signoff_report.json")] = "sign-off report"
    kinds[Path("reports/signoff.txt")] = "sign-off console"
    files = []
    for path in sorted(p for p in arguments.out.rglob("*") if p.is_file()):
        relative = path.relative_to(arguments.out)
        kind = kinds.get(relative, "own check output" if relative.parts[:2] == ("reports", "checks") else "other")
        files.append({"file": str(relative), "kind": kind, "bytes": path.stat().st_size, "sha256": sha256(path)})

    manifest = {
        "design": "rce",
        "revision": arguments.variant,
        "commit": commit,
        "local_changes": bool(changes),
        "built_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
        "signoff_verdict": line,
        "signoff_release_run": bool(report_data.get("release")),
        "own_checks": check_status,
        "files": files,
    }
    (arguments.out / "MANIFEST.json").write_text(json.dumps(manifest, indent=2) + "\n")

    lines = [
        f"design     rce, revision {arguments.variant}",
        f"commit     {commit}" + (" with local changes" if changes else ""),
        f"built      {manifest['built_utc']} UTC",
        f"sign-off   {line}" + (" (release run)" if report_data.get("release") else ""),
        "own checks " + ", ".join(f"{check} {status}" for check, status in check_status.items()),
        "",
        f"{'bytes':>12}  {'sha256':64}  file",
    ]
    lines += [f"{entry['bytes']:>12}  {entry['sha256']}  {entry['file']}" for entry in files]
    (arguments.out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")

    print(f"handoff: {len(files)} files in {arguments.out}, {line}")
    if changes:
        print("handoff: the checkout has local changes, named in the manifest")


if __name__ == "__main__":
    main()
