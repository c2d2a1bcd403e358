#!/usr/bin/env python3
"""Copy a placed partition DEF and its floorplan record onto the wide outline of the first
placements, a core of 743.04 x 774.90 um at 53.9% starting utilization (aspect 1.04)."""

import re
import sys

CORE_WIDTH = 743.04
CORE_HEIGHT = 774.90
UTILIZATION = 0.539
MARGIN_X = 4.80
MARGIN_Y = 3.78

source_def, target_def, source_record, target_record = sys.argv[1:5]
text = open(source_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
old_right, old_top = die[2], die[3]
new_right = round((CORE_WIDTH + 2 * MARGIN_X) * units)
new_top = round((CORE_HEIGHT + 2 * MARGIN_Y) * units)
core_right = round((MARGIN_X + CORE_WIDTH) * units)
core_top = round((MARGIN_Y + CORE_HEIGHT) * units)
text = text.replace(f"DIEAREA ( {die[0]} {die[1]} ) ( {old_right} {old_top} )", f"DIEAREA ( {die[0]} {die[1]} ) ( {new_right} {new_top} )")

# Rows that reach the old core's east edge are stretched to the new one, and rows above the
# new core are dropped, so the cuts around the banks stay as they were.
def row(match):
    name, site, x, y, orient, count, step = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5), int(match.group(6)), int(match.group(7))
    if y + round(MARGIN_Y * units) > core_top:
        return ""
    if x + count * step == old_right - round(MARGIN_X * units):
        count = (core_right - x) // step
    return f"ROW {name} {site} {x} {y} {orient} DO {count} BY 1 STEP {step} 0 ;\n"

text = re.sub(r"^ROW (\S+) (\S+) (\S+) (\S+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;\n", row, text, flags=re.M)

# pins move out to the new east and north edges
def pin(match):
    x, y = int(match.group(2)), int(match.group(3))
    if x > old_right - 2 * units:
        x += new_right - old_right
    if y > old_top - 2 * units:
        y += new_top - old_top
    return f"{match.group(1)}( {x} {y} )"

text = re.sub(r"(\+ PLACED )\( (\d+) (\d+) \)", pin, text)
open(target_def, "w").write(text)

record = open(source_record).read()
record = re.sub(r"^core [0-9.]+ x [0-9.]+ um.*$", f"core {CORE_WIDTH:.2f} x {CORE_HEIGHT:.2f} um, aspect {CORE_HEIGHT / CORE_WIDTH:.3f}", record, flags=re.M)
record = re.sub(r"^utilization [0-9.]+$", f"utilization {UTILIZATION:.3f}", record, flags=re.M)
open(target_record, "w").write(record)
