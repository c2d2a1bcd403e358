#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re
import sys

GROUP = {
    "flop0": "sg13g2_sdfrbpq_1",
    "flop1": "sg13g2_sdfrbpq_1",
    "mux": "sg13g2_mux2_1",
    "xor": "sg13g2_xor2_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1",
    "inv": "sg13g2_inv_1",
    "buf": "sg13g2_buf_2",
    "delay": "sg13g2_dlygate4sd3_1",
    "tie0": "sg13g2_tielo",
    "tie1": "sg13g2_tielo",
    "tie2": "sg13g2_tielo",
    "tie3": "sg13g2_tielo",
}
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_FANOUT = 8
REACH = 100.0
FILLER = re.compile(r"sg13g2_(fill|decap)")
SPARE = re.compile(r"(spare_g(\d+))_(\w+)$")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


def read_lef(path):
    cells = {}
    name = pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": (0.0, 0.0), "inputs": set(), "outputs": set()}
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            if words[1] == "INPUT":
                cells[name]["inputs"].add(pin)
            elif words[1].startswith("OUTPUT"):
                cells[name]["outputs"].add(pin)
        elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
            cells[name]["inputs"].discard(pin)
            cells[name]["outputs"].discard(pin)
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


# flops and latches; a clock gate is a statetable and no register
def read_registers(path):
    registers = set()
    cell = None
    for line in read_text(path).splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*(ff|ff_bank|latch|latch_bank)\s*\(", line):
            registers.add(cell)
    if not registers:
        raise InputError(f"{path}: no flops or latches")
    return registers


def read_planned(path):
    match = re.search(r"^\s*set\s+spare_groups\s+(\d+)", read_text(path), re.M)
    if not match:
        raise InputError(f"{path}: no spare_groups setting")
    return int(match.group(1))


def read_def(path, cells):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        raise InputError(f"{path}: not a complete DEF")
    units = float(units.group(1))

    placed = {}
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = unescape(match.group(1)), match.group(2)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        centre = None
        if place and master in cells:
            width, height = cells[master]["size"]
            if place.group(3) in ("W", "E", "FW", "FE"):
                width, height = height, width
            centre = (float(place.group(1)) / units + width / 2, float(place.group(2)) / units + height / 2)
        placed[name] = {"master": master, "centre": centre}

    connections = {}
    net_of = {}
    for entry in nets.group(1).split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        net = unescape(match.group(1))
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        connections[net] = pins
        for pin in pins:
            net_of[pin] = net
    return placed, connections, net_of


def simple_table(header, body, left=1):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if column < left else str(value).rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule, ""]


