#!/usr/bin/env python3
"""Compares two builds' GDS digests, whole and by layer group, against the layers allowed to differ."""
import argparse
import sys


def read(path):
    digests = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) < 3:
                sys.exit(f"eco-digest: FAIL  {path}:{number} is no digest line: {line.strip()}")
            digests[(words[0], words[1])] = words[2]
    if not digests:
        sys.exit(f"eco-digest: FAIL  {path} holds no digest")
    return digests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="digests of the base")
    parser.add_argument("--built", required=True, help="digests of this build")
    parser.add_argument("--may-differ", action="append", default=[], help="LEVEL:LAYER,LAYER,...")
    parser.add_argument("--out")
    args = parser.parse_args()

    base = read(args.base)
    built = read(args.built)
    allowed = set()
    for entry in args.may_differ:
        level, layers = entry.split(":", 1)
        for layer in layers.split(","):
            allowed.add((level, layer))
            # a level whose layers may change changes whole too
            allowed.add((level, "whole"))

    lines = []
    failures = []
    for key in sorted(set(base) | set(built), key=lambda k: (k[0], list(base).index(k) if k in base else 999)):
        level, layer = key
        if key not in built or key not in base:
            failures.append(f"{level} {layer} is in only one of the two files")
            continue
        same = base[key] == built[key]
        verdict = "same" if same else ("differs, allowed" if key in allowed else "differs")
        lines.append(f"{level:12} {layer:12} {verdict:18} {built[key][:16]}")
        if not same and key not in allowed:
            failures.append(f"{level} {layer} differs from the base")

    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report + "\n")
    for failure in failures:
        print(f"eco-digest: FAIL  {failure}")
    if failures:
        sys.exit(1)
    changed = sorted({f"{level} {layer}" for (level, layer) in built if base.get((level, layer)) != built[(level, layer)]})
    print(f"eco-digest: PASS  {len(changed)} of {len(built)} digests differ from the base"
          + (f": {', '.join(changed)}" if changed else ""))


if __name__ == "__main__":
    main()
