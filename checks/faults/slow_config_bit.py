import re
import sys

# the wire into one configuration bit's first synchronizer stage made 100,000 times as resistive, as
# if it ran far out of its way: that bit then arrives late and its register's spread widens
source, target = sys.argv[1], sys.argv[2]
instance = r"u_config_crossing\.g_region\[2\]\.g_mask_bit\[5\]\.u_sync\.first_stage\$_DFF_P_"
with open(source) as reader:
    lines = reader.readlines()
index = next((line.split()[0] for line in lines if line.split()[1:2] == [instance]), None)
if index is None:
    sys.exit(f"{source} does not name {instance}")
nets = []
start = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
    elif start is not None and re.match(rf"\*I {re.escape(index)}:D\b", line):
        nets.append(start)
if len(nets) != 1:
    sys.exit(f"{len(nets)} nets reach {instance}/D in {source}")
count = 0
section = ""
for number in range(nets[0], len(lines)):
    line = lines[number]
    if line.startswith("*END"):
        break
    if line.startswith("*"):
        section = line.split()[0]
    elif section == "*RES" and line.strip():
        fields = line.split()
        fields[-1] = f"{float(fields[-1]) * 100000:g}"
        lines[number] = " ".join(fields) + "\n"
        count += 1
if count == 0:
    sys.exit(f"the net into {instance}/D has no resistance to scale")
with open(target, "w") as writer:
    writer.writelines(lines)
print(f"scaled {count} resistances of {lines[nets[0]].split()[1]}")