def check_level(level, layout_path, settings_path, cells, register_masters):
    planned = read_planned(settings_path)
    placed, connections, net_of = read_def(layout_path, cells)
    faults = []

    # the groups as found
    groups = {}
    for name, component in placed.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(3)] = name
    names = [f"spare_g{index:02d}" for index in range(planned)]
    for group in names:
        if group not in groups:
            faults.append(f"group {group} is missing ({planned} planned in {settings_path})")
            continue
        for role, master in GROUP.items():
            name = f"{group}_{role}"
            if name not in placed:
                faults.append(f"{name} ({master}) is missing from its group")
            elif placed[name]["master"] != master:
                faults.append(f"{name} is {placed[name]['master']}, not {master}")
    for group in sorted(set(groups) - set(names)):
        faults.append(f"group {group} is not among the {planned} planned in {settings_path}")

    # ties and open outputs
    free_flops = []
    tied_inputs = {}
    for group, members in sorted(groups.items()):
        own_ties = {members[role] for role in members if role.startswith("tie")}
        tied_inputs[group] = 0
        for role, name in sorted(members.items()):
            master = placed[name]["master"]
            if master in TIES:
                net = net_of.get((name, TIES[master]))
                loads = [(inst, pin) for inst, pin in connections.get(net, []) if inst != name]
                outside = [f"{inst}/{pin}" for inst, pin in loads if not inst.startswith(group + "_")]
                if outside:
                    faults.append(f"tie cell {name} drives {', '.join(outside[:3])} outside its group")
                if len(loads) > TIE_FANOUT:
                    faults.append(f"tie cell {name} holds {len(loads)} pins, over {TIE_FANOUT}")
                continue
            if master not in cells:
                continue
            tied = True
            for pin in sorted(cells[master]["inputs"]):
                net = net_of.get((name, pin))
                drivers = {inst for inst, other in connections.get(net, [])
                           if inst in own_ties and other == TIES[placed[inst]["master"]]}
                if net is None:
                    faults.append(f"input {name}/{pin} is unconnected")
                    tied = False
                elif not drivers:
                    faults.append(f"input {name}/{pin} is on net {net}, not on a tie cell of its group")
                    tied = False
                else:
                    tied_inputs[group] += 1
            for pin in sorted(cells[master]["outputs"]):
                net = net_of.get((name, pin))
                loads = [f"{inst}/{other}" for inst, other in connections.get(net, []) if (inst, other) != (name, pin)]
                if loads:
                    faults.append(f"output {name}/{pin} drives {', '.join(loads[:3])}")
            if master in register_masters and tied and placed[name]["centre"]:
                free_flops.append((placed[name]["centre"], group))

    # reach of the free flops
    registers = [(name, component["centre"]) for name, component in placed.items()
                 if component["master"] in register_masters and not SPARE.match(name) and component["centre"]]
    nearest_group = {}
    farthest = (0.0, None, None)
    if not free_flops:
        faults.append("no free spare flop")
    else:
        for name, centre in registers:
            distance, group = min((math.dist(centre, flop), group) for flop, group in free_flops)
            nearest_group.setdefault(group, []).append(distance)
            if distance > farthest[0]:
                farthest = (distance, name, group)
        if farthest[0] > REACH:
            faults.append(f"register {farthest[1]} is {farthest[0]:.1f} um from the nearest free spare flop "
                          f"({farthest[2]}), over {REACH:.0f} um")

    # figures
    counted = [name for name, component in placed.items()
               if component["master"] in cells and not FILLER.match(component["master"])]
    spares = [name for name in counted if SPARE.match(name)]
    others = len(counted) - len(spares)
    share = 100.0 * len(spares) / len(counted) if counted else 0.0

    contents = ", ".join(f"{count} {master}" if count > 1 else master
                         for master, count in collections.Counter(GROUP.values()).items())
    lines = [level, "-" * len(level), "",
             f"Read from ``{layout_path}``, with {planned} groups planned in ``{settings_path}``. A complete "
             f"group holds {contents}. Distances are straight lines between cell centres.", ""]
    body = []
    for group, members in sorted(groups.items()):
        points = [placed[name]["centre"] for name in members.values() if placed[name]["centre"]]
        x = sum(point[0] for point in points) / len(points) if points else 0.0
        y = sum(point[1] for point in points) / len(points) if points else 0.0
        flops = sum(1 for _, owner in free_flops if owner == group)
        served = nearest_group.get(group, [])
        body.append([group, f"{x:.1f}", f"{y:.1f}", len(members),
                     sum(1 for role in members if role.startswith("tie")), tied_inputs[group], flops,
                     len(served), f"{max(served):.1f}" if served else "-"])
    lines += simple_table(["group", "x (um)", "y (um)", "cells", "tie cells", "tied inputs", "free flops",
                           "registers nearest", "farthest (um)"], body)
    lines += simple_table(["figure", "value"], left=2, body=[
        ["groups, planned and found", f"{planned}, {len(groups)}"],
        ["spare cells", f"{len(spares):,}"],
        ["cells other than spares", f"{others:,}"],
        ["share of spares in all cells", f"{share:.2f}%"],
        ["registers", f"{len(registers):,}"],
        ["farthest register from a free spare flop",
         f"{farthest[0]:.1f} um, {farthest[1]} ({farthest[2]})" if farthest[1] else "-"],
    ])
    summary = (f"{level}: {len(groups)} groups, {len(spares)} spare cells, {others:,} other cells, {share:.2f}% spares, "
               f"farthest register {farthest[0]:.1f} um")
    return lines, faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SETTINGS"))
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = ["Spare cells", "===========", ""]
    failed = []
    try:
        cells = read_lef(args.lef)
        register_masters = read_registers(args.liberty)
        for level, layout, settings in args.level:
            text, faults, summary = check_level(level, layout, settings, cells, register_masters)
            lines += text
            print(summary)
            failed += [f"{level}: {fault}" for fault in faults]
    except InputError as error:
        print(f"spare-report: FAIL  {error}")
        return 1

    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    for fault in failed:
        print(f"spare-report: FAIL  {fault}")
    if failed:
        return 1
    print("spare-report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
