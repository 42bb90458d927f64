import argparse
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

kit_libraries = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")
groups = ["AO_{vt}_TT_nldm_211120", "INVBUF_{vt}_TT_nldm_220122", "OA_{vt}_TT_nldm_211120",
          "SEQ_{vt}_TT_nldm_220123", "SIMPLE_{vt}_TT_nldm_211120"]
thresholds = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
regions = range(8)
cell_pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(\w+))\s+\S+\s*\(", re.M)
brace_pattern = re.compile(r"[{}]")
passed = 0
failed = 0


def outcome(ok, name, figure, reason=""):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name} {figure}", flush=True)
    else:
        failed += 1
        print(f"FAIL {name} {figure} {reason}".rstrip(), flush=True)


def relay(line):
    global passed, failed
    print(line, flush=True)
    passed += line.startswith("PASS")
    failed += line.startswith("FAIL")


def finish():
    print(f"flat_power: {passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not passed else 0)


def digest(paths, extra=""):
    total = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            total.update(hashlib.file_digest(handle, "sha256").digest())
    return total.hexdigest()


def kit_views(netlists):
    """the kit's TT Liberty files of every threshold class that the netlists use"""
    classes = set()
    for path in netlists:
        with open(path) as handle:
            classes.update(suffix for cell, suffix in cell_pattern.findall(handle.read()))
    unknown = classes - set(thresholds)
    if unknown:
        raise OSError(f"cells of unknown threshold class {', '.join(sorted(unknown))}")
    views = []
    for suffix in sorted(classes):
        for group in groups:
            name = group.format(vt=thresholds[suffix])
            found = glob.glob(f"{kit_libraries}/asap7sc7p5t_{name}.lib*")
            if len(found) != 1:
                raise OSError(f"no single Liberty file for {name}")
            views.append(found[0])
    return views, sorted(thresholds[suffix] for suffix in classes)


def groups_of(text, keyword):
    """(start, end) of every outermost `keyword (...) {...}` group in a Liberty text"""
    spans = []
    for match in re.finditer(rf"\n[ \t]*{keyword} \([^)]*\) \{{", text):
        if spans and match.start() < spans[-1][1]:
            continue
        depth = 0
        for brace in brace_pattern.finditer(text, match.end() - 1):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                spans.append((match.start(), brace.end()))
                break
        else:
            raise ValueError(f"unbalanced {keyword} group")
    return spans


def quiet_views(views, cells, folder):
    """Liberty copies of the tile's cells under new names, without internal and leakage power, so
    that the flat session reports only the top's own cells while the tiles keep their loads and
    timing"""
    os.makedirs(folder, exist_ok=True)
    stamp = f"{folder}/quiet.sum"
    key = digest(views, " ".join(sorted(cells)))
    targets = [f"{folder}/{os.path.basename(view).split('.lib')[0]}_quiet.lib" for view in views]
    if os.path.isfile(stamp) and open(stamp).read() == key and all(os.path.isfile(path) for path in targets):
        return targets
    left = set(cells)
    for view, target in zip(views, targets):
        with gzip.open(view, "rt") if view.endswith(".gz") else open(view) as handle:
            text = handle.read()
        spans = groups_of(text, "cell")
        head = text[:spans[0][0]]
        head, count = re.subn(r"library \((\w+)\)", r"library (\1_quiet)", head, count=1)
        if count != 1:
            raise ValueError(f"{view} has no library name")
        parts = [head]
        for begin, end in spans:
            name = re.match(r"\s*cell \((\w+)\)", text[begin:end]).group(1)
            if name not in cells:
                continue
            body = text[begin:end]
            cut = sorted(groups_of(body, "internal_power") + groups_of(body, "leakage_power"))
            kept = []
            position = 0
            for first, last in cut:
                kept.append(body[position:first])
                position = last
            kept.append(body[position:])
            parts.append(re.sub(r"cell \((\w+)\)", r"cell (\1_quiet)", "".join(kept), count=1))
            left.discard(name)
        parts.append("\n}\n")
        with open(target + ".new", "w") as handle:
            handle.write("".join(parts))
        os.replace(target + ".new", target)
    if left:
        raise ValueError(f"no Liberty cell for {', '.join(sorted(left)[:3])}")
    with open(stamp, "w") as handle:
        handle.write(key)
    return targets


def quiet_netlist(source, target):
    with open(source) as handle:
        text = handle.read()
    renamed, count = cell_pattern.subn(lambda match: match.group(0).replace(match.group(1), match.group(1) + "_quiet", 1),
                                       text)
    if not count:
        raise ValueError(f"no cell instance in {source}")
    with open(target + ".new", "w") as handle:
        handle.write(renamed)
    os.replace(target + ".new", target)
    return sorted(set(cell for cell, suffix in cell_pattern.findall(text)))


def expression(function, states):
    """a Liberty function as a Verilog expression; the kit's functions use !, *, & and + only"""
    if not re.fullmatch(r"[\w\s()!*&+]+", function):
        raise ValueError(f"function {function} has an operator that is not translated")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    states = {"0": "1'b0", "1": "1'b1", **states}
    return re.sub(r"\b\w+\b", lambda word: states.get(word.group(), word.group()), text)


def compact_models(views, cells, target):
    """one model per used cell with one expression per output, from its Liberty function and flip-flop
    group, which keeps the flat model smaller than the shared gate-by-gate models; clock gates keep
    the project's own behavioural models"""
    left = set(cells)
    modules = []
    repeaters = {}
    for view in views:
        with gzip.open(view, "rt") if view.endswith(".gz") else open(view) as handle:
            text = handle.read()
        for begin, end in groups_of(text, "cell"):
            body = text[begin:end]
            name = re.match(r"\s*cell \((\w+)\)", body).group(1)
            if name not in left or "clock_gating_integrated_cell" in body:
                continue
            ports = []
            lines = []
            for first, last in groups_of(body, "pin"):
                pin = body[first:last]
                port = re.match(r"\s*pin \((\w+)\)", pin).group(1)
                direction = re.search(r"\n\s*direction : (\w+);", pin).group(1)
                ports.append(f"{direction} wire {port}")
                function = re.search(r'\n\s*function : "([^"]*)";', pin)
                if direction == "output":
                    if not function:
                        raise ValueError(f"{name} {port} has no function")
                    lines.append((port, function.group(1)))
            states = {}
            flops = groups_of(body, "ff")
            if groups_of(body, "latch") or groups_of(body, "statetable") or len(flops) > 1:
                raise ValueError(f"{name} holds state that is not modelled")
            flop = []
            if flops:
                head = body[flops[0][0]:flops[0][1]]
                state, inverse = re.match(r"\s*ff \((\w+),\s*(\w+)\)", head).groups()
                clock = re.search(r'clocked_on : "\s*(!?)\s*(\w+)\s*"', head)
                following = re.search(r'next_state : "([^"]*)"', head)
                if not clock or not following or re.search(r"\b(clear|preset)\b", head):
                    raise ValueError(f"{name} has a flip-flop that is not modelled")
                states = {inverse: f"(~{state})"}
                edge = "negedge" if clock.group(1) else "posedge"
                # Every flip-flop powers up holding 0. The kit keeps the state inverted in IQN.
                flop = [f"  reg {state} = 1'b{int(state.endswith('N'))};",
                        f"  always @({edge} {clock.group(2)}) {state} <= {expression(following.group(1), {})};"]
            inputs = re.findall(r"input wire (\w+)", " ".join(ports))
            if not flops and len(inputs) == 1 and len(lines) == 1:
                shape = lines[0][1].replace(" ", "").strip("()")
                if shape in (inputs[0], "!" + inputs[0]):
                    repeaters[name] = (inputs[0], lines[0][0], shape.startswith("!"))
            assigns = [f"  assign {port} = {expression(function, states)};" for port, function in lines]
            modules.append(f"module {name}({', '.join(ports)});\n" + "\n".join(flop + assigns) + "\nendmodule\n")
            left.discard(name)
    left = {cell for cell in left if not os.path.isfile(f"tb/cells/{cell}.sv")}
    if left:
        raise ValueError(f"no model of {', '.join(sorted(left)[:3])}")
    with open(target + ".new", "w") as handle:
        handle.write("// generated by checks/flat_power.py from the kit's TT Liberty functions\n")
        handle.write("/* verilator lint_off DECLFILENAME */\n" + "\n".join(modules))
    os.replace(target + ".new", target)
    return [target] + sorted(glob.glob("tb/cells/*.sv")), repeaters


def module_nets(path):
    """the module's declared nets, port buses by name, and its cell instances as (cell, {pin: net})"""
    with open(path) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*(?:input|output|inout|wire)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        instances.append((match.group(1), pins))
    return nets, instances


def clock_tree(instances, roots, repeaters):
    """{net: (source, inverted)} of every net that a buffer or inverter of a clock tree drives; clock
    gate outputs start trees of their own"""
    loads = {}
    for cell, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, pins, pin))
    derived = {}
    waiting = [(root, root, False) for root in roots]
    while waiting:
        net, source, inverted = waiting.pop()
        for cell, pins, pin in loads.get(net, []):
            if cell in repeaters and pin == repeaters[cell][0]:
                output = pins.get(repeaters[cell][1])
                if output and output not in derived and output not in roots:
                    derived[output] = (source, inverted ^ repeaters[cell][2])
                    waiting.append((output, source, inverted ^ repeaters[cell][2]))
            elif cell.startswith("ICG") and pin == "CLK" and pins.get("GCLK"):
                waiting.append((pins["GCLK"], pins["GCLK"], False))
    return derived


