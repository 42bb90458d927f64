import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_ir  # noqa: E402
import flat_ir_grid as grid  # noqa: E402
import scipy.sparse  # noqa: E402

rails = flat_ir.rails
kind_names = grid.metals + grid.cuts


class Case:
    def __init__(self, arguments):
        self.arguments = arguments
        self.design = flat_ir.Design(arguments)
        self.sources = flat_ir.read_sources(arguments.bumps)
        table = flat_ir.read_power(arguments.power)
        self.amperes, missing, mismatched, stray = flat_ir.currents(self.design, table, arguments.supply, 1.0)
        if missing or mismatched or stray:
            raise grid.Unreadable(f"{arguments.power} does not match the layout")
        self.drawing = np.flatnonzero(self.amperes > 0)

    def run(self, rail, scale, wires=None, vias=None, keep=None, extra=()):
        """drop per node and per drawing cell; keep masks the cells that draw, extra adds (node key, amperes)"""
        design = self.design
        amperes = self.amperes[self.drawing] * scale
        if keep is not None:
            amperes = np.where(keep, amperes, 0.0)
        network, tap_nodes, source_nodes = grid.build(rail, wires or design.wires[rail], vias or design.vias[rail],
                                                      design.taps[rail][self.drawing], self.sources[rail], design.per_square)
        nodes = list(tap_nodes)
        weights = list(amperes)
        for key, current in extra:
            nodes.append(int(np.searchsorted(network.keys, key)))
            weights.append(current)
        drop, islands, relative, _ = flat_ir.solve(network, np.array(nodes), np.array(weights), source_nodes)
        if len(islands) or not relative < 1e-8:
            raise RuntimeError(f"{rail}: {len(islands)} islands, residual {relative:.1e}")
        return network, drop, drop[tap_nodes], source_nodes

    def worst(self, cell_drop):
        rows = {}
        owners = self.design.cell_owner[self.drawing]
        for owner, instance in enumerate(self.design.owners):
            chosen = np.flatnonzero((owners == owner) & (self.amperes[self.drawing] > 0))
            pick = chosen[np.argmax(cell_drop[chosen])]
            rows[instance] = (100 * cell_drop[pick] / self.arguments.supply, pick)
        return rows


def adjacency(network):
    count = len(network.keys)
    element = np.arange(len(network.conductance))
    rows = np.concatenate([network.first, network.second])
    columns = np.concatenate([network.second, network.first])
    matrix = scipy.sparse.csr_matrix((np.concatenate([element, element]) + 1, (rows, columns)), shape=(count, count))
    return matrix


def layer_split(network, links, drop, node):
    """the drop from a feed point to a node, split by the metal or cut of each step of the path that
    brings the node most of its current"""
    split = {}
    while drop[node] > 0:
        start, end = links.indptr[node], links.indptr[node + 1]
        neighbours = links.indices[start:end]
        elements = links.data[start:end] - 1
        step = (drop[node] - drop[neighbours]) * network.conductance[elements]
        best = np.argmax(step)
        if step[best] <= 0:
            break
        element = elements[best]
        owner = "tile" if network.owner[element] > 0 else "top"
        label = f"{owner} {kind_names[network.kind[element]]}"
        split[label] = split.get(label, 0.0) + drop[node] - drop[neighbours[best]]
        node = neighbours[best]
    return split


def feed_columns(network, drop, source_nodes, sources):
    """amperes drawn through each bump column's feed points"""
    matrix = scipy.sparse.coo_matrix((network.conductance, (network.first, network.second)),
                                     shape=(len(network.keys),) * 2).tocsr()
    matrix = matrix + matrix.T
    inflow = matrix[source_nodes] @ drop
    columns = {}
    for (layer, x, y), current in zip(sources, inflow):
        column = round((x / 1000 - 16.52) / 50)
        columns.setdefault(column, 0.0)
        columns[column] += current
    return columns


