#!/usr/bin/env python3
"""Copy the RTL with dec_valid taken out of the output buffer's reset."""

import os
import shutil
import sys

target = sys.argv[1]
sources = sys.argv[2:]
os.makedirs(target, exist_ok=True)

for source in sources:
    copy = os.path.join(target, os.path.basename(source))
    shutil.copyfile(source, copy)
    if os.path.basename(source) != "mrc_output_buffer.sv":
        continue
    lines = open(copy).read().split("\n")
    found = [index for index, line in enumerate(lines) if line.strip() == "dec_valid <= 1'b0;"]
    if len(found) != 1:
        sys.exit(f"expected one reset of dec_valid in {source}, found {len(found)}")
    del lines[found[0]]
    open(copy, "w").write("\n".join(lines))
    print(f"removed line {found[0] + 1} of {source}: dec_valid <= 1'b0;")
