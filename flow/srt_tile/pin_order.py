import re
import sys
from collections import defaultdict

layout, netlist, output = sys.argv[1], sys.argv[2], sys.argv[3]
REGIONS = 8
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
TILE_OUTPUTS = {"out_data", "out_valid", "scan_out"}


def fail(message):
    sys.exit(f"pin_order: {message}")


# pins of the routed tile
text = open(layout).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nPINS "):text.index("\nEND PINS")]
pins = []
for block in section.split("\n    - ")[1:]:
    name = block.split()[0]
    if "+ USE POWER" in block or "+ USE GROUND" in block:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", block).group(1).lower()
    layer, low = re.search(r"\+ LAYER (\w+) \( -?\d+ (-?\d+) \)", block).groups()
    x, y = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block).groups()

    # The edge coordinate is only meaningful while every pin sits on the south edge.
    if int(y) + int(low) != die[1]:
        fail(f"{name} is not on the south edge of {layout}")
    pins.append((int(x), name, direction, layer))
if not pins:
    fail(f"no signal pins in {layout}")
pins.sort()

# top netlist: cells, their connections, and the assigns
source = open(netlist).read()
body = source[source.index(");") + 2:source.rindex("endmodule")]
ports = set()
cells = {}
connections = {}
tile_pins = {}
alias = {}
for statement in body.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    keyword = statement.split()[0]
    if keyword in ("input", "output"):
        declared = statement.split()
        width = re.match(r"\[(\d+):(\d+)\]", declared[1])
        if width:
            high, low_bit = int(width.group(1)), int(width.group(2))
            ports.update(f"{declared[2]}[{bit}]" for bit in range(low_bit, high + 1))
        else:
            ports.add(declared[1])
        continue
    if keyword == "wire":
        continue
    if keyword == "assign":
        target, value = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement).groups()
        alias[target] = value
        continue
    match = re.match(r"(\S+)\s+\\?(\S+)\s*\((.*)\)$", statement, re.S)
    if not match:
        fail(f"unparsed statement in {netlist}: {statement[:80]}")
    cell, instance, pinlist = match.groups()
    cells[instance] = cell
    pairs = re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pinlist, re.S)
    if cell == "srt_tile":
        expanded = {}
        for pin, value in pairs:
            nets = [net.strip().lstrip("\\") for net in value.strip("{}").split(",")]
            if len(nets) == 1 and not value.startswith("{"):
                expanded[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    expanded[f"{pin}[{bit}]"] = net
        tile_pins[instance] = expanded
    connections[instance] = {pin: value.strip().lstrip("\\") for pin, value in pairs}

driver = {}
loads = defaultdict(list)
for instance, pinmap in connections.items():
    if cells[instance] == "srt_tile":
        continue
    for pin, net in pinmap.items():
        if pin in CELL_OUTPUTS:
            driver[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))
for target, value in alias.items():
    loads[value].append((target, "assign"))


def is_register(instance):
    return cells[instance].startswith(("SDF", "DFF"))


def is_repeater(instance):
    return cells[instance].startswith(("BUF", "INV", "CKINV", "HB"))


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


# back through repeaters to a register or a port
def source_of(net):
    while True:
        if net in ports:
            return net
        if net not in driver:
            fail(f"net {net} has no driver")
        instance = driver[net][0]
        if is_register(instance):
            return register_name(instance)
        if not is_repeater(instance):
            return None
        net = connections[instance]["A"]


