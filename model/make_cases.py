#!/usr/bin/env python3
import argparse
import itertools
import random
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace
from pathlib import Path

from channel_gen import ChannelSpec, Scenario, generate
from mrc_model import (FRAME, LAT_ALIGN_IN, LAT_MK, MARKER_SIGNS, SEARCH, Config, Latency, commit_edge, qtr_edge,
                       run)

WEIGHT_HOLD = 0x02
ADDR_DELAY0 = 0x020

# params.hex keeps a timed write's register offset above its model cycle
WRITE_ADDRESS_SHIFT = 20

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

# clk_smp cycles of zero input kept after the run has settled
SETTLE_CYCLES = 64

# A case whose results change anywhere in this range has a marker on its frame's decision
# cycle or a stall ending as a block arrives, and is rejected, so no case rests on an edge.
LATENCY_SPREAD = {
    "marker": (3, 20),
    "read": (2, 6),
    "combine": (1, 3),
    "output": (3, 12),
    "ring_words": (508, 516),
}

# In D2K the decisions move with every fall of the read offset, so a channel may leave lock on
# the cycle of a decision. Its own cases are also run with each miss taken after the decision of
# its cycle.
D2K_SPREAD = {"miss_first": (True, False)}

# clk_smp cycles by which a change of weight hold may reach the weight engine early or late,
# which covers a second copy after a write on the edge that starts a copy
HOLD_SLACK = 12


def four(delays, amplitudes, sigmas, **extra):
    channels = []
    for k in range(4):
        options = {key: value[k] for key, value in extra.items()}
        channels.append(ChannelSpec(delays[k], amplitudes[k], sigmas[k], **options))
    return channels


def marker_start(origin, delay, frame):
    return origin + delay + FRAME * frame


def workload():
    delays = (0, 300, 700, 1000)
    channels = four(delays, (40, 30, 50, 20), (10, 9, 12, 7),
                    scintillation=(0.2, 0.2, 0.2, 0.2), scintillation_span=(700, 900, 600, 800))
    scenario = Scenario(seed=101, origin=100, channels=channels, idle_from=100 + 9 * FRAME)
    config = Config(delays=(20, 260, 760, 990), qshift=11)
    return scenario, config, []


def stalls():
    origin = 276
    delays = (0, 300, 780, 1000)
    channels = four(delays, (40, 30, 50, 20), (10, 9, 12, 7),
                    scintillation=(0.2, 0.2, 0.2, 0.2), scintillation_span=(700, 900, 600, 800))

    # channel 3 joins two frames after channel 2 established the timeline, and the frame
    # dropped then empties the buffer after the one-block stall
    channels[3].fades = [(0, marker_start(origin, 1000, 1) - 50)]
    scenario = Scenario(seed=102, origin=origin, channels=channels,
                        idle_from=origin + 10 * FRAME)
    config = Config(delays=delays, fly_limit=1, qshift=11)
    return scenario, config, [(0, 100, 17), (1, -4, 256), (2, -40, 528), (4, 100, 800)]


def lock_first(first):
    origin = 100
    delays = (0, 340, 690, 1024)
    channels = four(delays, (36, 28, 44, 24), (9, 8, 10, 7))
    locked = marker_start(origin, delays[first], 1) + 32
    if locked < 1100:
        locked += FRAME
    for k in range(4):
        if k != first:
            channels[k].fades = [(0, locked + 150 * (k + 1))]
    scenario = Scenario(seed=110 + first, origin=origin, channels=channels,
                        idle_from=origin + 8 * FRAME)
    config = Config(delays=(10, 330, 700, 1020), fly_limit=1, qshift=11)
    return scenario, config, []


def fade_latest():
    origin = 256
    delays = (0, 250, 600, 800)
    channels = four(delays, (30, 40, 35, 45), (8, 10, 9, 10),
                    scintillation=(0.1, 0.1, 0.1, 0.1))
    channels[1].fades = [(marker_start(origin, 250, 5) - 40, marker_start(origin, 250, 5) + 80)]
    channels[3].fades = [(marker_start(origin, 800, 3) - 100, marker_start(origin, 800, 4) + 200)]
    scenario = Scenario(seed=120, origin=origin, channels=channels,
                        idle_from=origin + 9 * FRAME)
    config = Config(delays=delays, fly_limit=2, qshift=11)
    return scenario, config, []


def dark_start():
    origin = 100
    delays = (0, 200, 450, 700)
    channels = four(delays, (40, 25, 30, 35), (10, 8, 8, 9))
    channels[0].fades = [(0, marker_start(origin, 0, 3) - 100)]
    scenario = Scenario(seed=130, origin=origin, channels=channels,
                        idle_from=origin + 8 * FRAME)
    config = Config(delays=(0, 210, 440, 690), fly_limit=1, qshift=11)
    return scenario, config, []


def relock():
    origin = 100
    delays = (0, 150, 380, 600)
    channels = four(delays, (35, 30, 40, 25), (9, 8, 10, 7))
    quiet = [(marker_start(origin, 600, 3) + 100, marker_start(origin, 600, 5) - 200)]
    scenario = Scenario(seed=140, origin=origin, channels=channels, quiet=quiet,
                        idle_from=origin + 10 * FRAME)
    config = Config(delays=delays, fly_limit=1, qshift=11)
    return scenario, config, []


def false_markers():
    origin = 100
    delays = (0, 220, 470, 690)
    channels = four(delays, (35, 30, 40, 30), (8, 8, 9, 8))
    planted = [(-1, 300), (0, 610), (1, 150), (2, 820), (3, 420), (4, 40), (5, 700),
               (6, 260), (7, 900), (8, 510), (9, 90), (10, 640)]
    quiet = [(marker_start(origin, 690, 3) + 100, marker_start(origin, 0, 6) - 300)]
    scenario = Scenario(seed=150, origin=origin, channels=channels,
                        false_markers=planted, quiet=quiet, idle_from=origin + 12 * FRAME)
    config = Config(delays=delays, fly_limit=1, qshift=11)
    return scenario, config, []


def amplitudes():
    origin = 100
    delays = (0, 150, 400, 650)
    channels = four(delays, (8, 80, 8, 80), (2, 16, 1.5, 10))
    scenario = Scenario(seed=160, origin=origin, channels=channels,
                        idle_from=origin + 6 * FRAME)
    config = Config(delays=delays, fly_limit=1, qshift=13)
    return scenario, config, []


