#!/usr/bin/env python3
"""Partition port budgets against what the top's layout leaves of each path."""
import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"port-budgets: FAIL  {message}")
    sys.exit(1)


def read_delays(sdc, found):
    """The -max port delays of a constraints file and the files that it sources, in the order
    read, a later delay on the same ports replacing the earlier one."""
    pattern = re.compile(r"^set_(input|output)_delay\s+.*-max\s+([0-9.]+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]")
    for line in open(sdc):
        included = re.match(r"^source\s+(constraints/\S+)", line.strip())
        if included:
            read_delays(included[1], found)
        match = pattern.match(line.strip())
        if match:
            found[(match[1], tuple(match[3].split()))] = float(match[2])


def budgets(sdc):
    """Each -max port delay of the partition's constraints: (direction, patterns, budget)."""
    found = {}
    read_delays(sdc, found)
    if not found:
        fail(f"no port delay in {sdc}")
    return [(direction, list(patterns), budget) for (direction, patterns), budget in found.items()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--shares", nargs="+", required=True, help="one file a corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    entries = budgets(args.sdc)
    worst = {}
    for path in args.shares:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        if not lines:
            fail(f"{path} is empty")
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 5:
                fail(f"unreadable line in {path}: {line}")
            instance, port, direction, launch, share = fields
            bare = port.split("[")[0]
            matched = [e for e in entries if e[0] == direction and any(fnmatch.fnmatch(bare, p) or fnmatch.fnmatch(port, p) for p in e[1])]
            if len(matched) != 1:
                fail(f"{instance}/{port} matches {len(matched)} port delays of {args.sdc}")
            key = " ".join(matched[0][1])
            share = float(share)
            if key not in worst or share > worst[key][0]:
                worst[key] = (share, f"{instance}/{port}", launch, path)

    lines = [f"{'ports':<48} {'dir':<6} {'budget':>7} {'top':>7} {'left':>7}  worst pin"]
    failed = []
    for direction, patterns, budget in entries:
        key = " ".join(patterns)
        if key not in worst:
            if any(p.startswith("scan_") for p in patterns):
                continue
            fail(f"no pin of {key} was measured")
        share, pin, launch, path = worst[key]
        lines.append(f"{key:<48} {direction:<6} {budget:7.3f} {share:7.3f} {budget - share:7.3f}  {pin} ({launch})")
        if share > budget:
            failed.append(f"{key}: the top leaves {share:.3f} ns at {pin}, over the budget of {budget:.3f} ns")
    text = "\n".join(lines) + "\n"
    for message in failed:
        text += f"port-budgets: FAIL  {message}\n"
    if not failed:
        text += f"port-budgets: PASS  {len(lines) - 1} budgets cover the top's paths\n"
    open(args.out, "w").write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


main()
