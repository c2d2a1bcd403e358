#!/usr/bin/env python3
"""Map of the global route's use of each gcell, from its guides, as a PNG and a short summary."""

import argparse
import re
import struct
import sys
import zlib

# tracks per micron and the share that the global router holds back, as set in the routing stage
PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42, "TopMetal1": 2.28}
DIRECTION = {"Metal1": "H", "Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H", "TopMetal1": "V"}
RESERVED = {"Metal1": 0.3, "Metal2": 0.5, "Metal3": 0.2, "Metal4": 0.1, "Metal5": 0.1, "TopMetal1": 0.1}


def read_guides(path):
    """Per layer, the nets that cross the east or north edge of each gcell."""
    use = {layer: {} for layer in PITCH}
    gcell = None
    boxes = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            boxes.append((x0, y0, x1, y1, fields[4]))
            size = min(x1 - x0, y1 - y0)
            gcell = size if gcell is None else min(gcell, size)
        elif fields == [")"]:
            count_net(use, boxes, gcell)
            boxes = []
    return use, gcell


def count_net(use, boxes, gcell):
    """Each net takes one track of each gcell edge that its guides cross in the layer's direction."""
    seen = set()
    for x0, y0, x1, y1, layer in boxes:
        if layer not in use:
            continue
        columns = range(x0 // gcell, x1 // gcell)
        rows = range(y0 // gcell, y1 // gcell)
        if DIRECTION[layer] == "H":
            seen.update((layer, i, j) for i in columns[:-1] for j in rows)
        else:
            seen.update((layer, i, j) for i in columns for j in rows[:-1])
    for layer, i, j in seen:
        use[layer][(i, j)] = use[layer].get((i, j), 0) + 1


def colour(share):
    """Black at no use, through blue and green to red at the capacity and white beyond it."""
    if share >= 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 0)), (0.3, (20, 40, 160)), (0.6, (30, 170, 60)), (0.8, (230, 200, 20)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="for the die area and units")
    parser.add_argument("--image", required=True)
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    args = parser.parse_args()

    header = open(args.def_file).read(200000)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", header).groups()]
    use, gcell = read_guides(args.guides)
    if gcell is None:
        print("congestion: FAIL, no guides read")
        return 1
    columns = -(-die[2] // gcell)
    rows = -(-die[3] // gcell)
    microns = gcell / units

    # the busiest layer at each gcell's east or north edge, as a share of its free tracks
    share = {}
    for layer, cells in use.items():
        capacity = microns / PITCH[layer] * (1 - RESERVED[layer])
        values = sorted(count / capacity for count in cells.values())
        if values:
            top = values[int(0.99 * (len(values) - 1))]
            print(f"{layer:9s} edges used {len(values):6d}, 99th percentile {top:5.2f}, highest {values[-1]:5.2f} of the free tracks")
        for cell, count in cells.items():
            share[cell] = max(share.get(cell, 0.0), count / capacity)
    full = sum(1 for value in share.values() if value >= 1.0)
    print(f"gcell {microns:g} um, {columns} x {rows}, {full} gcells with an edge at or over the free tracks of a layer")

    pixels = []
    for j in reversed(range(rows)):
        row = [colour(share.get((i, j), 0.0)) for i in range(columns) for _ in range(args.scale)]
        pixels.extend([row] * args.scale)
    write_png(args.image, columns * args.scale, rows * args.scale, pixels)
    print(f"congestion map: {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