def parity():
    origin = 100
    delays = (0, 181, 402, 603)
    channels = four(delays, (30, 35, 40, 45), (8, 9, 9, 10))
    channels[3].fades = [(marker_start(origin, 603, 3) - 60, marker_start(origin, 603, 3) + 100)]
    scenario = Scenario(seed=170, origin=origin, channels=channels,
                        idle_from=origin + 9 * FRAME)
    config = Config(delays=(3, 178, 410, 600), fly_limit=1, qshift=11)
    return scenario, config, []


def two_slots():
    origin = 100
    delays = (0, 330, 660, 1000)
    early = {frame: (18 if frame % 2 else 60) for frame in range(-2, 12)}
    channels = four(delays, (40, 30, 30, 30), (10, 8, 8, 8))
    channels[0].frame_amplitude = early
    scenario = Scenario(seed=180, origin=origin, channels=channels,
                        idle_from=origin + 8 * FRAME)
    config = Config(delays=delays, fly_limit=1, smooth=0, qshift=11)
    return scenario, config, []


def short():
    origin = 16
    delays = (0, 40, 80, 120)
    channels = four(delays, (30, 30, 30, 30), (8, 8, 8, 8))
    scenario = Scenario(seed=190, origin=origin, channels=channels,
                        idle_from=origin + 4 * FRAME)
    config = Config(delays=delays, fly_limit=1, qshift=11)
    return scenario, config, []


def weak_marker(amplitude, cleared, partial):
    # the first symbols of the marker are received as zero and one more at a reduced level,
    # which sets the ratio 8 C^2 / E of the marker's window exactly
    values = [int(sign) * amplitude for sign in MARKER_SIGNS]
    for i in range(cleared):
        values[i] = 0
    values[cleared] = int(MARKER_SIGNS[cleared]) * partial
    return values


def threshold():
    origin = 100
    delays = (0, 200, 450, 700)
    channels = four(delays, (35, 35, 35, 35), (8, 8, 8, 8))

    # channel 1 markers with 8 C^2 / E of 177.16 (candidate), exactly 176 (not a candidate)
    # and 175.995 (not a candidate) against a threshold of 176
    channels[1].marker_samples = {
        3: weak_marker(40, 9, 3),
        5: weak_marker(40, 9, 0),
        7: weak_marker(40, 10, 39),
    }
    scenario = Scenario(seed=210, origin=origin, channels=channels,
                        idle_from=origin + 9 * FRAME)
    config = Config(delays=delays, threshold=176, fly_limit=2, smooth=0, qshift=11)
    return scenario, config, []


def far_delay():
    origin = 100
    delays = (0, 500, 753, 650)
    channels = four(delays, (35, 30, 40, 35), (8, 8, 9, 8))

    # channels 0 and 1 stop two frames before the end, so channels 2 and 3 stay in lock
    # without a marker in any frame that is decided
    for k in (0, 1):
        channels[k].fades = [(marker_start(origin, delays[k], 7) - 60, origin + 12 * FRAME)]
    scenario = Scenario(seed=200, origin=origin, channels=channels,
                        idle_from=origin + 10 * FRAME)
    config = Config(delays=(2047, 2047, 0, 0), fly_limit=1, qshift=11)
    return scenario, config, []


def decision_edge():
    origin = 100

    # Channel 1 leads channel 3 by 758 symbols, so the alignment controller stores each of its
    # accepted markers in the cycle that decides the frame before. Two symbols either way
    # move the store off that cycle.
    delays = (300, 42, 550, 800)
    channels = four(delays, (35, 40, 30, 35), (8, 9, 8, 8))
    scenario = Scenario(seed=220, origin=origin, channels=channels,
                        idle_from=origin + 8 * FRAME)
    config = Config(delays=delays, fly_limit=1, smooth=1, qshift=11)
    return scenario, config, []


def far_on_decision():
    origin = 100

    # Channel 0's coarse delay is 798 symbols short, so each of its markers pairs with a frame
    # three frames after the pending one and is discarded. Each also reaches the alignment
    # controller in the cycle of a decision or the one after, as delays of 797 to 800 do.
    delays = (798, 0, 150, 500)
    channels = four(delays, (35, 30, 40, 35), (8, 8, 9, 8))
    scenario = Scenario(seed=230, origin=origin, channels=channels,
                        idle_from=origin + 9 * FRAME)
    config = Config(delays=(0, 2047, 2047, 2047), fly_limit=1, qshift=11)
    return scenario, config, []


def stop_on_late():
    origin = 100
    end = origin + 8 * FRAME

    # Channel 0 establishes the timeline and channel 2 locks on a marker that reaches the
    # alignment controller in the cycle that decides channel 0's first frame, so it is marked
    # late there. CTRL turns every channel off two cycles before that decision, which stops
    # the timeline. After CTRL turns them on again channel 2 locks alone and establishes the
    # timeline anew at its coarse delay, which lies 100 symbols before its late offset.
    delays = (0, 0, STOP_LATE_DELAY, 0)
    channels = four(delays, (35, 30, 40, 30), (8, 8, 9, 8))
    channels[0].fades = [(marker_start(origin, 0, 1) + 400, end + 4 * FRAME)]
    for k in (1, 3):
        channels[k].fades = [(0, end + 4 * FRAME)]
    scenario = Scenario(seed=240, origin=origin, channels=channels, idle_from=end)
    writes = ((STOP_CYCLE, 0x00), (STOP_CYCLE + 250, 0xF1))
    config = Config(delays=(0, 0, STOP_LATE_DELAY - 100, 0), fly_limit=1, qshift=11,
                    ctrl_writes=writes)
    return scenario, config, []


STOP_LATE_DELAY = 298
STOP_CYCLE = 752


def decisions_read(scenario, config):
    # decision cycles of the frames read, from a run without CTRL writes
    scenario = replace(scenario, symbols=scenario.idle_from + 4 * FRAME)
    result = run(generate(scenario), replace(config, ctrl_writes=()))
    return [frame.decision_cycle for frame in result.frames if frame.outcome == "read"]


# CTRL writes land 200 cycles after a decision, far from every commit and weight read
WRITE_AFTER_DECISION = 200


def timed_writes(scenario, config, writes):
    decided = decisions_read(scenario, config)
    return tuple((decided[index] + WRITE_AFTER_DECISION, value) for index, value in writes)


