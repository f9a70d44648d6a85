#!/usr/bin/env python3
"""Usage: mark_cells.py IMAGE.png X0 Y0 X1 Y1 CHANGES DEF OUT.png"""

import re
import struct
import sys
import zlib
from pathlib import Path

# added cells yellow, moved or resized cells cyan
COLOURS = {"added": (255, 230, 0), "moved": (0, 230, 255), "resized": (0, 230, 255)}
MARK = 3


def fail(message):
    print(f"mark_cells: {message}")
    sys.exit(1)


def read_png(path):
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, colour_type, _, _, interlace = header
    if depth != 8 or colour_type not in (2, 6) or interlace:
        fail(f"{path}: only 8-bit RGB or RGBA images without interlace are read")
    channels = 3 if colour_type == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = left if distances[0] <= distances[1] and distances[0] <= distances[2] else \
                    up if distances[1] <= distances[2] else corner
                line[index] = (line[index] + predictor) & 255
            elif kind != 0:
                fail(f"{path}: unknown row filter {kind}")
        rows.append(bytearray(line[i] for i in range(stride) if i % channels < 3))
        previous = line
    return width, height, rows


def write_png(path, width, rows):
    header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                          + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 9:
        fail(__doc__)
    image, x0, y0, x1, y1, changes, def_path, out = sys.argv[1:]
    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))

    # read the change list and the places of its cells
    kinds = {}
    for line in Path(changes).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("added", "moved", "resized", "removed"):
            fail(f"unparsed line in {changes}: {line!r}")
        if fields[0] in COLOURS:
            kinds[fields[2]] = fields[0]
    print(f"mark_cells: {len(kinds)} added, moved or resized cells in {changes}")
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {def_path}")
    dbu = int(units.group(1))
    # compare names without their escapes, which the change list and the DEF may write differently
    names = {name.replace("\\", ""): kind for name, kind in kinds.items()}
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        name = name.replace("\\", "")
        if name in names:
            places[name] = (int(x) / dbu, int(y) / dbu)
    missing = [name for name in names if name not in places]
    if missing:
        fail(f"{len(missing)} cells not placed in {def_path}, first {missing[0]}")

    # mark each cell with a small square
    width, height, rows = read_png(image)
    marked = 0
    for name, (x, y) in places.items():
        column = int((x - x0) / (x1 - x0) * width)
        row = int((y1 - y) / (y1 - y0) * height)
        if not (0 <= column < width and 0 <= row < height):
            continue
        colour = COLOURS[names[name]]
        for r in range(max(0, row - MARK), min(height, row + MARK + 1)):
            for c in range(max(0, column - MARK), min(width, column + MARK + 1)):
                rows[r][3 * c:3 * c + 3] = bytes(colour)
        marked += 1
    write_png(out, width, rows)
    print(f"mark_cells: {marked} of {len(places)} cells marked inside the area, {out}")


if __name__ == "__main__":
    main()
