#!/usr/bin/env python3
import argparse
import collections
import json
import math
import pathlib
import re
import sys

# layout checkpoints in flow order, each with the stage that its cells are reported under
LEVELS = {
    "mrc_chan": {
        "checkpoints": [("scan", "scan"), ("pdn", "power grid"), ("place", "placement"),
                        ("cts", "clock tree"), ("final", "routing")],
        "global_placement": "place",
        "electrical_rebuffer": None,
        "shift_hold": None,
        "units": ["u_correlator", "u_delay_buffer", "u_marker_stats", "u_weighting"],
    },
    "oronsay_mrc": {
        "checkpoints": [("scan", "scan"), ("pdn", "power grid"), ("place_global", "placement"),
                        ("place_repair", "placement"), ("place", "placement"), ("cts", "clock tree"),
                        ("route", "routing"), ("final", "shift hold")],
        "global_placement": "place_global",
        "electrical_rebuffer": "place_repair",
        "shift_hold": "final",
        "units": ["u_align", "u_weight", "u_combiner", "u_outbuf", "u_ahb", "u_clkgen"],
    },
}
PARTITION = "mrc_chan"

ELECTRICAL = ("fanout", "load_slew", "max_cap", "max_length", "wire")
SETUP = ("rebuffer", "split", "clone", "remap")
TRUNK = re.compile(r"(clk_smp|clk_half|clk_qtr|hclk)_(pin|strip|centre|west|east|match|bypass|root)")
FILLER = re.compile(r"sg13g2_(fill|decap)")
SRAM = re.compile(r"RM_")
POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock network", "registers", "combinational", "SRAMs"]
SIGNOFF_FIGURES = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                   "combinational": "combinational_power_mw", "SRAMs": "macro_power_mw",
                   "leakage": "leakage_power_mw", "total": "power_mw"}
TOLERANCE = 0.01


class InputError(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


def is_macro(master):
    return bool(SRAM.match(master)) or master == PARTITION


# cell areas and pin directions
def read_lef(path):
    cells = {}
    name = None
    pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"area": None, "inputs": set(), "outputs": set()}
        elif name and words[0] == "SIZE":
            cells[name]["area"] = float(words[1]) * float(words[3])
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            cells[name]["outputs" if words[1].startswith("OUTPUT") else "inputs"].add(pin)
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


