import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time

from flat_timing import libraries

checks = {"SS": ("max", "setup"), "FF": ("min", "hold")}
directions = ["into", "out_of", "scan"]


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                total.update(block)
    return total.hexdigest()


def session(arguments, side, corner, views, written, log):
    """one timer session; returns (lines, problem, seconds)"""
    delay = checks[corner][0]
    environment = dict(os.environ, VIEW_SIDE=side, VIEW_CORNER=corner, VIEW_DELAY=delay,
                       VIEW_LIBRARIES=" ".join(views),
                       VIEW_TOP_NETLIST=arguments.top_netlist,
                       VIEW_TOP_PARASITICS=arguments.top_parasitics.format(corner=corner),
                       VIEW_TILE_VIEW=getattr(arguments, f"view_{corner}"),
                       VIEW_TILE_NETLIST=arguments.tile_netlist,
                       VIEW_TILE_PARASITICS=arguments.tile_parasitics.format(corner=corner),
                       VIEW_SDC=arguments.sdc, VIEW_WRITTEN_SDC=written)
    command = [arguments.timer, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               "checks/view_check.tcl"]
    started = time.time()
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as problem:
        return [], f"{problem}", time.time() - started
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    failed = [line for line in lines if line.startswith("FAIL ")]
    if failed:
        return lines, failed[0][5:], time.time() - started
    if done.returncode != 0 or "SESSION DONE" not in lines:
        return lines, f"the timer stopped early (exit {done.returncode}), see {log}", time.time() - started
    return lines, None, time.time() - started


def parse(lines):
    """pin -> (direction, slack or None, startpoint, endpoint), the searches through single pins, and the
    clock arrival at the registers that the port budgets count from"""
    slacks = {}
    alone = {}
    references = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SLACK" and len(words) == 4 and words[3] == "none":
            slacks[words[1]] = (words[2], None, "", "")
        elif words[0] == "SLACK" and len(words) == 6:
            slacks[words[1]] = (words[2], float(words[3]), words[4], words[5])
        elif words[0] == "ALONE" and len(words) == 3 and words[2] == "none":
            alone[words[1]] = None
        elif words[0] == "ALONE" and len(words) == 5:
            alone[words[1]] = float(words[2])
        elif words[0] == "REFERENCE" and len(words) == 4:
            references[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] in ("SLACK", "ALONE", "REFERENCE"):
            raise ValueError(f"unparsed line: {line}")
    return slacks, alone, references