def readable(nets, hidden):
    """name patterns that take in every net but the hidden ones. The simulator's configuration is
    searched once per net and pattern, so one line per net would take hours."""
    names = set()
    clashes = {}
    for net in nets - set(hidden):
        pattern = re.match(r"[A-Za-z_]*", net).group() + "*"
        if pattern not in clashes:
            clashes[pattern] = any(fnmatch.fnmatchcase(other, pattern) for other in hidden)
        names.add(net if clashes[pattern] else pattern)
    return sorted(names)


def simulator_inputs(arguments, folder, views):
    """cell models, and the nets that the simulator keeps readable: every net of both levels except
    the clock trees' buffered copies, which take their activity from the net they copy. Readable
    clock copies would give the scheduler hundreds of clocks, which took it eight minutes."""
    used = set()
    for path in (arguments.tile_netlist, arguments.top_netlist):
        with open(path) as handle:
            used.update(cell for cell, suffix in cell_pattern.findall(handle.read()))
    cells, repeaters = compact_models(views, used, f"{folder}/cells.v")
    trees = {}
    lines = ["`verilator_config", 'no_inline -module "srt_tile"']
    for module, path, roots in (("srt_top", arguments.top_netlist, ["clk_core", "clk_apb"]),
                                ("srt_tile", arguments.tile_netlist, ["clk_core"])):
        nets, instances = module_nets(path)
        trees[module] = clock_tree(instances, roots, repeaters)
        lines += [f'public_flat_rd -module "{module}" -var "{name}"' for name in readable(nets, trees[module])]
    config = f"{folder}/nets.vlt"
    with open(config, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cells, config, trees


def build_simulator(arguments, folder, cells, config, sessions_loading):
    """the testbench on both final netlists and the cell models; reused while its inputs are unchanged"""
    sources = [config, *cells, arguments.tile_netlist, arguments.top_netlist, arguments.bench, "checks/flat_power.cpp"]
    for path in sources:
        if not os.path.isfile(path):
            raise OSError(f"{path} is missing")
    objects = f"{folder}/obj"
    options = ["--cc", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--top-module", "srt_top_tb",
               "--prefix", "Vflat_power", "-Mdir", objects]
    stamp = f"{folder}/build.sum"
    key = digest(sources, " ".join(options))
    binary = f"{objects}/Vflat_power"
    if os.path.isfile(stamp) and open(stamp).read() == key and os.path.isfile(binary):
        return binary, "reused"
    shutil.rmtree(objects, ignore_errors=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    started = time.time()
    with open(f"{folder}/build.log", "w") as log:
        done = subprocess.run(["verilator", *options, "-j", str(max(1, arguments.threads - sessions_loading())),
                               *sources], stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if done.returncode != 0:
        raise RuntimeError(f"the simulator's model was not made, see {folder}/build.log")
    verilated = time.time() - started

    # The sessions load the design meanwhile; the C++ compile takes the threads that they leave.
    jobs = max(1, arguments.threads - sessions_loading())
    with open(f"{folder}/build.log", "a") as log:
        done = subprocess.run(["make", "-C", objects, "-f", "Vflat_power.mk", "-j", str(jobs),
                               "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"],
                              stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if done.returncode != 0 or not os.path.isfile(binary):
        raise RuntimeError(f"the simulator's model did not compile, see {folder}/build.log")
    with open(stamp, "w") as handle:
        handle.write(key)
    return binary, f"verilated in {verilated:.0f} s, compiled in {time.time() - started - verilated:.0f} s on {jobs} jobs"


def simulate(arguments, binary, folder):
    counts = f"{folder}/counts.tsv"
    if os.path.exists(counts):
        os.remove(counts)
    command = [binary, f"+test={arguments.test}", f"+verilator+seed+{arguments.seed}", f"+counts={counts}",
               "+flat_scope=TOP.srt_top_tb.dut"]
    if arguments.from_ns is not None:
        command.append(f"+from_ns={arguments.from_ns}")
    if arguments.to_ns is not None:
        command.append(f"+to_ns={arguments.to_ns}")
    with open(f"{folder}/run.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    with open(f"{folder}/run.log", errors="replace") as handle:
        lines = handle.read().splitlines()
    summary = [line for line in lines if line.startswith(f"run {arguments.test} seed ")]
    ok = done.returncode == 0 and "BENCH PASS" in lines and len(summary) == 1
    figure = summary[0] if summary else f"exit {done.returncode}"
    outcome(ok, "simulation", figure, f"the bench did not pass, see {folder}/run.log")
    return counts if ok else None


def read_counts(path):
    """{scope: {net: (toggles, high_ps)}} and the window (from_ns, to_ns) of the harness's counts"""
    scopes = {}
    window = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "window":
                if number != 1 or len(fields) != 5 or fields[4] != "finished":
                    raise ValueError(f"{path} line {number}: the run did not finish")
                window = (float(fields[1]), float(fields[2]))
                continue
            if window is None or len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise ValueError(f"{path} line {number} not understood")
            scopes.setdefault(fields[0], {})[fields[1]] = (int(fields[2]), int(fields[3]))
    if window is None or window[1] <= window[0]:
        raise ValueError(f"{path} holds no window")
    return scopes, window


def write_activities(scopes, window, trees, folder):
    """one table of net, transitions per second and duty for the flat session and one per tile"""
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(f"{folder}/{name}")
    span = round((window[1] - window[0]) * 1e3)
    for scope, nets in scopes.items():
        for net, (source, inverted) in trees["srt_tile" if scope else "srt_top"].items():
            if net not in nets and source in nets:
                toggles, high = nets[source]
                nets[net] = (toggles, span - high if inverted else high)
    seconds = (window[1] - window[0]) * 1e-9
    picoseconds = (window[1] - window[0]) * 1e3
    tables = {"top": [], **{f"tile_{region}": [] for region in regions}}
    for scope, nets in scopes.items():
        tile = re.fullmatch(r"g_region\[(\d)\]\.u_tile", scope)
        if scope and not tile:
            raise ValueError(f"simulated scope {scope} is neither the top nor a tile")
        for net, (toggles, high) in nets.items():
            row = f"{toggles / seconds:.6e}\t{min(high / picoseconds, 1.0):.6f}"
            tables["top"].append(f"{scope}/{net}\t{row}" if scope else f"{net}\t{row}")
            if tile:
                tables[f"tile_{tile.group(1)}"].append(f"{net}\t{row}")
    for name, rows in tables.items():
        with open(f"{folder}/{name}.tsv", "w") as handle:
            handle.writelines(f"{row}\n" for row in rows)
    open(f"{folder}/ready", "w").close()


def start_session(arguments, folder, kind, name, views, netlists, parasitics):
    environment = dict(os.environ, FLAT_SESSION=kind, FLAT_NAME=name, FLAT_FOLDER=folder,
                       FLAT_LIBRARIES=" ".join(views), FLAT_NETLISTS=" ".join(netlists),
                       FLAT_PARASITICS=" ".join(parasitics), FLAT_WAIT=str(arguments.timeout))
    log = open(f"{folder}/sessions/{name}.log", "w")
    process = subprocess.Popen([arguments.timer, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                "checks/flat_power.tcl"], env=environment, stdout=log, stderr=subprocess.STDOUT)
    return {"name": name, "kind": kind, "process": process, "log": log, "started": time.time()}


def signoff_figures():
    """sign-off's power at TT of the top, with each tile counted by the tile's own run, in mW"""
    figures = {}
    for level in ("srt_top", "srt_tile"):
        with open(f"build/signoff/{level}/report.json") as handle:
            report = json.load(handle)
        figures[level] = (report["figures"]["power_mw"], report["figures"]["macro_power_mw"],
                          report["checks"]["power"]["figures"]["workload_ns"]["value"])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", default="build/signoff/srt_tile/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/srt_top/layout/final.v")
    parser.add_argument("--tile-parasitics", default="build/signoff/srt_tile/parasitics/TT.spef")
    parser.add_argument("--top-parasitics", default="build/signoff/srt_top/parasitics/TT.spef")
    parser.add_argument("--bench", default="tb/srt_top_tb.sv")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--from-ns", type=float, help="window start; the whole run by default, as sign-off")
    parser.add_argument("--to-ns", type=float, help="window end; the end of the run by default")
    parser.add_argument("--counts", help="toggle counts of an earlier run in place of a new simulation")
    parser.add_argument("--folder", default="build/own/flat_power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--minimum", type=float, default=95.0, help="least annotated share of driver pins, %")
    arguments = parser.parse_args()
    folder = arguments.folder
    for name in ("sessions", "parts", "claims", "activity"):
        shutil.rmtree(f"{folder}/{name}", ignore_errors=True)
        os.makedirs(f"{folder}/{name}")
    if os.path.exists(f"{folder}/instances.tsv"):
        os.remove(f"{folder}/instances.tsv")
    started = time.time()

    # libraries of both levels, and the tile's cells without power for the flat session
    try:
        views, classes = kit_views([arguments.tile_netlist, arguments.top_netlist])
        tile_cells = quiet_netlist(arguments.tile_netlist, f"{folder}/srt_tile_quiet.v")
        quiet = quiet_views(views, tile_cells, f"{folder}/liberty")
        cells, config, trees = simulator_inputs(arguments, folder, views)
    except (OSError, ValueError) as problem:
        outcome(False, "libraries", "-", str(problem))
        finish()
    outcome(True, "libraries", f"TT, {' and '.join(classes)}, {len(views)} files")

    # The flat session loads the design while the simulator is built. Tile sessions start with the
    # simulation, and one more whenever a session ends while tiles are left; each takes the next tile
    # that no other session holds.
    sessions = [start_session(arguments, folder, "top", "top", views + quiet,
                              [f"{folder}/srt_tile_quiet.v", arguments.top_netlist],
                              [arguments.top_parasitics, arguments.tile_parasitics])]

    def loading():
        return [session for session in sessions if session["process"].poll() is None
                and not os.path.exists(f"{folder}/sessions/{session['name']}.loaded")]

    def add_tile_sessions(limit):
        while True:
            running = [session for session in sessions if session["process"].poll() is None]
            unclaimed = len(regions) - len(os.listdir(f"{folder}/claims"))
            waiting = sum(1 for session in loading() if session["kind"] == "tile")
            if len(running) >= limit or unclaimed - waiting <= 0:
                return
            sessions.append(start_session(arguments, folder, "tile", f"tile_{len(sessions)}", views,
                                          [arguments.tile_netlist], [arguments.tile_parasitics]))

    # workload simulation with counts inside the window
    counts = arguments.counts
    if counts is None:
        try:
            binary, how = build_simulator(arguments, folder, cells, config, lambda: len(loading()))
            outcome(True, "simulator", how)
            add_tile_sessions(arguments.threads - 1)
            simulated = time.time()
            counts = simulate(arguments, binary, folder)
            if counts:
                print(f"simulation took {time.time() - simulated:.0f} s", flush=True)
        except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as problem:
            outcome(False, "simulator", "-", str(problem))
            counts = None
    try:
        if counts is None:
            raise ValueError("no counts")
        scopes, window = read_counts(counts)
        write_activities(scopes, window, trees, f"{folder}/activity")
        nets = sum(len(nets) for nets in scopes.values())
        outcome(True, "window", f"{window[0]:.3f} to {window[1]:.3f} ns ({window[1] - window[0]:.3f} ns), {nets} nets")
    except (OSError, ValueError) as problem:
        if counts is not None:
            outcome(False, "window", "-", str(problem))
        counts = None
        open(f"{folder}/activity/failed", "w").close()

    # sessions to the end, within the time allowed
    while any(session["process"].poll() is None for session in sessions):
        if counts is not None:
            add_tile_sessions(arguments.threads)
        if time.time() - started > arguments.timeout:
            for session in sessions:
                if session["process"].poll() is None:
                    session["process"].kill()
                    session["timed_out"] = True
            break
        time.sleep(5)

    # sessions' verdicts, coverage and totals
    coverage = {}
    totals = {}
    for session in sessions:
        status = session["process"].wait()
        session["log"].close()
        path = f"{folder}/sessions/{session['name']}.log"
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        steps = []
        for line in lines:
            fields = line.split()
            if re.match(r"(PASS|FAIL) \S+ ", line):
                relay(line)
            elif fields[:1] == ["COVERAGE"] and len(fields) >= 6:
                coverage[fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]), fields[6:])
            elif fields[:1] == ["TOTAL"] and len(fields) == 7:
                totals[fields[1]] = (int(fields[2]), *(float(value) for value in fields[3:]))
            elif fields[:1] == ["STEP"] and len(fields) == 3:
                steps.append(f"{fields[1]} {fields[2]} s")
        offset = session["started"] - started
        print(f"session {session['name']} from {offset:.0f} s: {', '.join(steps)}", flush=True)
        if session.get("timed_out"):
            outcome(False, f"session_{session['name']}", "-", f"stopped after {arguments.timeout} s, see {path}")
        elif "SESSION DONE" not in lines or status != 0:
            if counts is not None or not any(line.startswith("FAIL") for line in lines):
                outcome(False, f"session_{session['name']}", "-", f"the timer stopped early (exit {status}), see {path}")
    if counts is None:
        finish()

    # annotation coverage per domain and overall
    domains = ["top"] + [f"g_region[{region}].u_tile" for region in regions]
    for domain in domains:
        if domain not in coverage:
            outcome(False, f"coverage_{domain}", "-", "no coverage figure from its session")
            continue
        annotated, total, constant, clock, first = coverage[domain]
        share = 100.0 * annotated / total if total else 0.0
        outcome(share >= arguments.minimum, f"coverage_{domain}",
                f"{share:.2f}% of {total} driver pins from the simulation ({constant} held by case analysis, "
                f"{clock} on the clock tree at the clock's rate)",
                f"below {arguments.minimum}%, first without activity {', '.join(first[:3])}")
    if all(domain in coverage for domain in domains):
        annotated = sum(coverage[domain][0] for domain in domains)
        total = sum(coverage[domain][1] for domain in domains)
        share = 100.0 * annotated / total if total else 0.0
        outcome(share >= arguments.minimum, "coverage", f"{share:.2f}% of {total} driver pins",
                f"below {arguments.minimum}%")

    # one table of every leaf instance
    missing = [domain for domain in domains if domain not in totals]
    parts = [f"{folder}/parts/top.tsv"] + [f"{folder}/parts/tile_{region}.tsv" for region in regions]
    rows = 0
    if not missing and all(os.path.isfile(part) for part in parts):
        with open(f"{folder}/instances.tsv.new", "w") as table:
            table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
            for part in parts:
                with open(part) as handle:
                    for line in handle:
                        table.write(line)
                        rows += 1
        os.replace(f"{folder}/instances.tsv.new", f"{folder}/instances.tsv")
    expected = sum(totals[domain][0] for domain in domains if domain in totals)
    outcome(not missing and rows == expected, "instances", f"{rows} leaf instances in {folder}/instances.tsv",
            f"no power from {', '.join(missing)}" if missing else f"{expected} expected")
    if missing:
        finish()

    # totals per tile instance and of the top's own cells, beside sign-off's
    for domain in domains:
        count, internal, switching, leakage, total = totals[domain]
        outcome(total > 0, f"power_{domain}", f"{total * 1e3:.3f} mW ({internal * 1e3:.3f} internal, "
                f"{switching * 1e3:.3f} switching, {leakage * 1e3:.4f} leakage) over {count} cells", "no power")
    tiles = sum(totals[domain][4] for domain in domains[1:]) * 1e3
    flat = tiles + totals["top"][4] * 1e3
    try:
        figures = signoff_figures()
        top_total, macro, workload = figures["srt_top"]
        tile_total = figures["srt_tile"][0]
        outcome(True, "signoff_compare", f"flat {flat:.1f} mW with {tiles:.1f} in the tiles and "
                f"{flat - tiles:.1f} in the top's cells over {window[1] - window[0]:.3f} ns; sign-off "
                f"{top_total:.1f} mW with {macro:.1f} in the tiles (8 x {tile_total:.2f} from the tile's own bench) "
                f"and {top_total - macro:.1f} in the top's cells over {workload:.3f} ns")
    except (OSError, KeyError, ValueError) as problem:
        outcome(False, "signoff_compare", "-", f"sign-off's figures not read: {problem}")
    print(f"flat_power took {time.time() - started:.0f} s", flush=True)
    finish()


if __name__ == "__main__":
    main()
