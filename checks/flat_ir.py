import argparse
import csv
import re
import sys

rails = ("VDD", "VSS")
limit_pct = 3.0
scale = 1.25
shares_pct = {"srt_top": 1.8, "srt_tile": 0.6}
columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unreadable(Exception):
    pass


def supply(folder):
    path = f"{folder}/VDD.log"
    try:
        with open(path) as handle:
            found = re.findall(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", handle.read())
    except OSError:
        raise Unreadable(f"{path} is missing")
    if len(found) != 1 or float(found[0]) <= 0:
        raise Unreadable(f"{path} has no single supply voltage")
    return float(found[0])


def voltages(path):
    """rows of Instance, Terminal, Layer, X, Y, Voltage; every line must parse"""
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != columns:
                raise Unreadable(f"{path} does not start with the header {','.join(columns)}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(columns):
                    raise Unreadable(f"{path} line {number} has {len(row)} fields")
                try:
                    rows.append((row[0].replace("\\", ""), row[1], float(row[3]), float(row[4]), float(row[5])))
                except ValueError:
                    raise Unreadable(f"{path} line {number} is not understood: {','.join(row)[:80]}")
    except OSError:
        raise Unreadable(f"{path} is missing")
    if not rows:
        raise Unreadable(f"{path} holds no pin")
    return rows


def drop(rail, volts, nominal):
    return nominal - volts if rail == "VDD" else volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/srt_top/ir")
    parser.add_argument("--tile", default="build/signoff/srt_tile/ir")
    parser.add_argument("--tiles", type=int, default=8)
    arguments = parser.parse_args()
    passed = 0
    failed = 0

    def outcome(ok, name, figure, reason=""):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"PASS {name} {figure}" if ok else f"FAIL {name} {figure} {reason}".rstrip(), flush=True)

    try:
        nominal = supply(arguments.tile)
        if abs(supply(arguments.top) - nominal) > 1e-6:
            raise Unreadable("the two levels' drop runs use different supplies")
        levels = {rail: (voltages(f"{arguments.top}/{rail}.voltage.csv"),
                         voltages(f"{arguments.tile}/{rail}.voltage.csv")) for rail in rails}
    except Unreadable as problem:
        outcome(False, "read", "-", str(problem))
        print(f"flat_ir: {passed} passed, {failed} failed")
        sys.exit(1)

    # the top's drop at each tile instance's supply pins plus the tile's own worst drop
    for rail in rails:
        top_rows, tile_rows = levels[rail]
        tile_drop = max(drop(rail, row[4], nominal) for row in tile_rows if row[1] == rail)
        at_tiles = {}
        for instance, terminal, x, y, volts in top_rows:
            if re.search(r"u_tile$", instance) and terminal == rail:
                at_tiles[instance] = max(at_tiles.get(instance, 0.0), drop(rail, volts, nominal))
        if len(at_tiles) != arguments.tiles:
            outcome(False, f"tiles_{rail}", len(at_tiles), f"supply pins of {len(at_tiles)} tile instances, expected {arguments.tiles}")
            continue
        for instance in sorted(at_tiles):
            top_pct = 100 * at_tiles[instance] / nominal
            tile_pct = 100 * tile_drop / nominal
            total = scale * (top_pct + tile_pct)
            figure = (f"{total:.2f}% at {scale}x power ({1000 * scale * (at_tiles[instance] + tile_drop):.1f} mV); "
                      f"at 1.0x top {top_pct:.2f}% of {shares_pct['srt_top']}%, tile {tile_pct:.2f}% of {shares_pct['srt_tile']}%")
            outcome(total <= limit_pct, f"{instance}_{rail}", figure, f"over {limit_pct}%")

    print(f"flat_ir: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
