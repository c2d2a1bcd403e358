#!/usr/bin/env python3
"""Copy a scan-inserted netlist with two spare registers added, one tied low and one on the chains' scan enable."""

import os
import re
import sys

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

module = re.search(r"^module\s+" + re.escape(top) + r"\b.*?^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"module {top} not found in {source}")
register = re.search(r"\bsg13g2_sdfrbpq_\d+\s+(\S+)\s*\((.*?)\);", module.group(), re.S)
if not register:
    sys.exit(f"no scan register in {top}")
scan_enable = re.search(r"\.SCE\(([^()]*)\)", register.group(2)).group(1)

# the second spare takes its scan enable from a chain register, the rest from tie cells
spares = f"""
 wire spare_case_low0;
 wire spare_case_low1;
 sg13g2_tielo spare_case_tie0 (.L_LO(spare_case_low0));
 sg13g2_tielo spare_case_tie1 (.L_LO(spare_case_low1));
 sg13g2_sdfrbpq_1 spare_case_flop0 (.Q(),
    .CLK(spare_case_low0),
    .RESET_B(spare_case_low0),
    .SCD(spare_case_low0),
    .D(spare_case_low0),
    .SCE(spare_case_low0));
 sg13g2_sdfrbpq_1 spare_case_flop1 (.Q(),
    .CLK(spare_case_low1),
    .RESET_B(spare_case_low1),
    .SCD(spare_case_low1),
    .D(spare_case_low1),
    .SCE({scan_enable} ));
"""
end = module.end() - len("endmodule")
text = text[:end] + spares + text[end:]
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text)
print(f"added spare_case_flop0 tied low and spare_case_flop1 with the scan enable of {register.group(1)} ({scan_enable.strip()})")
