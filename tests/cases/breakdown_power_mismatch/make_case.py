#!/usr/bin/env python3
"""Copy a partition's sign-off power with the switching power of its clock tree buffers raised by half."""

import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
(target / "power").mkdir(parents=True, exist_ok=True)
shutil.copyfile(source / "report.json", target / "report.json")

lines = (source / "power" / "instances.tsv").read_text().splitlines()
changed = 0
with open(target / "power" / "instances.tsv", "w") as table:
    table.write(lines[0] + "\n")
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0].startswith("clkbuf_"):
            internal, switching, leakage = (float(value) for value in fields[2:5])
            switching *= 1.5
            fields[3:6] = [repr(switching), repr(leakage), repr(internal + switching + leakage)]
            changed += 1
        table.write("\t".join(fields) + "\n")
if changed == 0:
    sys.exit(f"{source}: no clock tree buffers in the power table")
print(f"{target}: switching power of {changed} clock tree buffers raised by half")
