import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", default="build/{level}/final.def")
    parser.add_argument("--parasitics", default="build/signoff/{level}/parasitics/{corner}.spef")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    passed = 0
    failed = 0

    for corner in arguments.corners:
        try:
            views = flat_timing.libraries(corner, f"{arguments.folder}/liberty")
        except OSError as problem:
            print(f"FAIL read_{corner} - {problem}")
            failed += 1
            continue
        environment = dict(os.environ, CLOCK_LEVEL=arguments.level, CLOCK_CORNER=corner,
                           CLOCK_DEF=arguments.layout.format(level=arguments.level),
                           CLOCK_PARASITICS=arguments.parasitics.format(level=arguments.level, corner=corner),
                           CLOCK_LIBRARIES=" ".join(views))
        log = f"{arguments.folder}/{corner}.log"
        command = ["openroad", "-threads", str(arguments.threads), "-no_splash", "-exit", "checks/clock_figures.tcl"]
        try:
            with open(log, "w") as handle:
                done = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout)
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
            print(f"FAIL session_{corner} - the session stopped early (exit {done.returncode}), see {log}")
            failed += 1
    print(f"clock_figures: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
