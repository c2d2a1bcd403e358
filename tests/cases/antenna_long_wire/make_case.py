#!/usr/bin/env python3
"""Writes a small layout with one gate on a long Metal2 wire that reaches its driver over Metal3 only."""

import os
import sys

import klayout.db as db

KIT_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# The wire is 0.5 um wide and 400 um long, so its 200 um2 of Metal2 stand on an inverter's gate of
# about 0.24 um2, several times the ratio of 200.
WIRE_LENGTH = 400.0
WIRE_WIDTH = 0.5


def box(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def via(layout, cell, layer, x, y):
    box(layout, cell, layer, x, y, x + 0.19, y + 0.19)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_case.py OUT.gds")
    layout = db.Layout()
    layout.read(KIT_GDS)
    gate_cell = layout.cell("sg13g2_inv_1")
    driver_cell = layout.cell("sg13g2_buf_1")
    top = layout.create_cell("antenna_case")

    # inverter at the origin, its input A on Metal1 at x 0.31 to 0.625, y 1.52 to 1.85
    top.insert(db.DCellInstArray(gate_cell.cell_index(), db.DTrans(0, 0)))
    via(layout, top, VIA1, 0.37, 1.59)
    box(layout, top, METAL2, 0.30, 1.45, 0.30 + WIRE_LENGTH, 1.45 + WIRE_WIDTH)

    # driver past the wire's far end, its output X on Metal1 at x 1.31 to 1.60
    driver_x = WIRE_LENGTH + 2.0
    top.insert(db.DCellInstArray(driver_cell.cell_index(), db.DTrans(driver_x, 0)))
    via(layout, top, VIA1, driver_x + 1.36, 2.50)
    box(layout, top, METAL2, driver_x + 1.30, 2.40, driver_x + 1.61, 2.80)
    via(layout, top, VIA2, driver_x + 1.36, 2.50)

    # the only join between wire and driver is on Metal3
    via(layout, top, VIA2, WIRE_LENGTH, 1.60)
    box(layout, top, METAL3, WIRE_LENGTH - 0.1, 1.45, driver_x + 1.70, 2.80)

    # only the case and the two cells it uses are written
    keep = {top.cell_index(), gate_cell.cell_index(), driver_cell.cell_index()}
    for cell in [layout.cell(index) for index in top.called_cells()] + [gate_cell, driver_cell]:
        keep.add(cell.cell_index())
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)
    layout.write(sys.argv[1])
    print(f"antenna case: {sys.argv[1]}, top antenna_case, Metal2 wire {WIRE_LENGTH:g} x {WIRE_WIDTH:g} um")


if __name__ == "__main__":
    main()
