#!/usr/bin/env python3
"""Copy of the correlator whose two-lag select_valid is stuck at 1, as the sign-off mutant draws it,
and a file list of the D2K bench that names the copy. Each marker event is then reported again on
every cycle until the next local peak of the correlation."""
import pathlib
import sys

SOURCE = "rtl/chan_correlator.sv"

# the two-lag branch comes first; the mutant draw reads the RTL without its assertions
STUCK = ("        select_valid <= select_load;\n", "        select_valid <= 1'b1;\n")
ASSERTION = "  select_loaded: assert property"

file_list, out_dir = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
rtl = pathlib.Path(SOURCE).read_text()
if rtl.count(STUCK[0]) != 2 or rtl.index(STUCK[0]) > rtl.index("g_one_peak"):
    sys.exit(f"make_case: {SOURCE} does not hold the two select_valid loads, the two-lag one first")
lines = [line for line in rtl.replace(STUCK[0], STUCK[1], 1).splitlines() if not line.startswith(ASSERTION)]
if len(lines) != rtl.count("\n") - 1:
    sys.exit(f"make_case: {SOURCE} does not hold the assertion select_loaded once")

listed = file_list.read_text().splitlines()
if listed.count(SOURCE) != 1:
    sys.exit(f"make_case: {file_list} names {SOURCE} {listed.count(SOURCE)} times, not once")

out_dir.mkdir(parents=True, exist_ok=True)
copy = out_dir / pathlib.Path(SOURCE).name
copy.write_text("\n".join(lines) + "\n")
(out_dir / "files.f").write_text("\n".join(str(copy) if line == SOURCE else line for line in listed) + "\n")
