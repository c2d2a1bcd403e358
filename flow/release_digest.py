#!/usr/bin/env python3
"""Compares a rebuilt release's GDS digests, whole and by layer group, with the release's own."""
import argparse
import re
import sys

DIGEST = re.compile(r"^([0-9a-f]{64}|none)$")
PRODUCT = re.compile(r"^(?:(\w+)=)?(.+)$")


class DigestError(Exception):
    pass


def read(path, product=None):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise DigestError(f"cannot read {path}: {error.strerror}")

    digests = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) < 3 or not DIGEST.match(words[2]):
            raise DigestError(f"{path}:{number} is no digest line: {line.strip()}")
        key = (f"{product}/{words[0]}" if product else words[0], words[1])
        if key in digests:
            raise DigestError(f"{path}:{number} repeats {key[0]} {key[1]}")
        digests[key] = words[2]
    if not digests:
        raise DigestError(f"{path} holds no digest")
    return digests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expected", required=True, help="the release's committed digests")
    parser.add_argument("--built", required=True, action="append", metavar="[PRODUCT=]PATH",
                        help="digests of the rebuild, one file a product; the levels of PRODUCT= "
                        "are read as PRODUCT/LEVEL")
    args = parser.parse_args()

    try:
        expected = read(args.expected)
        built = {}
        for entry in args.built:
            product, path = PRODUCT.match(entry).groups()
            for key, value in read(path, product).items():
                if key in built:
                    raise DigestError(f"{path} repeats {key[0]} {key[1]}")
                built[key] = value
    except DigestError as error:
        print(f"release-digest: FAIL  {error}")
        return 1

    # one line a level and layer group, in the order of the committed file
    width = max(12, *(len(level) for level, _ in list(expected) + list(built)))
    failures = []
    for key in list(expected) + [key for key in built if key not in expected]:
        level, group = key
        if key not in built:
            print(f"{level:{width}} {group:12} missing in the rebuild")
            failures.append(f"{level} {group} is missing in the rebuild")
        elif key not in expected:
            print(f"{level:{width}} {group:12} not in {args.expected}")
            failures.append(f"{level} {group} is not in {args.expected}")
        elif built[key] == expected[key]:
            print(f"{level:{width}} {group:12} same     {built[key][:16]}")
        else:
            print(f"{level:{width}} {group:12} differs  {built[key][:16]}, release {expected[key][:16]}")
            failures.append(f"{level} {group} differs from {args.expected}")

    for failure in failures:
        print(f"release-digest: FAIL  {failure}")
    if failures:
        return 1
    print(f"release-digest: PASS  {len(built)} of {len(expected)} digests equal to {args.expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
