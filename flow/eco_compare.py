import argparse
import re
import sys
from collections import Counter

UPPER = re.compile(r"Metal5|TopMetal|TopVia|Via4|via[4-6]_")


def read(path):
    """The sections of a DEF as the router writes it, and its nets as {name: statement lines}."""
    sections = {}
    nets = {}
    name = None
    net = None
    for line in open(path).read().splitlines():
        start = re.match(r"^([A-Z]+) \d+ ;$", line)
        if start:
            name = start[1]
            sections[name] = []
            continue
        if name and line == f"END {name}":
            name = None
            continue
        if name == "NETS":
            if line.startswith("    - "):
                net = line.split()[1]
                nets[net] = []
            nets[net].append(line)
        elif name:
            sections[name].append(line)
    return sections, nets


def wiring(statement):
    text = "\n".join(statement)
    at = text.find("+ ROUTED")
    return text[at:].rstrip(" ;") if at >= 0 else ""


def layers(statement):
    found = Counter()
    for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (.*)", wiring(statement)):
        found[layer] += 1
        via = re.search(r"\) (\S+)$", rest)
        if via:
            found[via[1]] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Lists the nets whose wiring a metal-only change made differ from its base.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the change touched, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    touched = set(open(args.nets).read().split())
    base, base_nets = read(args.base)
    final, final_nets = read(args.final)
    faults = []

    # cells, fill, ports and supply wiring
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if base.get(name) != final.get(name):
            faults.append(f"{name} differ from the base")

    lines = []
    beyond = []
    for net in sorted(base_nets.keys() | final_nets.keys()):
        was = wiring(base_nets[net]) if net in base_nets else None
        now = wiring(final_nets[net]) if net in final_nets else None
        if was == now:
            continue
        if net not in touched:
            beyond.append(net)
        state = "new" if was is None else "removed" if now is None else "unrouted" if not now else "rerouted"
        used = layers(final_nets[net]) if now else Counter()
        upper = sorted(layer for layer in used if UPPER.match(layer))
        if upper:
            faults.append(f"{net} is wired on {', '.join(upper)}")
        kind = "change" if net in touched else "beyond the change"
        lines.append(f"{net.replace(chr(92), ''):44s} {kind:18s} {state:9s} {' '.join(sorted(used))}")
    if beyond:
        faults.append(f"{len(beyond)} nets beyond the change differ from the base, first {beyond[0]}")

    with open(args.report, "w") as out:
        out.write(f"nets whose wiring differs from the base: {len(lines)}, {len(beyond)} beyond the change\n")
        out.write("".join(f"{line}\n" for line in lines))
        out.write("".join(f"FAIL {fault}\n" for fault in faults))
    print(open(args.report).read(), end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