def hold_commits(product="g150"):
    origin = 100

    # Channel 0 leads channel 3 by 740 symbols. At 800 its miss after the input stops would
    # fall on a decision cycle, where the model and the RTL order the two differently.
    delays = (0, 230, 500, 740)

    # every channel changes its amplitude from frame to frame, so each commit would move the
    # weights; the hold spans frames 3 to 7 read
    levels = ((40, 22, 34, 18, 44, 26), (30, 36, 20, 32, 24, 38), (24, 42, 30, 46, 20, 34), (36, 20, 40, 26, 30, 22))
    channels = four(delays, (34, 30, 32, 28), (9, 8, 9, 8))
    for k in range(4):
        channels[k].frame_amplitude = {frame: levels[k][frame % 6] for frame in range(-2, 16)}
    scenario = Scenario(seed=250, origin=origin, channels=channels, idle_from=origin + 12 * FRAME)
    config = Config(delays=delays, fly_limit=1, smooth=1, qshift=11, product=product)
    writes = timed_writes(scenario, config, [(1, 0xF1 | WEIGHT_HOLD), (6, 0xF1)])
    return scenario, replace(config, ctrl_writes=writes), []


def hold_channel_off(product="g150"):
    origin = 100
    delays = (0, 230, 500, 740)
    levels = ((40, 24, 34), (30, 38, 22), (26, 44, 32), (36, 22, 40))
    channels = four(delays, (34, 30, 32, 28), (9, 8, 9, 8))
    for k in range(4):
        channels[k].frame_amplitude = {frame: levels[k][frame % 3] for frame in range(-2, 18)}
    scenario = Scenario(seed=260, origin=origin, channels=channels, idle_from=origin + 14 * FRAME)
    config = Config(delays=delays, fly_limit=1, smooth=1, qshift=11, product=product)

    # Channel 2 is turned off while the weights follow, so its weight falls to zero. It is
    # turned on again while they are held, locks and is read with weight zero, and takes
    # its raw weight at the first commit after the hold.
    off = 0xF1 & ~0x40
    writes = timed_writes(scenario, config, [(1, off), (2, off | WEIGHT_HOLD), (3, 0xF1 | WEIGHT_HOLD), (8, 0xF1)])
    return scenario, replace(config, ctrl_writes=writes), []


def hold_reset_scenario():
    origin = 100
    delays = (0, 120, 260, 400)
    levels = ((22, 14, 26, 18), (16, 24, 12, 20), (20, 12, 24, 16), (14, 22, 18, 26))
    channels = four(delays, (20, 18, 20, 18), (12, 11, 12, 11))
    for k in range(4):
        channels[k].frame_amplitude = {frame: levels[k][frame % 4] for frame in range(-2, 14)}
    return Scenario(seed=270, origin=origin, channels=channels, idle_from=origin + 10 * FRAME)


def hold_reset(product="g150"):
    # default registers, so that hresetn can end the hold by restoring them
    scenario = hold_reset_scenario()
    config = Config(product=product)
    writes = timed_writes(scenario, config, [(1, 0xF1 | WEIGHT_HOLD), (5, 0xF1)])
    return scenario, replace(config, ctrl_writes=writes), []


def hold_from_reset(product="g150"):
    # the hold is set before rst_n ends, so the weights stay at their reset value of zero
    scenario = hold_reset_scenario()
    config = Config(weight_hold=1, product=product)
    writes = timed_writes(scenario, config, [(4, 0xF1)])
    return scenario, replace(config, ctrl_writes=writes), []


def pattern_after(symbols):
    # payload offset of a marker pattern that ends this many symbols after the frame's marker
    return symbols - 32


def false_lock_first(product="g150"):
    # Channel 0 locks first on a marker pattern in its payload, 500 symbols after its own
    # marker, and establishes the timeline there. Channels 1 and 2 join on their own markers at
    # x of -470 and -548, either side of the rounding point. Channel 0 then misses three times,
    # returns to search and locks on its own marker, while channels 1 and 2 keep the timeline.
    origin = 100
    first = 1
    delays = (300, 420, 550, 480)
    channels = four(delays, (36, 28, 44, 24), (9, 8, 10, 7))
    channels[0].fades = [(0, marker_start(origin, delays[0], first) + 32)]
    channels[0].patterns = [(first, pattern_after(500)), (first + 1, pattern_after(500))]
    for k in (1, 2):
        channels[k].fades = [(0, marker_start(origin, delays[k], first + 1) - 40)]
    scenario = Scenario(seed=400, origin=origin, channels=channels, idle_from=origin + 12 * FRAME)
    config = Config(delays=(300, 390, 598, 0), chan_en=0x7, qshift=11, product=product)
    return scenario, config, []


def false_lock_latest(seed=410):
    # Channel 1, 621 symbols after channel 0, locks on a pattern 521 symbols after its own
    # marker and joins as the latest channel 1,142 symbols above channel 0. After three misses
    # it returns to search, the read offset falls by 1,142 and the next decision is held back.
    origin = 100
    first = 2
    delays = (300, 921, 300, 300)
    channels = four(delays, (36, 28, 44, 24), (9, 8, 10, 7))
    channels[1].fades = [(0, marker_start(origin, delays[1], first) + 32)]
    channels[1].patterns = [(first, pattern_after(521)), (first + 1, pattern_after(521))]
    scenario = Scenario(seed=seed, origin=origin, channels=channels, idle_from=origin + 12 * FRAME)
    config = Config(delays=(300, 921, 0, 0), chan_en=0x3, qshift=11)
    return scenario, config, []


def held_stop():
    # CTRL turns every channel off between the drop at the end of the false lock and the
    # held-back decision after it, which then stops the timeline uncounted
    scenario, config, _ = false_lock_latest(430)
    fall = fall_decision(scenario, config)
    writes = ((fall + 3, 0x01), (fall + 250, config.ctrl()))
    return scenario, replace(config, ctrl_writes=writes), []


# Release 1.7 raised wc_valid on the first clk_qtr edge at or after cd + 6, which a zero-delay
# simulation took as the commit.
RELEASE17_WC_VALID = 7


