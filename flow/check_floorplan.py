#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

# targets of the floorplan and scan plan
TARGETS = {
    "start_utilization": 0.54,
    "aspect_ratio": 1.6,
    "sram_gap": 40.0,
    "sram_channel": 60.0,
    "scan_chains": 2,
    "min_routing_layer": "Metal1",
    "max_routing_layer": "Metal5",
}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOLERANCE = 0.01


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            settings[match.group(1)] = value.split() if " " in value else value
    return settings


def read_record(path):
    record = {}
    for line in open(path):
        match = re.match(r"utilization ([0-9.]+)", line)
        if match:
            record["utilization"] = float(match.group(1))
    return record


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", entry)
        components[match.group(1)] = {
            "master": match.group(2),
            "location": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "orient": place.group(3) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if match and place:
            pins[match.group(1)] = {
                "location": (float(place.group(1)) / units, float(place.group(2)) / units),
                "layer": layer.group(1) if layer else None,
                "special": "+ USE POWER" in entry or "+ USE GROUND" in entry,
            }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


class Check:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if condition:
            self.passed += 1
        else:
            self.failed += 1


def patterns(value):
    return value if isinstance(value, list) else [value]


def matches(name, candidates):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern) for pattern in candidates)


def trace_chains(layout, port_count, scan_cells, never_last):
    """Follow scan_in[i] through SCD and Q pins, and through buffers, to scan_out[i]."""
    components = layout["components"]
    loads = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            loads.setdefault(net, []).append((component, pin))
    net_of = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def next_stage(net):
        """The scan register or output port that a net reaches through buffers and inverters."""
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin, inversions)
                if component in components and pin == "SCD":
                    return ("register", component, inversions)
            for component, pin in loads.get(current, []):
                master = components.get(component, {}).get("master", "")
                if pin != "A":
                    continue
                if master.startswith("sg13g2_buf"):
                    following, step = net_of.get((component, "X")), 0
                elif master.startswith("sg13g2_inv"):
                    following, step = net_of.get((component, "Y")), 1
                else:
                    continue
                if following:
                    queue.append((following, inversions + step))
        return None

    chains = []
    for chain in range(port_count):
        members = []
        ending = None
        inverted = 0
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        while net and len(members) <= len(scan_cells):
            stage = next_stage(net)
            if stage is None:
                break
            inverted += stage[2] % 2
            if stage[0] == "port":
                ending = stage[1]
                break
            members.append(stage[1])
            net = net_of.get((stage[1], "Q"))
        chains.append((members, ending, inverted))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--record")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layout = read_def(arguments.layout)
    sram = settings["sram_master"]
    lefs = arguments.lef or [os.path.join(os.environ.get("SRAM_DIR", ""), "lef", sram + ".lef")]
    sizes = read_macro_sizes(lefs)
    check = Check()

    # flow settings against the targets
    for key, target in TARGETS.items():
        value = settings.get(key)
        same = str(value) == str(target) if isinstance(target, str) else value is not None and abs(float(value) - target) < 1e-9
        check.expect(same, f"setting {key} = {value}, target {target}")

    # outline
    die_left, die_bottom, die_right, die_top = layout["die"]
    core_left = min(x for x, y, width in layout["rows"])
    core_bottom = min(y for x, y, width in layout["rows"])
    core_right = max(x + width for x, y, width in layout["rows"])
    row_height = 3.78
    core_top = max(y for x, y, width in layout["rows"]) + row_height
    core_width = core_right - core_left
    core_height = core_top - core_bottom
    aspect = core_height / core_width
    sram_width, sram_height = sizes[sram]
    least_width = sram_width + float(settings["sram_gap"])
    print(f"info  core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
    check.expect(aspect >= float(settings["aspect_ratio"]) - TOLERANCE or core_width <= least_width + 0.48 + 1e-6,
                 f"aspect {aspect:.3f} meets {settings['aspect_ratio']}, or the width is held at the SRAM and gap ({least_width:.2f} um)")

    if arguments.record:
        start = read_record(arguments.record).get("utilization")
        check.expect(start is not None and abs(start - float(settings["start_utilization"])) <= TOLERANCE,
                     f"start utilization {start} within {TOLERANCE} of {settings['start_utilization']}")

    # SRAM banks
    macros = sorted((c for c in layout["components"].values() if c["master"] == sram and c["location"]),
                    key=lambda c: c["location"][1])
    check.expect(len(macros) == 2, f"two {sram} placed, found {len(macros)}")
    if len(macros) == 2:
        lower, upper = macros
        check.expect(lower["orient"] == "FS", f"bank 0 orientation {lower['orient']}, expected FS (MX, pins north)")
        check.expect(upper["orient"] == "N", f"bank 1 orientation {upper['orient']}, expected N (R0, pins south)")
        check.expect(abs(lower["location"][1] - core_bottom) < 0.01, "bank 0 lies on the south edge of the core")
        channel = upper["location"][1] - (lower["location"][1] + sram_height)
        check.expect(channel >= float(settings["sram_channel"]) - 0.01, f"channel between the pin edges {channel:.2f} um")
        flush_left = all(abs(m["location"][0] - core_left) < 0.01 for m in macros)
        flush_right = all(abs(m["location"][0] + sram_width - core_right) < 0.01 for m in macros)
        check.expect(flush_left or flush_right, "both banks flush with one side of the core")
        gap = core_right - (lower["location"][0] + sram_width) if flush_left else lower["location"][0] - core_left
        check.expect(gap >= float(settings["sram_gap"]) - 0.01, f"gap beside the banks {gap:.2f} um")

        # keep-outs
        halo = float(settings["sram_halo"])
        for index, macro in enumerate(macros):
            given = macro["halo"]
            check.expect(given is not None and min(given) >= halo - 0.001, f"bank {index} halo {given}, at least {halo} um")
        boxes = [(m["location"][0] - halo, m["location"][1] - halo,
                  m["location"][0] + sram_width + halo, m["location"][1] + sram_height + halo) for m in macros]
        inside = 0
        for component in layout["components"].values():
            if component["master"] == sram or not component["location"]:
                continue
            x, y = component["location"]
            if any(box[0] < x + 0.01 and x < box[2] - 0.01 and box[1] < y + 0.01 and y < box[3] - 0.01 for box in boxes):
                inside += 1
        check.expect(inside == 0, f"cells inside the SRAM keep-outs: {inside}")
        rows_inside = sum(1 for x, y, width in layout["rows"]
                          if any(box[1] < y + row_height and y < box[3] and box[0] < x + width and x < box[2] for box in boxes))
        check.expect(rows_inside == 0, f"rows inside the SRAM keep-outs: {rows_inside}")
        logic_bottom = upper["location"][1] + sram_height
        gap_left = lower["location"][0] + sram_width if flush_left else core_left
        gap_right = core_right if flush_left else lower["location"][0]

    # pins
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        x, y = pin["location"]
        plain = name.replace("\\", "")
        if pin["layer"] not in ROUTING_LAYERS:
            misplaced.append(f"{plain} on {pin['layer']}")
        if matches(plain, patterns(settings["pins_south"])):
            if abs(y - die_bottom) > 1.0 or not (gap_left <= x <= gap_right):
                misplaced.append(f"{plain} not on the south edge in the gap")
        elif matches(plain, patterns(settings["pins_gap_side"])):
            edge = die_right if flush_left else die_left
            if abs(x - edge) > 1.0 or y < logic_bottom:
                misplaced.append(f"{plain} not on the gap side beside the logic")
        elif matches(plain, patterns(settings["pins_north"])):
            if abs(y - die_top) > 1.0:
                misplaced.append(f"{plain} not on the north edge")
        else:
            misplaced.append(f"{plain} has no side in the settings")
    check.expect(not misplaced, f"pin sides and layers ({len(misplaced)} misplaced{': ' + ', '.join(misplaced[:5]) if misplaced else ''})")

    # scan chains
    twins = settings["scan_twins"][1::2]
    scan_cells = {name for name, c in layout["components"].items() if c["master"] in twins}
    plain_registers = [name for name, c in layout["components"].items() if c["master"] in settings["scan_twins"][0::2]]
    check.expect(not plain_registers, f"registers without scan: {len(plain_registers)}")
    chains = trace_chains(layout, int(settings["scan_chains"]), scan_cells, settings["scan_never_last"])
    stitched = set()
    for index, (members, ending, inverted) in enumerate(chains):
        print(f"info  chain {index}: {len(members)} registers, ends at {ending}, {inverted} inverting links")
        check.expect(ending == f"scan_out[{index}]", f"chain {index} runs from scan_in[{index}] to scan_out[{index}]")
        if members:
            last = members[-1].replace("\\", "")
            check.expect(not fnmatch.fnmatchcase(last, settings["scan_never_last"]), f"chain {index} does not end on a synchroniser's first stage")
        stitched.update(members)
    check.expect(stitched == scan_cells, f"every scan register in a chain ({len(stitched)} of {len(scan_cells)})")

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
