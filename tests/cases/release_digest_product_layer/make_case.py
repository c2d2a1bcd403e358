#!/usr/bin/env python3
"""Digests of a two-product rebuild, one file a product as each product's make writes them, in
which the derivative's top differs on Metal3 alone."""
import sys

source, product, grade_target, product_target = sys.argv[1:5]
prefix = product + "/"
with open(source) as handle:
    lines = [line for line in handle if line.strip() and not line.startswith("#")]

changed = 0
with open(grade_target, "w") as grade, open(product_target, "w") as derived:
    for line in lines:
        words = line.split()
        if not words[0].startswith(prefix):
            grade.write(line)
            continue
        words[0] = words[0][len(prefix):]
        if words[0] == "oronsay_mrc" and words[1] == "Metal3":
            words[2] = "0" * 64
            changed += 1
        derived.write(" ".join(words) + "\n")
if changed != 1:
    sys.exit(f"make_case: {source} has {changed} Metal3 lines of {prefix}oronsay_mrc, not 1")
