import argparse
import csv
import hashlib
import os
import re
import sys
import time
import tomllib

# Debian's python3-scipy installs for the system's Python, which need not be the python3 on PATH
try:
    import numpy as np
    import scipy.sparse
    import scipy.sparse.csgraph
    import scipy.sparse.linalg
except ImportError as missing:
    if sys.executable != "/usr/bin/python3" and os.path.exists("/usr/bin/python3"):
        os.execv("/usr/bin/python3", ["/usr/bin/python3"] + sys.argv)
    print(f"FAIL flat_ir_solve - {missing} (Debian package python3-scipy)")
    print("flat_ir: 0 passed, 1 failed")
    sys.exit(1)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_ir_grid as grid  # noqa: E402

rails = ("VDD", "VSS")
limit_pct = 3.0
columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
power_header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
zero_power_classes = ("CORE SPACER", "CORE WELLTAP")


# the earlier figure: the top's worst drop at a tile's pins plus the tile's own worst drop, from sign-off

def signoff_supply(folder):
    path = f"{folder}/VDD.log"
    try:
        with open(path) as handle:
            found = re.findall(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", handle.read())
    except OSError:
        raise grid.Unreadable(f"{path} is missing")
    if len(found) != 1 or float(found[0]) <= 0:
        raise grid.Unreadable(f"{path} has no single supply voltage")
    return float(found[0])


def signoff_voltages(path):
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != columns:
                raise grid.Unreadable(f"{path} does not start with the header {','.join(columns)}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(columns):
                    raise grid.Unreadable(f"{path} line {number} has {len(row)} fields")
                try:
                    rows.append((row[0].replace("\\", ""), row[1], float(row[3]), float(row[4]), float(row[5])))
                except ValueError:
                    raise grid.Unreadable(f"{path} line {number} is not understood: {','.join(row)[:80]}")
    except OSError:
        raise grid.Unreadable(f"{path} is missing")
    if not rows:
        raise grid.Unreadable(f"{path} holds no pin")
    return rows


def additive(top_folder, tile_folder, scale):
    """percent of supply per (instance, rail): scale x (top's drop at the tile's pins + tile's worst drop),
    and for the top's own cells scale x the top's worst drop"""
    nominal = signoff_supply(tile_folder)
    if abs(signoff_supply(top_folder) - nominal) > 1e-6:
        raise grid.Unreadable("the two levels' drop runs use different supplies")
    figures = {}
    for rail in rails:
        top_rows = signoff_voltages(f"{top_folder}/{rail}.voltage.csv")
        tile_rows = signoff_voltages(f"{tile_folder}/{rail}.voltage.csv")

        def drop(volts):
            return nominal - volts if rail == "VDD" else volts
        tile_drop = max(drop(row[4]) for row in tile_rows if row[1] == rail)
        own = [drop(row[4]) for row in top_rows if not re.search(r"u_tile$", row[0])]
        figures[("top", rail)] = 100 * scale * max(own) / nominal
        for instance, terminal, _, _, volts in top_rows:
            if re.search(r"u_tile$", instance) and terminal == rail:
                figure = 100 * scale * (drop(volts) + tile_drop) / nominal
                figures[(instance, rail)] = max(figures.get((instance, rail), 0.0), figure)
    return figures


# inputs

def digest(path):
    hashing = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hashing.update(block)
    return hashing.hexdigest()[:12]


def read_power(path):
    if not os.path.isfile(path):
        raise grid.Unreadable(f"{path} is missing")
    table = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != power_header:
            raise grid.Unreadable(f"{path} does not start with the header {' '.join(power_header)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(power_header):
                raise grid.Unreadable(f"{path} line {number} has {len(row)} fields")
            try:
                total = float(row[5])
            except ValueError:
                raise grid.Unreadable(f"{path} line {number} has no number in total_w")
            if not total >= 0:
                raise grid.Unreadable(f"{path} line {number} has a negative or undefined power")
            if row[0] in table:
                raise grid.Unreadable(f"{path} names {row[0]} twice")
            table[row[0]] = (row[1], total)
    if not table:
        raise grid.Unreadable(f"{path} has no rows")
    return table


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            feeds = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as problem:
        raise grid.Unreadable(f"{path} has no [power] sources ({problem})")
    return {rail: [(layer, round(x * 1000), round(y * 1000)) for layer, x, y in feeds.get(rail, [])] for rail in rails}


class Design:
    """the flat supply network's pieces: wires and vias per net, and cells with their taps and owners"""

    def __init__(self, arguments):
        widths, classes, technology_vias, stated = grid.read_technology()
        self.per_square, self.per_cut = grid.read_resistance(widths, stated)
        macros = grid.read_macros(grid.cell_lefs + [arguments.tile_lef])
        if arguments.tile_master not in macros:
            raise grid.Unreadable(f"{arguments.tile_lef} has no macro {arguments.tile_master}")
        top = grid.read_def(arguments.top_def)
        tile = grid.read_def(arguments.tile_def)
        if top.units != 1000 or tile.units != 1000:
            raise grid.Unreadable("a DEF is not in units of 1000 per micron")
        tile_width, tile_height = macros[arguments.tile_master]["size"]
        self.tile_size = (tile_width, tile_height)
        tile_die = tile.die
        if [tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]] != [tile_width, tile_height] or tile_die[:2] != [0, 0]:
            raise grid.Unreadable(f"the tile's die {tile_die} differs from the SIZE in {arguments.tile_lef}")
        self.instances = sorted((name, x, y, orient) for name, master, x, y, orient in top.components
                                if master == arguments.tile_master)
        if not self.instances:
            raise grid.Unreadable(f"{arguments.top_def} places no {arguments.tile_master}")
        self.owners = ["top"] + [name for name, _, _, _ in self.instances]

        def move(x0, y0, orient):
            def transform(x, y):
                px, py = grid.oriented(x, y, tile_width, tile_height, orient)
                return x0 + px, y0 + py
            return transform

        def same(x, y):
            return x, y

        self.wires = {}
        self.vias = {}
        for net in rails:
            wires = grid.place_wires(top.wires[net], 0, same)
            vias = grid.place_vias(top.vias[net], top.via_defs, technology_vias, classes, self.per_cut, 0, same, False)
            for owner, (name, x0, y0, orient) in enumerate(self.instances, start=1):
                transform = move(x0, y0, orient)
                wires += grid.place_wires(tile.wires[net], owner, transform)
                vias += grid.place_vias(tile.vias[net], tile.via_defs, technology_vias, classes, self.per_cut, owner,
                                        transform, orient in ("W", "E", "FW", "FE"))
            self.wires[net] = wires
            self.vias[net] = vias

        # cells of every level, with the centre of each supply pin
        names = []
        masters = []
        owners = []
        taps = {net: [] for net in rails}
        self.unknown_masters = set()
        self.blocks = set(name for name, _, _, _ in self.instances)
        levels = [(0, [c for c in top.components if c[1] != arguments.tile_master], same, "")]
        for owner, (name, x0, y0, orient) in enumerate(self.instances, start=1):
            levels.append((owner, tile.components, move(x0, y0, orient), f"{name}/"))
        for owner, components, transform, prefix in levels:
            for name, master, x, y, orient in components:
                macro = macros.get(master)
                if macro is None:
                    self.unknown_masters.add(master)
                    continue
                width, height = macro["size"]
                if not all(net in macro["pins"] for net in rails):
                    if macro["class"] in zero_power_classes:
                        continue
                    raise grid.Unreadable(f"cell {master} has no M1 shape on VDD or VSS")
                names.append(prefix + name)
                masters.append(master)
                owners.append(owner)
                for net in rails:
                    px, py = grid.oriented(*macro["pins"][net], width, height, orient)
                    taps[net].append(transform(round(x + px), round(y + py)))
        self.names = names
        self.masters = masters
        self.cell_owner = np.array(owners, dtype=np.int64)
        self.zero_power = np.array([macros[master]["class"] in zero_power_classes for master in masters])
        self.taps = {net: np.array(taps[net], dtype=np.int64) for net in rails}


def currents(design, table, supply, scale):
    """amperes per cell, and what is wrong between the table and the placed cells"""
    power = np.zeros(len(design.names))
    missing = []
    mismatched = []
    placed = set(design.names)
    for number, name in enumerate(design.names):
        row = table.get(name)
        if row is None:
            if not design.zero_power[number]:
                missing.append(name)
            continue
        if row[0] != design.masters[number]:
            mismatched.append(f"{name} is {design.masters[number]}, not {row[0]}")
        power[number] = row[1]
    stray = []
    for name, (cell, total) in table.items():
        if name in placed:
            continue
        if name in design.blocks:
            if total > 0:
                stray.append(f"{name} ({cell}) carries {total:g} W beside its own cells' rows")
            continue
        stray.append(name)
    return power / supply * scale, missing, mismatched, stray


def solve(network, tap_nodes, amperes, source_nodes):
    """drop at every node (volts below the supply on VDD, above ground on VSS); nodes of islands are NaN"""
    count = len(network.keys)
    first, second, conductance = network.first, network.second, network.conductance
    adjacency = scipy.sparse.coo_matrix((conductance, (first, second)), shape=(count, count)).tocsr()
    adjacency = adjacency + adjacency.T
    injected = np.bincount(tap_nodes, weights=amperes, minlength=count)
    components, label = scipy.sparse.csgraph.connected_components(adjacency, directed=False)
    fed = np.zeros(components, dtype=bool)
    fed[label[source_nodes]] = True
    drawing = np.bincount(label, weights=injected, minlength=components) > 0
    islands = np.flatnonzero(~fed & drawing)
    alive = fed[label]
    fixed = np.zeros(count, dtype=bool)
    fixed[source_nodes] = True
    unknown = np.flatnonzero(alive & ~fixed)
    laplacian = (scipy.sparse.diags(np.asarray(adjacency.sum(axis=1)).ravel()) - adjacency).tocsr()
    system = laplacian[unknown][:, unknown].tocsc()
    drop = np.full(count, np.nan)
    drop[fixed] = 0.0
    # the system is symmetric and positive definite, so pivots stay on the diagonal, which keeps the
    # factors about ten times smaller and the solve ten times faster than spsolve's partial pivoting
    try:
        factors = scipy.sparse.linalg.splu(system, permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0.0,
                                           options={"SymmetricMode": True})
    except RuntimeError:
        return drop, islands, np.inf, ~fed[label] & ~drawing[label]
    drop[unknown] = factors.solve(injected[unknown])
    residual = system @ drop[unknown] - injected[unknown]
    relative = np.linalg.norm(residual) / max(np.linalg.norm(injected[unknown]), 1e-30)
    return drop, islands, relative, ~fed[label] & ~drawing[label]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", default="build/srt_top/final.def")
    parser.add_argument("--tile-def", default="build/srt_tile/final.def")
    parser.add_argument("--tile-lef", default="build/srt_tile/views/srt_tile.lef")
    parser.add_argument("--tile-master", default="srt_tile")
    parser.add_argument("--bumps", default="signoff/srt_top.bumps.toml")
    parser.add_argument("--power", default="build/own/flat_power/instances.tsv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--signoff-top", default="build/signoff/srt_top/ir")
    parser.add_argument("--signoff-tile", default="build/signoff/srt_tile/ir")
    parser.add_argument("--folder", default="build/own/flat_ir")
    parser.add_argument("--generated-by", default="")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    started = time.time()
    passed = 0
    failed = 0

    def outcome(ok, name, figure, reason=""):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"PASS {name} {figure}" if ok else f"FAIL {name} {figure} {reason}".rstrip(), flush=True)

    def finish():
        print(f"flat_ir: {passed} passed, {failed} failed")
        sys.exit(1 if failed or not passed else 0)

    inputs = []
    for label, path in (("top", arguments.top_def), ("tile", arguments.tile_def), ("power", arguments.power)):
        inputs.append(f"{label} {path} (sha256 {digest(path)})" if os.path.isfile(path) else f"{label} {path} (missing)")
    note = os.path.join(os.path.dirname(arguments.power), "STANDIN.txt")
    if os.path.isfile(note):
        inputs[-1] += " STAND-IN: sign-off's tables of the two levels, see STANDIN.txt beside it"
    inputs.append(f"feeds {arguments.bumps}")
    lead = f"# generated by {arguments.generated_by} (checks/flat_ir.py)" if arguments.generated_by else "# checks/flat_ir.py"
    print(f"{lead} from {', '.join(inputs)}; {arguments.scale:g}x power at {arguments.supply:g} V, limit {limit_pct:g}%")

    # the earlier additive figure, printed beside the flat one but never deciding
    try:
        earlier = additive(arguments.signoff_top, arguments.signoff_tile, arguments.scale)
        earlier_note = ""
    except grid.Unreadable as problem:
        earlier = {}
        earlier_note = f"n/a ({problem})"

    try:
        table = read_power(arguments.power)
    except grid.Unreadable as problem:
        outcome(False, "flat_ir_power", "-", str(problem))
        finish()

    try:
        design = Design(arguments)
        sources = read_sources(arguments.bumps)
    except grid.Unreadable as problem:
        outcome(False, "flat_ir_read", "-", str(problem))
        finish()
    if design.unknown_masters:
        outcome(False, "flat_ir_read", "-", f"no abstract for {', '.join(sorted(design.unknown_masters))}")
    print(f"# resistance per square: {', '.join(f'{layer} {design.per_square[layer]:.3f}' for layer in grid.metals[:9])}; "
          f"per cut: {', '.join(f'{layer} {design.per_cut[layer]:.1f}' for layer in grid.cuts[:8])} ohm")

    amperes, missing, mismatched, stray = currents(design, table, arguments.supply, arguments.scale)
    problems = []
    if missing:
        problems.append(f"{len(missing)} placed cells have no row (first {missing[0]})")
    if stray:
        problems.append(f"{len(stray)} rows name no placed cell (first {stray[0]})")
    if mismatched:
        problems.append(f"{len(mismatched)} rows give another cell type (first {mismatched[0]})")
    total = amperes.sum()
    outcome(not problems, "flat_ir_power", f"{total * arguments.supply / arguments.scale:.4f} W over {np.count_nonzero(amperes)} cells, "
            f"{total:.4f} A per rail at {arguments.scale:g}x", "; ".join(problems))

    results = {}
    drawing = np.flatnonzero(amperes > 0)
    for rail in rails:
        try:
            network, tap_nodes, source_nodes = grid.build(rail, design.wires[rail], design.vias[rail],
                                                          design.taps[rail][drawing], sources[rail], design.per_square)
        except grid.Unreadable as problem:
            outcome(False, f"flat_ir_read_{rail}", "-", str(problem))
            continue
        lost = np.flatnonzero(source_nodes < 0)
        if not sources[rail] or len(lost):
            where = f"first at {sources[rail][lost[0]][1:]} nm" if len(lost) else "none given"
            outcome(False, f"flat_ir_sources_{rail}", f"{len(lost)} of {len(sources[rail])}", f"feed points on no {rail} wire, {where}")
            continue
        outcome(True, f"flat_ir_sources_{rail}", f"{len(sources[rail])} feed points on {rail} wires")
        print(f"# {rail} via ends on no wire, joined only to the via above or below: "
              + (", ".join(f"{layer} {count}" for layer, count in network.unlanded.items()) or "none"))
        off_rail = tap_nodes < 0
        drop, islands, relative, dead = solve(network, np.where(off_rail, 0, tap_nodes), np.where(off_rail, 0.0, amperes[drawing]),
                                              source_nodes)
        cell_drop = np.where(off_rail, np.nan, drop[np.where(off_rail, 0, tap_nodes)])
        on_island = ~off_rail & np.isnan(cell_drop)
        converged = np.isfinite(relative) and relative < 1e-8
        outcome(converged, f"flat_ir_solve_{rail}", f"{len(network.keys)} nodes, {len(network.conductance)} resistors, "
                f"relative residual {relative:.1e}", "the solve is singular or did not converge")
        outcome(len(islands) == 0, f"flat_ir_islands_{rail}", f"{len(islands)} islands with current "
                f"({np.count_nonzero(on_island)} cells); {int(dead.sum())} nodes without current or source left out",
                "current with no path to a source")
        results[rail] = (network, drop, cell_drop)
        for owner, instance in enumerate(design.owners):
            chosen = np.flatnonzero(design.cell_owner[drawing] == owner)
            name = f"flat_ir_{instance}_{rail}"
            reference = earlier.get((instance, rail))
            beside = f"; additive {reference:.2f}%" if reference is not None else f"; additive {earlier_note or 'n/a (no figure)'}"
            if instance == "top" and reference is not None:
                beside = f"; sign-off top alone {reference:.2f}%"
            if len(chosen) == 0:
                outcome(False, name, "-", "no cell with current" + beside)
                continue
            stranded = np.count_nonzero(off_rail[chosen])
            isolated = np.count_nonzero(on_island[chosen])
            if stranded or isolated or not converged:
                reasons = [f"{stranded} cells on no {rail} rail"] if stranded else []
                reasons += [f"{isolated} cells with no path to a feed point"] if isolated else []
                reasons += ["no converged solve"] if not converged else []
                outcome(False, name, "-", ", ".join(reasons) + beside)
                continue
            worst = chosen[np.argmax(cell_drop[chosen])]
            percent = 100 * cell_drop[worst] / arguments.supply
            x, y = design.taps[rail][drawing[worst]] / 1000
            figure = (f"{percent:.2f}% ({1000 * cell_drop[worst]:.2f} mV) at ({x:.3f}, {y:.3f}) M1 "
                      f"{design.names[drawing[worst]]}{beside}")
            outcome(percent <= limit_pct, name, figure, f"over {limit_pct:g}%")

    if results:
        np.savez_compressed(f"{arguments.folder}/drop.npz", **{
            f"{rail}_{field}": value for rail, (network, drop, cell_drop) in results.items()
            for field, value in (("keys", network.keys), ("drop", drop), ("cells", cell_drop))})
    print(f"# {time.time() - started:.0f} s")
    finish()


if __name__ == "__main__":
    main()
