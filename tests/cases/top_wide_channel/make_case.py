#!/usr/bin/env python3
"""Copy the top's placed DEF with u_chan0 moved to the west edge of the die, which widens its channel to u_chan1 past 40 um."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(- u_chan0 mrc_chan \+ (?:FIXED|PLACED) \( )-?\d+( -?\d+ \))")
text, count = pattern.subn(r"\g<1>0\2", text, count=1)
if count != 1:
    sys.exit(f"no placed u_chan0 in {source}")
open(target, "w").write(text)
