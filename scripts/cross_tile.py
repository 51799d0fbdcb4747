"""Setup and hold between neighbouring tiles, from flat slack tables: cross_tile.py TABLE [TABLE ...]."""

import argparse
import math
import re
import sys

from compare_flat import TableError, read_table, show

CORNERS = ("SS", "FF")
LISTED = 20
TILE = re.compile(r"g_tile_row\[(\d+)\]\.g_tile_column\[(\d+)\]\.u_tile")

# Receiving pins of each bus, as scripts/flat_timing.tcl names them, and the step from the
# receiving tile to the launching one
BUSES = {
    "a_in_*": ("a", (0, -1)),
    "b_in_*": ("b", (-1, 0)),
    "drain_in_*": ("drain", (-1, 0)),
    "drain_out_ready": ("drain_ready", (1, 0)),
}


def tile_of(name):
    """(row, column) of the tile that holds an instance or pin, or None at the top."""
    found = TILE.match(name)
    if not found:
        return None
    return int(found.group(1)), int(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="slack tables of flat runs, one for each corner")
    args = parser.parse_args()

    faults = []
    buses = {}
    tiles = set()
    for path in args.tables:
        try:
            header, rows = read_table(path)
        except TableError as error:
            print(f"cross_tile: FAIL, {error}")
            return 1
        if header["model"] != "flat":
            print(f"cross_tile: FAIL, {path} is a {header['model']} run, expected flat")
            return 1
        corner = header["corner"]
        if corner in buses:
            print(f"cross_tile: FAIL, two tables at {corner}")
            return 1
        buses[corner] = {}
        for (group, key), row in rows.items():
            if group != "bus":
                continue
            receiver = tile_of(key)
            if receiver is None:
                faults.append(f"{corner} {key} is not in a tile")
                continue
            tiles.add(receiver)
            buses[corner][key] = row
    missing = [corner for corner in CORNERS if corner not in buses]
    if missing:
        print(f"cross_tile: FAIL, no table at {' '.join(missing)}")
        return 1
    if not tiles:
        print("cross_tile: FAIL, the tables have no tile buses")
        return 1

    # Worst slack of each neighbour pair and bus, at each corner
    size = max(max(row, column) for row, column in tiles) + 1
    pairs = {}
    for corner, rows in buses.items():
        for key, row in rows.items():
            receiver = tile_of(key)
            pins = key.split("/", 1)[1]
            if pins not in BUSES:
                faults.append(f"{corner} {key} is no bus between tiles")
                continue
            name, (row_step, column_step) = BUSES[pins]
            launcher = (receiver[0] + row_step, receiver[1] + column_step)
            if not (0 <= launcher[0] < size and 0 <= launcher[1] < size):
                continue
            for check in ("setup", "hold"):
                slack, launch, kind = row[check]
                if kind != "clock":
                    faults.append(f"{corner} {key} {check}: a {kind} check, not a clocked one")
                    continue
                if math.isinf(slack):
                    faults.append(f"{corner} {key} has no {check} check")
                    continue
                if tile_of(launch) != launcher:
                    faults.append(f"{corner} {key} {check}: worst path starts at {launch}, not in tile {launcher}")
                    continue
                pairs.setdefault((launcher, receiver, name), {})[(corner, check)] = (slack, launch)

    expected = set()
    for row in range(size):
        for column in range(size):
            for name, (row_step, column_step) in BUSES.values():
                launcher = (row + row_step, column + column_step)
                if 0 <= launcher[0] < size and 0 <= launcher[1] < size:
                    expected.add((launcher, (row, column), name))
    for pair in sorted(expected - pairs.keys()):
        faults.append(f"no path from tile {pair[0]} to tile {pair[1]} on {pair[2]}")

    # Every check at every corner must meet zero
    columns = [(corner, check) for corner in CORNERS for check in ("setup", "hold")]
    print(f"{'from':<8} {'to':<8} {'bus':<12}" + "".join(f" {corner + ' ' + check:>10}" for corner, check in columns))
    worst = {}
    for pair in sorted(pairs):
        launcher, receiver, name = pair
        cells = []
        verdict = "PASS"
        for column in columns:
            slack, launch = pairs[pair].get(column, (math.inf, ""))
            cells.append(f" {show(slack):>10}")
            if math.isinf(slack):
                faults.append(f"tile {launcher} to {receiver} on {name}: no {column[1]} path at {column[0]}")
                verdict = "FAIL"
            elif slack < 0:
                faults.append(f"tile {launcher} to {receiver} on {name}: {column[1]} {slack:.1f} ps at {column[0]}, from {launch}")
                verdict = "FAIL"
            if column not in worst or slack < worst[column][0]:
                worst[column] = (slack, pair, launch)
        print(f"{str(launcher):<8} {str(receiver):<8} {name:<12}" + "".join(cells) + f"  {verdict}")

    for (corner, check), (slack, pair, launch) in sorted(worst.items()):
        print(f"worst {check} at {corner}: {slack:.1f} ps, tile {pair[0]} to {pair[1]} on {pair[2]}, from {launch}")
    for fault in faults[:LISTED]:
        print(f"FAIL {fault}")
    if len(faults) > LISTED:
        print(f"FAIL and {len(faults) - LISTED} more")
    print(f"cross_tile: {len(pairs)} of {len(expected)} neighbour links, {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