def hold_edge(product="g150"):
    # Every channel is locked and changes its amplitude from frame to frame, and SMOOTH is 0, so
    # every commit moves the weights. The decisions fall on cycles 1 modulo 4, where the commit
    # is taken four edges after the clk_qtr edge on which release 1.7 raised wc_valid. Weight
    # hold is set on the edge after that one before the second frame read, and cleared the
    # same way before the fifth. A write one edge either side gives the same result.
    origin = 104
    delays = (0, 230, 500, 740)
    levels = ((40, 22, 34, 18, 44, 26), (30, 36, 20, 32, 24, 38), (24, 42, 30, 46, 20, 34), (36, 20, 40, 26, 30, 22))
    channels = four(delays, (34, 30, 32, 28), (9, 8, 9, 8))
    for k in range(4):
        channels[k].frame_amplitude = {frame: levels[k][frame % 6] for frame in range(-2, 16)}
    scenario = Scenario(seed=420, origin=origin, channels=channels, idle_from=origin + 10 * FRAME)
    config = Config(delays=delays, fly_limit=1, smooth=0, qshift=11, product=product)
    read = [cycle for _, outcome, _, cycle in decisions(scenario, config) if outcome == "read"]
    for cycle in read:
        if commit_edge(cycle) != qtr_edge(cycle + RELEASE17_WC_VALID) + 4:
            raise SystemExit(f"decision in cycle {cycle} commits on the edge on which wc_valid rose")
    writes = tuple((qtr_edge(read[index] + RELEASE17_WC_VALID) + 1, value)
                   for index, value in ((1, 0xF1 | WEIGHT_HOLD), (4, 0xF1)))
    return scenario, replace(config, ctrl_writes=writes), []


# The writes sit next to a commit on purpose, so only the one-cycle rule applies to them.
hold_edge.hold_slack = 0


CASES = {
    "workload": workload,
    "stalls": stalls,
    "lock_first0": lambda: lock_first(0),
    "lock_first1": lambda: lock_first(1),
    "lock_first2": lambda: lock_first(2),
    "lock_first3": lambda: lock_first(3),
    "fade_latest": fade_latest,
    "dark_start": dark_start,
    "relock": relock,
    "false_markers": false_markers,
    "amplitudes": amplitudes,
    "parity": parity,
    "two_slots": two_slots,
    "short": short,
    "threshold": threshold,
    "far_delay": far_delay,
    "decision_edge": decision_edge,
    "far_on_decision": far_on_decision,
    "stop_on_late": stop_on_late,
    "hold_commits": hold_commits,
    "hold_channel_off": hold_channel_off,
    "hold_reset": hold_reset,
    "hold_from_reset": hold_from_reset,
    "false_lock_first": false_lock_first,
    "false_lock_latest": false_lock_latest,
    "hold_edge": hold_edge,
    "held_stop": held_stop,
}


# Cases repeated for a correlator with one lag. Channels 0 and 2 arrive one symbol later than
# in the two-lag case, so that their markers end on even positions and are found only after
# the tested phase has changed.
ONE_LAG = ["workload", "lock_first0", "lock_first1", "lock_first2", "lock_first3", "far_delay",
           "far_on_decision", "fade_latest", "dark_start", "relock"]
ONE_LAG_SUFFIX = "_one_lag"
ONE_LAG_LATER = (0, 2)


# Cases of the long-delay derivative D2K. Every name starts with d2k_, so that a testbench of one
# product never loads a case of the other.
D2K_PREFIX = "d2k_"

# The last positive local peak of the correlation over these samples and the zeros after them is
# a marker event on the fourth symbol from the end, whatever comes before them. A correlator
# that reports that event again on every later cycle leaves the channel in verify, where the
# model ends in search.
END_PATTERN = (-27, -38, 20, 35, 20, 27, -30, -34, -84, -36, -38, 62, 127, -72, 94, -75, -2, 55,
               -51, 9, 87, 52, 95, 97, 115, 57, 87, 106, 70, 78, 4, 0, 2, 25, -8, 18, 10, 8, -2,
               14, 8, 6, 0)

# zero input starts this far into a frame of the common origin, clear of every marker and of
# the end pattern
D2K_IDLE_PHASE = 600

D2K_AMPLITUDES = (36, 28, 44, 24)
D2K_SIGMAS = (9, 8, 10, 7)


def d2k_idle(origin, frames):
    return origin + frames * FRAME + D2K_IDLE_PHASE


def d2k_config(delays, **settings):
    return Config(delays=delays, fly_limit=1, qshift=11, product="d2k", **settings)