def kept_flat(log, inputs):
    """the constraints digest and the lines of a finished flat session on the same inputs, or None"""
    if not os.path.isfile(log):
        return None
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    words = lines[0].split() if lines else []
    if len(words) == 5 and words[:3] == ["#", "inputs", inputs] and words[3] == "constraints" \
            and "SESSION DONE" in lines:
        return words[4], lines
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=list(checks))
    parser.add_argument("--view-SS", dest="view_SS", default="build/srt_tile/views/srt_tile_SS.lib")
    parser.add_argument("--view-FF", dest="view_FF", default="build/srt_tile/views/srt_tile_FF.lib")
    parser.add_argument("--tile-netlist", default="build/signoff/srt_tile/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/srt_top/layout/final.v")
    parser.add_argument("--tile-parasitics", default="build/signoff/srt_tile/parasitics/{corner}.spef")
    parser.add_argument("--top-parasitics", default="build/signoff/srt_top/parasitics/{corner}.spef")
    parser.add_argument("--sdc", default="constraints/srt_top_func.sdc")
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--folder", default="build/own/view_check")
    parser.add_argument("--flat-folder", default="build/own/view_check/flat")
    parser.add_argument("--fresh", action="store_true")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--timer", default="sta")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    os.makedirs(arguments.flat_folder, exist_ok=True)
    passed = 0
    failed = 0

    def report(ok, name, figure, reason=""):
        nonlocal passed, failed
        if ok:
            print(f"PASS {name} {figure}", flush=True)
            passed += 1
        else:
            print(f"FAIL {name} {figure} {reason}", flush=True)
            failed += 1

    def fail(name, reason, figure="-"):
        report(False, name, figure, reason)

    for corner in arguments.corners:
        delay, check = checks[corner]
        try:
            views = libraries(corner, f"{arguments.folder}/liberty")
        except OSError as problem:
            fail(f"view_{corner}_read", problem)
            continue

        # The flat session reads the constraints that the session on the views writes, so its result
        # is kept with a digest of its other inputs and of those constraints.
        flat_inputs = [arguments.tile_netlist, arguments.top_netlist, arguments.tile_parasitics.format(corner=corner),
                       arguments.top_parasitics.format(corner=corner), "checks/view_check.tcl"] + views
        missing = [path for path in flat_inputs + [arguments.sdc] if not os.path.isfile(path)]
        if missing:
            fail(f"view_{corner}_read", f"{missing[0]} is missing")
            continue
        inputs_digest = digest(flat_inputs)
        flat_log = f"{arguments.flat_folder}/flat_{corner}.log"
        kept = None if arguments.fresh else kept_flat(flat_log, inputs_digest)

        written = f"{arguments.folder}/hier_{corner}.sdc"
        for stale in (written, f"{written}.part", f"{written}.abandoned"):
            if os.path.exists(stale):
                os.remove(stale)
        hier_log = f"{arguments.folder}/hier_{corner}.log"
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            hier_run = pool.submit(session, arguments, "hier", corner, views, written, hier_log)
            flat_run = None
            if kept is None:
                flat_run = pool.submit(session, arguments, "flat", corner, views, written, f"{flat_log}.new")
            while not os.path.isfile(written) and not hier_run.done():
                time.sleep(2)
            constraints_digest = None
            if os.path.isfile(written):
                constraints_digest = digest([written])
            else:
                # a waiting flat session stops at this mark
                open(f"{written}.abandoned", "w").close()
            if kept is not None and constraints_digest is not None and kept[0] != constraints_digest:
                kept = None
                flat_run = pool.submit(session, arguments, "flat", corner, views, written, f"{flat_log}.new")
            hier_lines, hier_problem, hier_time = hier_run.result()
            flat_time = None
            flat_problem = None
            if flat_run:
                flat_lines, flat_problem, flat_time = flat_run.result()
                if flat_problem is None:
                    with open(flat_log, "w") as handle:
                        handle.write("\n".join([f"# inputs {inputs_digest} constraints {constraints_digest}"]
                                               + flat_lines) + "\n")
                    os.remove(f"{flat_log}.new")
            elif kept is not None:
                flat_lines = kept[1]
        if hier_problem:
            fail(f"view_{corner}_hier_session", hier_problem)
        if flat_problem:
            fail(f"view_{corner}_flat_session", flat_problem)
        if hier_problem or flat_problem:
            continue
        flat_note = "kept from an earlier run" if flat_time is None else f"{flat_time:.0f} s"
        print(f"view_{corner}: {check} at {corner}, sessions hier {hier_time:.0f} s, flat {flat_note}", flush=True)

        try:
            hier, hier_alone, hier_references = parse(hier_lines)
            flat, flat_alone, flat_references = parse(flat_lines)
        except ValueError as problem:
            fail(f"view_{corner}_parse", problem)
            continue

        # the shared searches against searches through single pins
        for side, slacks, alone in (("hier", hier, hier_alone), ("flat", flat, flat_alone)):
            if not alone:
                fail(f"view_{corner}_{side}_method", "no pin was searched alone")
                continue
            worst_gap = 0.0
            for pin, slack in alone.items():
                shared = slacks.get(pin, (None, None))[1]
                gap = float("inf") if (slack is None) != (shared is None) else abs((slack or 0.0) - (shared or 0.0))
                worst_gap = max(worst_gap, gap)
            report(worst_gap <= 0.01, f"view_{corner}_{side}_method",
                   f"{len(alone)} pins searched alone, largest difference {worst_gap:.3f} ps",
                   "a pin searched alone differs from the shared search")

        # Both sessions count the port budgets from the same registers. Their clock arrival may still
        # differ, because each tile loads the top's clock net with the view's clock pin in one session
        # and with its own wire and first buffer in the other.
        if not hier_references or set(hier_references) != set(flat_references):
            fail(f"view_{corner}_constraints", "the sessions do not name the same reference pins",
                 f"{len(hier_references)} on the views, {len(flat_references)} flat")
            continue
        for pin in sorted(hier_references):
            (hier_late, hier_early), (flat_late, flat_early) = hier_references[pin], flat_references[pin]
            print(f"note view_{corner}: port budgets count from {pin}, clock arrival late {hier_late:.1f} ps on "
                  f"the views and {flat_late:.1f} ps flat, early {hier_early:.1f} and {flat_early:.1f} ps")

        # the pins of both sessions
        if set(hier) != set(flat) or not hier:
            fail(f"view_{corner}_pins", f"{len(hier)} tile pins on the views, {len(flat)} flat, "
                 f"first unmatched {sorted(set(hier) ^ set(flat))[:1]}")
            continue
        both = sum(1 for pin in hier if hier[pin][1] is not None and flat[pin][1] is not None)
        neither = sum(1 for pin in hier if hier[pin][1] is None and flat[pin][1] is None)
        report(True, f"view_{corner}_pins", f"{len(hier)} tile pins compared, {both} constrained on both sides, "
               f"{neither} on neither")

        # each failing pin, then the worst of each direction
        with open(f"{arguments.folder}/pins_{corner}.txt", "w") as table:
            table.write("pin direction hier_slack flat_slack difference flat_startpoint flat_endpoint\n")
            for way in directions:
                pins = sorted(pin for pin in hier if hier[pin][0] == way)
                worst = None
                bad = 0
                for pin in pins:
                    view_slack = hier[pin][1]
                    flat_slack = flat[pin][1]
                    name = f"view_{corner}_{check}_{pin}"
                    if view_slack is None and flat_slack is None:
                        table.write(f"{pin} {way} none none - - -\n")
                        continue
                    if view_slack is None or flat_slack is None:
                        side = "flat" if view_slack is None else "on the views"
                        shown = " ".join(f"{label} {'none' if slack is None else f'{slack:.1f} ps'}"
                                         for label, slack in (("hier", view_slack), ("flat", flat_slack)))
                        table.write(f"{pin} {way} {view_slack} {flat_slack} - {flat[pin][2]} {flat[pin][3]}\n")
                        fail(name, f"constrained {side} only", shown)
                        bad += 1
                        continue
                    difference = view_slack - flat_slack
                    table.write(f"{pin} {way} {view_slack:.3f} {flat_slack:.3f} {difference:+.3f} "
                                f"{flat[pin][2]} {flat[pin][3]}\n")
                    if worst is None or difference > worst[0]:
                        worst = (difference, pin, view_slack, flat_slack)
                    if difference > arguments.margin:
                        fail(name, "the view is optimistic",
                             f"{difference:+.1f} ps (hier {view_slack:.1f} ps, flat {flat_slack:.1f} ps)")
                        bad += 1
                group = f"view_{corner}_{check}_{way}"
                if worst is None:
                    fail(group, "no pin is constrained on both sides", f"{len(pins)} pins")
                    continue
                summary = (f"{len(pins)} pins, worst {worst[0]:+.1f} ps at {worst[1]} "
                           f"(hier {worst[2]:.1f} ps, flat {worst[3]:.1f} ps)")
                report(not bad, group, summary, f"{bad} pins where the view is more than "
                       f"{arguments.margin:g} ps optimistic or constrained on one side only")

    # Passing pins print no line of their own; their direction's line stands for them.
    print(f"view_check: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
