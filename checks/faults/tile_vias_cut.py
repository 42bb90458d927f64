import re
import sys

# the top without the VDD vias that land on the M6 straps of region 3's tile, whose VDD grid is then cut off
source, target = sys.argv[1], sys.argv[2]
instance = r"g_region\[3\].u_tile"
with open("build/srt_tile/views/srt_tile.lef") as handle:
    width, height = (round(float(value) * 1000) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", handle.read()).groups())

box = None
section = None
net = None
removed = 0
restart = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        words = line.split()
        if words[:1] == ["-"] and len(words) > 2 and words[1] == instance:
            x, y = (int(value) for value in re.search(r"\( (\d+) (\d+) \)", line).groups())
            box = (x, y, x + width, y + height) if words[-2] in ("N", "S", "FN", "FS") else (x, y, x + height, y + width)
        if words[:1] == ["SPECIALNETS"]:
            section = "SPECIALNETS"
        elif words[:2] == ["END", "SPECIALNETS"]:
            section = None
        elif section and words[:1] == ["-"]:
            net = words[1]
        elif section and net == "VDD" and box and len(words) >= 10 and words[-1].startswith("via6_7"):
            x, y = int(words[-4]), int(words[-3])
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                removed += 1
                restart = restart or words[0] == "+"
                continue
        if restart and words[:1] == ["NEW"]:
            line = line.replace("NEW", "+ ROUTED", 1)
            restart = False
        writer.write(line)
if box is None or removed == 0:
    sys.exit(f"no VDD via into {instance} found in {source}")
print(f"removed {removed} VDD vias into {instance}")