def first_marker(origin, delay, after):
    # start of the channel's first marker at or after symbol after
    return marker_start(origin, delay, -(-(after - origin - delay) // FRAME))


def lock_phases(origin, delays, firsts, phase_frames, quiet_frames):
    # Each phase starts after a quiet stretch that takes every channel out of lock and stops
    # the timeline. The first channel of the phase returns at its start, the others 150, 300
    # and 450 symbols after it has locked.
    fades = [[] for _ in range(4)]
    quiet = []
    for j, first in enumerate(firsts):
        start = origin + j * phase_frames * FRAME + FRAME // 2
        if j:
            quiet.append((start - quiet_frames * FRAME, start))
        locked = first_marker(origin, delays[first], start) + FRAME + 32
        others = [k for k in range(4) if k != first]
        for rank, k in enumerate(others):
            fades[k].append((start - quiet_frames * FRAME if j else 0, locked + 150 * (rank + 1)))
    return fades, quiet


# Frames of D2K's workload: fifteen, the fewest for which, over the whole run that sign-off's
# power reads, the weighted words are valid and each delay-buffer bank reads on at least as large
# a share of the cycles as in the grade's workload, whose smaller spread fills sooner
# (testbench document, D2K's workload)
D2K_WORKLOAD_FRAMES = 15


def d2k_workload():
    delays = (0, 450, 1030, 1500)
    channels = four(delays, (40, 30, 50, 20), (10, 9, 12, 7),
                    scintillation=(0.2, 0.2, 0.2, 0.2), scintillation_span=(700, 900, 600, 800))
    scenario = Scenario(seed=301, origin=100, channels=channels,
                        idle_from=d2k_idle(100, D2K_WORKLOAD_FRAMES),
                        end_pattern=END_PATTERN)
    config = Config(delays=(20, 420, 1080, 1490), qshift=11, product="d2k")
    return scenario, config, []


def d2k_spread1025():
    origin = 100
    delays = (0, 333, 702, 1025)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    scenario = Scenario(seed=302, origin=origin, channels=channels, idle_from=d2k_idle(origin, 8),
                        end_pattern=END_PATTERN)
    return scenario, d2k_config((10, 323, 712, 1035)), []


# frames from the start of one lock phase to the next, the last three of them quiet
D2K_PHASE = 12


# Delays of the channels after the earliest. With 700 in place of 600, the latest channel's
# marker would pair within two cycles of a decision while the channel at 700 holds the timeline.
D2K_SPREAD_DELAYS = (600, 1450, 2048)


def d2k_lock_first(earliest):
    # channel earliest at delay 0, the others at 600, 1,450 and 2,048 in channel order, and each
    # channel locking first in one of four phases
    origin = 100
    others = iter(D2K_SPREAD_DELAYS)
    delays = tuple(0 if k == earliest else next(others) for k in range(4))
    firsts = [(earliest + j) % 4 for j in range(4)]
    fades, quiet = lock_phases(origin, delays, firsts, D2K_PHASE, 3)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    for k in range(4):
        channels[k].fades = fades[k]
    scenario = Scenario(seed=310 + earliest, origin=origin, channels=channels, quiet=quiet,
                        idle_from=d2k_idle(origin, 4 * D2K_PHASE), end_pattern=END_PATTERN)
    return scenario, d2k_config(delays), []


def d2k_delay_error():
    # coarse delays 256 symbols off in opposite directions on the earliest and latest channels,
    # the latest locking first and then the earliest
    origin = 100
    delays = (0,) + D2K_SPREAD_DELAYS
    fades, quiet = lock_phases(origin, delays, (3, 0), D2K_PHASE, 3)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    for k in range(4):
        channels[k].fades = fades[k]
    scenario = Scenario(seed=315, origin=origin, channels=channels, quiet=quiet,
                        idle_from=d2k_idle(origin, 2 * D2K_PHASE))
    return scenario, d2k_config((256, 600, 1450, 1792)), []


def d2k_join_last(behind, seed, frames=10):
    # channels 0 to 2 at delay 0 run for four frames before channel 3 locks behind them
    origin = 100
    delays = (0, 0, 0, behind)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    channels[3].fades = [(0, marker_start(origin, 0, 4))]
    scenario = Scenario(seed=seed, origin=origin, channels=channels, idle_from=d2k_idle(origin, frames))
    return scenario, d2k_config(delays), []


def d2k_beyond_2500_first():
    # channel 3, 2,500 symbols behind the others, locks first and the others join ahead of it;
    # it then fades, and when it locks again it is too far behind to join
    origin = 100
    delays = (0, 0, 0, 2500)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    locked = first_marker(origin, 2500, 0) + FRAME + 32
    for k in range(3):
        channels[k].fades = [(0, locked + 150 * (k + 1))]
    gone = marker_start(origin, 2500, 7) - 40
    channels[3].fades = [(gone, gone + 2 * FRAME)]
    scenario = Scenario(seed=353, origin=origin, channels=channels, idle_from=d2k_idle(origin, 14))
    return scenario, d2k_config(delays), []


def d2k_delay_max():
    # DELAY2 and DELAY3 at 4,095, channel 3 256 symbols later than its coarse delay
    origin = 100
    delays = (2047, 3000, 4095, 4351)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    scenario = Scenario(seed=330, origin=origin, channels=channels, idle_from=d2k_idle(origin, 11) + 400)
    return scenario, d2k_config((2047, 3000, 4095, 4095)), []


def d2k_fade(spread, seed):
    # the latest channel leaves lock for good after four frames read with it
    origin = 100
    delays = (0, 0, 0, spread)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    channels[3].fades = [(marker_start(origin, spread, 5) - 40, d2k_idle(origin, 12))]
    scenario = Scenario(seed=seed, origin=origin, channels=channels, idle_from=d2k_idle(origin, 10))
    return scenario, d2k_config(delays), []


def d2k_relock_2048():
    # the latest channel fades for two markers and locks again 2,048 symbols behind the others
    origin = 100
    delays = (0, 0, 0, 2048)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    gone = marker_start(origin, 2048, 4) - 40
    channels[3].fades = [(gone, gone + 2 * FRAME)]
    scenario = Scenario(seed=365, origin=origin, channels=channels, idle_from=d2k_idle(origin, 12))
    return scenario, d2k_config(delays), []


def decisions(scenario, config):
    # frame, outcome, reason and decision cycle of a run without timed writes
    scenario = replace(scenario, symbols=scenario.idle_from + 4 * FRAME)
    result = run(generate(scenario), replace(config, ctrl_writes=(), delay_writes=()))
    return [(frame.number, frame.outcome, frame.reason, frame.decision_cycle) for frame in result.frames]


def fall_decision(scenario, config):
    # decision cycle of the first drop that lowers the read offset by more than 1,046 symbols
    frames = decisions(scenario, config)
    for (_, _, reason, cycle), following in zip(frames, frames[1:]):
        if reason == "offset" and following[2] == "held":
            return cycle
    raise SystemExit("no fall with a held-back decision")


def d2k_held_stop():
    # CTRL turns every channel off between the drop on the latest channel's fade and the
    # held-back decision after it, which then stops the timeline uncounted
    scenario, config, _ = d2k_fade(2048, 366)
    fall = fall_decision(scenario, config)
    writes = ((fall + 3, 0x01), (fall + 250, 0xF1))
    return scenario, replace(config, ctrl_writes=writes), []


# Channel 2 locks 1,407 symbols behind channels 0 and 1, so that its first accepted marker, of
# the frame just dropped, is marked late two cycles after the drop on channel 3's fade and
# before the held-back decision, which keeps the flag for the decision after it.
HELD_LATE_DELAY = 1407


def d2k_held_late():
    origin = 100
    delays = (0, 0, HELD_LATE_DELAY, 1100)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    gone = marker_start(origin, 1100, 4) - 40
    channels[3].fades = [(gone, d2k_idle(origin, 12))]
    channels[2].fades = [(0, marker_start(origin, HELD_LATE_DELAY, 3) - 40)]
    scenario = Scenario(seed=367, origin=origin, channels=channels, idle_from=d2k_idle(origin, 10))
    return scenario, d2k_config(delays), []


# The drop and the held-back decision lie 6 cycles apart, so the case is checked only against a
# marker latency one cycle either side of the nominal.
d2k_held_late.spread = {"marker": (LAT_MK + LAT_ALIGN_IN - 1, LAT_MK + LAT_ALIGN_IN + 1)}


def d2k_delay_change():
    # DELAY3 lowered by 1,056 symbols while channel 3 is the latest, so its markers move one
    # frame on and the read offset falls by 1,056
    scenario, config, _ = d2k_join_last(2048, 368, frames=14)
    read = [cycle for _, outcome, _, cycle in decisions(scenario, config) if outcome == "read"]
    writes = ((read[6] + WRITE_AFTER_DECISION, 3, 992),)
    return scenario, replace(config, delay_writes=writes), []


def d2k_wrap():
    # channel 0's marker of frame 3 ends on symbol 3,582, so its block reads from 3,583 across
    # the wrap from 4,095 to 0
    origin = 383
    delays = (0, 300, 650, 1000)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    scenario = Scenario(seed=370, origin=origin, channels=channels, idle_from=d2k_idle(origin, 7))
    return scenario, d2k_config(delays), []


def d2k_slots_full():
    # channels at 0, 0, 1,024 and 2,048 with amplitudes changing each frame and no smoothing, so
    # that the three slots each hold the weights of their own frame
    origin = 100
    delays = (0, 0, 1024, 2048)
    levels = ((60, 18, 36, 48), (24, 40, 16, 32), (30, 50, 20, 44), (42, 22, 34, 26))
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    for k in range(4):
        channels[k].frame_amplitude = {frame: levels[k][frame % 4] for frame in range(-3, 14)}
    scenario = Scenario(seed=340, origin=origin, channels=channels, idle_from=d2k_idle(origin, 10))
    return scenario, d2k_config(delays, smooth=0), []


def sparse_frames(seed, head, frames):
    # Each frame of a channel holds only its head from the frame's start and 32 samples of data
    # inside the block read after it.
    rng = random.Random(seed)
    values = {}
    for frame in range(frames):
        samples = [0] * (SPARSE_DATA + 32)
        for index, value in head:
            samples[index] = value
        samples[SPARSE_DATA:] = [rng.randint(-100, 100) for _ in range(32)]
        values[frame] = samples
    return values


SPARSE_DATA = 200


def d2k_single_samples():
    # With THRESH 4, one sample of value v makes an event where it enters the window, since
    # C = v, E = v^2 and the two positions before hold 0. The samples are 1 and 16 at even
    # positions on channels 0 and 1 and at odd ones on channels 2 and 3, and every channel locks
    # on its own sample.
    origin = 100
    delays = (0, 600, 1450, 2048)
    heads = ([(30, 1)], [(30, 16)], [(31, 1)], [(31, 16)])
    channels = four(delays, (0,) * 4, (0,) * 4)
    for k in range(4):
        channels[k].marker_samples = sparse_frames(380 + k, heads[k], 9)
    scenario = Scenario(seed=380, origin=origin, channels=channels, idle_from=d2k_idle(origin, 9))
    return scenario, d2k_config(delays, threshold=4), []


def d2k_peak_two_back():
    # Samples of -100 and 98 leave the window between positions 31 and 33 of the frame. Position
    # 31 (C = 6, E = 19,610) fails THRESH 16, and position 33 (C = 4, E = 6) passes it but is no
    # event, because it is not larger than C two positions before. Every channel locks on
    # position 46 (C = 4), which its last sample makes.
    origin = 100
    delays = (0, 600, 1450, 2048)
    head = [(0, -100), (1, 98), (25, -1), (26, -1), (29, 2)]
    channels = four(delays, (0,) * 4, (0,) * 4)
    for k in range(4):
        channels[k].marker_samples = sparse_frames(390 + k, head, 9)
    scenario = Scenario(seed=390, origin=origin, channels=channels, idle_from=d2k_idle(origin, 9))
    return scenario, d2k_config(delays, threshold=16), []


def d2k_reset_slots():
    # three slots full while channel 3 is in use, then a fall of 1,348 symbols with two drops;
    # resets.hex gives the cycles at which the testbench pulls rst_n
    origin = 100
    delays = (0, 0, 700, 2048)
    channels = four(delays, D2K_AMPLITUDES, D2K_SIGMAS)
    channels[3].fades = [(marker_start(origin, 2048, 5) - 40, d2k_idle(origin, 12))]
    scenario = Scenario(seed=375, origin=origin, channels=channels, idle_from=d2k_idle(origin, 10))
    config = d2k_config(delays)
    read = [cycle for _, outcome, _, cycle in decisions(scenario, config) if outcome == "read"]
    resets = (read[2] - 20, fall_decision(scenario, config) + 3)
    return scenario, replace(config, resets=resets), []


def d2k_scan_mid_frame():
    # the channels of d2k_slots_full; resets.hex gives the cycle at which the testbench enters
    # scan, 60 cycles before a decision with the three slots full and a block being read
    scenario, config, stall_list = d2k_slots_full()
    read = [cycle for _, outcome, _, cycle in decisions(scenario, config) if outcome == "read"]
    return scenario, replace(config, resets=(read[3] - 60,)), stall_list


def d2k_far_delay():
    # The grade's coarse delays of 2,047 moved one frame further, so that the markers of
    # channels 2 and 3 pair with a frame four frames after the pending one, past the third
    # slot, and are discarded.
    scenario, config, stall_list = far_delay()
    return scenario, replace(config, delays=(3103, 3103, 0, 0), product="d2k"), stall_list


def d2k_far_on_decision():
    # channel 0's markers pair with a frame four frames after the pending one, or three after
    # a decision on the same cycle, and are discarded either way
    scenario, config, stall_list = far_on_decision()
    return scenario, replace(config, delays=(0, 3103, 3103, 3103), product="d2k"), stall_list


def d2k_grade_case(name):
    def make():
        scenario, config, stall_list = CASES[name]()
        return scenario, replace(config, product="d2k"), stall_list
    make.from_grade = True
    return make


def d2k_hold_edge():
    return hold_edge("d2k")


d2k_hold_edge.hold_slack = 0


D2K_CASES = {
    "d2k_workload": d2k_workload,
    "d2k_stalls": d2k_grade_case("stalls"),
    "d2k_lock_first0": lambda: d2k_lock_first(0),
    "d2k_lock_first1": lambda: d2k_lock_first(1),
    "d2k_lock_first2": lambda: d2k_lock_first(2),
    "d2k_lock_first3": lambda: d2k_lock_first(3),
    "d2k_delay_error": d2k_delay_error,
    "d2k_late_join_2048": lambda: d2k_join_last(2048, 320),
    "d2k_beyond_2049": lambda: d2k_join_last(2049, 350),
    "d2k_beyond_2500_last": lambda: d2k_join_last(2500, 351),
    "d2k_beyond_2500_first": d2k_beyond_2500_first,
    "d2k_delay_max": d2k_delay_max,
    "d2k_delay_change": d2k_delay_change,
    "d2k_far_delay": d2k_far_delay,
    "d2k_far_on_decision": d2k_far_on_decision,
    "d2k_fade_latest": d2k_grade_case("fade_latest"),
    "d2k_dark_start": d2k_grade_case("dark_start"),
    "d2k_relock": d2k_grade_case("relock"),
    "d2k_stop_on_late": d2k_grade_case("stop_on_late"),
    "d2k_fade_1100": lambda: d2k_fade(1100, 360),
    "d2k_fade_2048": lambda: d2k_fade(2048, 361),
    "d2k_fade_1044": lambda: d2k_fade(1044, 362),
    "d2k_fade_1046": lambda: d2k_fade(1046, 363),
    "d2k_relock_2048": d2k_relock_2048,
    "d2k_held_stop": d2k_held_stop,
    "d2k_held_late": d2k_held_late,
    "d2k_spread1025": d2k_spread1025,
    "d2k_wrap": d2k_wrap,
    "d2k_slots_full": d2k_slots_full,
    "d2k_single_samples": d2k_single_samples,
    "d2k_peak_two_back": d2k_peak_two_back,
    "d2k_false_markers": d2k_grade_case("false_markers"),
    "d2k_amplitudes": d2k_grade_case("amplitudes"),
    "d2k_parity": d2k_grade_case("parity"),
    "d2k_threshold": d2k_grade_case("threshold"),
    "d2k_decision_edge": d2k_grade_case("decision_edge"),
    "d2k_short": d2k_grade_case("short"),
    "d2k_reset_slots": d2k_reset_slots,
    "d2k_scan_mid_frame": d2k_scan_mid_frame,
    "d2k_hold_commits": lambda: hold_commits("d2k"),
    "d2k_hold_channel_off": lambda: hold_channel_off("d2k"),
    "d2k_hold_reset": lambda: hold_reset("d2k"),
    "d2k_hold_from_reset": lambda: hold_from_reset("d2k"),
    "d2k_false_lock_first": lambda: false_lock_first("d2k"),
    "d2k_hold_edge": d2k_hold_edge,
}

# Cases of the lock and fade runs repeated for a correlator with one lag. Those whose timed
# writes, resets or exact falls rest on the markers found with two lags have none.
D2K_ONE_LAG = ["d2k_workload", "d2k_lock_first0", "d2k_lock_first1", "d2k_lock_first2", "d2k_lock_first3",
               "d2k_delay_error", "d2k_late_join_2048", "d2k_beyond_2049", "d2k_beyond_2500_last",
               "d2k_beyond_2500_first", "d2k_delay_max", "d2k_far_delay", "d2k_far_on_decision",
               "d2k_fade_latest", "d2k_dark_start", "d2k_relock", "d2k_fade_1100", "d2k_fade_2048",
               "d2k_relock_2048"]


def case_names(corr_lags=None, product=None):
    names = []
    if product in (None, "g150"):
        if corr_lags in (None, 2):
            names += list(CASES)
        if corr_lags in (None, 1):
            names += [name + ONE_LAG_SUFFIX for name in ONE_LAG]
    if product in (None, "d2k"):
        if corr_lags in (None, 2):
            names += list(D2K_CASES)
        if corr_lags in (None, 1):
            names += [name + ONE_LAG_SUFFIX for name in D2K_ONE_LAG]
    return names


def split_name(name):
    cases = D2K_CASES if name.startswith(D2K_PREFIX) else CASES
    one_lag = D2K_ONE_LAG if name.startswith(D2K_PREFIX) else ONE_LAG
    if name.endswith(ONE_LAG_SUFFIX) and name[:-len(ONE_LAG_SUFFIX)] in one_lag:
        return cases[name[:-len(ONE_LAG_SUFFIX)]], 1
    if name in cases:
        return cases[name], 2
    raise SystemExit(f"{name}: no such case")


def ready_pattern(half_cycles, arrivals, stall_list):
    ready = [1] * half_cycles
    for block, offset, length in stall_list:
        start = arrivals[block] + offset
        for cycle in range(max(0, start), min(half_cycles, start + length)):
            ready[cycle] = 0
    return ready


def summary(result):
    return (
        result.words,
        result.frames_read,
        result.frames_dropped,
        result.blocks_dropped,
        result.lock_state,
        [(frame.number, frame.outcome, frame.channels) for frame in result.frames],
    )


def build(name):
    make, corr_lags = split_name(name)
    scenario, config, stall_list = make()
    config = replace(config, corr_lags=corr_lags)
    if corr_lags == 1:
        for k in ONE_LAG_LATER:
            scenario.channels[k].delay += 1

    # run long, then cut the stimulus once the output has drained and the timeline stopped
    scenario = replace(scenario, symbols=scenario.idle_from + 4 * FRAME)
    samples = generate(scenario)
    result = run(samples, config)
    if stall_list:
        ready = ready_pattern(len(samples[0]) // 4, result.block_arrivals, stall_list)
        result = run(samples, config, ready)
    if result.idle_cycle < 0 or result.words_left:
        raise SystemExit(f"{name}: the run does not settle")
    cycles = max(result.idle_cycle, 2 * result.last_port_cycle) + SETTLE_CYCLES
    cycles += cycles % 2
    samples = [channel[:2 * cycles] for channel in samples]
    ready = ready_pattern(cycles // 2, result.block_arrivals, stall_list)
    final = run(samples, config, ready)
    if summary(final) != summary(result):
        raise SystemExit(f"{name}: the shortened run differs")
    if final.lock_state != [SEARCH] * 4:
        raise SystemExit(f"{name}: a channel is still in lock at the end")
    return samples, ready, config, final


def check_latency(name, samples, ready, config, nominal):
    # the grade's cases made again for D2K keep the grade's sweep, because the grade's bench
    # shows how the RTL orders their misses and decisions
    make, _ = split_name(name)
    own = config.product == "d2k" and not getattr(make, "from_grade", False)
    spread = dict(LATENCY_SPREAD, **(D2K_SPREAD if own else {}), **getattr(make, "spread", {}))
    keys = list(spread)
    for values in itertools.product(*(spread[key] for key in keys)):
        latency = Latency(**dict(zip(keys, values)))
        result = run(samples, config, ready, latency)
        if summary(result) != summary(nominal):
            raise SystemExit(f"{name}: result depends on latency {latency}")

    # a CTRL write acts within one cycle of its model cycle
    for shift in (-1, 1):
        writes = tuple((cycle + shift, value) for cycle, value in config.ctrl_writes)
        if writes:
            result = run(samples, replace(config, ctrl_writes=writes), ready)
            if summary(result) != summary(nominal) or weight_lines(result) != weight_lines(nominal):
                raise SystemExit(f"{name}: result depends on the cycle of a CTRL write")
        writes = tuple((cycle + shift, k, value) for cycle, k, value in config.delay_writes)
        if writes and summary(run(samples, replace(config, delay_writes=writes), ready)) != summary(nominal):
            raise SystemExit(f"{name}: result depends on the cycle of a DELAYn write")

    # a change of weight hold may reach the weight engine HOLD_SLACK cycles either way, except
    # in a case that places it on purpose next to a commit
    slack = getattr(make, "hold_slack", HOLD_SLACK)
    for shift in (-slack, slack) if slack else ():
        writes = []
        before = config.ctrl()
        for cycle, value in config.ctrl_writes:
            moved = (before ^ value) & WEIGHT_HOLD
            writes.append((cycle + shift if moved else cycle, value))
            before = value
        if tuple(writes) != config.ctrl_writes:
            result = run(samples, replace(config, ctrl_writes=tuple(writes)), ready)
            if summary(result) != summary(nominal) or weight_lines(result) != weight_lines(nominal):
                raise SystemExit(f"{name}: result depends on the cycle of a change of weight hold")


def uses_hold(config):
    return any(value & WEIGHT_HOLD for value in [config.ctrl()] + [value for _, value in config.ctrl_writes])


def weight_lines(result):
    # weights after the commit of every frame read, with the frame's load edge
    lines = []
    for frame in result.frames:
        if frame.outcome != "read":
            continue
        packed = sum(weight << (12 * k) for k, weight in enumerate(frame.weights))
        lines.append((packed << 32) | (frame.load_cycle + 2))
    return lines


def case_files(samples, ready, config, result):
    cycles = len(samples[0]) // 2
    lines = []
    for i in range(cycles):
        value = 0
        for k in range(4):
            pair = (int(samples[k][2 * i]) & 0xFF) | ((int(samples[k][2 * i + 1]) & 0xFF) << 8)
            value |= pair << (16 * k)
        lines.append(f"{value:016x}\n")
    params = [
        cycles,
        len(result.words),
        config.ctrl(),
        config.threshold,
        config.fly_limit,
        config.smooth,
        config.qshift,
        *config.delays,
        result.frames_read,
        result.frames_dropped,
        result.blocks_dropped,
        result.weight_latency,
        config.corr_lags,
        *result.lock_state,
    ]
    # timed writes in cycle order, each with the register's offset above the cycle (0 for CTRL)
    timed = [(cycle, 0, value) for cycle, value in config.ctrl_writes]
    timed += [(cycle, ADDR_DELAY0 + 4 * k, value) for cycle, k, value in config.delay_writes]
    if len(timed) > 6:
        raise SystemExit("more than six timed writes")
    for cycle, address, value in sorted(timed):
        params += [cycle | address << WRITE_ADDRESS_SHIFT, value]
    # latest channel, whether its marker was accepted, the marker's last symbol and the load
    # edge of every frame read
    frames = [(int(frame.accepted) << 60) | (frame.latest << 56) | (frame.marker_pos << 32) | (frame.load_cycle + 2)
              for frame in result.frames if frame.outcome == "read"]
    files = {
        "stim.hex": "".join(lines),
        "ready.hex": "".join(f"{bit:x}\n" for bit in ready),
        "expect.hex": "".join(f"{word:07x}\n" for word in result.words),
        "params.hex": "".join(f"{value & 0xFFFFFFFF:08x}\n" for value in params),
        "frames.hex": "".join(f"{value:016x}\n" for value in frames),
    }
    if uses_hold(config):
        files["weights.hex"] = "".join(f"{value:020x}\n" for value in weight_lines(result))
    if config.product == "d2k":
        files["markers.hex"] = "".join(f"{value:03x}\n" for value in result.markers)
    if config.resets:
        files["resets.hex"] = "".join(f"{cycle:08x}\n" for cycle in config.resets)
    return files


def write(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (folder / name).write_text(text)


def differences(folder, files):
    changed = []
    for name, text in files.items():
        path = folder / name
        if not path.exists() or path.read_text() != text:
            changed.append(name)
    return changed


def make_case(name, quick):
    # one case, from its stimulus to its files; a rejected case returns its reason
    try:
        samples, ready, config, result = build(name)
        if not quick:
            check_latency(name, samples, ready, config, result)
    except SystemExit as error:
        return name, None, str(error), []
    files = case_files(samples, ready, config, result)
    cycles = len(samples[0]) // 2
    line = (f"{name}: {cycles} cycles, {len(result.words) // 256} blocks, read {result.frames_read}, "
            f"dropped {result.frames_dropped}, blocks dropped {result.blocks_dropped}, "
            f"latency {result.weight_latency}")
    frames = [f"  frame {frame.number} {frame.outcome} at {frame.decision_cycle} "
              f"channels {frame.channels} offset {frame.read_offset} weights {frame.weights}"
              for frame in result.frames]
    return name, files, line, frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--quick", action="store_true", help="skip the latency check")
    parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases")
    parser.add_argument("--corr-lags", type=int, choices=(1, 2), help="only the cases for this lag count")
    parser.add_argument("--product", choices=("g150", "d2k"), help="only the cases of this product")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder for the case folders")
    parser.add_argument("--jobs", type=int, default=4, help="cases made side by side")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    names = args.names or case_names(args.corr_lags, args.product)
    failed = 0
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, files, line, frames in pool.map(make_case, names, itertools.repeat(args.quick)):
            if files is None:
                print(line)
                failed += 1
                continue
            if args.check:
                changed = differences(args.out / name, files)
                if changed:
                    print(f"{name}: differs in {', '.join(changed)}")
                    failed += 1
                continue
            write(args.out / name, files)
            print(line)
            if args.verbose:
                print("\n".join(frames))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