def tile_boundary(network, drop, owners):
    """drop on each tile instance's M6 straps (where the top's vias land): mean and worst"""
    layer, _, _ = grid.unpack(network.keys)
    rows = {}
    for owner, instance in enumerate(owners):
        if owner == 0:
            continue
        chosen = (network.node_owner == owner) & (layer == grid.layer_index["M6"])
        rows[instance] = (drop[chosen].mean(), drop[chosen].max())
    return rows


def reassign_m8(design, west, east=None, split=None):
    """the top's M8 straps given nets in a repeating pattern (west of split, and east of it if east is
    given, the straps then cut there), with the M7 to M8 and M8 to M9 vias redrawn at every crossing of
    equal nets, as the grid builder places them"""
    m7, m8, m9 = (grid.layer_index[name] for name in ("M7", "M8", "M9"))
    straps = sorted({row[2:] for net in rails for row in design.wires[net] if row[0] == m8 and row[6] == 0},
                    key=lambda row: row[0])
    pieces = []
    for number, (centre, start, end, width, owner) in enumerate(straps):
        if east is None:
            pieces.append((west[number % len(west)], (centre, start, end, width, owner)))
        else:
            gap = width // 2
            pieces.append((west[number % len(west)], (centre, start, split - gap, width, owner)))
            pieces.append((east[number % len(east)], (centre, split + gap, end, width, owner)))
    template = {}
    for net in rails:
        for row in design.vias[net]:
            if row[9] == 0 and row[2] in (grid.layer_index["V7"], grid.layer_index["V8"]):
                template[row[2]] = row
    wires = {}
    vias = {}
    for net in rails:
        mine = [row for piece_net, row in pieces if piece_net == net]
        wires[net] = [row for row in design.wires[net] if not (row[0] == m8 and row[6] == 0)] + [(m8, True) + row for row in mine]
        vias[net] = [row for row in design.vias[net] if not (row[9] == 0 and row[2] in template)]
        for lower, cut in ((m7, grid.layer_index["V7"]), (m9, grid.layer_index["V8"])):
            verticals = np.array([row[2:5] for row in design.wires[net] if row[0] == lower and row[6] == 0])
            base = template[cut]
            for centre, start, end, _, _ in mine:
                crossing = (verticals[:, 0] >= start) & (verticals[:, 0] <= end) & (verticals[:, 1] <= centre) & (verticals[:, 2] >= centre)
                vias[net] += [base[:3] + (int(x), centre) + base[5:] for x in verticals[crossing, 0]]
    return wires, vias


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
    parser.add_argument("--steps", nargs="+", default=["split", "lumped", "top_only", "m8"])
    arguments = parser.parse_args()
    started = time.time()
    case = Case(arguments)
    design = case.design
    print(f"# read in {time.time() - started:.0f} s")

    if "split" in arguments.steps:
        for rail in rails:
            network, drop, cell_drop, source_nodes = case.run(rail, arguments.scale)
            links = adjacency(network)
            print(f"{rail} at {arguments.scale:g}x: feed columns (A):",
                  ", ".join(f"{column}: {current:.4f}" for column, current in sorted(feed_columns(network, drop, source_nodes, case.sources[rail]).items())))
            boundary = tile_boundary(network, drop, design.owners)
            for instance, (percent, pick) in case.worst(cell_drop).items():
                node = int(np.searchsorted(network.keys, grid.pack(grid.layer_index["M1"], *design.taps[rail][case.drawing[pick]])))
                split = layer_split(network, links, drop, node)
                parts = ", ".join(f"{label} {100 * volts / arguments.supply:.2f}" for label, volts in
                                  sorted(split.items(), key=lambda item: -item[1]) if volts > 1e-5)
                edge = boundary.get(instance)
                edge_text = f"; M6 straps mean {100 * edge[0] / arguments.supply:.2f}% worst {100 * edge[1] / arguments.supply:.2f}%" if edge else ""
                x, y = design.taps[rail][case.drawing[pick]] / 1000
                print(f"  {instance} {percent:.2f}% at ({x:.1f}, {y:.1f}){edge_text}; path: {parts}")

    if "top_only" in arguments.steps:
        owners = design.cell_owner[case.drawing]
        for rail in rails:
            _, _, full, _ = case.run(rail, 1.0)
            _, _, alone, _ = case.run(rail, 1.0, keep=owners == 0)
            print(f"{rail} at 1x: top cells worst {case.worst(full)['top'][0]:.2f}% with every cell drawing, "
                  f"{case.worst(alone)['top'][0]:.2f}% with the top's cells alone")

    if "lumped" in arguments.steps:
        # each tile's power drawn at one node near its centre, as sign-off's top run does
        owners = design.cell_owner[case.drawing]
        for rail in rails:
            network, _, _, _ = case.run(rail, 1.0, keep=owners == 0)
            layer, x, y = grid.unpack(network.keys)
            extra = []
            for owner, (name, x0, y0, orient) in enumerate(design.instances, start=1):
                centre_x, centre_y = x0 + design.tile_size[0] // 2, y0 + design.tile_size[1] // 2
                chosen = np.flatnonzero(layer == grid.layer_index["M7"])
                near = chosen[np.argmin(np.abs(x[chosen] - centre_x) + np.abs(y[chosen] - centre_y))]
                current = case.amperes[case.drawing][owners == owner].sum()
                extra.append((network.keys[near], current))
            network, drop, cell_drop, _ = case.run(rail, 1.0, keep=owners == 0, extra=extra)
            at = [100 * drop[np.searchsorted(network.keys, key)] / arguments.supply for key, _ in extra]
            print(f"{rail} at 1x, tiles drawn at one M7 node near their centres: "
                  + ", ".join(f"{name} {value:.2f}%" for (name, _, _, _), value in zip(design.instances, at)))

            # against sign-off's top run, cell by cell
            rows = flat_ir.signoff_voltages(f"{arguments.signoff_top}/{rail}.voltage.csv")
            theirs = {name: (arguments.supply - volts if rail == "VDD" else volts) for name, terminal, _, _, volts in rows
                      if terminal == rail}
            names = [design.names[cell] for cell in case.drawing]
            pairs = np.array([(100 * theirs[name] / arguments.supply, 100 * mine / arguments.supply)
                              for name, mine, owner in zip(names, cell_drop, owners) if owner == 0 and name in theirs])
            ratio = np.median(pairs[:, 1] / np.maximum(pairs[:, 0], 1e-9))
            correlation = np.corrcoef(pairs.T)[0, 1]
            print(f"  against sign-off's {rail} drop at {len(pairs)} top cells: median ratio {ratio:.3f}, correlation "
                  f"{correlation:.3f}, mean {pairs[:, 1].mean():.3f}% here and {pairs[:, 0].mean():.3f}% there, worst "
                  f"{pairs[:, 1].max():.2f}% and {pairs[:, 0].max():.2f}%")

    if "m8" in arguments.steps:
        middle = (design.instances[2][1] + design.tile_size[0] + design.instances[4][1]) // 2
        variants = [(("VDD", "VSS", "VSS"), None), (("VDD", "VSS"), None), (("VDD", "VDD", "VSS"), None),
                    (("VDD", "VSS", "VSS"), ("VDD", "VDD", "VSS"))]
        for west, east in variants:
            wires, vias = reassign_m8(design, west, east, middle)
            figures = []
            for rail in rails:
                _, _, cell_drop, _ = case.run(rail, arguments.scale, wires=wires[rail], vias=vias[rail])
                worst = case.worst(cell_drop)
                figures.append(f"{rail} " + ", ".join(f"{instance.replace('g_region', 'r').replace('.u_tile', '')} {percent:.2f}"
                                                      for instance, (percent, _) in worst.items()))
            name = " ".join(west) + (f" west of {middle / 1000:.3f}, {' '.join(east)} east" if east else "")
            print(f"M8 {name}: " + "; ".join(figures))
    print(f"# {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