# the registers and ports that feed a net, through any logic
def fan_in(net):
    found, stack, seen = set(), [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.add(net)
            continue
        if net not in driver:
            fail(f"net {net} has no driver")
        instance = driver[net][0]
        if is_register(instance):
            found.add(register_name(instance))
            continue
        stack.extend(value for name, value in connections[instance].items() if name not in CELL_OUTPUTS)
    return found


# the registers and ports that a net feeds, through any logic
def fan_out(net):
    found, stack, seen = set(), [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.add(net)
        for instance, pin in loads[net]:
            if pin == "assign":
                stack.append(instance)
            elif is_register(instance):
                found.add(register_name(instance))
            else:
                stack.extend(value for name, value in connections[instance].items() if name in CELL_OUTPUTS)
    return found


registers = {register_name(instance): instance for instance in cells if is_register(instance)}


def register_input(register):
    if register not in registers:
        fail(f"no register {register} in {netlist}")
    return connections[registers[register]]["D"]


# The drive register carries the port register of the same field, which must feed it.
PORT_FIELDS = {"u_filter.drive_data": "u_input_port.port_data", "u_filter.drive_valid": "u_input_port.port_valid",
               "u_filter.drive_sof": "u_input_port.port_sof"}


def bus_into(register):
    for drive_field, port_field in PORT_FIELDS.items():
        if drive_field in register:
            partner = register.replace(drive_field, port_field)
            if partner not in fan_in(register_input(register)):
                fail(f"{partner} does not feed {register}")
            link = [end for end in fan_in(register_input(partner)) if end in ports]
            if len(link) != 1:
                fail(f"{partner} is fed by {len(link)} ports")
            return link[0]
    return register


# capture bit 37k + j is bit 40k + j of the region's list at the merge tree
def bus_out_of(register):
    match = re.search(r"g_region\[(\d+)\]\.u_capture\.capture_data\[(\d+)\]", register)
    if match:
        bit = int(match.group(2))
        return f"list_data[{match.group(1)}][{40 * (bit // 37) + bit % 37}]"
    match = re.search(r"g_region\[(\d+)\]\.u_capture\.list_valid", register)
    if match:
        return f"list_valid[{match.group(1)}]"
    return register


def generic(name, region):
    name = name.replace(f"g_region[{region}]", "g_region[{r}]")
    name = name.replace(f"obj_r{region}_", "obj_r{r}_")
    name = name.replace(f"tile_reset_n[{region}]", "tile_reset_n[{r}]")
    name = name.replace(f"list_data[{region}]", "list_data[{r}]")
    name = name.replace(f"list_valid[{region}]", "list_valid[{r}]")

    def scan_bit(match):
        bit = int(match.group(2))
        if bit // 4 != region:
            return match.group(0)
        return f"scan_{match.group(1)}[4{{r}}+{bit % 4}]"
    return re.sub(r"scan_(in|out)\[(\d+)\]", scan_bit, name)


# top side of every tile pin, one rule for all regions
instances = [f"g_region[{region}].u_tile" for region in range(REGIONS)]
for instance in instances:
    if instance not in tile_pins:
        fail(f"no instance {instance} in {netlist}")
rows = []
for x, name, direction, layer in pins:
    rules = set()
    for region, instance in enumerate(instances):
        net = tile_pins[instance].get(name)
        if net is None:
            fail(f"{instance} has no connection on {name}")
        base = name.split("[")[0]
        if base in TILE_OUTPUTS:
            ends = fan_out(net)
            if len(ends) != 1:
                fail(f"{instance}/{name} reaches {len(ends)} registers or ports")
            end = ends.pop()
            rules.add((generic(end, region), generic(bus_out_of(end), region)))
        else:
            start = source_of(net)
            if start is None:
                fail(f"{instance}/{name} is driven by logic, not a register or port")
            rules.add((generic(start, region), generic(bus_into(start), region)))
    if len(rules) != 1:
        fail(f"{name} follows no single rule across the regions: {sorted(rules)}")
    register, bus = rules.pop()
    rows.append((name, direction, layer, (x - die[0]) / units, register, bus))

with open(output, "w") as handle:
    handle.write(f"# generated by flow/srt_tile/pin_order.py from {layout} and {netlist}; do not edit\n")
    handle.write("# every pin is on the south edge, and edge is the distance of its centre from the west corner\n")
    handle.write("# {r} is the region of g_region[{r}].u_tile, in column {r}/2, mirrored (MX) in the south row for even {r}\n")
    handle.write("# top: the register or port of srt_top that drives the pin through repeaters, or that the pin feeds\n")
    handle.write("# bus: the object port bit that the drive register carries, or the merge tree input bit\n")
    handle.write(f"# {'pos':>4} {'pin':16s} {'dir':6s} {'layer':5s} {'edge um':>8s}  {'top':44s} bus\n")
    for position, (name, direction, layer, edge, register, bus) in enumerate(rows):
        bus = "" if bus == register else bus
        handle.write(f"{position:6d} {name:16s} {direction:6s} {layer:5s} {edge:8.3f}  {register:44s} {bus}".rstrip() + "\n")
print(f"{len(rows)} pins written to {output}")
