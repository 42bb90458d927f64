import os
import pathlib
import re
import subprocess
import sys

level = sys.argv[1]
build = pathlib.Path(os.environ.get("ROUTED_BUILD", f"build/{level}"))
passed = 0
failed = 0


def outcome(ok, name, figure, reason=""):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name} {figure}")
    else:
        failed += 1
        print(f"FAIL {name} {figure} {reason}")


def pending(check):
    path = pathlib.Path("signoff/pending")
    if not path.exists():
        return False
    keys = [line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    return any(key in (f"{level}:{check}", f"{level}:*") or key.startswith(f"{level}:{check}:") for key in keys)


# router's rule check on the final database
report = build / "final.drc.rpt"
if not report.exists():
    outcome(False, "router_drc", "-", f"no {report}")
else:
    markers = len(re.findall(r"^\s*violation type", report.read_text(), re.M | re.I))
    outcome(markers == 0 or pending("routing"), "router_drc", markers, "markers in the router's check")

# extracted slack of the ECO stage, after its repair when it made one
log = build / "8_eco.log"
text = log.read_text() if log.exists() else ""
first = re.search(r"^routed: setup and hold at \S+ and \S+ ((?:-?[\d.e+-]+ ){3}-?[\d.e+-]+)", text, re.M)
repaired = re.findall(r"^after repair (\S+): setup (-?[\d.e+-]+) hold (-?[\d.e+-]+)", text, re.M)
if repaired:
    slacks = [float(value) for _, setup, hold in repaired for value in (setup, hold)]
elif first:
    slacks = [float(value) for value in first.group(1).split()]
else:
    slacks = []
if not slacks:
    outcome(False, "slack", "-", f"no slack line in {log}")
else:
    outcome(min(slacks) >= 0 or pending("slack"), "slack", f"{min(slacks):.1f} ps", "negative slack")

# wires and supply pins, read from the final DEF
run = subprocess.run(["openroad", "-exit", "-no_splash", "checks/routed.tcl"], capture_output=True, text=True,
                     env={**os.environ, "ROUTED_LEVEL": level, "ROUTED_DEF": str(build / "final.def")}, timeout=1200)
lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
for line in lines:
    print(line)
    passed += line.startswith("PASS ")
    failed += line.startswith("FAIL ")
if run.returncode != 0 and not any(line.startswith("FAIL ") for line in lines):
    outcome(False, "layout_read", "-", run.stderr.strip().splitlines()[-1:] or "openroad failed")
if len(lines) < 2:
    outcome(False, "layout_checks", len(lines), "the layout checks printed too few lines")

print(f"routed: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
