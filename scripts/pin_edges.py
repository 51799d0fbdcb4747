#!/usr/bin/env python3
"""Pin positions of a block's LEF abstract, by edge and by group of pins.

    python3 scripts/pin_edges.py BLOCK.lef [BLOCK_OLD.lef]

Each signal pin must have exactly one shape on the block's outline, and every line of
the LEF inside a PIN must be one this script reads; otherwise it stops with an error.
Pins are grouped by bus name (a_data[0] to a_data[127] is one group) and, where one bus
lies on several edges, by edge. For each group the table gives the edge, the layer, the
count, the span along the edge (um from the block's origin: y on east and west, x on
north and south) and the pitch between neighbours. With a second LEF, each group's span
in that LEF follows, and groups present in only one of them are listed.
Supply pins (USE POWER or GROUND) are counted, not placed.
"""

import re
import statistics
import sys
from collections import defaultdict

PIN_LINE = re.compile(r"^\s*(DIRECTION|USE|PORT|LAYER|RECT|END|SHAPE|CLASS|ANTENNA\w*)\b")


def read_lef(path):
    """The block's size and, for each signal pin, its layer and rectangle; supply count."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    size = None
    pins = {}
    supplies = 0
    pin = None
    use = None
    shapes = []
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            if len(words) != 5 or words[2] != "BY":
                raise SystemExit(f"pin_edges: {path}:{number}: unparsed SIZE line: {line.strip()}")
            size = (float(words[1]), float(words[3]))
            continue
        if words[0] == "PIN" and pin is None:
            pin, use, shapes, layer = words[1], "SIGNAL", [], None
            continue
        if pin is None:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == pin:
            if use in ("POWER", "GROUND"):
                supplies += 1
            else:
                if not shapes:
                    raise SystemExit(f"pin_edges: {path}: pin {pin} has no shape")
                if len(shapes) > 1:
                    raise SystemExit(f"pin_edges: {path}: pin {pin} has {len(shapes)} shapes, one expected")
                pins[pin] = shapes[0]
            pin = None
            continue
        if not PIN_LINE.match(line):
            raise SystemExit(f"pin_edges: {path}:{number}: unparsed line in pin {pin}: {line.strip()}")
        if words[0] == "USE":
            use = words[1].rstrip(";")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and use not in ("POWER", "GROUND"):
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise SystemExit(f"pin_edges: {path}:{number}: unparsed RECT line: {line.strip()}")
            if layer is None or len(words) != 6 or words[5] != ";":
                raise SystemExit(f"pin_edges: {path}:{number}: unparsed RECT line: {line.strip()}")
            shapes.append((layer, box))
    if size is None:
        raise SystemExit(f"pin_edges: {path}: no SIZE")
    if pin is not None:
        raise SystemExit(f"pin_edges: {path}: pin {pin} has no END")
    if not pins:
        raise SystemExit(f"pin_edges: {path}: no signal pins")
    return size, pins, supplies


def place(size, name, shape):
    """Edge, layer and position along the edge of one pin."""
    width, height = size
    layer, (x0, y0, x1, y1) = shape
    eps = 1e-6
    if x0 <= eps:
        return "west", layer, (y0 + y1) / 2
    if x1 >= width - eps:
        return "east", layer, (y0 + y1) / 2
    if y0 <= eps:
        return "south", layer, (x0 + x1) / 2
    if y1 >= height - eps:
        return "north", layer, (x0 + x1) / 2
    raise SystemExit(f"pin_edges: pin {name} at {x0} {y0} {x1} {y1} is on no edge of {width} x {height}")


# Pins of one bus on one edge more than this apart start a new run (a new row of the table)
RUN_GAP_UM = 2.0


def bits_text(indices):
    if not indices:
        return ""
    return f"[{min(indices)}]" if len(indices) == 1 else f"[{min(indices)}:{max(indices)}]"


def groups(size, pins):
    table = defaultdict(list)
    layers = defaultdict(set)
    for name, shape in pins.items():
        edge, layer, at = place(size, name, shape)
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        bus, index = (match.group(1), int(match.group(2))) if match else (name, None)
        table[(bus, edge)].append((at, index, layer))
    # Runs along the edge
    runs = defaultdict(list)
    for (bus, edge), entries in table.items():
        entries.sort()
        run = [entries[0]]
        for entry in entries[1:]:
            if entry[0] - run[-1][0] > RUN_GAP_UM:
                runs[(bus, edge)].append(run)
                run = []
            run.append(entry)
        runs[(bus, edge)].append(run)
    for key, key_runs in runs.items():
        for run in key_runs:
            indices = [index for _, index, _ in run if index is not None]
            name = key[0] + (bits_text(indices) if len(key_runs) > 1 else "")
            table_key = (name, key[1])
            layers[table_key] = {layer for _, _, layer in run}
            table.setdefault("runs", {})[table_key] = [at for at, _, _ in run]
    table = table["runs"]
    result = {}
    for key, positions in table.items():
        positions.sort()
        steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
        result[key] = {
            "layer": "/".join(sorted(layers[key])),
            "count": len(positions),
            "low": positions[0],
            "high": positions[-1],
            "pitch": statistics.median(steps) if steps else None,
            "min_step": min(steps) if steps else None,
        }
    return result


def pitch_text(group):
    if group["pitch"] is None:
        return "-"
    if abs(group["min_step"] - group["pitch"]) < 1e-6:
        return f"{group['pitch']:.3f}"
    return f"{group['pitch']:.3f} (least {group['min_step']:.3f})"


def main(argv):
    if len(argv) not in (2, 3):
        raise SystemExit(__doc__)
    size, pins, supplies = read_lef(argv[1])
    table = groups(size, pins)
    old = None
    if len(argv) == 3:
        old_size, old_pins, old_supplies = read_lef(argv[2])
        old = groups(old_size, old_pins)
        print(f"{argv[1]}: {size[0]} x {size[1]} um, {len(pins)} signal pins, {supplies} supply pins")
        print(f"{argv[2]}: {old_size[0]} x {old_size[1]} um, {len(old_pins)} signal pins, {old_supplies} supply pins")
    else:
        print(f"{argv[1]}: {size[0]} x {size[1]} um, {len(pins)} signal pins, {supplies} supply pins")
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    header = f"{'group':<22} {'edge':<6} {'layer':<6} {'pins':>5} {'span, um':>20} {'pitch, um':>24}"
    if old is not None:
        header += f" {'span in the second, um':>24}"
    print(header)
    for key in sorted(table, key=lambda key: (order[key[1]], table[key]["low"])):
        group = table[key]
        line = (f"{key[0]:<22} {key[1]:<6} {group['layer']:<6} {group['count']:>5} "
                f"{group['low']:>9.3f} - {group['high']:>8.3f} {pitch_text(group):>24}")
        if old is not None:
            if key in old:
                other = old[key]
                line += f" {other['low']:>11.3f} - {other['high']:>8.3f}"
                if other["count"] != group["count"] or other["layer"] != group["layer"]:
                    line += f" ({other['count']} pins on {other['layer']})"
            else:
                line += f" {'not there':>24}"
        print(line)
    if old is not None:
        for key in sorted(set(old) - set(table)):
            print(f"{key[0]:<22} {key[1]:<6} only in the second LEF ({old[key]['count']} pins)")


if __name__ == "__main__":
    main(sys.argv)
