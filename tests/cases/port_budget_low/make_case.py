#!/usr/bin/env python3
"""Partition constraints whose weight budget is 1.0 ns, below what the top's layout leaves."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text, count = re.subn(r"(set_input_delay \{\*\}\$smp -max )[0-9.]+( \[get_ports wt_weight\*\])", r"\g<1>1.0\2", open(source).read())
if count != 1:
    sys.exit(f"make_case: {count} weight budgets in {source}, not one")
open(target, "w").write(text)
