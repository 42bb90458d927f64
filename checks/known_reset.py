import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

passed = 0
failed = 0
expected = {
    "srt_tile": ["unknown_start", "out_valid_known", "event_through"],
    "srt_top": ["unknown_start", "res_valid_known", "apb_pready_known", "apb_pslverr_known", "event_through"],
}


def outcome(ok, name, figure, reason=""):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name} {figure}", flush=True)
    else:
        failed += 1
        print(f"FAIL {name} {figure} {reason}".rstrip(), flush=True)


def run(arguments, label, files):
    folder = f"{arguments.folder}/{label}"
    os.makedirs(folder, exist_ok=True)
    with open(f"{folder}/files.f", "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = arguments.simulator.format(files=f"{folder}/files.f", top=f"known_reset_{arguments.level[4:]}_tb")
    try:
        with open(f"{folder}/run.log", "w") as log:
            done = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as problem:
        outcome(False, f"{label}_run", "-", str(problem))
        return
    with open(f"{folder}/run.log", errors="replace") as handle:
        lines = handle.read().splitlines()
    reports = {}
    for line in lines:
        match = re.match(r"(PASS|FAIL) (\w+) (.*)$", line)
        if match:
            reports[match.group(2)] = (match.group(1) == "PASS", match.group(3))
    if done.returncode != 0 or "BENCH DONE" not in lines:
        outcome(False, f"{label}_run", "-", f"the simulation ended with exit {done.returncode} before its verdict, see {folder}/run.log")
        return
    for name in expected[arguments.level]:
        if name not in reports:
            outcome(False, f"{label}_{name}", "-", f"no verdict in {folder}/run.log")
            continue
        ok, text = reports[name]
        outcome(ok, f"{label}_{name}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(expected))
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--layout", nargs="*", default=[], help="LEVEL=DEF in place of build/LEVEL/final.def")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--skip-rtl", action="store_true")
    arguments = parser.parse_args()
    bench = f"checks/known_reset_{arguments.level[4:]}_tb.sv"

    # the RTL as the design names it
    if not arguments.skip_rtl:
        design = "design.json" if arguments.level == "srt_top" else "designs/srt_tile.json"
        try:
            with open(design) as handle:
                sources = json.load(handle)["files"]
            run(arguments, "rtl", sorted(glob.glob("tb/cells/*.sv")) + sources + [bench])
        except (OSError, KeyError, ValueError) as problem:
            outcome(False, "rtl_run", "-", str(problem))

    # the final netlists with the kit's cells
    layouts = {level: f"build/{level}/final.def" for level in ("srt_tile", arguments.level)}
    layouts.update(entry.split("=", 1) for entry in arguments.layout)
    try:
        netlists = [netlist.from_layout(level, layout, f"{arguments.folder}/netlist") for level, layout in layouts.items()]
        cells = netlist.cell_models("build/own/cells")
    except (OSError, subprocess.TimeoutExpired) as problem:
        outcome(False, "netlist_run", "-", str(problem))
    else:
        run(arguments, "netlist", cells + netlists + [bench])

    print(f"known_reset: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
