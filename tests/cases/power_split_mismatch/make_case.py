#!/usr/bin/env python3
"""Copy a level's register split with one register's power doubled."""
import csv
import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
with open(source / "registers.tsv") as file:
    rows = list(csv.reader(file, delimiter="\t"))
header = rows[0]
column = header.index("total_w")
rows[1][column] = repr(2 * float(rows[1][column]))
with open(target / "registers.tsv", "w", newline="") as file:
    csv.writer(file, delimiter="\t", lineterminator="\n").writerows(rows)
print(f"{target / 'registers.tsv'}: {rows[1][0]} doubled")
