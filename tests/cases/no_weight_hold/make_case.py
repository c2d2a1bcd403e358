#!/usr/bin/env python3
"""Copy of the weight engine whose commit ignores CTRL.weight_hold, for the bench's failing case."""
import sys

source, target = sys.argv[1], sys.argv[2]
held = "commit <= commit_start && !cfg_weight_hold;"
text = open(source).read()
if text.count(held) != 1:
    sys.exit(f"make_case: {source} has {text.count(held)} lines '{held}', not one")
open(target, "w").write(text.replace(held, "commit <= commit_start;"))
