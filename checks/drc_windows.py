import argparse
import collections
import glob
import json
import os
import re
import sys

import klayout.db as db

# Sign-off's rule check runs on a sample of windows, each written as a clipped GDS. A window is known
# by the box of its via layers, which the clip cuts exactly; wells and rails run past it.
clipped_layers = ["25/0", "35/0", "45/0"]


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if f"{info.layer}/{info.datatype}" in clipped_layers:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        raise ValueError(f"{path} holds no via shapes")
    left = min(box.left for box in boxes)
    bottom = min(box.bottom for box in boxes)
    right = max(box.right for box in boxes)
    top_edge = max(box.top for box in boxes)
    return left, bottom, right, top_edge


def markers(folder):
    counts = collections.Counter()
    with open(f"{folder}/violations.txt") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{folder}/violations.txt: line not understood: {line.strip()[:80]}")
            counts[fields[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run's drc folder")
    parser.add_argument("--grid", type=float, default=5.0)
    arguments = parser.parse_args()
    union = {}
    die_windows = set()
    for entry in arguments.runs:
        name, folder = entry.split("=", 1)
        paths = sorted(glob.glob(f"{folder}/window*.gds"), key=lambda path: int(re.findall(r"\d+", os.path.basename(path))[0]))
        if not paths:
            print(f"FAIL {name}: no window in {folder}")
            sys.exit(1)
        keys = set()
        for path in paths:
            left, bottom, right, top = window_box(path)
            key = (round((left + right) / 2 / arguments.grid), round((bottom + top) / 2 / arguments.grid))
            keys.add(key)
            union.setdefault(key, (left, bottom, right, top, name))
        with open(f"{folder}/../report.json") as handle:
            notes = json.load(handle)["checks"]["drc"]["notes"]
        found = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
        found = [match for match in found if match]
        if len(found) != 1 or int(found[0].group(1)) != len(paths):
            print(f"FAIL {name}: the report's window count does not match the {len(paths)} windows in {folder}")
            sys.exit(1)
        die_windows.add(int(found[0].group(2)))
        counts = markers(folder)
        print(f"{name}: {len(paths)} windows from {folder}; markers by rule: "
              + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"))
        if len(keys) != len(paths):
            print(f"FAIL {name}: {len(paths)} windows give {len(keys)} distinct boxes")
            sys.exit(1)
    if len(die_windows) != 1:
        print(f"FAIL the runs divide the die differently: {sorted(die_windows)}")
        sys.exit(1)
    total = die_windows.pop()
    print(f"union: {len(union)} distinct windows of the die's {total} ({100.0 * len(union) / total:.1f}%)")
    for key in sorted(union, key=lambda key: (key[1], key[0])):
        left, bottom, right, top, name = union[key]
        print(f"  {left:8.3f} {bottom:8.3f} {right:8.3f} {top:8.3f}  {name}")


if __name__ == "__main__":
    main()
