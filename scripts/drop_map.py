#!/usr/bin/env python3
# Static IR drop map
"""Usage: drop_map.py IR_FOLDER OUT.png [SUPPLY_VOLTS]"""

import csv
import struct
import sys
import zlib
from pathlib import Path

WIDTH = 600


def read_rail(path, supply):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if supply else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"drop_map: no points in {path}")
    return points


def rasterize(points, width, height, x_span, y_span):
    grid = [[0.0] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(width - 1, int(x / x_span * width))
        row = min(height - 1, int((1 - y / y_span) * height))
        grid[row][column] = max(grid[row][column], drop)
    return grid


def colour(fraction):
    # white to yellow to red
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


def write_png(path, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    height, width = len(rows), len(rows[0])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    folder, out = Path(sys.argv[1]), sys.argv[2]
    supply = float(sys.argv[3]) if len(sys.argv) > 3 else 1.8

    # read both rails
    rails = [("VDD", read_rail(folder / "VDD.voltage.csv", supply)), ("VSS", read_rail(folder / "VSS.voltage.csv", 0))]
    x_span = max(x for _, points in rails for x, _, _ in points)
    y_span = max(y for _, points in rails for _, y, _ in points)
    height = round(WIDTH * y_span / x_span)

    # draw VDD above VSS, each from white to red at its own worst drop
    rows = []
    for name, points in rails:
        worst = max(drop for _, _, drop in points)
        print(f"drop_map: {name} {len(points)} pins, worst drop {worst * 1000:.1f} mV ({worst / supply * 100:.2f}%)")
        grid = rasterize(points, WIDTH, height, x_span, y_span)
        rows += [[colour(value / worst if worst > 0 else 0) for value in row] for row in grid]
        rows += [[(128, 128, 128)] * WIDTH for _ in range(6)]
    write_png(out, rows[:-6])
    print(f"drop_map: wrote {out}")


if __name__ == "__main__":
    main()
