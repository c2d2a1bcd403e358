#!/usr/bin/env python3
"""Partition constraints whose hold uncertainty between clk_smp and clk_half is the plain 50 ps."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(set_clock_uncertainty\s+-hold\s+)[0-9.]+(\s+-from\s+\[get_clocks\s+clk_(?:smp|half)\]\s+-to)")
text, count = pattern.subn(r"\g<1>0.05\g<2>", text)
if count != 2:
    sys.exit(f"expected two hold uncertainties between the clocks in {source}, found {count}")
open(target, "w").write(text)
