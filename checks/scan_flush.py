import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

passed = 0
failed = 0
pattern_bits = 64
preamble = [0, 0, 1, 1, 0, 1, 0, 0, 0, 1, 1, 1]


def outcome(ok, name, figure, reason=""):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name} {figure}", flush=True)
    else:
        failed += 1
        print(f"FAIL {name} {figure} {reason}".rstrip(), flush=True)


def finish():
    print(f"scan_flush: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


def is_flop(cell):
    return re.match(r"(SDF|DFF|DHL|DLL)", cell) is not None


def is_buffer(cell):
    return re.match(r"(BUF|INV|HB)", cell) is not None


class Level:
    def __init__(self, module, modules, directions):
        self.module = module
        self.modules = modules
        self.directions = directions
        self.scan_outputs = {bit for bit in module.port_bits("output") if bit.startswith("scan_out[")}
        self.sinks = {}
        self.by_name = {}
        for cell, name, pins in module.instances:
            bits = self.bit_pins(cell, pins)
            self.by_name[name] = (cell, bits)
            for pin, net in bits.items():
                if self.direction(cell, pin) != "output":
                    self.sinks.setdefault(net, []).append((cell, name, pin))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.sinks.setdefault(source, []).append(("assign", target, "A"))

    def bit_pins(self, cell, pins):
        bits = {}
        inner = self.modules.get(cell)
        for pin, nets in pins.items():
            if inner is not None and pin in inner.ports and inner.ports[pin][1] is not None:
                for bit, net in zip(netlist.bit_names(pin, inner.ports[pin][1]), nets):
                    bits[bit] = net
            elif nets:
                bits[pin] = nets[0]
        return bits

    def direction(self, cell, pin):
        inner = self.modules.get(cell)
        if inner is not None:
            return inner.ports.get(pin.split("[")[0], ("input", None))[0]
        if cell not in self.directions:
            raise KeyError(f"no model of cell {cell}")
        return self.directions[cell].get(pin, "input")


def trace(level, chain, chain_tables):
    """follows scan_in[chain] to a scan output; returns (flops, inversions, end, names) or raises"""
    module = level.module
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    names = []
    visited = set()
    while True:
        ends = []
        waiting = [(net, 0)]
        seen = {net}
        while waiting:
            current, parity = waiting.pop()
            if current in level.scan_outputs:
                ends.append(("port", current, parity))
            for cell, name, pin in level.sinks.get(current, []):
                if cell == "assign":
                    following = [name]
                    step = 0
                elif is_buffer(cell):
                    following = instance_outputs(level, name)
                    step = 1 if cell.startswith("INV") else 0
                elif is_flop(cell) and pin == "SI":
                    ends.append(("flop", name, parity))
                    continue
                elif cell in chain_tables and pin.startswith("scan_in["):
                    ends.append(("tile", (name, cell, pin), parity))
                    continue
                else:
                    continue
                for after in following:
                    if after not in seen:
                        seen.add(after)
                        waiting.append((after, parity ^ step))
        if len(ends) != 1:
            where = "scan input" if not names else names[-1]
            found = ", ".join(str(end[1]) for end in ends[:4]) or "nothing"
            raise ValueError(f"after {flops} flip-flops ({where}) the chain reaches {found}")
        kind, target, parity = ends[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, target, names
        if kind == "flop":
            if target in visited:
                raise ValueError(f"the chain loops at {target}")
            visited.add(target)
            flops += 1
            inversions += 1
            names.append(target)
            net = flop_output(level, target)
        else:
            name, cell, pin = target
            if int(pin[8:-1]) not in chain_tables[cell]:
                raise ValueError(f"{name} {pin} starts a broken chain of the tile")
            inner = chain_tables[cell][int(pin[8:-1])]
            flops += inner[0]
            inversions += inner[1]
            names.append(f"{name}/{pin}")
            net = instance_pin_net(level, name, inner[2])
            if net is None:
                raise ValueError(f"{name} {inner[2]} is not connected")


def instance_outputs(level, name):
    cell, pins = level.by_name[name]
    return [net for pin, net in pins.items() if level.direction(cell, pin) == "output"]


def flop_output(level, name):
    cell, pins = level.by_name[name]
    for pin in ("QN", "Q"):
        if pin in pins:
            return pins[pin]
    raise ValueError(f"{name} has no connected output")


def instance_pin_net(level, name, pin):
    return level.by_name[name][1].get(pin)


def chains_of(level, chain_tables, count, prefix):
    table = {}
    on_chain = set()
    for chain in range(count):
        try:
            flops, inversions, end, names = trace(level, chain, chain_tables)
        except (ValueError, KeyError) as problem:
            outcome(False, f"{prefix}trace_{chain}", "-", str(problem))
            continue
        if end != f"scan_out[{chain}]":
            outcome(False, f"{prefix}trace_{chain}", flops, f"ends at {end}")
            continue
        doubled = on_chain.intersection(names)
        on_chain.update(names)
        if doubled:
            outcome(False, f"{prefix}trace_{chain}", flops, f"shares {sorted(doubled)[0]} with another chain")
            continue
        table[chain] = (flops, inversions % 2, end)
        polarity = "inverting" if inversions % 2 else "upright"
        outcome(True, f"{prefix}trace_{chain}", f"{flops} flip-flops, {polarity}")
    own = [name for cell, name, pins in level.module.instances if is_flop(cell)]
    missing = [name for name in own if name not in on_chain]
    outcome(not missing, f"{prefix}coverage", f"{len(own) - len(missing)} of {len(own)} flip-flops on chains",
            f"not on any chain: {', '.join(missing[:3])}")
    return table


def simulate(arguments, chains, cycles, patterns, folder):
    rows = []
    for cycle in range(cycles):
        rows.append("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))))
    with open(f"{folder}/patterns.txt", "w") as handle:
        handle.write("\n".join(rows) + "\n")
    if os.path.exists(f"{folder}/observed.txt"):
        os.remove(f"{folder}/observed.txt")
    obj = f"{folder}/verilator"
    defines = [f"-DCHAINS={chains}", f"-DCYCLES={cycles}", f"-DPATTERNS=\"{folder}/patterns.txt\"",
               f"-DOBSERVED=\"{folder}/observed.txt\""]
    if arguments.level == "srt_top":
        defines.append("-DTOP")
    build = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique",
             "--top-module", "scan_flush_tb", "-Mdir", obj, *defines,
             *arguments.cells, *arguments.netlist, "checks/scan_flush_tb.sv"]
    with open(f"{folder}/build.log", "w") as log:
        done = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if done.returncode != 0:
        raise RuntimeError(f"the simulator build failed, see {folder}/build.log")
    with open(f"{folder}/run.log", "w") as log:
        done = subprocess.run([f"{obj}/Vscan_flush_tb", "+verilator+rand+reset+2", "+verilator+seed+7"],
                              stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if done.returncode != 0:
        raise RuntimeError(f"the simulation failed, see {folder}/run.log")
    with open(f"{folder}/observed.txt") as handle:
        observed = [line.strip() for line in handle if line.strip()]
    if len(observed) != cycles or any(not re.fullmatch(r"[01]+", line) or len(line) != chains for line in observed):
        raise RuntimeError(f"{folder}/observed.txt has {len(observed)} lines of {cycles}, or a value that is not 0 or 1")
    return [[int(line[chains - 1 - chain]) for line in observed] for chain in range(chains)]


def matches(outputs, inputs, length, polarity):
    return all(outputs[length - 1 + bit] == inputs[bit] ^ polarity for bit in range(pattern_bits))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", nargs="*", default=[], help="LEVEL=DEF in place of build/LEVEL/final.def")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    # netlists from the final layouts, and cell models
    layouts = {level: f"build/{level}/final.def" for level in ("srt_tile", arguments.level)}
    layouts.update(entry.split("=", 1) for entry in arguments.layout)
    try:
        arguments.netlist = [netlist.from_layout(level, layout, f"{arguments.folder}/netlist", arguments.threads)
                             for level, layout in layouts.items()]
        arguments.cells = netlist.cell_models("build/own/cells")
        modules = netlist.read(arguments.netlist)
        directions = netlist.cell_directions(arguments.cells)
    except (ValueError, OSError, subprocess.TimeoutExpired) as problem:
        outcome(False, "read", "-", str(problem))
        finish()

    if arguments.level not in modules:
        outcome(False, "read", "-", f"no module {arguments.level} in the netlists")
        finish()

    # chains traced through the netlist, the tile's first
    chain_tables = {}
    if arguments.level == "srt_top":
        if "srt_tile" not in modules:
            outcome(False, "read", "-", "the tile's netlist is missing")
            finish()
        try:
            tile = Level(modules["srt_tile"], modules, directions)
        except KeyError as problem:
            outcome(False, "read", "-", str(problem))
            finish()
        chain_tables["srt_tile"] = chains_of(tile, {}, 4, "tile_")
    try:
        level = Level(modules[arguments.level], modules, directions)
    except KeyError as problem:
        outcome(False, "read", "-", str(problem))
        finish()
    chains = 45 if arguments.level == "srt_top" else 4
    table = chains_of(level, chain_tables, chains, "")
    if arguments.level == "srt_top" and len(chain_tables["srt_tile"]) == 4:
        tiles = [name for cell, name, pins in level.module.instances if cell == "srt_tile"]
        inside = sum(entry[0] for entry in chain_tables["srt_tile"].values())
        outcome(len(tiles) == 8, "tile_instances", f"{len(tiles)} tiles of {inside} flip-flops each")
    if not table:
        finish()

    # shift simulation with scan_en high
    generator = random.Random(1)
    patterns = []
    for chain in range(chains):
        bits = preamble + [generator.randint(0, 1) for bit in range(pattern_bits - len(preamble))]
        patterns.append(bits)
    longest = max(entry[0] for entry in table.values())
    cycles = longest + pattern_bits + 2
    padded = [bits + [0] * (cycles - pattern_bits) for bits in patterns]
    try:
        outputs = simulate(arguments, chains, cycles, padded, arguments.folder)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as problem:
        outcome(False, "shift", "-", str(problem))
        finish()
    for chain in range(chains):
        if chain not in table:
            outcome(False, f"shift_{chain}", "-", "no traced chain to compare with")
            continue
        length, polarity, end = table[chain]
        if length >= 1 and matches(outputs[chain], patterns[chain], length, polarity):
            outcome(True, f"shift_{chain}", f"{length} bits")
            continue
        seen = [found for found in range(1, cycles - pattern_bits + 2) for sense in (0, 1)
                if matches(outputs[chain], patterns[chain], found, sense)]
        reason = f"pattern seen after {seen[0]} shifts" if seen else "pattern never seen at the scan output"
        outcome(False, f"shift_{chain}", f"{length} bits", reason)
    finish()


if __name__ == "__main__":
    main()
