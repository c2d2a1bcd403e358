#!/usr/bin/env python3
"""Duty of the workload's run, from its dump: how much work the power window holds.

Counts, between --from-ns and --to-ns (default: the whole dump), the rising edges of clk_half on
which each partition's weighted word is valid (cw_valid), the rising edges of clk_smp on which
each delay-buffer bank reads (even_read, odd_read, the SRAM's B_MEN), and the LLRs that the top
delivers (four for each dec_clk edge with dec_valid and dec_ready high), and the share of
clk_smp edges on which some channel's input is not zero. Duties are shares of
the clock's cycles in the window (its length over the clock's period), as sign-off's power
averages over the whole window. Every counted signal
must be in the dump and change at least once (dec_ready, which the workload may hold high,
only be in it), else the script fails.
"""
import argparse
import json
import sys

CHANNELS = 4
BANKS = ("even_read", "odd_read")


class InputError(Exception):
    pass


def read_vcd(path, wanted):
    """value changes of the wanted variables: {name: [(time, value)]}, and the dump's end"""
    codes = {}
    scope = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                if name in wanted:
                    codes.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break
        missing = sorted(set(wanted) - {n for names in codes.values() for n in names})
        if missing:
            raise InputError(f"{path}: not in the dump: {', '.join(missing)}")
        changes = {name: [] for name in wanted}
        now = 0
        for line in file:
            head = line[:1]
            if head == "#":
                now = int(line[1:])
                continue
            if head in "01xXzZ":
                value, code = head, line[1:].strip()
            elif head in "bB":
                text, code = line[1:].split()
                value = text
            else:
                continue
            for name in codes.get(code, ()):
                changes[name].append((now, value))
    return changes, now


def value_at(changes, times):
    """value of a signal just before each time (the value a flop samples on that edge)"""
    out = []
    index = 0
    current = "x"
    for time in times:
        while index < len(changes) and changes[index][0] < time:
            current = changes[index][1]
            index += 1
        out.append(current)
    return out


