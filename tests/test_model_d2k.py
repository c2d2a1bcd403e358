import functools
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import make_cases
import mrc_model
from mrc_model import (DECIDE_AHEAD, DECIDE_SPACING, FRAME, L_ALIGN, LOCKED, PAYLOAD, PRODUCTS, AlignController,
                       Config, Event, Latency, Slot, correlate, peak_events)

# the grade's cases that the D2K bench runs again, made with the rules of D2K
FROM_GRADE = ["stalls", "fade_latest", "dark_start", "relock", "stop_on_late", "false_markers", "amplitudes",
              "parity", "threshold", "decision_edge", "short", "hold_commits", "hold_channel_off", "hold_reset",
              "hold_from_reset", "false_lock_first", "hold_edge"]


@functools.lru_cache(maxsize=None)
def build(name):
    return make_cases.build(name)


def reads(result):
    return [frame for frame in result.frames if frame.outcome == "read"]


def outcomes(result):
    return [(frame.outcome, frame.reason) for frame in result.frames]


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
    assert sorted(frame for _, frame, _, _ in control.late_marks) == sorted(late)


def test_later_late_marker_stands():
    control = running_controller("d2k")
    pair_at(control, 2, 8, phase=40)
    pair_at(control, 2, 9, phase=70)
    assert control.late[2] and control.late_offset[2] == 70
    assert [distance for _, _, distance, _ in control.late_marks] == [2, 1]


def test_staged_weights_use_three_slots():
    control = running_controller("d2k")
    for frame in (10, 11, 12):
        event = Event(0, FRAME * frame + 5, 900 + frame, 30000, 0)
        control.pair(0, event.pos, event)
    staged = [control.engine.staged[0][frame % 3] for frame in (10, 11, 12)]
    assert len(set(staged)) == 3 and all(control.engine.staged_valid[0])


def decide_setup(read_offset, product="d2k"):
    # frame 4 pending with channel 0 in lock and present, and channel 1 late 200 symbols later
    control = running_controller(product, pending=4)
    control.channels[0].state = LOCKED
    control.channels[1].state = LOCKED
    control.read_offset = read_offset
    slot = Slot()
    slot.present[0] = True
    slot.offset[0] = read_offset - L_ALIGN
    control.slots[4] = slot
    control.late[1] = True
    control.late_offset[1] = read_offset - L_ALIGN + 200
    threshold = FRAME * 4 + read_offset - DECIDE_AHEAD
    return control, threshold


def cycle_for(control, timeline):
    return (timeline - 1 - control.offset) // 2


def test_decision_on_time_takes_the_late_offset():
    control, threshold = decide_setup(1000)
    assert control.decide(cycle_for(control, threshold + 1)) is None
    assert outcomes(control)[-1] == ("dropped", "offset") and control.read_offset == 1200
    assert not any(control.late)


def held_back(control, threshold):
    control.last_decision = cycle_for(control, threshold + 1) - 3
    assert control.decide(cycle_for(control, threshold + 1)) is None
    return control.decide(control.last_decision + DECIDE_SPACING + 1)


@pytest.mark.parametrize("product", ["d2k", "g150"])
def test_held_back_decision_drops_its_frame_and_keeps_the_rest(product):
    control, threshold = decide_setup(1000, product)
    assert held_back(control, threshold) is None
    assert (control.frames[-1].outcome, control.frames[-1].reason) == ("dropped", "held")
    assert control.frames_dropped == 1 and control.read_offset == 1000
    assert control.late[1] and control.late_offset[1] == 816
    assert 4 not in control.slots and control.last_decided == 4


def test_held_back_decision_without_a_channel_in_lock_stops_the_timeline():
    control, threshold = decide_setup(1000)
    control.channels[0].state = control.channels[1].state = mrc_model.SEARCH
    held_back(control, threshold)
    assert control.frames[-1].outcome == "idle" and control.frames_dropped == 0
    assert not control.running and not any(control.late)


@pytest.mark.parametrize("name", FROM_GRADE)
def test_grade_spread_gives_the_grade_result(name):
    _, _, _, grade = build(name)
    _, _, config, d2k = build(make_cases.D2K_PREFIX + name)
    assert config.product == "d2k"
    assert make_cases.summary(d2k) == make_cases.summary(grade)
    assert make_cases.weight_lines(d2k) == make_cases.weight_lines(grade)


