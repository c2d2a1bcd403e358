#!/usr/bin/env python3
"""Floorplan figures of the top: utilization of its own rows, the partitions' row and channels, the SRAMs and the pin sides."""

import argparse
import re
import sys

PARTITION = "mrc_chan"
INSTANCES = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
MIRRORED = {"u_chan1", "u_chan3"}
CHANNEL_LIMIT = 40.0
# room below the partitions for the clock generator's rows
SOUTH_MARGIN_LIMIT = 50.0
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# the chip clock and reset stand this close to the die's centre line
CENTRE_LIMIT = 20.0


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^[ \t]*(?:MACRO|SITE)[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for origin_x, origin_y, count_x, count_y, step_x, step_y, site in [
        (m.group(2), m.group(3), m.group(5), m.group(6), m.group(7), m.group(8), m.group(1))
        for m in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    ]:
        rows.append((int(origin_x) / units, int(origin_y) / units, int(count_x), int(count_y), int(step_x) / units, site))
    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
    for statement in section.group(0).split(";") if section else []:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match and "SPECIAL" not in statement:
            pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return rows, components, die, pins


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of cells, SRAMs and the partition")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    rows, components, die, pins = read_def(args.def_file)
    misses = []
    print(f"layout: {args.def_file}")

    # rows of the top
    row_area = 0.0
    for origin_x, origin_y, count_x, count_y, step_x, site in rows:
        if site not in sizes:
            sys.exit(f"no size for the site {site}: give the cell LEF")
        row_area += count_x * count_y * sizes[site][0] * sizes[site][1]
    cell_area = 0.0
    unknown = set()
    for name, (master, x, y, orientation) in components.items():
        if master == PARTITION or master.startswith("RM_IHPSG13"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    if unknown:
        misses.append(f"no LEF size for {', '.join(sorted(unknown))}")
    print(f"top rows: {row_area:.0f} um2, cells {cell_area:.0f} um2, utilization {cell_area / row_area:.3f}")

    # partitions
    if PARTITION not in sizes:
        sys.exit(f"no size for {PARTITION}: give its LEF")
    width, height = sizes[PARTITION]
    placed = []
    for name in INSTANCES:
        if name not in components or components[name][0] != PARTITION:
            misses.append(f"{name} is not a placed {PARTITION}")
            continue
        master, x, y, orientation = components[name]
        # a quarter turn swaps width and height
        box_width, box_height = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        placed.append((name, x, y, x + box_width, y + box_height, orientation))
        print(f"{name}: x {x:.2f} to {x + box_width:.2f}, y {y:.2f} to {y + box_height:.2f} um, "
              f"orientation {orientation}, aspect {box_height / box_width:.2f}:1 (height to width)")
        expected = "FN" if name in MIRRORED else "N"
        if orientation != expected:
            misses.append(f"{name} has orientation {orientation}, not {expected}")

    if len(placed) == len(INSTANCES):
        bottoms = {round(entry[2], 3) for entry in placed}
        if len(bottoms) != 1:
            misses.append(f"partitions stand at different heights {sorted(bottoms)}")
        margin = min(bottoms) - die[1]
        print(f"south margin below the partitions: {margin:.2f} um")
        if margin > SOUTH_MARGIN_LIMIT:
            misses.append(f"partitions stand {margin:.2f} um above the south edge, over {SOUTH_MARGIN_LIMIT:g} um")
        order = [entry[0] for entry in sorted(placed, key=lambda entry: entry[1])]
        if order != INSTANCES:
            misses.append(f"partitions run {', '.join(order)} from west to east")
        by_x = sorted(placed, key=lambda entry: entry[1])
        for west, east in zip(by_x, by_x[1:]):
            channel = east[1] - west[3]
            print(f"channel {west[0]} to {east[0]}: {channel:.2f} um")
            if channel > CHANNEL_LIMIT + 1e-6 or channel < 0:
                misses.append(f"channel between {west[0]} and {east[0]} is {channel:.2f} um, limit 0 to {CHANNEL_LIMIT:g} um")

    # output buffer SRAMs along the north edge at the east end, pins facing south
    srams = sorted((entry for entry in components.items() if entry[1][0] == SRAM), key=lambda entry: entry[1][1])
    if len(srams) != 2 or SRAM not in sizes:
        misses.append(f"expected two placed {SRAM} with a LEF size, found {len(srams)}")
    else:
        sram_width, sram_height = sizes[SRAM]
        for name, (master, x, y, orientation) in srams:
            print(f"{name}: x {x:.2f} to {x + sram_width:.2f}, y {y:.2f} to {y + sram_height:.2f} um, orientation {orientation}")
            if orientation != "N":
                misses.append(f"{name} has orientation {orientation}, not N with its pins south")
            if die[3] - (y + sram_height) > SOUTH_MARGIN_LIMIT:
                misses.append(f"{name} stands {die[3] - y - sram_height:.2f} um below the north edge")
        east = srams[-1][1][1] + sram_width
        if die[2] - east > SOUTH_MARGIN_LIMIT:
            misses.append(f"the east SRAM ends {die[2] - east:.2f} um short of the east edge")

    # pin sides
    groups = [
        ("AHB-Lite", "west", lambda name: name in ("hclk", "hresetn") or name.startswith("ahb_")),
        ("test", "west", lambda name: name.startswith("scan_")),
        ("decoder", "east", lambda name: name.startswith("dec_")),
        ("chip clock and reset", "south", lambda name: name in ("clk_smp", "rst_n")),
        ("front end", "south", lambda name: re.match(r"fe\d_data", name) is not None),
    ]
    placed_pins = {}
    for label, side, member in groups:
        names = [name for name in pins if member(name)]
        wrong = [name for name in names if edge_of(pins[name], die) != side]
        placed_pins[label] = names
        print(f"{label} pins: {len(names)}, {len(names) - len(wrong)} on the {side} edge")
        if not names:
            misses.append(f"no {label} pins")
        if wrong:
            misses.append(f"{label} pins off the {side} edge: {', '.join(sorted(wrong)[:8])}")
    if placed_pins["AHB-Lite"] and placed_pins["test"]:
        lowest_bus = min(pins[name][1] for name in placed_pins["AHB-Lite"])
        highest_test = max(pins[name][1] for name in placed_pins["test"])
        if highest_test >= lowest_bus:
            misses.append(f"test pins reach y {highest_test:.2f} um, above the lowest AHB-Lite pin at {lowest_bus:.2f} um")
    centre = (die[0] + die[2]) / 2
    for name in ("clk_smp", "rst_n"):
        if name in pins and abs(pins[name][0] - centre) > CENTRE_LIMIT:
            misses.append(f"{name} lies {pins[name][0] - centre:+.2f} um from the die's centre line")
    for index, name in enumerate(INSTANCES):
        if name not in components or PARTITION not in sizes:
            continue
        left = components[name][1]
        right = left + sizes[PARTITION][0]
        outside = [pin for pin in pins if pin.startswith(f"fe{index}_data") and not left <= pins[pin][0] <= right]
        if outside:
            misses.append(f"fe{index}_data pins outside the span of {name}: {', '.join(sorted(outside)[:4])}")

    for miss in misses:
        print(f"miss: {miss}")
    print(f"top floorplan: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
