#!/usr/bin/env python3
"""How far the change moved the clock arrival at each sink of the leaves that it joined."""
import argparse
import sys


def read(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                sys.exit(f"eco-leaves: FAIL  {path}: unparsed line: {line.strip()}")
            arrivals[(words[0], words[1])] = float(words[2])
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    base = read(args.base)
    eco = read(args.eco)
    leaves = sorted({leaf for leaf, _ in eco})
    if not leaves:
        sys.exit(f"eco-leaves: FAIL  {args.eco} holds no sink of a joined leaf")
    for leaf in leaves:
        moves = [eco[key] - base[key] for key in eco if key[0] == leaf and key in base]
        added = [key[1] for key in eco if key[0] == leaf and key not in base]
        if not moves:
            sys.exit(f"eco-leaves: FAIL  {leaf} has no sink in the base report")
        print(f"{args.run}: leaf {leaf}, {len(moves)} sinks moved {min(moves):+.3f} to {max(moves):+.3f} ns, "
              f"new sinks {', '.join(added) or 'none'}")


if __name__ == "__main__":
    main()
