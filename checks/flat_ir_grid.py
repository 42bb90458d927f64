import os
import re

import numpy as np

kit = os.path.expandvars("$FLOW_HOME/platforms/asap7")
tech_lef = f"{kit}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [f"{kit}/lef/asap7sc7p5t_28_L_1x_220121a.lef", f"{kit}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
layer_rc = f"{kit}/setRC.tcl"
extraction_rules = f"{kit}/rcx_patterns.rules"

metals = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
cuts = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
layer_index = {name: number for number, name in enumerate(metals + cuts)}
coordinate_bits = 21


class Unreadable(Exception):
    pass


def opened(path):
    try:
        return open(path)
    except OSError:
        raise Unreadable(f"{path} is missing")


# resistance from the kit

def read_technology(path=tech_lef):
    """routing layers' minimum width, cut classes (cuts that a bar counts as) and the fixed vias"""
    with opened(path) as handle:
        text = handle.read()
    widths = {}
    classes = {}
    stated = []
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        body = re.sub(r"#.*", "", body)
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"^\s*WIDTH ([0-9.]+)", body, re.M)
            widths[name] = float(width.group(1))
        for cut_width, cut_length, count in re.findall(r"CUTCLASS \S+ WIDTH ([0-9.]+) LENGTH ([0-9.]+)(?: CUTS (\d+))?", body):
            classes.setdefault(name, []).append((round(float(cut_width) * 1000), round(float(cut_length) * 1000),
                                                 int(count or 1)))
        if re.search(r"^\s*RESISTANCE", body, re.M):
            stated.append(name)
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
        shapes = {}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.setdefault(layer, []).append([round(float(value) * 1000) for value in words[1:5]])
        vias[name] = shapes
    return widths, classes, vias, stated


def read_resistance(widths, stated):
    """ohms per square of each metal and ohms per cut of each cut layer"""
    # The technology LEF gives no resistance. M1 to M7 and V1 to V8 come from setRC.tcl, as sign-off's
    # drop takes them, and M8 and M9, which setRC.tcl leaves out, from the extraction rules' RESOVER
    # value at minimum width. Both files give kilohms per micron, and kilohms per cut.
    if stated:
        raise Unreadable(f"{tech_lef} states a resistance for {', '.join(stated)}, which this check does not read")
    per_square = {}
    per_cut = {}
    with opened(layer_rc) as handle:
        for kind, layer, value in re.findall(r"set_layer_rc -(layer|via) (\S+) -resistance ([0-9.eE+-]+)", handle.read()):
            if kind == "layer":
                per_square[layer] = float(value) * 1000 * widths[layer]
            else:
                per_cut[layer] = float(value) * 1000
    with opened(extraction_rules) as handle:
        rules = handle.read()
    for layer in ("M8", "M9"):
        number = layer[1:]
        found = re.search(rf"^Metal {number} RESOVER 0\nDIST count \d+ width ([0-9.]+)\n\S+ \S+ \S+ ([0-9.eE+-]+)", rules, re.M)
        if not found:
            raise Unreadable(f"{extraction_rules} has no resistance for {layer}")
        per_square[layer] = float(found.group(2)) * 1000 * float(found.group(1))
    missing = [name for name in metals[:9] if name not in per_square] + [name for name in cuts[:8] if name not in per_cut]
    if missing:
        raise Unreadable(f"the kit gives no resistance for {', '.join(missing)}")
    return per_square, per_cut


def cut_count(classes, layer, size_x, size_y):
    for width, length, count in classes.get(layer, []):
        if sorted((size_x, size_y)) == sorted((width, length)):
            return count
    return 1


# cell and block abstracts

def read_macros(paths):
    """size, class and the centre of the M1 shapes of VDD and VSS of every macro, in dbu"""
    macros = {}
    for path in paths:
        with opened(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                if pin not in ("VDD", "VSS"):
                    continue
                boxes = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == "M1":
                        boxes.append([float(value) * 1000 for value in words[1:5]])
                if boxes:
                    boxes = np.array(boxes)
                    pins[pin] = ((boxes[:, 0].min() + boxes[:, 2].max()) / 2, (boxes[:, 1].min() + boxes[:, 3].max()) / 2)
            macros[name] = {"size": (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)),
                            "class": kind.group(1) if kind else "", "pins": pins}
    return macros


# orientation, as DEF defines it: the shape turned, then moved so that its box starts at the location

