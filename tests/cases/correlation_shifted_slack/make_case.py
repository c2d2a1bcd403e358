#!/usr/bin/env python3
"""Sign-off table with one setup end's slack lowered by 0.2 ns; prints that end.

The end is the one, among the 20 worst sign-off setup ends, whose flow slack is nearest to
sign-off's, so that only the lowered slack can put it over the limit.
"""
import sys

flow_path, source, target = sys.argv[1:4]
flow = {}
for line in open(flow_path).read().splitlines()[1:]:
    clock, check, endpoint, slack = line.split("\t")
    if check == "setup":
        flow[endpoint] = min(float(slack), flow.get(endpoint, float("inf")))

lines = open(source).read().splitlines(keepends=True)
rows = []
for index, line in enumerate(lines):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup" and fields[5] in flow:
        rows.append((float(fields[4]), index, fields))
rows = sorted(rows)[:20]
if not rows:
    sys.exit(f"make_case: no setup slack row of {source} is in {flow_path}")
slack, index, fields = min(rows, key=lambda row: abs(flow[row[2][5]] - row[0]))
if abs(flow[fields[5]] - slack) > 0.05:
    sys.exit(f"make_case: no end among the 20 worst of {source} is within 0.05 ns of the flow")
fields[4] = f"{slack - 0.2:.6f}"
lines[index] = "\t".join(fields) + "\n"
open(target, "w").writelines(lines)
print(fields[5])
