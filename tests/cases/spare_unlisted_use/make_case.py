#!/usr/bin/env python3
"""Copy a connection list without its one line on spare_g01_inv, the inverter that gives the hold
copy's RESET_B its logic 1, so that the changed layout has a spare in use that the list does not
name."""

import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
spare = "spare_g01_inv"
lines = open(source).read().splitlines(keepends=True)
naming = [index for index, line in enumerate(lines)
          if re.search(r"(^|\s)" + spare + "/", line.split("#", 1)[0])]
if len(naming) != 1:
    sys.exit(f"{source}: {len(naming)} lines name {spare}, not 1")
dropped = lines.pop(naming[0])
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write("".join(lines))
print(f"dropped line {naming[0] + 1}: {dropped.strip()}")