def oriented(x, y, width, height, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise Unreadable(f"orientation {orient} is not a DEF orientation")


# DEF

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.via_defs = {}
        self.components = []
        self.wires = {"VDD": [], "VSS": []}
        self.vias = {"VDD": [], "VSS": []}


def read_def(path, nets=("VDD", "VSS")):
    layout = Layout(path)
    section = None
    statement = []
    net = None
    state = {}
    with opened(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    layout.die = [int(value) for value in words[2:4] + words[6:8]]
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "SPECIALNETS":
                net = special_words(layout, words, net, state, nets)
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                via_definition(layout, statement)
            else:
                component(layout, statement)
            statement = []
    if layout.units is None or layout.die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    if not any(layout.wires.values()):
        raise Unreadable(f"{path} has no special wiring of {' or '.join(nets)}")
    return layout


def via_definition(layout, words):
    name = words[1]
    text = " ".join(words)
    rule = re.search(r"\+ VIARULE (\S+)", text)
    if rule:
        if re.search(r"\+ (PATTERN|OFFSET|ORIGIN)", text):
            raise Unreadable(f"{layout.path}: via {name} has a pattern, an offset or an origin, which this check does not read")
        size = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
        spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
        found = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        rows, columns = (int(found.group(1)), int(found.group(2))) if found else (1, 1)
        extent_x = columns * size[0] + (columns - 1) * spacing[0]
        extent_y = rows * size[1] + (rows - 1) * spacing[1]
        layout.via_defs[name] = {"bottom": layers[0], "cut": layers[1], "top": layers[2], "cuts": rows * columns,
                                 "cut_size": tuple(size), "extent": (extent_x, extent_y)}
        return
    shapes = {}
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        shapes.setdefault(layer, []).append([int(x1), int(y1), int(x2), int(y2)])
    if re.search(r"\+ POLYGON", text) or not shapes:
        raise Unreadable(f"{layout.path}: via {name} is not made of rectangles")
    layout.via_defs[name] = fixed_via(shapes, f"{layout.path}: via {name}")


def fixed_via(shapes, where):
    cut_layers = [layer for layer in shapes if layer in cuts]
    metal_layers = sorted((layer for layer in shapes if layer in metals), key=metals.index)
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        raise Unreadable(f"{where} does not join two metals through one cut layer")
    boxes = np.array(shapes[cut_layers[0]])
    sizes = [(box[2] - box[0], box[3] - box[1]) for box in boxes]
    return {"bottom": metal_layers[0], "cut": cut_layers[0], "top": metal_layers[1], "cuts": len(boxes),
            "cut_sizes": sizes, "extent": (int(boxes[:, 2].max() - boxes[:, 0].min()), int(boxes[:, 3].max() - boxes[:, 1].min())),
            "centre": ((boxes[:, 2].max() + boxes[:, 0].min()) / 2, (boxes[:, 3].max() + boxes[:, 1].min()) / 2)}


def component(layout, words):
    if words[0] != "-":
        return
    text = " ".join(words)
    placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if placed:
        layout.components.append((words[1].replace("\\", ""), words[2], int(placed.group(2)), int(placed.group(3)),
                                  placed.group(4)))


def special_words(layout, words, net, state, nets):
    """one line of SPECIALNETS: paths of wires with their vias, and rectangles"""
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word == ";":
            net = None
            state.clear()
            index += 1
        elif word == "-" and net is None and not state.get("open"):
            net = words[index + 1]
            state.clear()
            state["open"] = True
            index += 2
        elif word == "(" and "layer" not in state:
            index = words.index(")", index) + 1
        elif word == "+":
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                state.update(layer=words[index + 2], width=int(words[index + 3]), last=None, shape=None)
                index += 4
            elif keyword == "SHIELD":
                state.update(layer=words[index + 3], width=int(words[index + 4]), last=None, shape=None)
                index += 5
            elif keyword == "SHAPE":
                state["shape"] = words[index + 2]
                index += 3
            elif keyword == "RECT":
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
                if net in nets:
                    add_rectangle(layout, net, words[index + 2], x1, y1, x2, y2)
                index += 11
            elif keyword in ("POLYGON", "VIA"):
                raise Unreadable(f"{layout.path}: special wiring of {net} has + {keyword}, which this check does not read")
            elif keyword == "PROPERTY":
                index = count
            else:
                index += 3
        elif word == "NEW":
            state.update(layer=words[index + 1], width=int(words[index + 2]), last=None, shape=None)
            index += 3
        elif word == "(":
            end = words.index(")", index)
            last = state.get("last")
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            if end - index > 3:
                raise Unreadable(f"{layout.path}: a special wire of {net} has an end extension")
            # fill patches around a via stack carry no current of their own, so they are left out
            if last is not None and net in nets and state.get("shape") != "DRCFILL":
                layout.wires[net].append((state["layer"], state["width"], last[0], last[1], x, y))
            state["last"] = (x, y)
            index = end + 1
        elif "layer" in state and state.get("last") is not None:
            if index + 1 < count and words[index + 1] == "DO":
                raise Unreadable(f"{layout.path}: a via array of {net} uses DO, which this check does not read")
            if net in nets:
                layout.vias[net].append((word, state["last"][0], state["last"][1]))
            index += 1
        else:
            raise Unreadable(f"{layout.path}: special wiring of {net} is not understood near '{' '.join(words)[:80]}'")
    return net


def add_rectangle(layout, net, layer, x1, y1, x2, y2):
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    if x2 - x1 >= y2 - y1:
        layout.wires[net].append((layer, y2 - y1, x1, (y1 + y2) // 2, x2, (y1 + y2) // 2))
    else:
        layout.wires[net].append((layer, x2 - x1, (x1 + x2) // 2, y1, (x1 + x2) // 2, y2))


# the resistive network of one net

class Network:
    """nodes, conductances between them, and what each conductance is (a wire's metal or a via's cut)"""

    def __init__(self, net):
        self.net = net
        self.keys = None
        self.first = []
        self.second = []
        self.conductance = []
        self.kind = []
        self.owner = []

    def add(self, first, second, conductance, kind, owner):
        self.first.append(np.asarray(first, dtype=np.int64))
        self.second.append(np.asarray(second, dtype=np.int64))
        self.conductance.append(np.asarray(conductance, dtype=float))
        self.kind.append(np.broadcast_to(np.asarray(kind, dtype=np.int8), np.shape(first)).copy())
        self.owner.append(np.broadcast_to(np.asarray(owner, dtype=np.int8), np.shape(first)).copy())


def pack(layer, x, y):
    return (np.asarray(layer, dtype=np.int64) << (2 * coordinate_bits)) | (np.asarray(x, dtype=np.int64) << coordinate_bits) \
        | np.asarray(y, dtype=np.int64)


def unpack(keys):
    mask = (1 << coordinate_bits) - 1
    return keys >> (2 * coordinate_bits), (keys >> coordinate_bits) & mask, keys & mask


class Wires:
    """wires of one net as arrays: layer, horizontal, centre line, start and end along the wire, width, owner"""

    def __init__(self, layer, horizontal, centre, start, end, width, owner):
        self.layer = np.asarray(layer, dtype=np.int64)
        self.horizontal = np.asarray(horizontal, dtype=bool)
        self.centre = np.asarray(centre, dtype=np.int64)
        self.start = np.asarray(start, dtype=np.int64)
        self.end = np.asarray(end, dtype=np.int64)
        self.width = np.asarray(width, dtype=np.int64)
        self.owner = np.asarray(owner, dtype=np.int64)
        self.lookup = {}
        for layer_number in np.unique(self.layer):
            for horizontal_wire in (True, False):
                chosen = np.flatnonzero((self.layer == layer_number) & (self.horizontal == horizontal_wire))
                if len(chosen) == 0:
                    continue
                order = chosen[np.lexsort((self.start[chosen], self.centre[chosen]))]
                keys = (self.centre[order] << coordinate_bits) | self.start[order]
                self.lookup[(int(layer_number), horizontal_wire)] = (keys, order)

    def __len__(self):
        return len(self.layer)

    def find(self, layer, x, y):
        """index of a wire of each layer that holds each point (x, y), or -1; a point on the centre line of a
        wire is found by sorting, any other point by a search of its layer's wires"""
        layer = np.asarray(layer, dtype=np.int64)
        x = np.asarray(x, dtype=np.int64)
        y = np.asarray(y, dtype=np.int64)
        found = np.full(len(x), -1, dtype=np.int64)
        for (layer_number, horizontal_wire), (keys, order) in self.lookup.items():
            chosen = np.flatnonzero((layer == layer_number) & (found < 0))
            if len(chosen) == 0:
                continue
            centre, along = (y[chosen], x[chosen]) if horizontal_wire else (x[chosen], y[chosen])
            position = np.searchsorted(keys, (centre << coordinate_bits) | along, side="right") - 1
            valid = position >= 0
            candidate = order[np.clip(position, 0, None)]
            hit = valid & (self.centre[candidate] == centre) & (self.end[candidate] >= along)
            found[chosen[hit]] = candidate[hit]
        for layer_number in np.unique(layer[found < 0]):
            queries = np.flatnonzero((found < 0) & (layer == layer_number))
            same = np.flatnonzero(self.layer == layer_number)
            if len(same) == 0:
                continue
            horizontal = self.horizontal[same]
            half = self.width[same] / 2
            step = max(1, 4000000 // len(same))
            for chunk in range(0, len(queries), step):
                point = queries[chunk:chunk + step, None]
                centre = np.where(horizontal, y[point], x[point])
                along = np.where(horizontal, x[point], y[point])
                inside = (np.abs(centre - self.centre[same]) <= half) & (along >= self.start[same]) & (along <= self.end[same])
                hit = inside.any(axis=1)
                found[point[hit, 0]] = same[inside[hit].argmax(axis=1)]
        return found

    def touching(self):
        """pairs of wires of one layer whose shapes overlap or abut, with the centre of the shared part"""
        half = self.width // 2
        low_x = np.where(self.horizontal, self.start, self.centre - half)
        high_x = np.where(self.horizontal, self.end, self.centre + half)
        low_y = np.where(self.horizontal, self.centre - half, self.start)
        high_y = np.where(self.horizontal, self.centre + half, self.end)
        pairs = []
        for layer_number in np.unique(self.layer):
            chosen = np.flatnonzero(self.layer == layer_number)
            chosen = chosen[np.argsort(low_x[chosen], kind="stable")]
            starts = low_x[chosen]
            for position, wire in enumerate(chosen):
                others = chosen[position + 1:np.searchsorted(starts, high_x[wire], side="right")]
                others = others[(low_y[others] <= high_y[wire]) & (high_y[others] >= low_y[wire])]
                for other in others:
                    x = (max(low_x[wire], low_x[other]) + min(high_x[wire], high_x[other])) // 2
                    y = (max(low_y[wire], low_y[other]) + min(high_y[wire], high_y[other])) // 2
                    pairs.append((wire, other, x, y))
        return pairs

    def point_keys(self, wire, along):
        layer = self.layer[wire]
        return np.where(self.horizontal[wire], pack(layer, along, self.centre[wire]), pack(layer, self.centre[wire], along))


def place_wires(raw, owner, transform):
    """wires of a DEF as rows of (layer, horizontal, centre, start, end, width, owner), moved by transform"""
    rows = []
    for layer, width, x1, y1, x2, y2 in raw:
        if layer not in layer_index:
            raise Unreadable(f"special wire on unknown layer {layer}")
        (x1, y1), (x2, y2) = transform(x1, y1), transform(x2, y2)
        if y1 == y2 and x1 != x2:
            rows.append((layer_index[layer], True, y1, min(x1, x2), max(x1, x2), width, owner))
        elif x1 == x2 and y1 != y2:
            rows.append((layer_index[layer], False, x1, min(y1, y2), max(y1, y2), width, owner))
        elif x1 != x2:
            raise Unreadable(f"a special wire on {layer} is neither horizontal nor vertical")
    return rows


def place_vias(raw, definitions, technology_vias, classes, per_cut, owner, transform, rotated):
    """vias as rows of (bottom, top, cut, x, y, conductance, extent along x, extent along y, cut count, owner)"""
    rows = []
    for name, x, y in raw:
        definition = definitions.get(name)
        if definition is None:
            if name not in technology_vias:
                raise Unreadable(f"via {name} is defined neither in the DEF nor in the technology LEF")
            definition = fixed_via(technology_vias[name], f"technology via {name}")
            definitions[name] = definition
        if "cut_size" in definition:
            count = definition["cuts"] * cut_count(classes, definition["cut"], *definition["cut_size"])
            centre = (x, y)
        else:
            count = sum(cut_count(classes, definition["cut"], *size) for size in definition["cut_sizes"])
            centre = (round(x + definition["centre"][0]), round(y + definition["centre"][1]))
        extent_x, extent_y = definition["extent"]
        if rotated:
            extent_x, extent_y = extent_y, extent_x
        px, py = transform(*centre)
        rows.append((layer_index[definition["bottom"]], layer_index[definition["top"]], layer_index[definition["cut"]],
                     px, py, count / per_cut[definition["cut"]], extent_x, extent_y, count, owner))
    return rows


# a via longer than this along a wire, such as the M1 to M2 arrays under the rails, joins the two
# wires along its length rather than at its centre
distributed_length = 2000


def build(net, wire_rows, via_rows, taps, sources, per_square):
    """the network of one net. taps: (x, y) of every cell's supply pin centre on M1; sources: (layer, x, y).
    Returns the network, the node of every tap (-1 where no rail holds it) and of every source (-1 where
    no wire of the source's layer holds it)."""
    wire_array = np.array(wire_rows, dtype=np.int64).reshape(-1, 7)
    wires = Wires(*wire_array.T)
    vias = np.array(via_rows, dtype=float).reshape(-1, 10)
    corners = np.concatenate([wire_array[:, 2:5].ravel(), vias[:, 3:5].ravel(), np.ravel(taps)])
    if len(corners) and (corners.min() < 0 or corners.max() >= 1 << coordinate_bits):
        raise Unreadable(f"{net} has shapes outside 0 to {(1 << coordinate_bits) / 1000:.0f} um, which node numbers cannot hold")
    network = Network(net)
    point_wire = [np.arange(len(wires)), np.arange(len(wires))]
    point_along = [wires.start, wires.end]
    free_keys = []

    # vias: where each end lands, on a wire or on a bare pad of a stack
    via_layers = vias[:, 0:2].astype(np.int64)
    via_x = vias[:, 3].astype(np.int64)
    via_y = vias[:, 4].astype(np.int64)
    via_keys = []
    distributed = []
    network.unlanded = {}
    for side in (0, 1):
        landed = wires.find(via_layers[:, side], via_x, via_y)
        on_wire = landed >= 0
        for layer_number, count in enumerate(np.bincount(via_layers[~on_wire, side], minlength=len(metals))):
            if count:
                network.unlanded[metals[layer_number]] = network.unlanded.get(metals[layer_number], 0) + int(count)
        along = np.where(wires.horizontal[np.clip(landed, 0, None)], via_x, via_y)
        keys = pack(via_layers[:, side], via_x, via_y)
        keys[on_wire] = wires.point_keys(landed[on_wire], along[on_wire])
        point_wire.append(landed[on_wire])
        point_along.append(along[on_wire])
        free_keys.append(keys[~on_wire])
        via_keys.append((keys, landed))
    (bottom_keys, bottom_wire), (top_keys, top_wire) = via_keys
    long_x = (vias[:, 6] > distributed_length) & (bottom_wire >= 0) & (top_wire >= 0)
    long_y = (vias[:, 7] > distributed_length) & (bottom_wire >= 0) & (top_wire >= 0)
    for number in np.flatnonzero(long_x | long_y):
        wire_a, wire_b = bottom_wire[number], top_wire[number]
        if not (wires.horizontal[wire_a] == wires.horizontal[wire_b] == bool(long_x[number])):
            continue
        half = (vias[number, 6] if long_x[number] else vias[number, 7]) / 2
        centre = via_x[number] if long_x[number] else via_y[number]
        distributed.append((number, wire_a, wire_b, int(centre - half), int(centre + half)))
    lumped = np.ones(len(vias), dtype=bool)
    lumped[[entry[0] for entry in distributed]] = False
    network.add(bottom_keys[lumped], top_keys[lumped], vias[lumped, 5], vias[lumped, 2], vias[lumped, 9])

    # taps onto the M1 rails
    taps = np.asarray(taps, dtype=np.int64).reshape(-1, 2)
    tap_wire = wires.find(np.full(len(taps), layer_index["M1"]), taps[:, 0], taps[:, 1])
    tap_on = tap_wire >= 0
    tap_along = np.where(wires.horizontal[np.clip(tap_wire, 0, None)], taps[:, 0], taps[:, 1])
    point_wire.append(tap_wire[tap_on])
    point_along.append(tap_along[tap_on])
    tap_keys = np.full(len(taps), -1, dtype=np.int64)
    tap_keys[tap_on] = wires.point_keys(tap_wire[tap_on], tap_along[tap_on])

    # sources on the top metal
    source_layers = np.array([layer_index[layer] for layer, _, _ in sources], dtype=np.int64)
    source_x = np.array([x for _, x, _ in sources], dtype=np.int64)
    source_y = np.array([y for _, _, y in sources], dtype=np.int64)
    source_wire = wires.find(source_layers, source_x, source_y)
    source_on = source_wire >= 0
    source_along = np.where(wires.horizontal[np.clip(source_wire, 0, None)], source_x, source_y)
    point_wire.append(source_wire[source_on])
    point_along.append(source_along[source_on])
    source_keys = np.full(len(sources), -1, dtype=np.int64)
    source_keys[source_on] = wires.point_keys(source_wire[source_on], source_along[source_on])

    # wires of one layer that overlap are joined where they meet
    joined = np.array(wires.touching(), dtype=np.int64).reshape(-1, 4)
    joined_keys = []
    for side in (0, 1):
        wire = joined[:, side]
        along = np.clip(np.where(wires.horizontal[wire], joined[:, 2], joined[:, 3]), wires.start[wire], wires.end[wire])
        point_wire.append(wire)
        point_along.append(along)
        joined_keys.append(wires.point_keys(wire, along))
    # a milliohm, which holds the two points at one voltage
    apart = joined_keys[0] != joined_keys[1]
    network.add(joined_keys[0][apart], joined_keys[1][apart], np.full(np.count_nonzero(apart), 1000.0),
                wires.layer[joined[apart, 0]], wires.owner[joined[apart, 0]])

    # the M1 and M2 rails share the positions of their points under a long via, and the via's cuts
    # are shared out by the length that each position stands for
    point_wire = np.concatenate(point_wire)
    point_along = np.concatenate(point_along)
    order = np.lexsort((point_along, point_wire))
    point_wire, point_along = point_wire[order], point_along[order]
    bounds = np.searchsorted(point_wire, np.arange(len(wires) + 1))
    extra_wire = []
    extra_along = []
    for number, wire_a, wire_b, low, high in distributed:
        positions = []
        for wire in (wire_a, wire_b):
            along = point_along[bounds[wire]:bounds[wire + 1]]
            positions.append(along[(along >= low) & (along <= high)])
        positions = np.unique(np.concatenate(positions + [[(low + high) // 2]]))
        middles = (positions[1:] + positions[:-1]) / 2
        span = np.diff(np.concatenate(([low], middles, [high])))
        share = vias[number, 5] * span / (high - low)
        for wire in (wire_a, wire_b):
            extra_wire.append(np.full(len(positions), wire))
            extra_along.append(positions)
        network.add(wires.point_keys(np.full(len(positions), wire_a), positions),
                    wires.point_keys(np.full(len(positions), wire_b), positions), share, vias[number, 2], vias[number, 9])
    if extra_wire:
        point_wire = np.concatenate([point_wire] + extra_wire)
        point_along = np.concatenate([point_along] + extra_along)
        order = np.lexsort((point_along, point_wire))
        point_wire, point_along = point_wire[order], point_along[order]

    # wire pieces between neighbouring points
    same = (point_wire[1:] == point_wire[:-1]) & (point_along[1:] > point_along[:-1])
    wire = point_wire[:-1][same]
    length = (point_along[1:] - point_along[:-1])[same]
    rho = np.array([per_square.get(name, 0.0) for name in metals + cuts])
    conductance = wires.width[wire] / (rho[wires.layer[wire]] * length)
    network.add(wires.point_keys(wire, point_along[:-1][same]), wires.point_keys(wire, point_along[1:][same]),
                conductance, wires.layer[wire], wires.owner[wire])

    # number the nodes
    first = np.concatenate(network.first)
    second = np.concatenate(network.second)
    all_keys = np.concatenate([first, second, tap_keys[tap_on], source_keys[source_on]] + free_keys)
    network.keys, inverse = np.unique(all_keys, return_inverse=True)
    network.first = inverse[:len(first)]
    network.second = inverse[len(first):2 * len(first)]
    network.conductance = np.concatenate(network.conductance)
    network.kind = np.concatenate(network.kind)
    network.owner = np.concatenate(network.owner)
    node_owner = np.full(len(network.keys), -1, dtype=np.int64)
    node_owner[network.first] = network.owner
    node_owner[network.second] = np.maximum(node_owner[network.second], network.owner)
    network.node_owner = node_owner
    tap_nodes = np.full(len(taps), -1, dtype=np.int64)
    tap_nodes[tap_on] = np.searchsorted(network.keys, tap_keys[tap_on])
    source_nodes = np.full(len(sources), -1, dtype=np.int64)
    source_nodes[source_on] = np.searchsorted(network.keys, source_keys[source_on])
    network.wires = wires
    return network, tap_nodes, source_nodes
