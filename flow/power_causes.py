#!/usr/bin/env python3
"""Workload power by cause: unit and group, against an earlier release, and idle clocking.

Groups split sign-off's per-instance power finer than its own four: the clock network into tree
buffers and clock gates, registers into the internal power of their clock pins and the rest
(data), the other cells into logic and the buffers that repair and ports added, and SRAMs. The
register split comes from flow/power_split.tcl. Register banks get the share of their clock's
edges that reach them and the share on which they load a new value, from a simulation of the
workload's run.
"""
import argparse
import collections
import csv
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import breakdown  # noqa: E402
from breakdown import InputError  # noqa: E402

GROUPS = ["tree buffers", "clock gates", "register clock pins", "register data", "logic",
          "repair and port buffers", "SRAMs"]
REPAIR = re.compile(r"(input|output|hold|rebuffer|split|clone|remap|fanout|load_slew|max_cap|max_length|wire)\d+$")
GATE = re.compile(r"sg13g2_s?lgcp")
TOLERANCE = 1e-6


def read_table(path):
    try:
        with open(path) as file:
            return list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in breakdown.read_text(path).splitlines():
        if not line.startswith("set "):
            continue
        match = line_pattern.match(line)
        if not match:
            raise InputError(f"{path}: unread line {line[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def split_bank(name):
    """register instance -> (bank, bit)"""
    base = re.sub(r"\$.*$", "", name)
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    if match:
        return match.group(1), int(match.group(2))
    return base, None


class Level:
    """one level's layout, sign-off tables and register split"""

    def __init__(self, design, layout_def, floorplan_def, signoff, split, cells, sequential):
        self.design = design
        self.cells = cells
        self.components = breakdown.read_components(layout_def)
        self.nets, clock_nets = breakdown.read_nets(layout_def)
        synthesis = breakdown.read_components(floorplan_def)
        power = breakdown.read_power(pathlib.Path(signoff) / "power" / "instances.tsv")
        figures = breakdown.read_figures(pathlib.Path(signoff) / "report.json")
        self.power_mw = figures["power_mw"]
        self.activity = read_activity(pathlib.Path(signoff) / "activity" / "activity.tcl")
        self.registers = {row["instance"]: row for row in read_table(pathlib.Path(split) / "registers.tsv")}
        self.clock_loads = {row["net"]: row for row in read_table(pathlib.Path(split) / "clock_nets.tsv")}

        missing = sorted(set(self.components) ^ set(power))
        if missing:
            raise InputError(f"{design}: the power table and the layout differ in {len(missing)} instances ({missing[:3]})")
        output_pins = {master: cell["outputs"] for master, cell in cells.items()}
        input_pins = {master: cell["inputs"] for master, cell in cells.items()}
        self.outputs = {}
        self.inputs = collections.defaultdict(list)
        self.driver = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                elif pin in output_pins.get(self.components.get(inst), set()):
                    self.outputs.setdefault(inst, []).append(net)
                    self.driver[net] = (inst, pin)
                elif pin in input_pins.get(self.components.get(inst), set()):
                    self.inputs[inst].append((pin, net))

        # the clock carried on through every cell but registers, as the timer does
        self.clock_nets = set(clock_nets)
        passing = [inst for inst, master in self.components.items()
                   if master in cells and (master not in sequential or GATE.match(master))]
        while True:
            reached = {net for inst in passing if any(net in self.clock_nets for _, net in self.inputs.get(inst, []))
                       for net in self.outputs.get(inst, [])} - self.clock_nets
            if not reached:
                break
            self.clock_nets |= reached

        units = breakdown.LEVELS[design]["units"]
        self.unit = breakdown.assign_units(list(self.components), synthesis, units, self.nets, output_pins,
                                           self.components)
        self.order = units + ["the rest"]

        self.table = collections.defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
        for name, (master, values) in power.items():
            total = values["total_w"] * 1e3
            if master == breakdown.PARTITION:
                if total:
                    raise InputError(f"{name}: the partition has power of its own in the top's table")
                continue
            group = breakdown.power_group(name, master, self.outputs, self.clock_nets, cells, sequential)
            row = self.table[self.unit[name]]
            if group == "SRAMs":
                row["SRAMs"] += total
            elif group == "clock network":
                row["clock gates" if GATE.match(master) else "tree buffers"] += total
            elif group == "registers":
                if name not in self.registers:
                    raise InputError(f"{design}: register {name} is not in the register split")
                split_row = self.registers[name]
                if abs(float(split_row["total_w"]) * 1e3 - total) > TOLERANCE * max(1.0, total):
                    raise InputError(f"{design}: register {name} has {float(split_row['total_w']) * 1e3:.6f} mW in the"
                                     f" split against {total:.6f} mW in sign-off's table")
                clock = float(split_row["clock_internal_w"]) * 1e3
                row["register clock pins"] += clock
                row["register data"] += total - clock
            elif REPAIR.match(name.rsplit("/", 1)[-1]):
                row["repair and port buffers"] += total
            else:
                row["logic"] += total
        extra = set(self.table) - set(self.order)
        if extra:
            raise InputError(f"{design}: units outside the table {sorted(extra)}")
        whole = sum(sum(row.values()) for row in self.table.values())
        if abs(whole - self.own_power()) > 1e-6:
            raise InputError(f"{design}: groups add up to {whole:.4f} mW")

    def own_power(self):
        return sum(sum(row.values()) for row in self.table.values())

    def totals(self):
        sums = dict.fromkeys(GROUPS, 0.0)
        for row in self.table.values():
            for group in GROUPS:
                sums[group] += row[group]
        return sums

    # the root of a register's clock: a port, or the output of a cell outside the clock network
    def clock_root(self, inst):
        gates = []
        pin = self.registers[inst]["clock_pin"].rsplit("/", 1)[-1]
        net = next((n for p, n in self.inputs.get(inst, []) if p == pin), None)
        if net is None:
            raise InputError(f"{self.design}: register {inst} has no net on its clock pin {pin}")
        for _ in range(64):
            driver, driver_pin = self.driver.get(net, (None, None))
            if driver is None:
                raise InputError(f"{self.design}: clock net {net} has no driver")
            if driver == "PIN" or net not in self.clock_nets or self.components[driver] not in self.cells:
                return net, gates
            master = self.components[driver]
            if GATE.match(master):
                gates.append(driver)
            clocked = [n for _, n in self.inputs.get(driver, []) if n in self.clock_nets]
            if not clocked:
                return net, gates
            net = clocked[0]
        raise InputError(f"{self.design}: clock of {inst} has no root within 64 cells")

    def net_rate(self, net):
        """rising edges a second on a net, from the activity of its driver's pin"""
        driver, pin = self.driver[net]
        key = pin if driver == "PIN" else f"{driver}/{pin}"
        key = key.replace("/", ".")
        if key not in self.activity:
            raise InputError(f"{self.design}: no activity for {key}")
        return self.activity[key][0] / 2


class Vcd:
    """changes of chosen variables in a value change dump"""

    def __init__(self, path):
        self.path = path
        self.vars = {}
        scope = []
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    name = words[4]
                    self.vars.setdefault(".".join(scope + [name]), (words[3], int(words[2])))
                elif words[0] == "$enddefinitions":
                    break
        if not self.vars:
            raise InputError(f"{path}: no variables")

    def changes(self, names):
        """timestamps at which each variable changed value, X and Z settling left out"""
        codes = {}
        for name in names:
            codes.setdefault(self.vars[name][0], []).append(name)
        value = {}
        times = collections.defaultdict(set)
        now = 0
        end = 0
        started = False
        with open(self.path) as file:
            for line in file:
                if not started:
                    started = line.startswith("$enddefinitions")
                    continue
                head = line[0]
                if head == "#":
                    now = int(line[1:])
                    end = now
                    continue
                if head in "bBrR":
                    text, code = line[1:].split()
                elif head in "01xXzZ":
                    text, code = head, line[1:].strip()
                else:
                    continue
                if code not in codes:
                    continue
                old = value.get(code)
                value[code] = text
                if old is not None and old != text and not re.search(r"[xXzZ]", old + text):
                    for name in codes[code]:
                        times[name].add(now)
        return times, end


def vcd_name(scope, bank):
    parts = [part for part in re.split(r"[/.]", bank) if part]
    return ".".join([scope] + parts)


def bank_table(level, vcd, scope, units, seconds, changes):
    banks = collections.defaultdict(list)
    for name in level.registers:
        if level.unit.get(name) in units and not name.rsplit("/", 1)[-1].startswith(("spare_", "scan_lockup_")):
            banks[split_bank(name)[0]].append(name)
    rows = []
    for bank, members in banks.items():
        root, gates = level.clock_root(members[0])
        root_rate = level.net_rate(root)
        reaching = sum(level.activity[level.registers[m]["clock_pin"].replace("/", ".")][0] / 2 for m in members) / len(members)
        variable = vcd_name(scope, bank)
        if variable not in vcd.vars:
            bit = split_bank(members[0])[1]
            element = f"{variable}[{bit}]" if bit is not None else variable
            candidates = [f"{vcd_name(scope, split_bank(m)[0])}[{split_bank(m)[1]}]" for m in members]
            if not all(c in vcd.vars for c in candidates):
                raise InputError(f"{level.design}: bank {bank} is not in the simulation (tried {variable}, {element})")
            loads = set().union(*(changes[c] for c in candidates))
        else:
            loads = changes[variable]
        power = sum(float(level.registers[m]["total_w"]) for m in members) * 1e3
        clock = sum(float(level.registers[m]["clock_internal_w"]) for m in members) * 1e3
        rows.append({
            "unit": level.unit[members[0]], "bank": bank, "bits": len(members), "root": root,
            "gated": ",".join(g.rsplit("/", 1)[-1] for g in gates) or "-",
            "root_mhz": root_rate / 1e6, "reach": reaching / root_rate,
            "load": len(loads) / seconds / root_rate, "power": power, "clock": clock})
    return rows


def needed_variables(level, vcd, scope, units):
    names = set()
    for name in level.registers:
        if level.unit.get(name) not in units:
            continue
        bank, bit = split_bank(name)
        variable = vcd_name(scope, bank)
        if variable in vcd.vars:
            names.add(variable)
        elif bit is not None and f"{variable}[{bit}]" in vcd.vars:
            names.add(f"{variable}[{bit}]")
    return names


def breakdown_partitions(level):
    count = sum(1 for master in level.components.values() if master == breakdown.PARTITION)
    if not count:
        raise InputError(f"{level.design}: no partitions in the top's layout")
    return count


def fmt(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--level", action="append", nargs=6, required=True,
                        metavar=("RELEASE", "DESIGN", "LAYOUT_DEF", "FLOORPLAN_DEF", "SIGNOFF", "SPLIT"))
    parser.add_argument("--scale", type=float, default=1.0, help="clock ratio applied to the earlier release")
    parser.add_argument("--vcd")
    parser.add_argument("--scope", action="append", nargs=2, default=[], metavar=("DESIGN", "SCOPE"))
    parser.add_argument("--units", type=int, default=2, help="largest units of each level whose banks are listed")
    parser.add_argument("--top-own", action="append", default=[], metavar="RELEASE",
                        help="a release whose top run read no partition report, so that its figure is the top's own")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    try:
        cells = breakdown.read_lef(args.lef)
        sequential = breakdown.read_sequential(args.liberty)
        levels = {}
        for release, design, layout_def, floorplan_def, signoff, split in args.level:
            levels[(release, design)] = Level(design, layout_def, floorplan_def, signoff, split, cells, sequential)
        releases = list(dict.fromkeys(release for release, _ in levels))
        new = releases[-1]
        old = releases[0] if len(releases) > 1 else None

        # block totals
        block = {}
        for release in releases:
            partition = levels[(release, breakdown.PARTITION)]
            top = next(level for (r, d), level in levels.items() if r == release and d != breakdown.PARTITION)
            count = breakdown_partitions(top)
            block[release] = (partition, top, count)

        def group_rows(release, scale):
            partition, top, count = block[release]
            rows = {}
            for group in GROUPS:
                p = partition.totals()[group] * scale
                t = top.totals()[group] * scale
                rows[group] = (p, t, count * p + t)
            return rows

        header = ["group"]
        columns = []
        if old:
            header += [f"partition {old} x{args.scale:.4f}", f"partition {new}", f"top's own {old} x{args.scale:.4f}",
                       f"top's own {new}", f"block {old} x{args.scale:.4f}", f"block {new}", "block change"]
            old_rows = group_rows(old, args.scale)
        else:
            header += [f"partition {new}", f"top's own {new}", f"block {new}"]
        new_rows = group_rows(new, 1.0)
        body = []
        sums_old = [0.0, 0.0, 0.0]
        sums_new = [0.0, 0.0, 0.0]
        for group in GROUPS:
            n = new_rows[group]
            sums_new = [a + b for a, b in zip(sums_new, n)]
            if old:
                o = old_rows[group]
                sums_old = [a + b for a, b in zip(sums_old, o)]
                body.append([group, fmt(o[0]), fmt(n[0]), fmt(o[1]), fmt(n[1]), fmt(o[2]), fmt(n[2]), f"{n[2] - o[2]:+.3f}"])
            else:
                body.append([group, fmt(n[0]), fmt(n[1]), fmt(n[2])])
        if old:
            body.append(["total", fmt(sums_old[0]), fmt(sums_new[0]), fmt(sums_old[1]), fmt(sums_new[1]),
                         fmt(sums_old[2]), fmt(sums_new[2]), f"{sums_new[2] - sums_old[2]:+.3f}"])
        else:
            body.append(["total", fmt(sums_new[0]), fmt(sums_new[1]), fmt(sums_new[2])])
        partition, top, count = block[new]
        lines.append(f"Workload power by group, mW (block = {count} partitions and the top's own cells; leakage in each group)")
        lines += breakdown.simple_table(header, body, left=1)
        for release in releases:
            partition, top, count = block[release]
            whole = count * partition.own_power() + top.own_power()
            if abs(whole - top.power_mw) <= 1e-3:
                agreement = "equal to sign-off's figure of the top"
            elif release in args.top_own and abs(top.own_power() - top.power_mw) <= 1e-3:
                agreement = "the top's figure holds its own cells alone, as its run read no partition report"
            else:
                raise InputError(f"{release}: groups give {whole:.3f} mW for the block, sign-off {top.power_mw:.3f}")
            lines.append(f"{release}: partition {partition.own_power():.3f} mW, top's own {top.own_power():.3f} mW,"
                         f" block {whole:.3f} mW, {agreement}")

        # by unit
        for (release, design), level in levels.items():
            if release != new:
                continue
            other = levels.get((old, design)) if old else None
            lines.append("")
            lines.append(f"{design} {new}: power by unit and group, mW" + (f" (change against {old} x{args.scale:.4f})" if other else ""))
            body = []
            for unit in level.order:
                row = level.table.get(unit, dict.fromkeys(GROUPS, 0.0))
                cells_text = [fmt(row[g]) for g in GROUPS]
                total = sum(row.values())
                if other:
                    before = sum(other.table.get(unit, dict.fromkeys(GROUPS, 0.0)).values()) * args.scale
                    body.append([unit] + cells_text + [fmt(total), f"{total - before:+.3f}"])
                else:
                    body.append([unit] + cells_text + [fmt(total)])
            lines += breakdown.simple_table(["unit"] + GROUPS + ["total"] + (["change"] if other else []), body, left=1)

        # tree loads
        for (release, design), level in levels.items():
            pin = sum(float(row["pin_pf"]) for row in level.clock_loads.values())
            wire = sum(float(row["wire_pf"]) for row in level.clock_loads.values())
            lines.append(f"{design} {release}: clock nets {len(level.clock_loads)}, pin load {pin:.3f} pF, wire load {wire:.3f} pF")

        # banks
        if args.vcd:
            vcd = Vcd(args.vcd)
            scopes = dict(args.scope)
            for (release, design), level in levels.items():
                if release != new:
                    continue
                if design not in scopes:
                    raise InputError(f"no simulation scope for {design}")
                ranked = sorted(level.table, key=lambda u: -sum(level.table[u].values()))
                units = [u for u in ranked if u != "the rest"][:args.units]
                names = needed_variables(level, vcd, scopes[design], units)
                changes, end = vcd.changes(names)
                seconds = end * 1e-12
                rows = bank_table(level, vcd, scopes[design], units, seconds, changes)
                rows.sort(key=lambda r: (units.index(r["unit"]), -r["power"]))
                lines.append("")
                lines.append(f"{design} {new}: register banks of {', '.join(units)}; edges of the root clock that reach"
                             f" the bank and on which it loads a new value, {end / 1e6:.1f} us of the workload")
                body = [[r["unit"], r["bank"].split("/", 1)[-1], str(r["bits"]), r["root"], r["gated"],
                         f"{r['root_mhz']:.1f}", f"{100 * r['reach']:.1f}", f"{100 * r['load']:.1f}",
                         f"{1000 * r['power']:.1f}", f"{1000 * r['clock']:.1f}"] for r in rows]
                lines += breakdown.simple_table(["unit", "bank", "bits", "clock root", "gate", "MHz", "reach %",
                                                 "load %", "uW", "clock pin uW"], body, left=5)
    except InputError as error:
        print("\n".join(lines))
        print(f"power-causes: FAIL  {error}")
        return 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(text)
    print("power-causes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
