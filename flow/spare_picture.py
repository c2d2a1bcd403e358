#!/usr/bin/env python3
"""Picture of a routed level with its spare groups marked, as SVG, from the DEF and LEF sizes."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--svg", required=True)
    parser.add_argument("--reach", type=float, default=100.0)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    sizes = macro_sizes(args.lef)
    block = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]

    blocks = []
    cells = []
    groups = {}
    for name, master, x, y, orient in COMPONENT.findall(block):
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        x, y = float(x) / units, float(y) / units
        width, height = sizes.get(master, (1.0, 3.78))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith("spare_"):
            group = name.split("_")[1]
            groups.setdefault(group, []).append((x + width / 2, y + height / 2))
        elif width > 50 or height > 50:
            blocks.append((name, x, y, width, height))
        else:
            cells.append((x, y, width))
    if not groups:
        print(f"spare picture: no spare cells in {args.def_path}")
        return 1

    scale = 1600.0 / (die[2] - die[0])
    view_height = (die[3] - die[1]) * scale

    def sx(x):
        return (x - die[0]) * scale

    def sy(y):
        return view_height - (y - die[1]) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="1600" height="{view_height:.0f}" '
           f'viewBox="0 0 1600 {view_height:.0f}">',
           f'<rect x="0" y="0" width="1600" height="{view_height:.0f}" fill="black"/>']
    for name, x, y, width, height in blocks:
        out.append(f'<rect x="{sx(x):.1f}" y="{sy(y + height):.1f}" width="{width * scale:.1f}" '
                   f'height="{height * scale:.1f}" fill="#3a3a5a" stroke="#8080c0"/>')
    for x, y, width in cells:
        out.append(f'<rect x="{sx(x):.1f}" y="{sy(y + 3.78):.1f}" width="{max(width * scale, 0.6):.1f}" '
                   f'height="{max(3.78 * scale, 0.6):.1f}" fill="#707070"/>')
    for group, points in sorted(groups.items()):
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        out.append(f'<circle cx="{sx(cx):.1f}" cy="{sy(cy):.1f}" r="{args.reach * scale:.1f}" fill="none" '
                   f'stroke="#ff4040" stroke-opacity="0.5"/>')
        out.append(f'<circle cx="{sx(cx):.1f}" cy="{sy(cy):.1f}" r="4" fill="#ff4040"/>')
    out.append("</svg>")
    with open(args.svg, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"spare picture: {args.svg}, {len(groups)} groups, {len(cells)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
