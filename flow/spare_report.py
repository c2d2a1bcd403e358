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
    """The spare_groups setting of a settings file, following the files that it sources: the
    last setting read stands, as in the layout tool."""
    def last_setting(name):
        found = None
        for line in read_text(name).splitlines():
            included = re.match(r"\s*source\s+(flow/\S+)", line)
            if included:
                found = last_setting(included.group(1)) or found
            match = re.match(r"\s*set\s+spare_groups\s+(\d+)", line)
            if match:
                found = int(match.group(1))
        return found

    planned = last_setting(path)
    if planned is None:
        raise InputError(f"{path}: no spare_groups setting")
    return planned


def read_list(path):
    named = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "connect" and len(words) >= 3 or words[0] == "disconnect" and len(words) == 2:
            pins = [words[1]]
            instances = []
        elif words[0] == "insert" and len(words) == 4 and words[2] == "before":
            pins = [words[3]]
            instances = [words[1]]
        else:
            raise InputError(f"{path} line {number}: not a connect, disconnect or insert line")
        for pin in pins:
            if "/" not in pin:
                raise InputError(f"{path} line {number}: {pin} is not INSTANCE/PIN")
            instances.append(pin.rsplit("/", 1)[0])
        for instance in map(unescape, instances):
            if SPARE.match(instance):
                named.setdefault(instance, []).append(number)
    return named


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


