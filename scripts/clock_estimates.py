#!/usr/bin/env python3
"""Compare clock arrivals on estimates against extraction (flow/top/clock_estimates.tcl).

Reads the extracted file and one file per estimate model, each with every register's clock
arrival and group and every tile clock pin's arrival at one corner, and prints for each
model the error (extracted minus estimate) at the tile pins and the registers, and, group
by group, the error of the group's mean relative to the tile registers' mean, which is
what the tree stage's balance depends on. A missing file, an unparsed line, a register
or tile pin missing from one file, or an empty file stops it with an error.
"""

import argparse
import collections
import pathlib
import statistics
import sys


def fail(message):
    sys.exit(f"clock_estimates: {message}")


def read(path):
    path = pathlib.Path(path)
    if not path.exists():
        fail(f"no {path}")
    registers, tiles, tile_arrival = {}, {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[:2] == ["#", "model"]:
                tile_arrival = float(fields[fields.index("tile_arrival") + 1])
            elif fields[0] == "register" and len(fields) == 4:
                registers[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "tile" and len(fields) == 4:
                tiles[fields[1]] = float(fields[3])
            else:
                raise ValueError("unknown line")
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed line: {line}")
    if tile_arrival is None or not registers or not tiles:
        fail(f"{path}: no header, registers or tile pins")
    return registers, tiles, tile_arrival


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("extracted")
    parser.add_argument("estimates", nargs="+", help="NAME=FILE")
    args = parser.parse_args()
    ref_registers, ref_tiles, tile_arrival = read(args.extracted)
    ref_tile_mean = statistics.mean(ref_tiles.values())
    groups = collections.defaultdict(list)
    for name, (group, _) in ref_registers.items():
        groups[group].append(name)
    print(f"tile registers on extraction: pins {min(ref_tiles.values()):.1f} to {max(ref_tiles.values()):.1f} ps, "
          f"mean {ref_tile_mean:.1f} ps, plus {tile_arrival:.1f} ps inside the tile")
    print(f"{'group':14s} {'registers':>9s} {'extracted':>10s}   (group mean less tile registers' mean, ps)")
    for group, names in sorted(groups.items(), key=lambda item: -len(item[1])):
        mean = statistics.mean(ref_registers[name][1] for name in names)
        print(f"{group:14s} {len(names):9d} {mean - ref_tile_mean - tile_arrival:+10.1f}")
    for item in args.estimates:
        label, _, path = item.partition("=")
        if not path:
            fail(f"{item}: give NAME=FILE")
        registers, tiles, _ = read(path)
        if set(registers) != set(ref_registers) or set(tiles) != set(ref_tiles):
            fail(f"{path} and {args.extracted} name different registers or tile pins")
        tile_mean = statistics.mean(tiles.values())
        errors = [ref_registers[name][1] - registers[name][1] for name in ref_registers]
        tile_errors = [ref_tiles[name] - tiles[name] for name in ref_tiles]
        print(f"\n## {label}: extracted minus estimate")
        print(f"tile pins: mean {statistics.mean(tile_errors):+.1f} ps, {min(tile_errors):+.1f} to {max(tile_errors):+.1f}")
        print(f"registers: mean {statistics.mean(errors):+.1f} ps, {min(errors):+.1f} to {max(errors):+.1f}")
        print(f"{'group':14s} {'estimate':>9s} {'extracted':>10s} {'error':>7s}   (group less tile pins' mean, ps)")
        relative = []
        for group, names in sorted(groups.items(), key=lambda item: -len(item[1])):
            estimate = statistics.mean(registers[name][1] for name in names) - tile_mean
            extracted = statistics.mean(ref_registers[name][1] for name in names) - ref_tile_mean
            relative.append(extracted - estimate)
            print(f"{group:14s} {estimate:9.1f} {extracted:10.1f} {extracted - estimate:+7.1f}")
        print(f"spread of the groups' error: {max(relative) - min(relative):.1f} ps")


if __name__ == "__main__":
    main()
