import csv
import shutil
import sys

# the top's copy of the drop results, with VDD at the supply pins of region 3's tile 25 mV lower
source, target = sys.argv[1], sys.argv[2]
shutil.copytree(source, target, dirs_exist_ok=True)
lowered = 0
with open(f"{source}/VDD.voltage.csv", newline="") as reader, open(f"{target}/VDD.voltage.csv", "w", newline="") as writer:
    rows = csv.reader(reader)
    output = csv.writer(writer, lineterminator="\n")
    output.writerow(next(rows))
    for row in rows:
        if row[0].replace("\\", "") == "g_region[3].u_tile" and row[1] == "VDD":
            row[5] = f"{float(row[5]) - 0.025:.6f}"
            lowered += 1
        output.writerow(row)
if lowered == 0:
    sys.exit("no supply pin of g_region[3].u_tile in the top's drop results")
print(f"lowered {lowered} pins")
