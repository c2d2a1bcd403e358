#!/usr/bin/env python3
"""Picture of a metal-only change, as SVG: the routed cells of a window, the wires of the nets that
the change touched, coloured by layer, and the spare cells that it uses."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
COLOURS = {"Metal1": "#4080ff", "Metal2": "#ff4040", "Metal3": "#40c040", "Metal4": "#e0a020"}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


# wire segments of one net's DEF routing, as (layer, x0, y0, x1, y1) in DEF units
def segments(body):
    found = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = [(x, y) for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)]
        if "RECT" in part or len(points) < 2:
            continue
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                found.append((layer, last[0], last[1], x, y))
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--nets", required=True, help="the stage's list of touched nets")
    parser.add_argument("--used", action="append", default=[], help="a spare cell in use")
    parser.add_argument("--area", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--svg", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) for v in args.area.split(","))
    sizes = macro_sizes(args.lef)
    touched = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    used = set(args.used)

    width = 1400.0
    scale = width / (x1 - x0)
    height = (y1 - y0) * scale

    def sx(x):
        return (x - x0) * scale

    def sy(y):
        return height - (y - y0) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
           f'viewBox="0 0 {width:.0f} {height:.0f}">',
           f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="black"/>']
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = []
    for name, master, x, y, orient in COMPONENT.findall(block):
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        x, y = float(x) / units, float(y) / units
        cell_width, cell_height = sizes.get(master, (1.0, 3.78))
        if x + cell_width < x0 or x > x1 or y + cell_height < y0 or y > y1:
            continue
        name = name.replace("\\", "")
        colour = "#383838"
        if name in used:
            spares.append((x, y, cell_width, cell_height))
            continue
        if name.startswith("spare_"):
            colour = "#804040"
        out.append(f'<rect x="{sx(x):.1f}" y="{sy(y + cell_height):.1f}" width="{cell_width * scale:.1f}" '
                   f'height="{cell_height * scale:.1f}" fill="{colour}"/>')
    for x, y, cell_width, cell_height in spares:
        out.append(f'<rect x="{sx(x):.1f}" y="{sy(y + cell_height):.1f}" width="{cell_width * scale:.1f}" '
                   f'height="{cell_height * scale:.1f}" fill="white"/>')

    nets = text[text.index("\nNETS"):text.index("END NETS")]
    drawn = 0
    for body in re.split(r"\n\s*- ", nets)[1:]:
        name = body.split(None, 1)[0].replace("\\", "")
        if name not in touched:
            continue
        drawn += 1
        for layer, ax, ay, bx, by in segments(body):
            colour = COLOURS.get(layer)
            if colour is None:
                sys.exit(f"eco picture: net {name} has wire on {layer}, above the change's layers")
            # wires are drawn as thin rectangles, which every SVG renderer fills alike
            left, right = sorted((sx(ax / units), sx(bx / units)))
            top, bottom = sorted((sy(ay / units), sy(by / units)))
            out.append(f'<rect x="{left - 1.5:.1f}" y="{top - 1.5:.1f}" width="{right - left + 3:.1f}" '
                       f'height="{bottom - top + 3:.1f}" fill="{colour}"/>')
    out.append("</svg>")
    if drawn != len(touched):
        sys.exit(f"eco picture: {len(touched) - drawn} of the touched nets are not in {args.def_path}")
    with open(args.svg, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"eco picture: {args.svg}, {drawn} nets, {len(spares)} spare cells in use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
