"""Static drop map from sign-off's ir/NET.voltage.csv: python3 scripts/ir_map.py CSV NET SUPPLY_V [PNG].

Prints the worst drop in every 25 um square, north at the top, in mV, and writes a
picture of the worst drop in every 2.5 um square when PNG is given (black at 0, white at
the 2% limit of the top, red above it).
"""

import csv
import struct
import sys
import zlib

TEXT_STEP_UM = 25.0
PICTURE_STEP_UM = 2.5
LIMIT_PCT = 2.0


def read(path, net, supply):
    points = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {path} is not a voltage table from sign-off's ir check")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"ir_map: unparsed line in {path}: {row}")
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = volts if net == "VSS" else supply - volts
            points.append((x, y, drop * 1000.0))
    if not points:
        sys.exit(f"ir_map: no points in {path}")
    return points


def grid(points, step):
    cells = {}
    for x, y, drop in points:
        key = (int(x // step), int(y // step))
        if drop > cells.get(key, -1.0):
            cells[key] = drop
    return cells


def write_png(path, cells, limit_mv):
    columns = max(key[0] for key in cells) + 1
    rows = max(key[1] for key in cells) + 1
    lines = []
    for row in range(rows - 1, -1, -1):
        line = bytearray([0])
        for column in range(columns):
            drop = cells.get((column, row))
            if drop is None:
                line += bytes((40, 40, 80))
            elif drop > limit_mv:
                line += bytes((255, 0, 0))
            else:
                level = int(255 * drop / limit_mv)
                line += bytes((level, level, level))
        lines.append(bytes(line))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    path, net, supply = sys.argv[1], sys.argv[2], float(sys.argv[3])
    points = read(path, net, supply)
    limit_mv = supply * LIMIT_PCT * 10.0
    worst = max(points, key=lambda point: point[2])
    print(f"{net}: worst {worst[2]:.1f} mV ({worst[2] / supply / 10.0:.2f}%) at ({worst[0]:.1f}, {worst[1]:.1f}), "
          f"limit {limit_mv:.1f} mV; worst per {TEXT_STEP_UM:g} um square, north at the top")
    cells = grid(points, TEXT_STEP_UM)
    columns = max(key[0] for key in cells) + 1
    rows = max(key[1] for key in cells) + 1
    for row in range(rows - 1, -1, -1):
        values = [cells.get((column, row)) for column in range(columns)]
        print(f"{row * TEXT_STEP_UM:5.0f} " + " ".join("  .  " if value is None else f"{value:5.1f}" for value in values))
    if len(sys.argv) == 5:
        write_png(sys.argv[4], grid(points, PICTURE_STEP_UM), limit_mv)


main()