@pytest.mark.parametrize("spread, drops", [(1044, 1), (1046, 2), (1100, 2), (2048, 2)])
def test_fade_of_the_latest_drops_one_or_two_frames(spread, drops):
    _, _, config, result = build(f"d2k_fade_{spread}")
    assert config.delays[3] - config.delays[0] == spread
    fall = outcomes(result).index(("dropped", "offset"), 2)
    assert result.frames[fall].read_offset == result.frames[fall - 1].read_offset - spread
    assert outcomes(result)[fall + 1:fall + drops + 1] == [("dropped", "held")] * (drops - 1) + [("read", "")]


def test_fall_of_2500_drops_three_frames():
    _, _, _, result = build("d2k_beyond_2500_first")
    fall = outcomes(result).index(("dropped", "offset"))
    assert outcomes(result)[fall:fall + 4] == [("dropped", "offset"), ("dropped", "held"), ("dropped", "held"),
                                               ("read", "")]
    cycles = [frame.decision_cycle for frame in result.frames[fall:fall + 3]]
    assert [b - a for a, b in zip(cycles, cycles[1:])] == [DECIDE_SPACING + 1] * 2


@pytest.mark.parametrize("name", make_cases.case_names(product="d2k"))
def test_reads_start_on_time_and_a_block_apart(name):
    _, _, _, result = build(name)
    frames = reads(result)
    assert all(frame.latency_qtr <= 47 for frame in frames)
    spans = [[]]
    for frame in result.frames:
        if frame.outcome == "idle":
            spans.append([])
        elif frame.outcome == "read":
            spans[-1].append(frame.start_cycle)
    for starts in spans:
        assert all(later - earlier >= FRAME // 2 for earlier, later in zip(starts, starts[1:]))


def test_read_spacing_is_checked(monkeypatch):
    # without the held-back rule the frame after the fall is read late and too close
    monkeypatch.setitem(PRODUCTS, "d2k", replace(PRODUCTS["d2k"], holds_back=False))
    with pytest.raises(ValueError, match="read starts"):
        make_cases.build("d2k_fade_2048")


def test_relock_at_full_spread_joins_at_the_next_decision():
    _, _, _, result = build("d2k_relock_2048")
    frames = result.frames
    fall = outcomes(result).index(("dropped", "offset"), 1)
    assert frames[fall - 1].read_offset - frames[fall].read_offset == 2048

    # its first marker after relocking pairs with p - 2, and the next decision moves the offset back
    frame, distance = next((frame, distance) for k, frame, distance, _ in result.late_marks
                           if k == 3 and frame > frames[fall].number)
    assert distance == 2
    joined = next(f for f in frames if f.number == frame + 2)
    assert (joined.outcome, joined.reason, joined.read_offset) == ("dropped", "offset", frames[fall - 1].read_offset)
    after = next(f for f in frames if f.number == frame + 3)
    assert after.outcome == "read" and 3 in after.channels and after.weights[3] > 0


@pytest.mark.parametrize("name", ["d2k_lock_first0", "d2k_lock_first1", "d2k_lock_first2", "d2k_lock_first3"])
def test_each_channel_locks_first_and_all_are_read(name):
    _, _, config, result = build(name)
    establishing = [frame.channels for frame in result.frames if frame.number == 0]
    assert sorted(channels[0] for channels in establishing) == [0, 1, 2, 3]
    phases = [[]]
    for frame in result.frames:
        if frame.outcome == "idle":
            phases.append([])
        else:
            phases[-1].append(frame)
    for phase in phases[:-1]:
        full = next(i for i, frame in enumerate(phase) if frame.outcome == "read" and frame.channels == (0, 1, 2, 3))
        assert phase[full].read_offset == 2048 + L_ALIGN

        # each channel that joins behind the others costs one dropped frame, which raises the offset
        drops = [frame.read_offset for frame in phase[:full] if frame.outcome == "dropped"]
        assert len(drops) <= 3 and drops == sorted(set(drops))
    assert max(config.delays) - min(config.delays) == 2048


def test_late_joiner_at_full_spread():
    _, _, _, result = build("d2k_late_join_2048")
    marks = [distance for k, _, distance, _ in result.late_marks if k == 3]
    assert marks[0] == 2 and result.frames_dropped == 1
    assert reads(result)[-1].channels == (0, 1, 2, 3) and reads(result)[-1].read_offset == 2432


def test_channel_2049_behind_is_read():
    _, _, _, result = build("d2k_beyond_2049")
    assert any(3 in frame.channels for frame in reads(result)) and reads(result)[-1].read_offset == 2433


def test_channel_2500_behind_stays_in_lock_with_weight_zero():
    _, _, _, result = build("d2k_beyond_2500_last")
    assert sum(1 for k, *_ in result.accepted if k == 3) >= 4
    assert all(3 not in frame.channels and frame.weights[3] == 0 for frame in reads(result))
    assert not any(k == 3 for k, *_ in result.late_marks)
    assert result.frames[-2].outcome == "skipped"


def test_channel_2500_behind_read_when_it_locks_first():
    _, _, _, result = build("d2k_beyond_2500_first")
    assert any(frame.channels == (0, 1, 2, 3) and frame.read_offset == 2884 for frame in reads(result))
    fall = outcomes(result).index(("dropped", "offset"))
    assert all(3 not in frame.channels for frame in result.frames[fall:])


def test_coarse_delay_of_4095():
    _, _, config, result = build("d2k_delay_max")
    assert config.delays[2:] == (4095, 4095)
    assert any(frame.channels == (0, 1, 2, 3) and frame.read_offset == 4351 + L_ALIGN for frame in reads(result))


def test_delay_change_of_1056():
    # The read offset first falls to the channels at 0, because channel 3's marker moved to the
    # next frame, and then rises to its new offset of 992: three frames are dropped, with one
    # read between them without channel 3.
    _, _, config, result = build("d2k_delay_change")
    assert config.delay_writes and config.delay_writes[0][1:] == (3, 992)
    later = [frame for frame in result.frames if frame.decision_cycle > config.delay_writes[0][0]]
    steps = [(frame.outcome, frame.reason, frame.read_offset, 3 in frame.channels) for frame in later[:5]]
    assert steps == [("dropped", "offset", 384, False), ("dropped", "held", 384, True), ("read", "", 384, False),
                     ("dropped", "offset", 992 + L_ALIGN, False), ("read", "", 992 + L_ALIGN, True)]


def test_channels_turned_off_before_a_held_back_decision_stop_the_timeline():
    _, _, config, result = build("d2k_held_stop")
    fall = outcomes(result).index(("dropped", "offset"), 1)
    frames = result.frames
    assert frames[fall].decision_cycle < config.ctrl_writes[0][0] < frames[fall + 1].decision_cycle
    assert frames[fall + 1].outcome == "idle"
    assert result.frames_dropped == sum(1 for frame in frames if frame.outcome == "dropped")


def test_late_flag_kept_over_a_held_back_decision():
    _, _, _, result = build("d2k_held_late")
    fall = outcomes(result).index(("dropped", "offset"), 1)
    frames = result.frames
    assert outcomes(result)[fall + 1:fall + 3] == [("dropped", "held"), ("dropped", "offset")]
    first = next(mark for mark in result.late_marks if mark[0] == 2)
    assert frames[fall].decision_cycle < first[3] < frames[fall + 1].decision_cycle
    assert frames[fall + 2].read_offset == make_cases.HELD_LATE_DELAY + L_ALIGN
    assert 2 in frames[fall + 3].channels and frames[fall + 3].outcome == "read"


def centre_controller():
    # frame 10 pending, channel 0 holding the centre and out of lock, channel 1 in lock
    control = running_controller("d2k")
    control.centre_lost = True
    control.channels[1].state = LOCKED
    control.channels[1].expected = FRAME * 10 + 300
    return control


@pytest.mark.parametrize("x, recentres", [(-2641, False), (-2640, True), (3695, True), (3696, False)])
def test_recentre_only_inside_the_pairing_window(x, recentres):
    control = centre_controller()
    control.channels[1].expected = FRAME * 10 + x
    control.step(5000, [Event(1, FRAME * 10 + x, 900, 30000, 5000)])
    assert bool(control.recentres) == recentres
    if recentres:
        frame = (x + FRAME // 2) // FRAME + 10
        assert control.centre == FRAME * 10 + x - FRAME * frame
        assert -FRAME // 2 <= control.centre < FRAME // 2


def test_false_lock_of_the_first_channel_moves_the_centre():
    scenario = make_cases.D2K_CASES["d2k_false_lock_first"]()[0]
    _, _, _, result = build("d2k_false_lock_first")
    (channel, cycle, centre), = result.recentres
    assert (channel, centre) == (1, -470)
    later = [frame for frame in reads(result) if frame.decision_cycle > cycle]
    assert len(later) >= 4
    for frame in later:
        sent = {(frame.positions[k] - 32 - scenario.origin - scenario.channels[k].delay) / FRAME for k in frame.channels}
        assert frame.channels == (0, 1, 2) and len(sent) == 1


def release17_hold(config, decision):
    return config.ctrl_at(make_cases.qtr_edge(decision + make_cases.RELEASE17_WC_VALID)) >> 1 & 1


# Each new rule left out of the model must change a committed case of D2K.
@pytest.mark.parametrize("name, target, attribute, value", [
    ("d2k_false_lock_first", AlignController, "in_window", lambda self, x: False),
    ("d2k_hold_edge", Config, "hold_at_commit", release17_hold),
])
def test_missing_rule_is_caught(monkeypatch, name, target, attribute, value):
    monkeypatch.setattr(target, attribute, value)
    samples, ready, config, result = make_cases.build(name)
    files = make_cases.case_files(samples, ready, config, result)
    assert "expect.hex" in make_cases.differences(make_cases.CASES_DIR / name, files)


def slots_at(name, cycle):
    samples, ready, config, _ = build(name)
    events = {}
    for k in range(4):
        for event in peak_events(k, samples[k], config.threshold, config.corr_lags, Latency()):
            events.setdefault(event.cycle, []).append(event)
    control = AlignController(config)
    for now in range(cycle):
        control.step(now, events.get(now, []))
    return control


def test_three_slots_full():
    _, _, _, result = build("d2k_slots_full")
    decision = reads(result)[3].decision_cycle
    control = slots_at("d2k_slots_full", decision)
    assert len(control.slots) == 3 and all(any(slot.present) for slot in control.slots.values())


def test_resets_with_three_slots_full_and_between_two_drops():
    _, _, config, result = build("d2k_reset_slots")
    full, between = config.resets
    control = slots_at("d2k_reset_slots", full)
    assert len(control.slots) == 3 and all(any(slot.present) for slot in control.slots.values())
    fall = outcomes(result).index(("dropped", "offset"), 1)
    assert outcomes(result)[fall + 1] == ("dropped", "held")
    assert result.frames[fall].decision_cycle < between < result.frames[fall + 1].decision_cycle


def test_scan_entry_with_three_slots_full():
    _, _, config, result = build("d2k_scan_mid_frame")
    (entry,) = config.resets
    control = slots_at("d2k_scan_mid_frame", entry)
    assert len(control.slots) == 3 and all(any(slot.present) for slot in control.slots.values())
    assert any(frame.decision_cycle < entry < frame.decision_cycle + 528 for frame in reads(result))


def test_reads_span_the_index_wrap():
    _, _, _, result = build("d2k_wrap")
    assert any(frame.positions[0] == 3583 for frame in reads(result))
    _, _, _, result = build("d2k_workload")
    for k in range(4):
        assert any(frame.positions[k] % 4096 > 4096 - PAYLOAD and frame.weights[k] for frame in reads(result)), k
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
    ("d2k_relock_2048", {"late_frames": 1}),
    ("d2k_lock_first0", {"late_frames": 1}),
    ("d2k_slots_full", {"slots": 2}),
    ("d2k_workload", {"index_mod": 2048}),
])
def test_wrong_rule_is_caught(monkeypatch, name, change):
    monkeypatch.setitem(PRODUCTS, "d2k", replace(PRODUCTS["d2k"], **change))
    samples, ready, config, result = make_cases.build(name)
    files = make_cases.case_files(samples, ready, config, result)
    assert make_cases.differences(make_cases.CASES_DIR / name, files) != []
