import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

kit_libraries = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")
groups = ["AO_{vt}_{corner}_nldm_211120", "INVBUF_{vt}_{corner}_nldm_220122", "OA_{vt}_{corner}_nldm_211120",
          "SEQ_{vt}_{corner}_nldm_220123", "SIMPLE_{vt}_{corner}_nldm_211120"]


def libraries(corner, folder):
    """the kit's LVT and SLVT views of a corner; the clock gate's arcs lose their enable condition, which
    OpenSTA reads as blocking the clock while the enable or the test enable is held high"""
    os.makedirs(folder, exist_ok=True)
    paths = []
    for vt in ("LVT", "SLVT"):
        for group in groups:
            name = group.format(vt=vt, corner=corner)
            source = glob.glob(f"{kit_libraries}/asap7sc7p5t_{name}.lib*")
            if len(source) != 1:
                raise OSError(f"no single Liberty file for {name}")
            if not name.startswith("SEQ"):
                paths.append(source[0])
                continue
            target = f"{folder}/{name}.lib"
            with gzip.open(source[0], "rt") if source[0].endswith(".gz") else open(source[0]) as handle:
                text = handle.read()
            text, count = re.subn(r'\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";', "\n", text)
            if count == 0:
                raise OSError(f"{source[0]} has no clock gate arc condition to take off")
            with open(target, "w") as handle:
                handle.write(text)
            paths.append(target)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="srt_top")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tile-netlist", default="build/signoff/srt_tile/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/srt_top/layout/final.v")
    parser.add_argument("--tile-parasitics", default="build/signoff/srt_tile/parasitics/{corner}.spef")
    parser.add_argument("--top-parasitics", default="build/signoff/srt_top/parasitics/{corner}.spef")
    parser.add_argument("--folder", default="build/own/flat_timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--timer", default="sta")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    passed = 0
    failed = 0

    for corner in arguments.corners:
        for mode in arguments.modes:
            tag = f"{mode}_{corner}"
            try:
                views = libraries(corner, f"{arguments.folder}/liberty")
            except OSError as problem:
                print(f"FAIL read_{tag} - {problem}")
                failed += 1
                continue
            environment = dict(os.environ, FLAT_LEVEL=arguments.level, FLAT_MODE=mode, FLAT_CORNER=corner,
                               FLAT_LIBRARIES=" ".join(views),
                               FLAT_TILE_NETLIST=arguments.tile_netlist,
                               FLAT_TILE_PARASITICS=arguments.tile_parasitics.format(corner=corner),
                               FLAT_TOP_NETLIST=arguments.top_netlist,
                               FLAT_TOP_PARASITICS=arguments.top_parasitics.format(corner=corner))
            log = f"{arguments.folder}/{arguments.level}_{tag}.log"
            command = [arguments.timer, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                       "checks/flat_timing.tcl"]
            try:
                with open(log, "w") as handle:
                    done = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                          timeout=arguments.timeout)
                status = done.returncode
            except (OSError, subprocess.TimeoutExpired) as problem:
                print(f"FAIL session_{tag} - {problem}")
                failed += 1
                continue
            with open(log, errors="replace") as handle:
                lines = handle.read().splitlines()
            verdicts = [line for line in lines if re.match(r"(PASS|FAIL) \S+ ", line)]
            for line in verdicts:
                print(line, flush=True)
                passed += line.startswith("PASS")
                failed += line.startswith("FAIL")
            if "SESSION DONE" not in lines or (status != 0 and not any(line.startswith("FAIL") for line in verdicts)):
                print(f"FAIL session_{tag} - the timer stopped early (exit {status}), see {log}")
                failed += 1
    print(f"flat_timing: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
