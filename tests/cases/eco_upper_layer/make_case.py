#!/usr/bin/env python3
"""Write an ECO list that cuts a register pin from a net wired on Metal5 in a routed DEF."""

import re
import sys

text = open(sys.argv[1]).read()
nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)[1]
for statement in nets.split(" ;\n"):
    head = statement.split("+", 1)[0]
    if not re.search(r"(ROUTED|NEW) Metal5 ", statement):
        continue
    pins = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN" and pin == "D"]
    if pins:
        inst, pin = pins[0]
        with open(sys.argv[2], "w") as out:
            out.write(f"disconnect {inst.replace(chr(92), '')}/{pin}\n")
        sys.exit(0)
sys.exit(f"{sys.argv[1]}: no net on Metal5 reaches a D pin")
