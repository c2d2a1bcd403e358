#!/usr/bin/env python3
"""Copy a placed partition DEF with bank 0 turned from R90 to R270 in its place, so that its pins
face the core's west edge instead of the channel."""

import re
import sys

source, target, master = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
pattern = re.compile(r"(- \S+ " + re.escape(master) + r" \+ \w+ \( \S+ \S+ \) )W\b")
text, count = pattern.subn(r"\1E", text, count=1)
if count != 1:
    sys.exit(f"no {master} in R90 in {source}")
open(target, "w").write(text)