def rising(changes, start, stop):
    edges = []
    previous = None
    for time, value in changes:
        if value == "1" and previous == "0" and start <= time < stop:
            edges.append(time)
        previous = value
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--dut", required=True, help="hierarchical name of the design, e.g. tb.dut")
    parser.add_argument("--timescale-ps", type=float, default=1.0, help="ps per dump time unit")
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--name", required=True)
    parser.add_argument("--json")
    parser.add_argument("--against", help="another run's --json: fail where this run does less work")
    args = parser.parse_args()

    dut = args.dut
    wanted = [f"{dut}.clk_smp", f"{dut}.clk_half", f"{dut}.dec_clk", f"{dut}.dec_valid",
              f"{dut}.dec_ready"]
    for k in range(CHANNELS):
        wanted.append(f"{dut}.fe{k}_data")
        wanted.append(f"{dut}.u_chan{k}.cw_valid")
        wanted += [f"{dut}.u_chan{k}.u_delay_buffer.{bank}" for bank in BANKS]
    try:
        changes, end = read_vcd(args.vcd, wanted)
        for name in wanted:
            if name.endswith(".dec_ready"):
                continue  # held high in the workload; it must be in the dump all the same
            if len({v for _, v in changes[name] if not set("xzXZ") & set(v)}) < 2:
                raise InputError(f"{args.vcd}: {name} never changes")
    except (InputError, OSError, ValueError) as error:
        print(f"workload-duty: FAIL  {error}")
        return 1

    unit_ns = args.timescale_ps / 1000.0
    start = args.from_ns / unit_ns
    stop = (args.to_ns / unit_ns) if args.to_ns is not None else end + 1
    half = rising(changes[f"{dut}.clk_half"], start, stop)
    smp = rising(changes[f"{dut}.clk_smp"], start, stop)
    dec = rising(changes[f"{dut}.dec_clk"], start, stop)
    if not half or not smp or not dec:
        print("workload-duty: FAIL  no clock edge in the window")
        return 1

    if len(half) < 2 or len(smp) < 2:
        print("workload-duty: FAIL  too few clock edges in the window")
        return 1
    window = min(stop, end) - start
    # cycles of each clock in the window, from its period: the divided clock starts only after
    # reset, and those cycles count as idle ones
    half_cycles = window / ((half[-1] - half[0]) / (len(half) - 1))
    smp_cycles = window / ((smp[-1] - smp[0]) / (len(smp) - 1))
    result = {"name": args.name, "from_ns": start * unit_ns, "to_ns": min(stop, end) * unit_ns,
              "clk_half_edges": len(half), "clk_smp_edges": len(smp),
              "clk_half_cycles": half_cycles, "clk_smp_cycles": smp_cycles, "cw_valid": {}, "read": {}}
    for k in range(CHANNELS):
        valid = value_at(changes[f"{dut}.u_chan{k}.cw_valid"], half)
        result["cw_valid"][f"u_chan{k}"] = valid.count("1") / half_cycles
        for bank in BANKS:
            reads = value_at(changes[f"{dut}.u_chan{k}.u_delay_buffer.{bank}"], smp)
            result["read"][f"u_chan{k}.{bank}"] = reads.count("1") / smp_cycles
    active = [value_at(changes[f"{dut}.fe{k}_data"], smp) for k in range(CHANNELS)]
    result["input_active"] = sum(1 for values in zip(*active) if any("1" in v for v in values)) / smp_cycles
    dvalid = value_at(changes[f"{dut}.dec_valid"], dec)
    dready = value_at(changes[f"{dut}.dec_ready"], dec)
    result["llrs"] = 4 * sum(1 for v, r in zip(dvalid, dready) if v == "1" and r == "1")
    result["cw_valid_mean"] = sum(result["cw_valid"].values()) / CHANNELS
    result["read_mean"] = sum(result["read"].values()) / len(result["read"])

    print(f"workload-duty {args.name}: window {result['from_ns']:.1f} to {result['to_ns']:.1f} ns, "
          f"{half_cycles:.0f} clk_half and {smp_cycles:.0f} clk_smp cycles")
    for k in range(CHANNELS):
        reads = [result["read"][f"u_chan{k}.{bank}"] for bank in BANKS]
        print(f"workload-duty {args.name}: u_chan{k} cw_valid {100 * result['cw_valid'][f'u_chan{k}']:.1f}% "
              f"of clk_half cycles, reads {100 * reads[0]:.1f}% and {100 * reads[1]:.1f}% of clk_smp cycles")
    print(f"workload-duty {args.name}: input samples other than zero on {100 * result['input_active']:.1f}% "
          "of clk_smp cycles")
    print(f"workload-duty {args.name}: mean cw_valid {100 * result['cw_valid_mean']:.1f}%, "
          f"mean read {100 * result['read_mean']:.1f}%, LLRs delivered {result['llrs']}")
    if args.json:
        with open(args.json, "w") as file:
            json.dump(result, file, indent=1)
    if args.against:
        try:
            with open(args.against) as file:
                other = json.load(file)
            pairs = [("weighted words valid", result["cw_valid_mean"], other["cw_valid_mean"]),
                     ("reads of the least-read bank", min(result["read"].values()), min(other["read"].values()))]
        except (OSError, ValueError, KeyError) as error:
            print(f"workload-duty: FAIL  cannot read {args.against}: {error}")
            return 1
        failed = False
        for what, mine, theirs in pairs:
            verdict = "pass" if mine >= theirs else "FAIL"
            failed |= mine < theirs
            print(f"workload-duty: {verdict}  {what}: {args.name} {100 * mine:.1f}%, {other['name']} {100 * theirs:.1f}%")
        if failed:
            print(f"workload-duty: FAIL  {args.name} does less work than {other['name']}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
