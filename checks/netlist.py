import glob
import gzip
import os
import re
import subprocess

statement_pattern = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
connection_pattern = re.compile(r"\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(([^()]*)\)", re.S)
range_pattern = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
tile_lef = "build/srt_tile/views/srt_tile.lef"
kit_libraries = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")
keywords = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg", "tri"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, direction):
        bits = []
        for port, (way, width) in self.ports.items():
            if way == direction:
                bits += bit_names(port, width)
        return bits


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bit_names(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def split_items(text):
    items = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current)
    return items


def expand(expression, buses):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_items(expression[1:expression.rindex("}")]):
            bits += expand(item, buses)
        return bits
    if re.match(r"\d*'[bhd]", expression):
        return ["constant"]
    if expression.startswith("\\"):
        return [plain(expression)]
    match = re.match(r"([A-Za-z_][\w$]*)\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]$", expression)
    if match:
        return bit_names(match.group(1), (int(match.group(2)), int(match.group(3))))
    match = re.match(r"([A-Za-z_][\w$]*)\s*\[\s*(-?\d+)\s*\]$", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if expression in buses:
        return bit_names(expression, buses[expression])
    return [expression]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            head, _, rest = body.partition(";")
            module = Module(plain(head.split("(")[0].split("#")[0]))
            modules[module.name] = module
            for statement in rest.split(";"):
                parse_statement(module, statement)
    return modules


def parse_statement(module, statement):
    words = statement.split()
    if not words:
        return
    first = words[0]
    if first in keywords:
        declaration = statement.strip()[len(first):]
        match = range_pattern.search(declaration)
        width = (int(match.group(1)), int(match.group(2))) if match else None
        if match:
            declaration = declaration[match.end():]
        declaration = re.sub(r"\b(logic|wire|reg)\b", " ", declaration)
        if first == "assign":
            left, _, right = declaration.partition("=")
            module.assigns.append((expand(left, module.buses), expand(right, module.buses)))
            return
        for name in split_items(declaration):
            name = plain(name)
            if not name:
                continue
            if width is not None:
                module.buses[name] = width
            if first in ("input", "output", "inout"):
                module.ports[name] = (first, width)
        return
    match = statement_pattern.match(statement)
    if not match:
        raise ValueError(f"unparsed statement in {module.name}: {statement.strip()[:120]}")
    cell, name, connections = plain(match.group(1)), plain(match.group(2)), match.group(3)
    pins = {}
    for pin, expression in connection_pattern.findall(connections):
        pins[plain(pin)] = expand(expression, module.buses)
    module.instances.append((cell, name, pins))


def cell_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            name = plain(body.split("(")[0])
            pins = directions.setdefault(name, {})
            for way, pin in re.findall(r"\b(input|output)\b\s+(?:logic\s+|wire\s+)?(\w+)", body):
                pins[pin] = way
    return directions


def from_layout(level, layout, folder, threads=4):
    """the level's netlist written from its DEF, without fill, tap and decap cells"""
    if not os.path.isfile(layout):
        raise OSError(f"{layout} is missing")
    if level == "srt_top" and not os.path.isfile(tile_lef):
        raise OSError(f"{tile_lef} is missing")
    os.makedirs(folder, exist_ok=True)
    target = f"{folder}/{level}.v"
    if os.path.isfile(target) and os.path.getmtime(target) > os.path.getmtime(layout):
        return target
    environment = dict(os.environ, NETLIST_LEVEL=level, NETLIST_DEF=layout, NETLIST_OUT=target + ".new")
    with open(f"{folder}/{level}.netlist.log", "w") as log:
        done = subprocess.run(["openroad", "-threads", str(threads), "-no_splash", "-exit", "checks/netlist.tcl"],
                              env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if done.returncode != 0 or not os.path.isfile(target + ".new"):
        raise OSError(f"no netlist from {layout}, see {folder}/{level}.netlist.log")
    os.replace(target + ".new", target)
    return target


def cell_models(folder):
    """the kit's cells as Verilog from their Liberty functions; clock gates come from tb/cells"""
    target = f"{folder}/cells.v"
    gates = sorted(glob.glob("tb/cells/*.sv"))
    if not gates:
        raise OSError("tb/cells holds no clock gate model")
    if os.path.isfile(target):
        return [target] + gates
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for vt in ("LVT", "SLVT"):
        for group in (f"AO_{vt}_TT_nldm_211120", f"INVBUF_{vt}_TT_nldm_220122", f"OA_{vt}_TT_nldm_211120",
                      f"SEQ_{vt}_TT_nldm_220123", f"SIMPLE_{vt}_TT_nldm_211120"):
            source = glob.glob(f"{kit_libraries}/asap7sc7p5t_{group}.lib*")
            if len(source) != 1:
                raise OSError(f"no single Liberty file for {group} in {kit_libraries}")
            library = f"{folder}/{group}.lib"
            with gzip.open(source[0], "rt") if source[0].endswith(".gz") else open(source[0]) as handle:
                with open(library, "w") as copy:
                    copy.write(handle.read())
            libraries.append(library)
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {target}.new"
    with open(f"{folder}/yosys.log", "w") as log:
        done = subprocess.run(["yosys", "-q", "-p", script], env=dict(os.environ, TMPDIR="/tmp"),
                              stdout=log, stderr=subprocess.STDOUT, timeout=600)
    if done.returncode != 0:
        raise OSError(f"no cell models, see {folder}/yosys.log")
    os.replace(target + ".new", target)
    return [target] + gates
