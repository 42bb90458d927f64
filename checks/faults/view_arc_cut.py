import re
import sys

# the tile view with one output pin's clock to output delays cut short by 20 ps
source, damaged = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "out_valid"
cut = 20.0

with open(source) as handle:
    text = handle.read()

# the pin's group, found by its braces
start = text.find(f'pin("{pin}") {{')
if start < 0:
    sys.exit(f"{source} has no pin {pin}")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
group = text[start:end + 1]


def shorten(match):
    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group(0)) - cut:.2f}", match.group(2))
    return match.group(1) + numbers


group, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", shorten, group)
if count == 0:
    sys.exit(f"pin {pin} of {source} has no clock to output tables")
with open(damaged, "w") as handle:
    handle.write(text[:start] + group + text[end + 1:])
print(f"{count} delay tables of {pin} cut by {cut:.0f} ps")
