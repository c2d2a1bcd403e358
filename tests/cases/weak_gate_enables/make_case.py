#!/usr/bin/env python3
"""Copy of the correlator or the delay buffer with one clock gate enable weakened, and a file list
of the bench that names the copy, for the bench's failing case of the gate assertions."""
import pathlib
import sys

CORRELATOR = "rtl/chan_correlator.sv"
DELAY_BUFFER = "rtl/chan_delay_buffer.sv"

# variant: file, text, replacement
VARIANTS = {
    # the select fields load one edge late, with select_valid
    "select_late": (CORRELATOR, ".enable      (select_load || !rst_n),", ".enable      (select_valid || !rst_n),"),
    # pos_smp loads one edge late, with start_smp
    "start_late": (DELAY_BUFFER, ".enable      (rd_start || !rst_n),", ".enable      (start_smp || !rst_n),"),
}

variant, file_list, out_dir = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
if variant not in VARIANTS:
    sys.exit(f"make_case: unknown variant {variant}")
source, text, replacement = VARIANTS[variant]

rtl = pathlib.Path(source).read_text()
if rtl.count(text) != 1:
    sys.exit(f"make_case: {source} has {rtl.count(text)} lines '{text}', not one")

lines = file_list.read_text().splitlines()
if lines.count(source) != 1:
    sys.exit(f"make_case: {file_list} names {source} {lines.count(source)} times, not once")

out_dir.mkdir(parents=True, exist_ok=True)
copy = out_dir / pathlib.Path(source).name
copy.write_text(rtl.replace(text, replacement))
(out_dir / "files.f").write_text("\n".join(str(copy) if line == source else line for line in lines) + "\n")
