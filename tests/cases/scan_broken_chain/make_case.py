#!/usr/bin/env python3
"""Copy a scan-inserted netlist with the scan inputs of the middle registers of chains 0 and 1 exchanged."""

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
import netlist
import scan_shift

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
cells = sys.argv[4:]

library = netlist.read_library(cells)
flat = netlist.Flat(netlist.read_modules([source]), library, top)
chains = scan_shift.Chains(flat)
middle = []
for index in (0, 1):
    registers, _, problem = chains.trace(index)
    if problem or len(registers) < 4:
        sys.exit(f"chain {index} of {source} is not whole to begin with")
    middle.append(registers[len(registers) // 2])

text = open(source).read()


def scan_input(name):
    escaped = re.escape(name) if re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape("\\" + name) + r"\s"
    found = re.search(r"\s" + escaped + r"\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"instance {name} not found in {source}")
    pin = re.search(r"\.SCD\(([^()]*)\)", found.group(1))
    return found.start(1) + pin.start(1), found.start(1) + pin.end(1)


spans = [scan_input(name) for name in middle]
nets = [text[start:end] for start, end in spans]
for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
    text = text[:start] + net + text[end:]
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text)
print(f"exchanged the scan inputs of {middle[0]} ({nets[0].strip()}) and {middle[1]} ({nets[1].strip()})")
