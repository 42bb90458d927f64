import sys

# the first two thirds of the toggle counts, as a simulation that stopped early would leave them
source, damaged = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()
with open(damaged, "w") as handle:
    handle.writelines(lines[:len(lines) * 2 // 3])