def read_sequential(path):
    sequential = set()
    cell = None
    for line in read_text(path).splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(", line):
            sequential.add(cell)
    if not sequential:
        raise InputError(f"{path}: no sequential cells")
    return sequential


def read_components(path):
    components = {}
    inside = False
    statement = ""
    for line in read_text(path).splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END COMPONENTS"):
            return components
        statement += line
        if statement.rstrip().endswith(";"):
            words = statement.split()
            components[unescape(words[1])] = words[2]
            statement = ""
    raise InputError(f"{path}: no complete COMPONENTS section")


# pins of every net, and the nets that the layout marks as clock
def read_nets(path):
    nets = {}
    clock_nets = set()
    inside = False
    name = None
    header = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in read_text(path).splitlines():
        if line.startswith("NETS"):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            return nets, clock_nets
        text = line.strip()
        if text.startswith("- "):
            name = unescape(text.split()[1])
            nets[name] = []
            header = True
            text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
        if name is None:
            continue
        if header:
            connections, plus, _ = text.partition("+")
            nets[name].extend((unescape(inst), pin) for inst, pin in pair.findall(connections))
            if plus:
                header = False
        if re.search(r"\+ USE CLOCK\b", text):
            clock_nets.add(name)
        if text.endswith(";"):
            header = False
    raise InputError(f"{path}: no complete NETS section")


def master_area(master, cells, where):
    if master not in cells or cells[master]["area"] is None:
        raise InputError(f"{where}: master {master} is not in the cell LEF")
    return cells[master]["area"]


# How each kind is recognized. The stage is the first checkpoint that holds the instance, and
# the names are those that the placer, the tree builder and the repair commands give:
#   fillers and decaps    master sg13g2_fill* or sg13g2_decap*, counted apart
#   spare cells           spare_*, their tie cells included
#   antenna diodes        partition_diode_* (placed ahead of routing at the top), ANTENNA_* (repair)
#                         and strict_diode_* (the top's last stage, at the strict deck's gates)
#   tie cells             master sg13g2_tielo or sg13g2_tiehi, whatever the name
#   port buffers          input* and output*
#   clock tree            clkbuf_* and clkload*, the top's own trunk (clk_smp_pin, CLOCK_strip,
#                         _centre, _west, _east, _foot, _delay, clk_smp_match, the bypass legs'
#                         CLOCK_bypass, hclk_root), the splits of tree nets over the fanout
#                         limit (clock_split_*), and
#                         any clock gate (sg13g2_lgcp*, sg13g2_slgcp*) added after synthesis
#   scan link delay       *_scan_delay*, the delay cells after the dividers' registers (release 1.0)
#   lockup latches        scan_lockup_* and the tie cells of their resets
#   placer's buffers      rebuffer* first seen after global placement
#   electrical repair     fanout*, load_slew*, max_cap*, max_length*, wire*, and rebuffer* first
#                         seen after the top's electrical repair
#   setup repair          rebuffer*, split*, clone*, remap* in later stages
#   hold repair           hold*, functional in the clock tree and routing stages, shift and
#                         capture in the top's shift hold stage
#   other                 anything else, listed by name prefix
def kind_of(name, master, checkpoint, level):
    leaf = name.rsplit("/", 1)[-1]
    if leaf.startswith("spare_"):
        return "spare cells"
    if leaf.startswith("ANTENNA_"):
        return "antenna diodes, repair"
    if leaf.startswith("partition_diode_"):
        return "antenna diodes, at the partitions"
    if leaf.startswith("strict_diode_"):
        return "antenna diodes, strict deck"
    if leaf.startswith("scan_lockup_"):
        return "lockup latches"
    if re.match(r"sg13g2_tie(lo|hi)$", master):
        return "tie cells"
    if re.match(r"input\d+$", leaf):
        return "port buffers, input"
    if re.match(r"output\d+$", leaf):
        return "port buffers, output"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gates"
    if re.match(r"clkbuf_|clkload\d|clock_split_\d", leaf) or TRUNK.match(leaf):
        return "clock tree buffers"
    if re.search(r"_scan_delay\d+$", leaf):
        return "scan link delay"
    if re.match(r"hold\d+$", leaf):
        if checkpoint == level["shift_hold"]:
            return "hold repair, shift and capture"
        return "hold repair, functional"
    for word in ELECTRICAL:
        if re.match(word + r"\d+$", leaf):
            return f"electrical repair, {word}"
    if re.match(r"rebuffer\d+$", leaf):
        if checkpoint == level["global_placement"]:
            return "timing-driven placer's buffers"
        if checkpoint == level["electrical_rebuffer"]:
            return "electrical repair, rebuffer"
    for word in SETUP:
        if re.match(word + r"\d+$", leaf):
            return f"setup repair, {word}"
    return "other"


def is_scan_swap(old, new):
    return new == old.replace("sg13g2_", "sg13g2_s", 1)


def cell_breakdown(design, build, cells):
    level = LEVELS[design]
    folder = pathlib.Path(build) / design
    synthesis = read_components(folder / "floorplan.def")
    report = read_text(folder / "synth.rpt")
    match = re.search(r"^cells (\d+)", report, re.M)
    if not match:
        raise InputError(f"{folder / 'synth.rpt'}: no cell count")
    if int(match.group(1)) != len(synthesis):
        raise InputError(f"{design}: the floorplan holds {len(synthesis)} instances, synthesis gave {match.group(1)}")

    # instances per checkpoint, macros left out
    views = [("floorplan", None, {n: m for n, m in synthesis.items() if not is_macro(m)})]
    for checkpoint, stage in level["checkpoints"]:
        components = read_components(folder / f"{checkpoint}.def")
        views.append((checkpoint, stage, {n: m for n, m in components.items() if not is_macro(m)}))
    final = views[-1][2]

    # Each instance is followed from the checkpoint where it appears to the one where it goes,
    # so that a name given again to a later cell counts as a new cell.
    rows = collections.OrderedDict()
    others = collections.Counter()

    def row(stage, kind):
        return rows.setdefault((stage, kind), {"cells": 0, "changed": 0, "area": 0.0, "removed": 0})

    alive = {name: (name, None, None, master) for name, master in views[0][2].items() if not FILLER.match(master)}
    changes = []
    for (_, _, before), (checkpoint, stage, after) in zip(views, views[1:]):
        for name, master in before.items():
            if name not in alive:
                continue
            if name not in after:
                identity, origin_stage, kind, first = alive.pop(name)
                if origin_stage is None:
                    entry = row(stage, "synthesis cells removed")
                    entry["cells"] -= 1
                    entry["area"] -= master_area(first, cells, name)
                else:
                    row(origin_stage, kind)["removed"] += 1
            elif after[name] != master:
                changes.append((alive[name][0], stage, name, master, after[name]))
        for name, master in after.items():
            if name in before or FILLER.match(master):
                continue
            kind = kind_of(name, master, checkpoint, level)
            if kind == "other":
                others[(stage, re.sub(r"[\W\d_]+$", "", name.rsplit("/", 1)[-1]) or name)] += 1
            alive[name] = ((checkpoint, name), stage, kind, master)

    for name, (identity, stage, kind, first) in alive.items():
        if stage is not None:
            entry = row(stage, kind)
            entry["cells"] += 1
            entry["area"] += master_area(first, cells, name)
    survivors = {identity for identity, _, _, _ in alive.values()}
    for identity, stage, name, old, new in changes:
        if identity in survivors:
            entry = row(stage, "scan flops swapped" if is_scan_swap(old, new) else "resized")
            entry["changed"] += 1
            entry["area"] += master_area(new, cells, name) - master_area(old, cells, name)

    fillers = [0, 0.0]
    for name, master in final.items():
        if FILLER.match(master):
            fillers[0] += 1
            fillers[1] += master_area(master, cells, name)

    start_cells = sum(1 for m in views[0][2].values() if not FILLER.match(m))
    start_area = sum(master_area(m, cells, n) for n, m in views[0][2].items() if not FILLER.match(m))
    end_cells = sum(1 for m in final.values() if not FILLER.match(m))
    end_area = sum(master_area(m, cells, n) for n, m in final.items() if not FILLER.match(m))
    added_cells = sum(entry["cells"] for entry in rows.values())
    added_area = sum(entry["area"] for entry in rows.values())
    if start_cells + added_cells != end_cells or abs(start_area + added_area - end_area) > 0.01:
        raise InputError(f"{design}: the stages do not add up to the final layout")

    order = [stage for _, stage in level["checkpoints"]]
    table = []
    for stage in dict.fromkeys(order):
        for (row_stage, kind), entry in sorted(rows.items(), key=lambda item: kind_order(item[0][1])):
            if row_stage != stage:
                continue
            added = f"{entry['cells']:,}" if entry["cells"] or not entry["changed"] else ""
            changed = f"{entry['changed']:,}" if entry["changed"] else ""
            removed = f"{entry['removed']:,}" if entry["removed"] else ""
            table.append([stage, kind, added, changed, f"{entry['area']:,.0f}", removed])
    table.append(["total", "after synthesis", f"{added_cells:,}", "", f"{added_area:,.0f}", ""])

    spares = sum(entry["cells"] for (_, kind), entry in rows.items() if kind == "spare cells")
    lines = [f"{design}: synthesis {start_cells:,} cells ({start_area:,.0f} um2), "
             f"layout {end_cells:,} cells ({end_area:,.0f} um2), of which {spares:,} spare cells and "
             f"{end_cells - spares:,} others, fillers and decaps {fillers[0]:,} "
             f"({fillers[1]:,.0f} um2) not counted, macros left out"]
    lines += simple_table(["stage", "kind", "added", "changed", "area um2", "later removed"], table)
    lines.append("Changed cells were swapped or resized in place. Later removed counts cells of the"
                 " kind that a later stage took out again.")
    if others:
        lines.append("Other cells by stage and name: "
                     + ", ".join(f"{stage} {prefix} {count}" for (stage, prefix), count in sorted(others.items())) + ".")
    return lines


KIND_ORDER = ["synthesis cells removed", "scan flops swapped", "port buffers", "tie cells", "spare cells",
              "timing-driven placer's buffers", "electrical repair", "clock tree buffers", "clock gates",
              "scan link delay", "setup repair", "resized", "hold repair, functional",
              "hold repair, shift and capture", "antenna diodes", "other"]


def kind_order(kind):
    for position, start in enumerate(KIND_ORDER):
        if kind.startswith(start):
            return position, kind
    return len(KIND_ORDER), kind


def simple_table(header, body, left=2):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column < left else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return ["", rule, line(header), rule] + [line(row) for row in body] + [rule, ""]


def read_power(path):
    text = read_text(path).splitlines()
    if not text or text[0].split("\t") != ["instance", "cell"] + POWER_COLUMNS:
        raise InputError(f"{path}: not an instance power table")
    power = {}
    for number, line in enumerate(text[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: not a number")
        if not all(math.isfinite(value) for value in values):
            raise InputError(f"{path}:{number}: not a finite number")
        power[fields[0]] = (fields[1], dict(zip(POWER_COLUMNS, values)))
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_figures(path):
    try:
        report = json.loads(read_text(path))
        figures = report["checks"]["power"]["figures"]
        return {key: float(figures[key]["value"]) for key in SIGNOFF_FIGURES.values()}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figures ({error})")


# The group follows the timer's rule: a cell all of whose outputs drive clock nets is in the
# clock network (buffers, inverters, gates and muxes of the tree), else a cell with a flop or
# latch is a register, and a macro is an SRAM or a partition.
def power_group(name, master, outputs, clock_nets, cells, sequential):
    if SRAM.match(master):
        return "SRAMs"
    if master == PARTITION:
        return "partition"
    if master not in cells:
        raise InputError(f"{name}: master {master} is not in the cell LEF")
    driven = outputs.get(name, [])
    if driven and all(net in clock_nets for net in driven):
        return "clock network"
    if master in sequential:
        return "registers"
    return "combinational"


# A cell that the layout added carries no unit in its name, so it takes the unit that most
# of the cells it drives belong to, through chains of added cells, or else its driver's unit.
def assign_units(names, synthesis, units, nets, output_pins, components):
    def named_unit(name):
        head = re.split(r"[/.]", name, 1)[0]
        if head in units:
            return head
        if name in synthesis:
            return "the rest"
        return None

    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net, pins in nets.items():
        driving = [inst for inst, pin in pins if inst != "PIN" and pin in output_pins.get(components.get(inst), set())]
        for inst, pin in pins:
            if inst == "PIN" or inst in driving:
                continue
            for driver in driving:
                loads[driver].append(inst)
                drivers[inst].append(driver)

    unit = {name: named_unit(name) for name in names}
    downstream = {}

    def count_loads(name, path):
        if name in downstream:
            return downstream[name]
        votes = collections.Counter()
        for load in loads.get(name, []):
            if load not in unit or load in path:
                continue
            if unit[load] is not None:
                votes[unit[load]] += 1
            else:
                votes.update(count_loads(load, path | {load}))
        downstream[name] = votes
        return votes

    sys.setrecursionlimit(100000)
    for name in names:
        if unit[name] is None:
            votes = count_loads(name, {name})
            if votes:
                unit[name] = votes.most_common(1)[0][0]
    for _ in range(32):
        changed = False
        for name in names:
            if unit[name] is None:
                known = [unit[driver] for driver in drivers.get(name, []) if unit.get(driver)]
                if known:
                    unit[name] = collections.Counter(known).most_common(1)[0][0]
                    changed = True
        if not changed:
            break
    return {name: value or "the rest" for name, value in unit.items()}


def power_breakdown(design, build, signoff, cells, sequential, partition_total=None):
    level = LEVELS[design]
    folder = pathlib.Path(build) / design
    power = read_power(pathlib.Path(signoff) / design / "power" / "instances.tsv")
    figures = read_figures(pathlib.Path(signoff) / design / "report.json")
    components = read_components(folder / "final.def")
    synthesis = read_components(folder / "floorplan.def")
    nets, clock_nets = read_nets(folder / "final.def")

    missing = sorted(set(components) - set(power))
    extra = sorted(set(power) - set(components))
    if missing or extra:
        raise InputError(f"{design}: the power table and final.def differ in {len(missing)} + {len(extra)} "
                         f"instances ({(missing + extra)[:3]})")

    outputs = {}
    inputs = {}
    output_pins = {master: cell["outputs"] for master, cell in cells.items()}
    input_pins = {master: cell["inputs"] for master, cell in cells.items()}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in output_pins.get(components.get(inst), set()):
                outputs.setdefault(inst, []).append(net)
            elif inst != "PIN" and pin in input_pins.get(components.get(inst), set()):
                inputs.setdefault(inst, []).append(net)

    # The layout marks only the nets that the tree builder made as clock nets. The clock also
    # runs through the scan muxes ahead of the tree and the forwarded clock's port buffer, so
    # it is carried on through every cell but registers, as the timer does.
    clock_nets = set(clock_nets)
    passing = [inst for inst, master in components.items()
               if master in cells and (master not in sequential or re.match(r"sg13g2_s?lgcp", master))]
    while True:
        reached = {net for inst in passing if any(net in clock_nets for net in inputs.get(inst, []))
                   for net in outputs.get(inst, [])} - clock_nets
        if not reached:
            break
        clock_nets |= reached

    units = assign_units(list(components), synthesis, level["units"], nets, output_pins, components)
    columns = GROUPS + ["leakage"]
    table = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    group_leakage = dict.fromkeys(GROUPS, 0.0)
    partitions = 0
    for name, (master, values) in power.items():
        group = power_group(name, master, outputs, clock_nets, cells, sequential)
        if group == "partition":
            if values["total_w"] != 0.0:
                raise InputError(f"{name}: the partition has power of its own in the top's table")
            partitions += 1
            continue
        dynamic = (values["internal_w"] + values["switching_w"]) * 1e3
        leakage = values["leakage_w"] * 1e3
        table[units[name]][group] += dynamic
        table[units[name]]["leakage"] += leakage
        group_leakage[group] += leakage

    order = level["units"] + ["the rest"]
    body = []
    sums = dict.fromkeys(columns, 0.0)
    for unit in order:
        values = table.get(unit, dict.fromkeys(columns, 0.0))
        for column in columns:
            sums[column] += values[column]
        body.append([unit] + [f"{values[c]:.3f}" for c in columns] + [f"{sum(values.values()):.3f}"])
    if set(table) - set(order):
        raise InputError(f"{design}: units outside the table {sorted(set(table) - set(order))}")
    own_total = sum(sums.values())

    checks = []
    for group in GROUPS:
        here = sums[group] + group_leakage[group]
        checks.append([group, here, figures[SIGNOFF_FIGURES[group]]])
    checks.append(["leakage", sums["leakage"], figures["leakage_power_mw"]])
    checks.append(["total", own_total, figures["power_mw"]])

    if design != PARTITION:
        if partition_total is None or partitions == 0:
            raise InputError(f"{design}: no partition power to add")
        body.append(["own logic and SRAMs"] + [f"{sums[c]:.3f}" for c in columns] + [f"{own_total:.3f}"])
        scaled = {column: partitions * partition_total[column] for column in columns}
        body.append([f"{partitions} partitions"] + [f"{scaled[c]:.3f}" for c in columns]
                    + [f"{sum(scaled.values()):.3f}"])
        for column in columns:
            sums[column] += scaled[column]
        whole = own_total + sum(scaled.values())
        checks[3] = ["SRAMs and partitions", checks[3][1] + sum(scaled.values()), checks[3][2]]
        checks[5] = ["total", whole, figures["power_mw"]]
    body.append(["total"] + [f"{sums[c]:.3f}" for c in columns] + [f"{sum(sums.values()):.3f}"])

    lines = [f"{design}: workload power by unit and group, mW"]
    lines += simple_table(["unit", "clock network", "registers", "combinational", "SRAMs", "leakage", "total"],
                          body, left=1)
    lines.append("The groups leave leakage out. Sign-off counts each group with its leakage, so the check"
                 " below adds it back.")
    check_rows = []
    failed = []
    for group, here, reference in checks:
        difference = (here - reference) / reference if reference else (0.0 if here == 0 else math.inf)
        verdict = "ok" if abs(difference) <= TOLERANCE else "FAIL"
        if verdict == "FAIL":
            failed.append(group)
        check_rows.append([group, f"{here:.4f}", f"{reference:.4f}", f"{round(100 * difference, 2) + 0.0:+.2f} %", verdict])
    lines += simple_table(["group", "here", "sign-off", "difference", "result"], check_rows, left=1)
    return lines, failed, sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--design", action="append", choices=list(LEVELS))
    parser.add_argument("--out")
    args = parser.parse_args()
    designs = [design for design in LEVELS if design in (args.design or LEVELS)]

    lines = []
    failed = []
    try:
        cells = read_lef(args.lef)
        sequential = read_sequential(args.liberty)
        partition_total = None
        if PARTITION not in designs:
            _, misses, partition_total = power_breakdown(PARTITION, args.build, args.signoff, cells, sequential)
            failed += [f"{PARTITION} {group}" for group in misses]
        for design in designs:
            lines += cell_breakdown(design, args.build, cells)
            table, misses, sums = power_breakdown(design, args.build, args.signoff, cells, sequential,
                                                  partition_total)
            if design == PARTITION:
                partition_total = sums
            lines += table
            failed += [f"{design} {group}" for group in misses]
    except InputError as error:
        print("\n".join(lines))
        print(f"breakdown: FAIL  {error}")
        return 1

    for line in lines:
        print(line)
    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    if failed:
        print(f"breakdown: FAIL  more than {TOLERANCE:.0%} from sign-off in " + ", ".join(failed))
        return 1
    print("breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
