#!/usr/bin/env python3
"""Copy of the alignment controller whose held-back decisions are never marked held, so that
they are read or dropped by the rows of a decision on time, and a file list of the D2K bench
that names the copy."""
import pathlib
import sys

SOURCE = "rtl/mrc_align_ctrl.sv"
HELD = ("      decide_held <= timeline >= threshold_wide + TIME_W'(2);\n", "      decide_held <= 1'b0;\n")

file_list, out_dir = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
rtl = pathlib.Path(SOURCE).read_text()
if rtl.count(HELD[0]) != 1:
    sys.exit(f"make_case: {SOURCE} has {rtl.count(HELD[0])} lines '{HELD[0].strip()}', not one")

listed = file_list.read_text().splitlines()
if listed.count(SOURCE) != 1:
    sys.exit(f"make_case: {file_list} names {SOURCE} {listed.count(SOURCE)} times, not once")

out_dir.mkdir(parents=True, exist_ok=True)
copy = out_dir / pathlib.Path(SOURCE).name
copy.write_text(rtl.replace(HELD[0], HELD[1]))
(out_dir / "files.f").write_text("\n".join(str(copy) if line == SOURCE else line for line in listed) + "\n")
