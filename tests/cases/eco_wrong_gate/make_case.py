#!/usr/bin/env python3
"""Write an ECO list that joins a free spare flop's clock to a gated leaf and names no gate."""

import re
import sys

def_file, lef_file, out_file = sys.argv[1:4]

directions = {}
for macro, body in re.findall(r"^MACRO (\S+)$(.*?)^END \1$", open(lef_file).read(), re.M | re.S):
    directions[macro] = dict(re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.M | re.S))

text = open(def_file).read()
components = {}
section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)[1]
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
    components[name] = (master, int(x), int(y))

pins = {}
upper = set()
section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)[1]
for statement in section.split(" ;\n"):
    match = re.match(r"\s*- (\S+)", statement)
    if not match:
        continue
    net = match[1]
    head = statement.split("+", 1)[0]
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        if inst != "PIN":
            pins[(inst, pin)] = net
    if re.search(r"(ROUTED|NEW) (Metal5|TopMetal\d) |\b(Via4|TopVia\d)", statement):
        upper.add(net)

inputs = {}
driver = {}
for (inst, pin), net in pins.items():
    direction = directions.get(components.get(inst, ("",))[0], {}).get(pin)
    if direction == "OUTPUT":
        driver[net] = inst
    elif direction == "INPUT":
        inputs.setdefault(inst, []).append(net)


def gate_above(net):
    passed = 0
    while net in driver:
        inst = driver[net]
        master = components[inst][0]
        if master == "sg13g2_slgcp_1":
            return inst, passed
        outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
        if len(inputs.get(inst, [])) != 1 or len(outputs) != 1:
            return None, passed
        net = inputs[inst][0]
        passed += 1
    return None, passed


spares = [name for name, (master, x, y) in components.items()
          if name.startswith("spare_") and master == "sg13g2_sdfrbpq_1"
          and components.get(driver.get(pins.get((name, "CLK"))), ("",))[0] == "sg13g2_tielo"]
leaves = {}
for (inst, pin), net in pins.items():
    if pin != "CLK" or net in upper or net in leaves or components[inst][0] == "sg13g2_slgcp_1":
        continue
    gate, passed = gate_above(net)
    if gate and passed:
        leaves[net] = (inst, gate)
if not spares or not leaves:
    sys.exit(f"{def_file}: no free spare flop, or no buffered leaf below a clock gate")


def distance(one, other):
    return abs(components[one][1] - components[other][1]) + abs(components[one][2] - components[other][2])


spare, net = min(((spare, net) for spare in spares for net in leaves), key=lambda pair: distance(pair[0], leaves[pair[1]][0]))
with open(out_file, "w") as out:
    out.write(f"connect {spare}/CLK {net.replace(chr(92), '')} gate none\n")
