#!/usr/bin/env python3
"""Antenna ratios of a layout by a stricter copy of the kit's antenna deck."""

import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck takes a net as protected once any diffusion joins it on any layer, and a
# driver's drain counts as that diffusion. A partition's pins carry no antenna values, so a
# wire into a gate that reaches its driver only through a higher metal passes there. The copy
# sees no net as protected as a whole, and drops a layer's ratio only where a diffusion is
# already joined up to that layer. Each edit must match exactly once, or the copy is not made.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
    (r"(?m)^ *script_dir = .*$", None),
]

# the ratio that each rule's items carry, by the layer in the rule's name
METAL_RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}

# The copy counts a gate's metal as unprotected until the layer that joins its diode, so its
# ratio is an upper bound. A ratio of up to 10% over the rule's limit (220 against 200) stands.
STANDING_SHARE = 1.10

# The deck reports only the gates over its limits, so it is given half of each cumulative limit
# and the gates between that and the kit's limit show the worst ratio of a clean layout.
REPORT_SHARE = 0.5
CUMULATIVE_RULES = {"b": "Ant_b", "d": "Ant_d", "e": "Ant_e", "f": "Ant_f"}


def strict_deck(kit_deck, kit_dir, path):
    text = open(kit_deck).read()
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{kit_dir}'"
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise RuntimeError(f"the kit's antenna deck matched {pattern!r} {count} times, not once")
    with open(path, "w") as deck:
        deck.write(text)


def report_rules(kit_rules, path):
    """Writes the rule values with the cumulative limits lowered; returns the kit's own."""
    data = json.load(open(kit_rules))
    limits = {name: float(data["drc_rules"][name]) for name in CUMULATIVE_RULES.values()}
    for name, value in limits.items():
        data["drc_rules"][name] = value * REPORT_SHARE
    with open(path, "w") as out:
        json.dump(data, out, indent=2)
    return limits


def rule_ratio(category):
    """The tag of an item's ratio, or None for a rule that carries no ratio."""
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", category)
    if not match:
        return None
    kind, layer = match.groups()
    table = METAL_RATIOS if kind in "be" else VIA_RATIOS
    return table.get(layer)


def read_report(path):
    root = ElementTree.parse(path).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        match = re.search(r"[:=]\s*([0-9.]+)\.?\s*$", description)
        if name and match:
            limits[name] = float(match.group(1).rstrip("."))
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = ""
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
        items.append((category, item.findtext("cell") or "", polygon, values))
    return limits, items


def centre(polygon):
    points = [tuple(float(v) for v in point.split(",")) for point in re.findall(r"-?[0-9.]+,-?[0-9.]+", polygon)]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the deck, the report and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=7200.0, help="seconds")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    kit_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DECK_DIR)
    deck = os.path.join(args.work, "antenna_strict.drc")
    rules = os.path.join(args.work, "antenna_strict.json")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    record = os.path.join(args.work, "antenna_strict.rpt")
    for path in (report, log, record):
        if os.path.exists(path):
            os.remove(path)

    def fail(reason):
        with open(record, "w") as out:
            out.write(f"antenna strict: FAIL, {reason}\n")
        print(f"antenna strict: FAIL, {reason}")
        return 1

    if not os.path.isfile(args.gds):
        return fail(f"no layout {args.gds}")
    try:
        strict_deck(os.path.join(kit_dir, "antenna.drc"), kit_dir, deck)
        kit_limits = report_rules(os.path.join(kit_dir, "sg13g2_tech_default.json"), rules)
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        return fail(str(error))

    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"drc_json_default={os.path.abspath(rules)}", "-rd", f"threads={args.threads}", "-rd", f"log={os.path.abspath(log)}"]
    try:
        with open(os.path.join(args.work, "antenna_strict.out"), "w") as out:
            run = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"the deck ran past {args.timeout:g} s")
    except OSError as error:
        return fail(f"the deck did not start: {error}")
    if run.returncode != 0:
        return fail(f"the deck ended with status {run.returncode}, see {args.work}/antenna_strict.out")
    if not os.path.isfile(log) or "Executing rule Ant.i" not in open(log).read():
        return fail("the deck's log does not reach its last rule")
    if not os.path.isfile(report):
        return fail("the deck wrote no report")

    try:
        reported, items = read_report(report)
    except ElementTree.ParseError as error:
        return fail(f"the report cannot be read: {error}")
    limits = {}
    for category, value in reported.items():
        kind = re.fullmatch(r"Ant\.([bdef])_\w+", category)
        limits[category] = kit_limits[CUMULATIVE_RULES[kind.group(1)]] if kind else value

    # Each gate is listed once, under the rule that it misses by the largest share.
    worst = {}
    gates = {}
    unparsed = []
    for category, cell, polygon, values in items:
        tag = rule_ratio(category)
        limit = limits.get(category)
        if tag is None or limit is None or tag not in values:
            unparsed.append(f"{category} in {cell} at {polygon}")
            continue
        ratio = values[tag]
        if category not in worst or ratio > worst[category][0]:
            worst[category] = (ratio, limit)
        if ratio <= limit:
            continue
        key = (cell, polygon)
        if key not in gates or ratio / limit > gates[key][0] / gates[key][1]:
            gates[key] = (ratio, limit, category)

    over = []
    standing = []
    for (cell, polygon), (ratio, limit, category) in sorted(gates.items(), key=lambda entry: -entry[1][0] / entry[1][1]):
        where = centre(polygon)
        place = f"({where[0]:.2f}, {where[1]:.2f})" if where else polygon
        line = f"{category:18s} ratio {ratio:9.2f} against {limit:g}, gate in {cell} at {place}"
        (over if ratio > STANDING_SHARE * limit + 1e-9 else standing).append(line)

    lines = [f"layout: {args.gds}, top {args.top}", f"report items: {len(items)}"]
    for category in sorted(worst):
        ratio, limit = worst[category]
        lines.append(f"worst {category:18s} {ratio:9.2f} against {limit:g} (stands up to {STANDING_SHARE * limit:g})")
    if worst:
        category = max(worst, key=lambda name: worst[name][0] / worst[name][1])
        lines.append(f"worst ratio {worst[category][0]:.2f} against {worst[category][1]:g} ({category})")
    else:
        lines.append(f"worst ratio: every gate under {REPORT_SHARE:g} of each limit")
    lines += [f"over: {line}" for line in over[:200]]
    lines += [f"stands: {line}" for line in standing[:200]]
    lines += [f"unparsed: {line}" for line in unparsed[:200]]
    lines.append(f"gates: {len(over)} over the standing ratio, {len(standing)} standing, {len(unparsed)} items unparsed")
    verdict = "FAIL" if over or unparsed else "PASS"
    lines.append(f"antenna strict: {verdict}")
    with open(record, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith(("over:", "stands:", "unparsed:")):
            print(line)
    for line in (over + unparsed)[:20]:
        print(f"  {line}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
