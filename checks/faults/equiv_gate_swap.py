import re
import sys

# python3 checks/faults/equiv_gate_swap.py NETLIST DAMAGED [REGISTER_PATTERN]
# One two-input AND gate of the netlist becomes the OR gate of the same size and flavour. The gate
# is the first whose inputs, six cells back, come from data registers alone.
netlist, damaged = sys.argv[1:3]
register_pattern = re.compile(sys.argv[3] if len(sys.argv) > 3 else r"^\\(rank|compare)\\.|data|object|momentum|entry")

statement_pattern = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
connection_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
output_pins = ("Y", "QN", "Q", "GCLK", "CON", "SN")
text = open(netlist).read()

drivers = {}
gates = []
for statement in statement_pattern.finditer(text):
    cell, name, body = statement.group(1), statement.group(2).strip(), statement.group(3)
    pins = {pin: net.strip() for pin, net in connection_pattern.findall(body)}
    for pin in output_pins:
        if pin in pins:
            drivers[pins[pin]] = (cell, name, pins)
    if re.match(r"AND2x\d+_ASAP7_75t_S?L$", cell):
        gates.append((statement, cell, name, pins))


def source_registers(net):
    registers = set()
    nets = [net]
    for step in range(6):
        inputs = []
        for net in nets:
            if net not in drivers:
                registers.add(f"port {net}")
                continue
            cell, name, pins = drivers[net]
            if cell.startswith(("SDF", "DFF")):
                registers.add(name)
                continue
            inputs += [net for pin, net in pins.items() if pin not in output_pins]
        nets = inputs
    return registers


for statement, cell, name, pins in gates:
    registers = source_registers(pins["A"]) | source_registers(pins["B"])
    if not registers or not all(register_pattern.search(register) for register in registers):
        continue
    register = sorted(registers)[0]
    swapped = cell.replace("AND2", "OR2")
    start = statement.start(1)
    text = text[:start] + swapped + text[start + len(cell):]
    open(damaged, "w").write(text)
    print(f"swapped {cell} {name} for {swapped}, fed from {register} and {len(registers) - 1} more")
    sys.exit(0)

print(f"no AND2 gate fed from registers matching {register_pattern.pattern} in {netlist}")
sys.exit(1)
