#!/usr/bin/env python3
"""Write a small GDS with TopMetal2 straps, two of which are wider than 5 um and run 200 um side by side 4 um apart."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_straps")
topmetal2 = layout.layer(134, 0)


def strap(left, bottom, right, top_edge):
    top.shapes(topmetal2).insert(db.DBox(left, bottom, right, top_edge))


# two 10-um straps 4 um apart over 200 um
strap(0, 0, 200, 10)
strap(0, 14, 200, 24)

# allowed: narrow lines close together, and wide ones close over a short run
strap(0, 60, 200, 64)
strap(0, 67, 200, 71)
strap(300, 0, 340, 10)
strap(300, 13, 340, 23)

layout.write(sys.argv[1])
