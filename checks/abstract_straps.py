"""Every TopMetal1 shape that the partition's GDS draws in its own cell must lie inside a
TopMetal1 rectangle of its abstract, a supply pin or an obstruction, or the top's router can
lay a wire across it."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--layer", default="126/0")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.cell):
    sys.exit(f"abstract-straps: {args.gds} holds no cell {args.cell}")
cell = layout.cell(args.cell)
number, datatype = (int(x) for x in args.layer.split("/"))
index = layout.find_layer(number, datatype)
drawn = db.Region()
if index is not None:
    drawn = db.Region(cell.begin_shapes_rec(index)).merged()
if drawn.is_empty():
    sys.exit(f"abstract-straps: no TopMetal1 shape in {args.cell} of {args.gds}")

text = open(args.lef).read()
macro = re.search(rf"^MACRO {re.escape(args.cell)}\n(.*?)^END {re.escape(args.cell)}\n", text, re.S | re.M)
if not macro:
    sys.exit(f"abstract-straps: {args.lef} holds no macro {args.cell}")
listed = db.Region()
rectangles = 0
layer = None
for line in macro.group(1).splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "LAYER":
        layer = words[1]
    elif words[0] in ("END", "PIN", "OBS", "PORT"):
        if words[0] == "END":
            layer = None
    elif words[0] == "RECT" and layer == "TopMetal1":
        x0, y0, x1, y1 = (float(v) for v in words[1:5])
        listed.insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
        rectangles += 1

missing = drawn - listed
print(f"abstract-straps: {drawn.count()} TopMetal1 shapes drawn in {args.cell}, {rectangles} TopMetal1 rectangles in the abstract")
for polygon in list(missing.each())[:20]:
    print(f"abstract-straps: drawn and not in the abstract: {polygon.bbox().to_dtype(layout.dbu)}")
if not missing.is_empty():
    print(f"abstract-straps: FAIL, {missing.count()} areas of TopMetal1 not in the abstract")
    sys.exit(1)
print("abstract-straps: PASS")
