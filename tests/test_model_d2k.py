import functools
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import make_cases
import mrc_model
from mrc_model import (DECIDE_AHEAD, FRAME, L_ALIGN, PAYLOAD, PRODUCTS, AlignController, Config, Latency,
                       Slot, correlate, peak_events)

# the grade's cases that the D2K bench runs again, made with the rules of D2K
FROM_GRADE = ["stalls", "fade_latest", "dark_start", "relock", "stop_on_late", "false_markers", "amplitudes",
              "parity", "threshold", "decision_edge", "short", "hold_commits", "hold_channel_off", "hold_reset",
              "hold_from_reset"]


@functools.lru_cache(maxsize=None)
def build(name):
    return make_cases.build(name)


def reads(result):
    return [frame for frame in result.frames if frame.outcome == "read"]


def running_controller(product, pending=10):
    control = AlignController(Config(product=product))
    control.running = True
    control.last_decided = pending - 1
    return control


def pair_at(control, k, frame, phase=100):
    control.pair(k, FRAME * frame + phase, None)


@pytest.mark.parametrize("product, stored, late", [("g150", (10, 11), (9,)), ("d2k", (10, 11, 12), (9, 8))])
def test_pairing_classes(product, stored, late):
    control = running_controller(product)
    for frame in range(6, 15):
        pair_at(control, frame % 4, frame)
    assert sorted(control.slots) == list(stored)
    assert sorted(frame for _, frame, _ in control.late_marks) == sorted(late)


def test_later_late_marker_stands():
    control = running_controller("d2k")
    pair_at(control, 2, 8, phase=40)
    pair_at(control, 2, 9, phase=70)
    assert control.late[2] and control.late_offset[2] == 70
    assert [distance for _, _, distance in control.late_marks] == [2, 1]


def test_staged_weights_use_three_slots():
    control = running_controller("d2k")
    for frame in (10, 11, 12):
        event = mrc_model.Event(0, FRAME * frame + 5, 900 + frame, 30000, 0)
        control.pair(0, event.pos, event)
    staged = [control.engine.staged[0][frame % 3] for frame in (10, 11, 12)]
    assert len(set(staged)) == 3 and all(control.engine.staged_valid[0])


def decide_setup(read_offset, last_read_start):
    control = running_controller("d2k", pending=4)
    control.channels[0].state = mrc_model.LOCKED
    control.read_offset = read_offset
    control.last_read_start = last_read_start
    slot = Slot()
    slot.present[0] = True
    slot.offset[0] = read_offset - L_ALIGN
    control.slots[4] = slot
    threshold = FRAME * 4 + read_offset - DECIDE_AHEAD
    return control, threshold


def cycle_for(control, timeline):
    return (timeline - 1 - control.offset) // 2


def test_frame_decided_on_time_is_read():
    control, threshold = decide_setup(1000, FRAME * 3 + 1000)
    record = control.decide(cycle_for(control, threshold + 1))
    assert record is not None and control.frames[-1].outcome == "read"


def test_held_back_decision_drops_its_frame():
    control, threshold = decide_setup(1000, FRAME * 3 + 1000)
    control.last_decision = cycle_for(control, threshold + 1) - 3
    assert control.decide(cycle_for(control, threshold + 1)) is None
    cycle = control.last_decision + mrc_model.DECIDE_SPACING + 1
    assert control.decide(cycle) is None
    frame = control.frames[-1]
    assert (frame.outcome, frame.reason) == ("dropped", "held")
    assert control.frames_dropped == 1 and control.read_offset == 1000


def test_read_too_close_to_the_last_drops_its_frame():
    # on time, but its nominal start lies 1,055 symbols after the last frame read
    control, threshold = decide_setup(1000, FRAME * 4 + 1000 - 1055)
    assert control.decide(cycle_for(control, threshold + 1)) is None
    frame = control.frames[-1]
    assert (frame.outcome, frame.reason) == ("dropped", "close")
    assert control.frames_dropped == 1 and control.read_offset == 1000


def test_grade_keeps_a_late_decision():
    control, threshold = decide_setup(1000, FRAME * 4 + 1000 - 1055)
    control.rules = PRODUCTS["g150"]
    control.last_decision = cycle_for(control, threshold + 1) - 3
    assert control.decide(cycle_for(control, threshold + 1)) is not None


@pytest.mark.parametrize("name", FROM_GRADE)
def test_grade_spread_gives_the_grade_result(name):
    _, _, _, grade = build(name)
    _, _, config, d2k = build(make_cases.D2K_PREFIX + name)
    assert config.product == "d2k"
    assert make_cases.summary(d2k) == make_cases.summary(grade)
    assert make_cases.weight_lines(d2k) == make_cases.weight_lines(grade)


