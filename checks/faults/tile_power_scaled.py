import csv
import sys

# the flat power table with every cell of region 5's tile drawing twenty times its power
source, target = sys.argv[1], sys.argv[2]
scaled = 0
with open(source, newline="") as reader, open(target, "w", newline="") as writer:
    rows = csv.reader(reader, delimiter="\t")
    output = csv.writer(writer, delimiter="\t", lineterminator="\n")
    output.writerow(next(rows))
    for row in rows:
        if row[0].startswith("g_region[5].u_tile/"):
            row[2:] = [f"{float(value) * 20:.6g}" for value in row[2:]]
            scaled += 1
        output.writerow(row)
if scaled == 0:
    sys.exit(f"no row of g_region[5].u_tile in {source}")
print(f"scaled {scaled} rows")
