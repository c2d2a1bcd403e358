#!/usr/bin/env python3
"""Copy a routed DEF with the A input of group 0's NAND gate taken off its tie cell and put on a
net of its own, which nothing drives."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = "( spare_g00_nand A )"
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
section = text[start:end]
if section.count(pin) != 1:
    sys.exit(f"{pin} is not on exactly one net in {source}")
count = int(re.match(r"\nNETS (\d+) ;", section).group(1))
section = section.replace(pin, "", 1).replace(f"\nNETS {count} ;", f"\nNETS {count + 1} ;", 1)
section += f"\n    - spare_case_cut {pin} + USE SIGNAL ;"
open(target, "w").write(text[:start] + section + text[end:])
