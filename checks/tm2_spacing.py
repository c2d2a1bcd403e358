#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines that run side by side (the kit's rule TM2.bR)."""

import argparse
import re
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
LAYER_NAME = "TopMetal2"


def def_region(path):
    """TopMetal2 shapes of the special nets of a DEF, in DEF units."""
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    region = db.Region()
    if not section:
        return region, units
    for statement in section.group(0).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        layer, width, points = None, 0, []
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(tokens):
                add_path(region, layer, width, points)
                layer, width, points = tokens[index + 1], tokens[index + 2], []
                width = int(width) if width.isdigit() else 0
                index += 3
                continue
            if token == "RECT" and tokens[index + 1] == LAYER_NAME:
                x1, y1, x2, y2 = (int(tokens[i]) for i in (index + 3, index + 4, index + 7, index + 8))
                region.insert(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 10
                continue
            if token == "(" and layer is not None:
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = tokens.index(")", index) + 1
                continue
            index += 1
        add_path(region, layer, width, points)
    return region, units


def add_path(region, layer, width, points):
    # special wires end flush with their end points
    if layer != LAYER_NAME or width <= 0:
        return
    for start, end in zip(points, points[1:]):
        path = db.Path([db.Point(*start), db.Point(*end)], width)
        region.insert(path.polygon())


def gds_region(path):
    layout = db.Layout()
    layout.read(path)
    layer = layout.find_layer(*TOPMETAL2)
    region = db.Region()
    for top in layout.top_cells():
        if layer is not None:
            region.insert(db.Region(top.begin_shapes_rec(layer)))
    return region, round(1 / layout.dbu)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this are held to the rule (um)")
    parser.add_argument("--space", type=float, default=5.0, help="least space (um)")
    parser.add_argument("--run", type=float, default=50.0, help="side-by-side run that brings the rule in (um)")
    parser.add_argument("--search", type=float, default=100.0, help="distance within which the closest pair is sought (um)")
    args = parser.parse_args()

    if args.gds:
        region, units = gds_region(args.gds)
        print(f"layout: {args.gds}, layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    else:
        region, units = def_region(args.def_file)
        print(f"layout: {args.def_file}, special nets only (no GDS yet)")
    region.merge()
    if region.is_empty():
        print("tm2 spacing: FAIL, no TopMetal2 shapes found")
        return 1

    # Lines over the width limit survive an opening by half that width.
    half = round(args.width * units / 2)
    wide = region.sized(-half).sized(half)
    print(f"TopMetal2: {region.count()} shapes, {wide.count()} wider than {args.width:g} um")

    def on_wide(edge):
        probe = db.Region(edge.bbox().enlarged(1, 1))
        return not wide.interacting(probe).is_empty()

    pairs = region.space_check(round(args.search * units), False, db.Metrics.Euclidian, None, round(args.run * units), None)
    found = []
    for pair in pairs.each():
        if on_wide(pair.first) or on_wide(pair.second):
            found.append((pair.distance() / units, pair))

    if not found:
        print(f"closest pair: none within {args.search:g} um over a run of {args.run:g} um")
        print("tm2 spacing: PASS")
        return 0
    found.sort(key=lambda item: item[0])
    distance, pair = found[0]
    print(f"closest pair: {distance:.3f} um apart, edges {pair.first.transformed(db.CplxTrans(1 / units))} "
          f"and {pair.second.transformed(db.CplxTrans(1 / units))}")
    misses = [item for item in found if item[0] < args.space - 1e-6]
    if misses:
        for distance, pair in misses[:20]:
            box = pair.bbox().transformed(db.CplxTrans(1 / units))
            print(f"  {distance:.3f} um at {box}")
        print(f"tm2 spacing: FAIL, {len(misses)} pairs closer than {args.space:g} um")
        return 1
    print("tm2 spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