@pytest.mark.parametrize("name, spread", [("d2k_fade1100", 1100), ("d2k_fade2048", 2048)])
def test_fade_of_the_latest_drops_two_frames(name, spread):
    _, _, config, result = build(name)
    assert config.delays[3] - config.delays[0] == spread
    outcomes = [(frame.outcome, frame.reason) for frame in result.frames]
    fall = outcomes.index(("dropped", "offset"), 2)
    assert outcomes[fall + 1] == ("dropped", "held")
    assert outcomes[fall + 2][0] == "read"
    assert result.frames[fall].read_offset == result.frames[fall - 1].read_offset - spread


@pytest.mark.parametrize("name", make_cases.case_names(product="d2k"))
def test_reads_start_on_time_and_a_block_apart(name):
    _, _, _, result = build(name)
    frames = reads(result)
    starts = [frame.start_cycle for frame in frames]
    assert all(later - earlier >= FRAME // 2 for earlier, later in zip(starts, starts[1:]))
    assert all(frame.latency_qtr <= 47 for frame in frames)
    assert all(frame.reason != "held" for frame in frames)


def test_relock_at_full_spread_joins_at_the_next_decision():
    _, _, _, result = build("d2k_lock_first0")
    frames = result.frames

    # channel 3 leaves lock and the read offset falls by 1,648 symbols
    fall = next(i for i in range(1, len(frames)) if frames[i].read_offset < frames[i - 1].read_offset)
    assert 3 not in frames[fall].channels
    assert frames[fall - 1].read_offset - frames[fall].read_offset == 1648

    # its first marker after relocking pairs with p - 2, and the next decision moves the offset back
    frame, distance = next((frame, distance) for k, frame, distance in result.late_marks
                           if k == 3 and frame > frames[fall].number)
    assert distance == 2
    joined = next(f for f in frames if f.number == frame + 2)
    assert (joined.outcome, joined.reason) == ("dropped", "offset")
    assert joined.read_offset == frames[fall - 1].read_offset
    after = next(f for f in frames if f.number == frame + 3)
    assert after.outcome == "read" and 3 in after.channels and after.weights[3] > 0


def test_channel_2049_behind_is_read():
    _, _, _, result = build("d2k_beyond2049")
    assert any(3 in frame.channels for frame in reads(result))


def test_channel_2520_behind_stays_in_lock_with_weight_zero():
    _, _, _, result = build("d2k_beyond2520")
    assert sum(1 for k, *_ in result.accepted if k == 3) >= 4
    assert all(3 not in frame.channels and frame.weights[3] == 0 for frame in reads(result))
    assert not any(k == 3 for k, _, _ in result.late_marks)


def test_coarse_delay_of_4095():
    _, _, config, result = build("d2k_delay4095")
    assert config.delays[3] == 4095
    assert any(frame.channels == (0, 1, 2, 3) for frame in reads(result))


def test_reads_span_the_index_wrap():
    samples, _, _, result = build("d2k_workload")
    for k in range(4):
        spans = [frame for frame in reads(result)
                 if frame.positions[k] % 4096 > 4096 - PAYLOAD and frame.weights[k]]
        assert spans, k
    assert all(marker < 4096 for marker in result.markers)
    assert any(marker >= 2048 for marker in result.markers)


def test_end_pattern_leaves_an_event_last():
    rng = np.random.default_rng(21)
    pattern = np.array(make_cases.END_PATTERN, dtype=np.int64)
    for _ in range(200):
        lead = np.clip(np.floor(rng.integers(5, 80) * rng.choice([-1, 1], 80) + rng.normal(0, 12, 80) + 0.5),
                       -128, 127).astype(np.int64)
        samples = np.concatenate([lead, pattern, np.zeros(80, dtype=np.int64)])
        corr, _ = correlate(samples)
        peaks = [n for n in range(2, len(corr) - 2) if corr[n] > 0 and corr[n] > corr[n - 1]
                 and corr[n] > corr[n - 2] and corr[n] >= corr[n + 1] and corr[n] >= corr[n + 2]]
        events = peak_events(0, samples, 128, 2, Latency())
        assert events[-1].pos == peaks[-1] == len(lead) + len(pattern) - 4


# Each rule of D2K made wrong in the model must change a committed case.
@pytest.mark.parametrize("name, change", [
    ("d2k_lock_first0", {"late_frames": 1}),
    ("d2k_three_slots", {"slots": 2}),
    ("d2k_fade2048", {"strict_reads": False}),
    ("d2k_workload", {"index_mod": 2048}),
])
def test_wrong_rule_is_caught(monkeypatch, name, change):
    monkeypatch.setitem(PRODUCTS, "d2k", replace(PRODUCTS["d2k"], **change))
    samples, ready, config, result = make_cases.build(name)
    files = make_cases.case_files(samples, ready, config, result)
    assert make_cases.differences(make_cases.CASES_DIR / name, files) != []