def check_level(level, layout_path, settings_path, cells, register_masters, list_path=None):
    planned = read_planned(settings_path)
    placed, connections, net_of = read_def(layout_path, cells)
    named = read_list(list_path) if list_path else None
    faults = []
    notes = []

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

    # spares in use, ties and open outputs
    free_flops = []
    tied_inputs = {}
    used = {}
    free = {}
    for group, members in sorted(groups.items()):
        own_ties = {members[role] for role in members if role.startswith("tie")}
        tied_inputs[group] = 0
        free[group] = []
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
            driven = {}
            for pin in sorted(cells[master]["outputs"]):
                net = net_of.get((name, pin))
                loads = [f"{inst}/{other}" for inst, other in connections.get(net, []) if (inst, other) != (name, pin)]
                if loads:
                    driven[pin] = (net, loads)
            if driven:
                used[name] = (group, role, master, driven)

            # A spare in use keeps the inputs that its change left on the ties, such as a mux
            # input that stays low, so only an unused spare must have every input tied.
            tied = True
            for pin in sorted(cells[master]["inputs"]):
                net = net_of.get((name, pin))
                drivers = {inst for inst, other in connections.get(net, [])
                           if inst in own_ties and other == TIES[placed[inst]["master"]]}
                if net is None:
                    faults.append(f"input {name}/{pin} is unconnected")
                    tied = False
                elif not drivers:
                    if not driven or named is None:
                        faults.append(f"input {name}/{pin} is on net {net}, not on a tie cell of its group")
                    tied = False
                else:
                    tied_inputs[group] += 1

            if named is None:
                for pin, (net, loads) in driven.items():
                    faults.append(f"output {name}/{pin} drives {', '.join(loads[:3])}")
            elif driven and name not in named:
                pin, (net, loads) = next(iter(driven.items()))
                faults.append(f"{name} is in use ({pin} drives {', '.join(loads[:3])}), "
                              f"and {list_path} does not name it")
            if driven or not tied:
                continue
            free[group].append(role)
            if master in register_masters and placed[name]["centre"]:
                free_flops.append((placed[name]["centre"], group))

    # names in the list
    if named is not None:
        for name, numbers in sorted(named.items()):
            if name in used:
                continue
            state = "not in use" if name in placed else "no cell of this layout"
            where = ", ".join(str(number) for number in numbers)
            faults.append(f"{list_path} names {name} (line{'s' if len(numbers) > 1 else ''} {where}), "
                          f"which is {state}")

    # reach of the free flops
    registers = [(name, component["centre"]) for name, component in placed.items()
                 if component["master"] in register_masters and (not SPARE.match(name) or name in used)
                 and component["centre"]]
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
            reach = (f"register {farthest[1]} is {farthest[0]:.1f} um from the nearest free spare flop "
                     f"({farthest[2]}), over {REACH:.0f} um")
            # The reach is a rule of the base layers. Every change uses up flops that the base
            # layers can not give back, so on a changed layout it is reported and not judged.
            if named is None:
                faults.append(reach)
            else:
                notes.append(f"{reach}, which is reported and not judged on a layout changed by {list_path}")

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
             f"group holds {contents}. Distances are straight lines between cell centres."]
    if named is None:
        lines += ["No connection list is given, so every spare must be free.", ""]
    else:
        lines += [f"The layout is changed by the connection list ``{list_path}``. A spare is in use when "
                  f"its output drives a pin, and a spare flop in use counts as a register.", ""]
    body = []
    for group, members in sorted(groups.items()):
        points = [placed[name]["centre"] for name in members.values() if placed[name]["centre"]]
        x = sum(point[0] for point in points) / len(points) if points else 0.0
        y = sum(point[1] for point in points) / len(points) if points else 0.0
        flops = sum(1 for _, owner in free_flops if owner == group)
        served = nearest_group.get(group, [])
        body.append([group, f"{x:.1f}", f"{y:.1f}", len(members),
                     sum(1 for role in members if role.startswith("tie")),
                     sum(1 for name in members.values() if name in used), tied_inputs[group], flops,
                     len(served), f"{max(served):.1f}" if served else "-"])
    lines += simple_table(["group", "x (um)", "y (um)", "cells", "tie cells", "in use", "tied inputs",
                           "free flops", "registers nearest", "farthest (um)"], body)

    # spares in use and what their groups keep
    if used:
        body = []
        for name, (group, role, master, driven) in sorted(used.items()):
            net, loads = next(iter(driven.values()))
            numbers = ", ".join(str(number) for number in named.get(name, [])) if named is not None else "-"
            body.append([name, group, master, net, len(loads), numbers or "-"])
        lines += ["Spares in use:", ""]
        lines += simple_table(["cell", "group", "master", "output net", "loads", "list lines"], body, left=4)
        body = []
        for group in sorted({group for group, _, _, _ in used.values()}):
            roles = sorted(role for name, (owner, role, _, _) in used.items() if owner == group)
            body.append([group, " ".join(roles), " ".join(free[group]) or "none"])
        lines += ["Groups with a spare in use, and what each has left free:", ""]
        lines += simple_table(["group", "in use", "left free"], body, left=3)

    lines += simple_table(["figure", "value"], left=2, body=[
        ["groups, planned and found", f"{planned}, {len(groups)}"],
        ["spare cells", f"{len(spares):,}"],
        ["spare cells in use", f"{len(used):,}"],
        ["cells other than spares", f"{others:,}"],
        ["share of spares in all cells", f"{share:.2f}%"],
        ["registers", f"{len(registers):,}"],
        ["farthest register from a free spare flop",
         f"{farthest[0]:.1f} um, {farthest[1]} ({farthest[2]})" if farthest[1] else "-"],
    ])
    lines += [f"{note[0].upper()}{note[1:]}.\n" for note in notes]
    summary = (f"{level}: {len(groups)} groups, {len(spares)} spare cells, {len(used)} in use, {others:,} other cells, "
               f"{share:.2f}% spares, farthest register {farthest[0]:.1f} um")
    summary += "".join(f"\n{level}: in use {name} ({master}, {group})"
                       for name, (group, _, master, _) in sorted(used.items()))
    summary += "".join(f"\n{level}: left free in {group}: {' '.join(free[group]) or 'none'}"
                       for group in sorted({group for group, _, _, _ in used.values()}))
    return lines, faults, notes, summary


class ListAction(argparse.Action):
    def __call__(self, parser, namespace, value, option_string=None):
        if not namespace.level:
            parser.error("--eco must follow the --level whose layout the list changed")
        namespace.eco[len(namespace.level) - 1] = value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SETTINGS"))
    parser.add_argument("--eco", action=ListAction, metavar="LIST", help="connection list of the level before it")
    parser.add_argument("--out")
    parser.set_defaults(eco={})
    args = parser.parse_args()

    lines = ["Spare cells", "===========", ""]
    failed = []
    noted = []
    try:
        cells = read_lef(args.lef)
        register_masters = read_registers(args.liberty)
        for index, (level, layout, settings) in enumerate(args.level):
            text, faults, notes, summary = check_level(level, layout, settings, cells, register_masters,
                                                       args.eco.get(index))
            lines += text
            print(summary)
            failed += [f"{level}: {fault}" for fault in faults]
            noted += [f"{level}: {note}" for note in notes]
    except InputError as error:
        print(f"spare-report: FAIL  {error}")
        return 1

    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    for note in noted:
        print(f"spare-report: NOTE  {note}")
    for fault in failed:
        print(f"spare-report: FAIL  {fault}")
    if failed:
        return 1
    print("spare-report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
