#!/usr/bin/env python3
"""Picture of the router's congestion map, from the map that make congestion-map writes

Each routing cell is drawn in a colour from blue (empty) through green and yellow to red (full or
blocked, as over the macros, whose lower layers are obstructed). The PNG is written with the standard
library alone. Fails on a map with no cells or an unparsed line.
"""

import argparse
import csv
import struct
import sys
import zlib


def colour(value):
    stops = [(0, (40, 40, 140)), (25, (40, 120, 220)), (50, (60, 200, 90)), (75, (240, 220, 40)), (100, (220, 40, 30))]
    value = max(0.0, min(100.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="CSV of x0, y0, x1, y1, value in %")
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cells = []
    with open(args.map) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        for number, row in enumerate(reader, start=2):
            try:
                cells.append(tuple(float(v) for v in row[:5]))
            except (ValueError, IndexError):
                print(f"Congestion image: FAIL, line {number} of {args.map} is not x0,y0,x1,y1,value")
                return 1
    if not cells:
        print(f"Congestion image: FAIL, {args.map} holds no routing cells")
        return 1
    width_um = max(c[2] for c in cells)
    height_um = max(c[3] for c in cells)
    width, height = round(width_um * args.scale), round(height_um * args.scale)
    pixels = [[0] * (3 * width) for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        rgb = colour(value)
        for py in range(round(y0 * args.scale), min(height, round(y1 * args.scale))):
            row = pixels[height - 1 - py]
            for px in range(round(x0 * args.scale), min(width, round(x1 * args.scale))):
                row[3 * px:3 * px + 3] = rgb
    write_png(args.out, width, height, pixels)
    full = sum(1 for c in cells if c[4] >= 100.0)
    print(f"Congestion image: wrote {args.out}, {width} x {height} pixels, {len(cells)} routing cells, "
          f"{full} full or blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
