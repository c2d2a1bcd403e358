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
    "sram_channel": 60.0,
    "bank_orientations": ["R90", "MXR90"],
    "scan_chains": 2,
    "min_routing_layer": "Metal1",
    "max_routing_layer": "Metal5",
}
ASPECT_RANGE = (1.5, 1.7)
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_PITCH = 0.48
# DEF names of the orientations
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
UPRIGHT = ("W", "E", "FW", "FE")


def place_point(point, size, location, orient):
    """A point of a macro's R0 view where the macro is placed, its outline's corner at location."""
    px, py = point
    width, height = size
    x, y = location
    return {
        "N": (x + px, y + py), "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py), "FS": (x + px, y + height - py),
        "W": (x + height - py, y + px), "E": (x + py, y + width - px),
        "FW": (x + py, y + px), "FE": (x + height - py, y + width - px),
    }[orient]


def read_settings(path):
    """The settings that a file sets, with those of the files that it sources before them."""
    settings = {}
    for line in open(path):
        included = re.match(r"\s*source\s+(\S+)", line)
        if included:
            settings.update(read_settings(included.group(1)))
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            settings[match.group(1)] = value.split() if " " in value else value
        unset = re.match(r"\s*unset\s+(\w+)", line)
        if unset:
            settings.pop(unset.group(1), None)
    return settings


def read_record(path):
    record = {}
    for line in open(path):
        match = re.match(r"utilization ([0-9.]+)", line)
        if match:
            record["utilization"] = float(match.group(1))
        match = re.match(r"core ([0-9.]+) x ([0-9.]+) um", line)
        if match:
            record["core"] = (float(match.group(1)), float(match.group(2)))
    return record


