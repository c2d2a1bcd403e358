import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", help="abstract whose SIZE the layout's outline must hold")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
faults = []
if tops != [args.top]:
    faults.append(f"top cells {tops}, expected {args.top}")

# A cell that is referenced but was never drawn reads as a ghost cell.
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    faults.append(f"{len(ghosts)} cells referenced without a drawing: {', '.join(sorted(ghosts)[:5])}")
# The kit's SRAM layouts hold a few empty cells of their own, so empty cells are only counted.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]

top = layout.cell(args.top) if layout.cell(args.top) else None
box = top.dbbox() if top else db.DBox()
if args.lef and top:
    size = None
    with open(args.lef) as lef:
        inside = False
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", args.top]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                break
    if size is None:
        faults.append(f"no SIZE of {args.top} in {args.lef}")
    elif box.width() + 0.01 < size[0] or box.height() + 0.01 < size[1]:
        faults.append(f"layout {box.width():.2f} x {box.height():.2f} um is smaller than the abstract's {size[0]:.2f} x {size[1]:.2f} um")

print(f"gds: {args.gds}, top {args.top}, {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers, "
      f"{box.width():.2f} x {box.height():.2f} um, {len(empty)} empty cells")
for fault in faults:
    print(f"gds fault: {fault}")
sys.exit(1 if faults else 0)
