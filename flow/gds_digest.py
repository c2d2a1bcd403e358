#!/usr/bin/env python3
"""SHA-256 digests of a GDS file, whole and by layer group, for comparing two builds."""
import argparse
import hashlib
import sys

import pya

# GDS layer numbers of the kit's metal and via layers, bottom up
ROUTING = [
    ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49),
    ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126),
    ("TopVia2", 133), ("TopMetal2", 134),
]
BASE = "base layers"


def group_of(layer_number):
    for name, number in ROUTING:
        if number == layer_number:
            return name
    return BASE


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layer_digests(path):
    layout = pya.Layout()
    layout.read(path)
    groups = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        groups.setdefault(group_of(info.layer), []).append((info.layer, info.datatype, index))

    # Each group's digest is a tree of digests over the hierarchy: a cell's covers its own
    # shapes on the group's layers and the placements of those children that hold any. A cell
    # moved or changed therefore changes only the groups that it draws on.
    def tree_digest(group):
        indexes = sorted(groups.get(group, []))
        memo = {}
        count = [0]

        def visit(cell_index):
            if cell_index in memo:
                return memo[cell_index]
            cell = layout.cell(cell_index)
            parts = []
            for layer, datatype, index in indexes:
                shapes = sorted(str(shape) for shape in cell.shapes(index).each())
                if shapes:
                    count[0] += len(shapes)
                    parts.append("layer %d/%d\n%s" % (layer, datatype, "\n".join(shapes)))
            children = []
            for inst in cell.each_inst():
                child = visit(inst.cell_index)
                if child is not None:
                    children.append("%s %s %d %d %s %s" % (child, inst.cplx_trans, inst.na, inst.nb, inst.a, inst.b))
            if not parts and not children:
                memo[cell_index] = None
                return None
            digest = hashlib.sha256("\n".join(parts + sorted(children)).encode()).hexdigest()
            memo[cell_index] = digest
            return digest

        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            raise RuntimeError("%d top cells" % len(tops))
        return visit(tops[0]) or "none", count[0]

    results = {}
    shape_counts = {}
    for group in [BASE] + [name for name, _ in ROUTING]:
        results[group], shape_counts[group] = tree_digest(group)
    return results, shape_counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", action="append", required=True, help="LEVEL=PATH")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for entry in args.gds:
        level, _, path = entry.partition("=")
        try:
            whole = file_digest(path)
            digests, counts = layer_digests(path)
        except (OSError, RuntimeError) as error:
            print("gds digest: FAIL, cannot read %s: %s" % (path, error))
            return 1
        lines.append("%s whole %s %s" % (level, whole, path))
        for group, value in digests.items():
            lines.append("%s %s %s %d" % (level, group.replace(" ", "_"), value, counts[group]))
    with open(args.out, "w") as stream:
        stream.write("# written by flow/gds_digest.py: level, layer group, sha256, shapes\n")
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
