import re
import sys

# every capacitance of a parasitics file times eight, as if each wire ran eight times as long
source, target = sys.argv[1], sys.argv[2]
section = ""
count = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*"):
            section = line.split()[0]
            if section == "*D_NET":
                fields = line.split()
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * 8:g}\n"
        elif section == "*CAP" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * 8:g}"
            line = " ".join(fields) + "\n"
            count += 1
        writer.write(line)
if count == 0:
    sys.exit(f"no capacitance found in {source}")
print(f"scaled {count} capacitances")