def read_macros(paths):
    """Size of each macro and the centre of each signal pin's first shape in its R0 view."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin, use = words[1], None
            elif pin and len(words) >= 2 and words[0] == "USE":
                use = words[1]
            elif pin and use == "SIGNAL" and words[:1] == ["RECT"] and pin not in macros[macro]["pins"]:
                left, bottom, right, top = (float(v) for v in words[1:5])
                macros[macro]["pins"][pin] = ((left + right) / 2, (bottom + top) / 2)
            elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return macros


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
    parser.add_argument("--record", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layout = read_def(arguments.layout)
    record = read_record(arguments.record)
    sram = settings["sram_master"]
    lefs = arguments.lef or [os.path.join(os.environ.get("SRAM_DIR", ""), "lef", sram + ".lef")]
    macro = read_macros(lefs)[sram]
    check = Check()

    # flow settings against the targets
    for key, target in TARGETS.items():
        value = settings.get(key)
        if isinstance(target, list):
            same = value == target
        elif isinstance(target, str):
            same = str(value) == target
        else:
            same = value is not None and abs(float(value) - target) < 1e-9
        check.expect(same, f"setting {key} = {value}, target {target}")

    # outline
    die_left, die_bottom, die_right, die_top = layout["die"]
    core_left = min(x for x, y, width in layout["rows"])
    core_bottom = min(y for x, y, width in layout["rows"])
    core_right = max(x + width for x, y, width in layout["rows"])
    core_top = max(y for x, y, width in layout["rows"]) + ROW_HEIGHT
    core_width = core_right - core_left
    core_height = core_top - core_bottom
    aspect = core_height / core_width
    die_aspect = (die_top - die_bottom) / (die_right - die_left)
    print(f"info  core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}; "
          f"die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um, aspect {die_aspect:.3f}")
    low, high = ASPECT_RANGE
    check.expect(low <= aspect <= high and low <= die_aspect <= high,
                 f"aspect of the core {aspect:.3f} and of the die {die_aspect:.3f} within {low}:1 to {high}:1")
    tracks = (die_right - die_left) / TRACK_PITCH
    check.expect(abs(tracks - round(tracks)) < 1e-6, f"die width a whole number of {TRACK_PITCH} um tracks ({tracks:.3f})")

    # The starting utilization is the synthesized area over the core, so only the record has it.
    # Rounding the width up to a site and the height up to a row can lower it by this much.
    target = float(settings["start_utilization"])
    rounding = target * (SITE_WIDTH / core_width + ROW_HEIGHT / core_height) + 0.0005
    start = record.get("utilization")
    check.expect(start is not None and abs(start - target) <= rounding,
                 f"start utilization {start} within {rounding:.4f} of {target} (the rounding of the outline)")
    recorded = record.get("core")
    check.expect(recorded is not None and abs(recorded[0] - core_width) < 0.01 and abs(recorded[1] - core_height) < 0.01,
                 f"floorplan record's core {recorded} is the layout's")

    # banks
    sram_width, sram_height = macro["size"]
    check.expect(bool(macro["pins"]), f"{sram} has signal pins in its LEF ({len(macro['pins'])})")
    banks = sorted((name, c) for name, c in layout["components"].items() if c["master"] == sram and c["location"])
    check.expect(len(banks) == 2, f"two {sram} placed, found {len(banks)}")
    gap_left = gap_right = None
    column_right = column_top = core_left
    if len(banks) == 2 and macro["pins"]:
        boxes = []
        faces = []
        heights = []
        for index, (name, bank) in enumerate(banks):
            upright = bank["orient"] in UPRIGHT
            width, height = (sram_height, sram_width) if upright else (sram_width, sram_height)
            x, y = bank["location"]
            box = (x, y, x + width, y + height)
            boxes.append(box)
            wanted = DEF_ORIENT[settings["bank_orientations"][index]]
            check.expect(bank["orient"] == wanted, f"bank {index} ({name}) orientation {bank['orient']}, expected {wanted}")
            check.expect(abs(y - core_bottom) < 0.01, f"bank {index} flush with the south edge of the core")

            # The side that the pins face is the outline's edge nearest to their placed centre.
            placed = {pin: place_point(point, (sram_width, sram_height), (x, y), bank["orient"]) for pin, point in macro["pins"].items()}
            centre_x = sum(p[0] for p in placed.values()) / len(placed)
            centre_y = sum(p[1] for p in placed.values()) / len(placed)
            distances = {"west": centre_x - box[0], "east": box[2] - centre_x, "south": centre_y - box[1], "north": box[3] - centre_y}
            faces.append(min(distances, key=distances.get))
            heights.append(placed)
        check.expect(faces == ["east", "west"], f"bank pins face {faces[0]} and {faces[1]}, expected east and west")
        offset = max(abs(heights[0][pin][1] - heights[1][pin][1]) for pin in macro["pins"])
        check.expect(offset < 0.01, f"each pin of bank 1 at the height of the same pin of bank 0 (largest difference {offset:.2f} um)")
        check.expect(abs(boxes[0][0] - core_left) < 0.01, "bank 0 flush with the west edge of the core")
        channel = boxes[1][0] - boxes[0][2]
        check.expect(abs(channel - float(settings["sram_channel"])) < 0.01, f"channel between the pin edges {channel:.2f} um")
        gap_left, gap_right = boxes[0][2], boxes[1][0]
        column_right = boxes[1][2]
        column_top = max(box[3] for box in boxes)

        # keep-outs
        halo = float(settings["sram_halo"])
        for index, (name, bank) in enumerate(banks):
            given = bank["halo"]
            check.expect(given is not None and min(given) >= halo - 0.001, f"bank {index} halo {given}, at least {halo} um")
        keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes]
        inside = 0
        for component in layout["components"].values():
            if component["master"] == sram or not component["location"]:
                continue
            x, y = component["location"]
            if any(box[0] < x + 0.01 and x < box[2] - 0.01 and box[1] < y + 0.01 and y < box[3] - 0.01 for box in keepouts):
                inside += 1
        check.expect(inside == 0, f"cells inside the SRAM keep-outs: {inside}")
        rows_inside = sum(1 for x, y, width in layout["rows"]
                          if any(box[1] < y + ROW_HEIGHT and y < box[3] and box[0] < x + width and x < box[2] for box in keepouts))
        check.expect(rows_inside == 0, f"rows inside the SRAM keep-outs: {rows_inside}")

    # The clock pins belong at the height of the centre of the logic, which fills the core beside
    # the bank column and the full width above it.
    beside = (core_right - column_right) * core_height
    above = (column_right - core_left) * (core_top - column_top)
    logic_middle = (beside * (core_bottom + core_top) / 2 + above * (column_top + core_top) / 2) / (beside + above)
    span = float(settings["pins_east_span"])
    print(f"info  centre of the logic at y {logic_middle:.2f} um")

    # pins
    vertical_layer = settings["pin_layer_vertical"]
    horizontal_layer = settings["pin_layer_horizontal"]
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        x, y = pin["location"]
        plain = name.replace("\\", "")
        if pin["layer"] not in ROUTING_LAYERS:
            misplaced.append(f"{plain} on {pin['layer']}")
        if matches(plain, patterns(settings["pins_south"])):
            if abs(y - die_bottom) > 1.0 or gap_left is None or not (gap_left <= x <= gap_right):
                misplaced.append(f"{plain} not on the south edge at the foot of the channel")
            elif pin["layer"] != vertical_layer:
                misplaced.append(f"{plain} on {pin['layer']}, not {vertical_layer}")
        elif matches(plain, patterns(settings["pins_east"])):
            if abs(x - die_right) > 1.0 or abs(y - logic_middle) > span / 2 + 0.5:
                misplaced.append(f"{plain} not on the east edge within {span / 2:.0f} um of the centre of the logic")
            elif pin["layer"] != horizontal_layer:
                misplaced.append(f"{plain} on {pin['layer']}, not {horizontal_layer}")
        elif matches(plain, patterns(settings["pins_north"])):
            if abs(y - die_top) > 1.0:
                misplaced.append(f"{plain} not on the north edge")
            elif pin["layer"] != vertical_layer:
                misplaced.append(f"{plain} on {pin['layer']}, not {vertical_layer}")
        else:
            misplaced.append(f"{plain} has no side in the settings")
    check.expect(not misplaced, f"pin sides and layers ({len(misplaced)} misplaced{': ' + ', '.join(misplaced[:5]) if misplaced else ''})")

    # scan chains
    twins = settings["scan_twins"][1::2]
    scan_cells = {name for name, c in layout["components"].items() if c["master"] in twins}
    plain_registers = [name for name, c in layout["components"].items() if c["master"] in settings["scan_twins"][0::2]]
    check.expect(not plain_registers, f"registers without scan: {len(plain_registers)}")
    # Spare registers stay off the chains with their scan input on a tie cell.
    ties = {name for name, c in layout["components"].items() if c["master"] in ("sg13g2_tielo", "sg13g2_tiehi")}
    scan_inputs = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            if pin == "SCD":
                scan_inputs[component] = {other for other, _ in connections}
    spares = {name for name in scan_cells if name.startswith("spare_") and scan_inputs.get(name, set()) & ties}
    print(f"info  {len(spares)} spare registers with a tied scan input, left off the chains")
    scan_cells -= spares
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
