#!/usr/bin/env python3
"""D2K's ring window of the correlator against the shifting window, edge by edge."""

import argparse
import random
import sys

MARKER = 0x1ACFFC1D
NEGATED_TERMS = 32 - bin(MARKER).count("1")


def marker_bit(index):
    return (MARKER >> index) & 1


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def high(pair):
    return signed(pair >> 8, 8)


def low(pair):
    return signed(pair, 8)


# age tables
# kind 0: lag 0's high sample, kind 1: lag 0's low and lag 1's high, kind 2: lag 1's low
def age_tables(fault):
    keep = [[0] * 16 for _ in range(3)]
    negate = [[0] * 16 for _ in range(3)]
    for kind in range(3):
        for age in range(16):
            window_age = 16 if age == 0 else age
            if fault == "age0":
                window_age = age
            if fault == "age_plus_one":
                window_age = window_age + 1
            bit = 2 * window_age + 1 + kind
            if fault == "kind" and kind == 2:
                bit -= 1
            keep[kind][age] = int(bit < 32)
            negate[kind][age] = int(bit < 32 and not marker_bit(bit))
    return keep, negate


class Shifting:
    def __init__(self):
        self.reset()

    def reset(self):
        self.window = [0] * 17
        self.partial = [[0, 0], [0, 0]]
        self.corr_now = [0, 0]
        self.step = [0, 0]
        self.energy_odd = 0

    def taps(self, pair_data):
        tap = [high(pair_data), low(pair_data)]
        for slot in range(15):
            tap += [high(self.window[slot]), low(self.window[slot])]
        tap.append(high(self.window[15]))
        return tap

    def partial_sums(self, pair_data):
        tap = self.taps(pair_data)
        sums = []
        exact = []
        for lag in range(2):
            halves = [NEGATED_TERMS, 0]
            for index in range(32):
                operand = tap[index + 1 - lag] ^ (0 if marker_bit(index) else -1)
                halves[index // 16] += operand
            exact.append(list(halves))
            sums.append([signed(value, 12) for value in halves])
        return sums, exact

    def leave(self):
        return self.window[16]

    def edge(self, pair_data):
        sums, _ = self.partial_sums(pair_data)
        enter = self.window[0]
        leave = self.leave()
        self.corr_now = [signed(self.partial[lag][0] + self.partial[lag][1], 14) for lag in range(2)]
        self.partial = sums
        self.energy_odd = (self.energy_odd + self.step[0] + self.step[1]) & 0xFFFFF
        self.step = [signed(low(enter) ** 2 - low(leave) ** 2, 16), signed(high(enter) ** 2 - high(leave) ** 2, 16)]
        self.window = [pair_data] + self.window[:16]


class Ring:
    def __init__(self, fault=None, width=13):
        self.keep, self.negate = age_tables(fault)
        self.width = width
        self.reset()

    def reset(self, released_high=True):
        self.window0 = 0
        self.pointer = 0
        self.slots = [0] * 16
        self.partial = [[0, 0], [0, 0]]
        self.corr_now = [0, 0]
        self.step = [0, 0]
        self.energy_odd = 0
        # A release while the clock is high finds every gate latch holding the reset term, so
        # all slots load on the first edge; otherwise only slot 0 does.
        self.gates_open = released_high

    def operand(self, value, kind, age):
        mask = 0xFF if self.keep[kind][age] else 0
        flip = 0xFF if self.negate[kind][age] else 0
        return signed((value & mask) ^ flip, 8)

    def partial_sums(self, pair_data):
        fixed = [
            [0] + [t ^ (0 if marker_bit(k - 1) else -1) for k, t in ((1, low(pair_data)), (2, high(self.window0)), (3, low(self.window0)))],
            [t ^ (0 if marker_bit(k) else -1) for k, t in ((0, high(pair_data)), (1, low(pair_data)), (2, high(self.window0)), (3, low(self.window0)))],
        ]
        kinds = [(0, 1), (1, 2)]
        exact = []
        sums = []
        for lag in range(2):
            halves = [NEGATED_TERMS + sum(fixed[lag]), 0]
            for slot in range(16):
                age = (self.pointer - slot) % 16
                data = self.slots[slot]
                halves[slot // 8] += self.operand(high(data) & 0xFF, kinds[lag][0], age)
                halves[slot // 8] += self.operand(low(data) & 0xFF, kinds[lag][1], age)
            exact.append(list(halves))
            sums.append([signed(value, self.width) for value in halves])
        return sums, exact

    def leave(self):
        return self.slots[self.pointer]

    def edge(self, pair_data):
        sums, _ = self.partial_sums(pair_data)
        enter = self.window0
        leave = self.leave()
        self.corr_now = [signed(signed(self.partial[lag][0], self.width) + signed(self.partial[lag][1], self.width), 14) for lag in range(2)]
        self.partial = sums
        self.energy_odd = (self.energy_odd + self.step[0] + self.step[1]) & 0xFFFFF
        self.step = [signed(low(enter) ** 2 - low(leave) ** 2, 16), signed(high(enter) ** 2 - high(leave) ** 2, 16)]
        loaded = range(16) if self.gates_open else [self.pointer]
        for slot in loaded:
            self.slots[slot] = self.window0
        self.gates_open = False
        self.window0 = pair_data
        self.pointer = (self.pointer + 1) % 16


# correlation from its definition, newest sample first
def direct_correlation(history, lag):
    samples = []
    for pair in reversed(history[-17:]):
        samples += [high(pair), low(pair)]
    total = 0
    for index in range(32):
        weight = 1 if marker_bit(index) else -1
        total += weight * samples[index + 1 - lag]
    return total


# age table against the shifting window's taps
def table_check(fault):
    keep, negate = age_tables(fault)
    faults = []
    rows = []
    for age in range(1, 17):
        table_age = age % 16
        for half, tap in (("high", 2 * age + 2), ("low", 2 * age + 3)):
            for lag in range(2):
                bit = tap - 1 + lag
                want = (int(bit < 32 and tap <= 32), int(bit < 32 and tap <= 32 and not marker_bit(bit)))
                kind = {(0, "high"): 0, (0, "low"): 1, (1, "high"): 1, (1, "low"): 2}[(lag, half)]
                got = (keep[kind][table_age], negate[kind][table_age])
                rows.append((age, half, lag, tap, bit if want[0] else None, got))
                if got != want:
                    faults.append(f"age {age} {half} lag {lag}: tap {tap} wants keep/negate {want}, table gives {got}")
    return rows, faults


def stimulus(kind, rng, count):
    # Full-scale samples with the signs of one lag's marker weights, 16 pairs a period, so that
    # every operand of that lag is 127 (or -128 when inverted) once a period.
    if kind.startswith("marker"):
        lag = int(kind[-1])
        invert = kind.startswith("marker_inverse")
        full = [0x80, 0x7F] if not invert else [0x7F, 0x80]

    for cycle in range(count):
        if kind == "random":
            yield rng.getrandbits(16)
        elif kind == "max":
            yield 0x7F7F
        elif kind == "min":
            yield 0x8080
        elif kind == "alternate":
            yield 0x7F80 if cycle % 2 else 0x807F
        elif kind.startswith("marker"):
            high_bit = (30 - 2 * cycle - (1 - lag)) % 32
            low_bit = (31 - 2 * cycle - (1 - lag)) % 32
            yield (full[marker_bit(high_bit)] << 8) | full[marker_bit(low_bit)]
        elif kind == "extremes":
            yield rng.choice([0x7F7F, 0x8080, 0x7F80, 0x807F, 0x0000, 0xFFFF, 0x0180, 0x7F01])


# largest partial that any samples can give, for every pointer
def partial_bound(fault):
    keep, _ = age_tables(fault)
    kinds = [(0, 1), (1, 2)]
    fixed_terms = [3, 4]
    worst = 0
    for pointer in range(16):
        for lag in range(2):
            for half in range(2):
                terms = fixed_terms[lag] if half == 0 else 0
                for slot in range(8 * half, 8 * half + 8):
                    age = (pointer - slot) % 16
                    terms += keep[kinds[lag][0]][age] + keep[kinds[lag][1]][age]
                worst = max(worst, terms)
    return worst


def run(args):
    rows, faults = table_check(args.fault)
    if args.table:
        print("age half lag tap marker_bit table(keep,negate)")
        for age, half, lag, tap, bit, got in rows:
            print(f"{age:3d} {half:4s} {lag:3d} {tap:3d} {str(bit):>10s} {got}")
    if faults:
        print(f"age tables: {len(faults)} entries differ from the shifting window's taps")
        for line in faults[:8]:
            print("  " + line)
    else:
        print("age tables: 16 ages x 2 samples x 2 lags match the shifting window's taps")

    rng = random.Random(args.seed)
    total_edges = 0
    mismatches = 0
    narrow_overflows = 0
    ring_range = [[None, None], [None, None]]
    shifting = Shifting()
    ring = Ring(args.fault, args.width)
    stimuli = ("random", "max", "min", "alternate", "marker_lag0", "marker_lag1", "marker_inverse_lag0",
               "marker_inverse_lag1", "extremes")
    for kind in stimuli:
        shifting.reset()
        ring.reset()
        history = []
        reset_at = set(rng.sample(range(40, args.edges), args.resets))
        held = 0
        for cycle, pair in enumerate(stimulus(kind, rng, args.edges)):
            if cycle in reset_at:
                # reset in mid-frame, one to five edges long, at any pointer
                held = rng.randint(1, 5)
                shifting.reset()
                ring.reset(released_high=rng.random() < 0.5)
                history = [0] * 17
            if held:
                held -= 1
                continue
            _, ring_exact = ring.partial_sums(pair)
            for lag in range(2):
                for half in range(2):
                    value = ring_exact[lag][half]
                    lowest, highest = ring_range[lag][half] or (value, value)
                    ring_range[lag][half] = (min(lowest, value), max(highest, value))
                    if not fits(value, args.width):
                        mismatches += 1
                        if mismatches <= args.show:
                            print(f"{kind} edge {cycle}: lag {lag} partial {half} = {value} is beyond {args.width} bits")
                    if not fits(value, 12):
                        narrow_overflows += 1
            shift_sums, _ = shifting.partial_sums(pair)
            shift_total = [shift_sums[lag][0] + shift_sums[lag][1] for lag in range(2)]
            ring_total = [ring_exact[lag][0] + ring_exact[lag][1] for lag in range(2)]
            reference = [direct_correlation(history + [pair], lag) if len(history) >= 16 else None for lag in range(2)]
            for lag in range(2):
                if ring_total[lag] != shift_total[lag] or (reference[lag] is not None and shift_total[lag] != reference[lag]):
                    mismatches += 1
                    if mismatches <= args.show:
                        print(f"{kind} edge {cycle} ring_ptr {ring.pointer}: lag {lag} correlation ring {ring_total[lag]}, shifting {shift_total[lag]}, definition {reference[lag]}")
            if ring.leave() != shifting.leave():
                mismatches += 1
                if mismatches <= args.show:
                    print(f"{kind} edge {cycle} ring_ptr {ring.pointer}: leaving pair ring {ring.leave():04x}, shifting {shifting.leave():04x}")
            shifting.edge(pair)
            ring.edge(pair)
            history.append(pair)
            total_edges += 1
            if ring.corr_now != shifting.corr_now or ring.energy_odd != shifting.energy_odd:
                mismatches += 1
                if mismatches <= args.show:
                    print(f"{kind} edge {cycle}: corr_now ring {ring.corr_now}, shifting {shifting.corr_now}; energy_odd ring {ring.energy_odd}, shifting {shifting.energy_odd}")

    print(f"edges: {total_edges} over {len(stimuli)} stimuli, {args.resets} resets in mid-frame each")
    for lag in range(2):
        print(f"ring lag {lag}: partial 0 in [{ring_range[lag][0][0]}, {ring_range[lag][0][1]}], partial 1 in [{ring_range[lag][1][0]}, {ring_range[lag][1][1]}]")
    terms = partial_bound(args.fault)
    low_bound = NEGATED_TERMS - 128 * terms
    high_bound = NEGATED_TERMS + 127 * terms
    print(f"bound: at most {terms} terms in one partial, so [{low_bound}, {high_bound}]; 13 bits hold [-4096, 4095], 12 bits [-2048, 2047]")
    print(f"12-bit partials would have wrapped on {narrow_overflows} edges")
    if not fits(low_bound, args.width) or not fits(high_bound, args.width):
        mismatches += 1
        print(f"bound beyond {args.width} bits")
    if faults or mismatches:
        print(f"RING CHECK FAIL: {len(faults)} table entries, {mismatches} mismatches")
        return 1
    print("RING CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edges", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--resets", type=int, default=24)
    parser.add_argument("--width", type=int, default=13, help="width of the ring's partial sums")
    parser.add_argument("--fault", choices=["age0", "age_plus_one", "kind"], help="a deliberately wrong age table")
    parser.add_argument("--table", action="store_true", help="print the age table against the taps")
    parser.add_argument("--show", type=int, default=6)
    sys.exit(run(parser.parse_args()))


if __name__ == "__main__":
    main()
