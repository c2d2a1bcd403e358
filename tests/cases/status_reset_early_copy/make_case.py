#!/usr/bin/env python3
"""Copy of the register block whose status copy may start while rst_copy_n is low."""
import sys

source, target = sys.argv[1], sys.argv[2]
guarded = "assign st_start = st_run && st_pending && st_req == st_ack_smp;"
text = open(source).read()
if text.count(guarded) != 1:
    sys.exit(f"make_case: {source} has {text.count(guarded)} lines '{guarded}', not one")
open(target, "w").write(text.replace(guarded, "assign st_start = st_pending && st_req == st_ack_smp;"))
