#!/usr/bin/env python3
"""Copy a placed partition DEF with the lower SRAM bank turned back to R0, so that its pins face the core edge."""

import re
import sys

source, target, master = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
pattern = re.compile(r"(- \S+ " + re.escape(master) + r" \+ \w+ \( \S+ \S+ \) )FS")
text, count = pattern.subn(r"\1N", text, count=1)
if count != 1:
    sys.exit(f"no flipped {master} in {source}")
open(target, "w").write(text)
