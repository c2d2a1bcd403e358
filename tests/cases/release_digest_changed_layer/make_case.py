#!/usr/bin/env python3
"""Digests of a rebuild whose top differs on Metal3 alone, for the release check to refuse."""
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()

changed = 0
with open(target, "w") as handle:
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "oronsay_mrc" and words[1] == "Metal3":
            words[2] = "0" * 64
            line = " ".join(words) + "\n"
            changed += 1
        handle.write(line)
if changed != 1:
    sys.exit(f"make_case: {source} has {changed} Metal3 lines of oronsay_mrc, not 1")
