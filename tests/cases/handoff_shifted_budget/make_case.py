"""Write a copy of the partition's standalone func constraints with the weight inputs' setup
budget moved 0.1 ns later, which the read-back must find 0.1 ns off the sign-off slack."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r"^(set_input_delay )([0-9]+\.[0-9]+)( .*-max .*wt_weight.*)$")
moved = 0
with open(source) as original, open(target, "w") as case:
    for line in original:
        match = pattern.match(line)
        if match:
            line = f"{match.group(1)}{float(match.group(2)) + 0.1:.6f}{match.group(3)}\n"
            moved += 1
        case.write(line)
if not moved:
    sys.exit(f"no wt_weight setup budget in {source}")
print(f"case: {moved} wt_weight budgets moved 0.1 ns later in {target}")
