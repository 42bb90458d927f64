import argparse
import os
import re
import subprocess
import sys

from flat_timing import libraries

# The core takes a configuration register once three consecutive synchronized samples agree, which
# keeps out a mixed value while the bits' arrivals spread over less than two core periods. The unit
# bench of the crossing drives skews of up to 1.9 periods, so that is the bound held here.
LIMIT_PERIODS = 1.9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--netlist", default="build/signoff/srt_top/layout/final.v")
    parser.add_argument("--parasitics", default="build/signoff/srt_top/parasitics/{corner}.spef")
    parser.add_argument("--tile-view", default="build/srt_tile/views/srt_tile_{corner}.lib")
    parser.add_argument("--folder", default="build/own/config_spread")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    passed = 0
    failed = 0
    for corner in arguments.corners:
        try:
            views = libraries(corner, f"{arguments.folder}/liberty")
        except OSError as problem:
            print(f"FAIL read_{corner} - {problem}")
            failed += 1
            continue
        environment = dict(os.environ, SPREAD_CORNER=corner, SPREAD_LIBRARIES=" ".join(views),
                           SPREAD_LIMIT_PERIODS=str(LIMIT_PERIODS), SPREAD_NETLIST=arguments.netlist,
                           SPREAD_PARASITICS=arguments.parasitics.format(corner=corner),
                           SPREAD_TILE_VIEW=arguments.tile_view.format(corner=corner))
        log = f"{arguments.folder}/srt_top_{corner}.log"
        try:
            with open(log, "w") as handle:
                done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "checks/config_spread.tcl"],
                                      env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except (OSError, subprocess.TimeoutExpired) as problem:
            print(f"FAIL session_{corner} - {problem}")
            failed += 1
            continue
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
        verdicts = [line for line in lines if re.match(r"(PASS|FAIL) \S+ ", line)]
        for line in verdicts:
            print(line, flush=True)
            passed += line.startswith("PASS")
            failed += line.startswith("FAIL")
        if "SESSION DONE" not in lines or (done.returncode != 0 and not any(line.startswith("FAIL") for line in verdicts)):
            print(f"FAIL session_{corner} - the timer stopped early (exit {done.returncode}), see {log}")
            failed += 1
    print(f"config_spread: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
