import shutil
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import make_cases
import mrc_model
from mrc_model import (FRAME, LOCKED, MARKER_SIGNS, RING_WORDS, SEARCH, AlignController, Config, Event, Latency,
                       WeightEngine, commit_edge, correlate, is_candidate, output_buffer, peak_events, raw_weight, run)


def marker_stream(amplitude, sigma, seed, lead=40):
    rng = np.random.default_rng(seed)
    signs = np.concatenate([rng.choice([-1, 1], lead), MARKER_SIGNS, rng.choice([-1, 1], lead)])
    level = amplitude * signs + rng.normal(0.0, sigma, len(signs))
    return np.clip(np.floor(level + 0.5), -128, 127).astype(np.int64)


@pytest.mark.parametrize("amplitude", [1, 8, 33, 80, 127])
def test_clean_marker_ratio_is_one(amplitude):
    corr, energy = correlate(amplitude * MARKER_SIGNS)
    assert corr[31] == 32 * amplitude
    assert corr[31] ** 2 == 32 * energy[31]
    assert is_candidate(corr[31:32], energy[31:32], 255)[0]


@pytest.mark.parametrize("amplitude, sigma", [(8, 2), (80, 20)])
def test_threshold_independent_of_amplitude(amplitude, sigma):
    samples = marker_stream(amplitude, sigma, seed=7)
    events = peak_events(0, samples, 128, 2, Latency())
    assert [event.pos for event in events] == [40 + 31]


def test_threshold_rejects_noise_at_both_amplitudes():
    rng = np.random.default_rng(3)
    for scale in (8, 80):
        noise = np.clip(np.floor(rng.normal(0.0, scale, 4000) + 0.5), -128, 127).astype(np.int64)
        corr, energy = correlate(noise)
        assert not is_candidate(corr, energy, 255).any()


@pytest.mark.parametrize("cleared, partial, above", [(9, 3, True), (9, 0, False), (10, 39, False)])
def test_weak_markers_straddle_the_threshold(cleared, partial, above):
    values = np.array(make_cases.weak_marker(40, cleared, partial))
    corr, energy = correlate(values)
    assert is_candidate(corr[31:32], energy[31:32], 176)[0] == above
    assert not is_candidate(corr[31:32], energy[31:32], 178)[0]


def test_division_saturates_and_floors():
    assert raw_weight(4096, 0) == 4095
    assert raw_weight(1, 8) == 4095
    assert raw_weight(1, 9) == 32768 // 9
    assert raw_weight(1000, 1 << 24) == (1000 << 15) >> 24
    assert raw_weight(0, 100) == 0


def test_filter_floors_towards_minus_infinity():
    engine = WeightEngine(smooth=2)
    assert engine.commit(0b1, 0b1, [1000, None, None, None])[0] == 1000
    assert engine.commit(0b1, 0b1, [0, None, None, None])[0] == 750
    assert engine.commit(0b1, 0b0, [None, None, None, None])[0] == 750
    assert engine.commit(0b0, 0b0, [None, None, None, None])[0] == 0


def test_held_commit_is_dropped_whole():
    engine = WeightEngine(smooth=1)
    engine.stage(0, 0, 1000)
    assert engine.commit_slot(0, 0b1, 0b1) == (1000, 0, 0, 0)
    assert not engine.staged_valid[0][0]

    # held: not even a channel out of lock is cleared, and the staged weight stays valid
    engine.stage(0, 1, 2000)
    state = list(engine.state)
    assert engine.commit_slot(1, 0b0, 0b0, hold=True) == (1000, 0, 0, 0)
    assert engine.state == state and engine.valid[0]
    assert engine.staged_valid[0][1]

    # the next division replaces the staged weight, and the first commit after the hold uses it
    engine.stage(0, 1, 1400)
    assert engine.commit_slot(1, 0b1, 0b1)[0] == 1200
    assert not engine.staged_valid[0][1]


def held_frames(name):
    samples, ready, config, result = make_cases.build(name)
    held = []
    for frame in result.frames:
        if frame.outcome == "read":
            held.append((config.hold_at_commit(frame.decision_cycle), frame.weights))
    return samples, ready, config, held


def test_hold_keeps_weights_over_four_commits():
    samples, ready, config, held = held_frames("hold_commits")
    weights = [w for hold, w in held if hold]
    assert len(weights) >= 4 and len(set(weights)) == 1

    # without the hold every one of those commits moves the weights
    free = [f.weights for f in run(samples, replace(config, ctrl_writes=()), ready).frames if f.outcome == "read"]
    first = [hold for hold, _ in held].index(1)
    moved = free[first - 1:first + len(weights)]
    assert all(a != b for a, b in zip(moved, moved[1:]))

    # the first commit after the hold changes them
    after = [hold for hold, _ in held].index(0, first)
    assert held[after][1] != weights[0]


def test_channel_turned_on_during_hold_keeps_weight_zero():
    _, _, _, held = held_frames("hold_channel_off")
    during = [w for hold, w in held if hold]
    assert during and all(w[2] == 0 for w in during)
    after = [w for hold, w in held if not hold][-2]
    assert after[2] > 0


def test_held_weight_outside_read_set_is_refused():
    scenario, config, _ = make_cases.hold_channel_off()
    writes = list(config.ctrl_writes)

    # channel 2 turned off while its weight is held
    writes[0], writes[1] = (writes[0][0], 0xF3), (writes[1][0], 0xB3)
    samples = make_cases.generate(replace(scenario, symbols=scenario.idle_from + 4 * make_cases.FRAME))
    with pytest.raises(ValueError, match="outside the read set"):
        run(samples, replace(config, ctrl_writes=tuple(writes)))


def test_commit_lies_12_or_14_cycles_before_wt_load():
    for decision in range(1000, 1008):
        start = decision + 32 + decision % 2
        edge = commit_edge(decision)
        assert edge % 4 == 1 and (start - 7) - edge in (12, 14)


def test_hold_is_read_two_edges_before_the_commit():
    decision = 1001
    edge = commit_edge(decision)
    assert Config(ctrl_writes=((edge - 2, 0xF3),)).hold_at_commit(decision) == 1
    assert Config(ctrl_writes=((edge - 1, 0xF3),)).hold_at_commit(decision) == 0
    assert Config(weight_hold=1, ctrl_writes=((edge - 1, 0xF1),)).hold_at_commit(decision) == 1


def test_hold_set_and_cleared_next_to_a_commit():
    samples, ready, config, result = make_cases.build("hold_edge")
    frames = [frame for frame in result.frames if frame.outcome == "read"]
    weights = [frame.weights for frame in frames]
    assert config.smooth == 0 and all(frame.channels == (0, 1, 2, 3) for frame in frames)

    # the second to fourth commits are dropped and the fifth is taken
    assert weights[1] == weights[2] == weights[3] == weights[0]
    assert len(set(weights[3:])) == len(weights) - 3

    # Each write lands on the edge after the one on which release 1.7 raised wc_valid, and the
    # result holds for a write one edge either way.
    for cycle, _ in config.ctrl_writes:
        assert any(cycle == make_cases.qtr_edge(frame.decision_cycle + make_cases.RELEASE17_WC_VALID) + 1
                   for frame in frames)
    for shift in (-1, 1):
        moved = tuple((cycle + shift, value) for cycle, value in config.ctrl_writes)
        again = run(samples, replace(config, ctrl_writes=moved), ready)
        assert [frame.weights for frame in again.frames if frame.outcome == "read"] == weights


def test_hold_read_on_the_commit_edge_of_release_17_is_caught(monkeypatch):
    # release 1.7 took the commit on the edge on which wc_valid rose, with the hold bit of that edge
    def release17_hold(config, decision):
        return config.ctrl_at(make_cases.qtr_edge(decision + make_cases.RELEASE17_WC_VALID)) >> 1 & 1

    monkeypatch.setattr(Config, "hold_at_commit", release17_hold)
    samples, ready, config, result = make_cases.build("hold_edge")
    files = make_cases.case_files(samples, ready, config, result)
    assert "expect.hex" in make_cases.differences(make_cases.CASES_DIR / "hold_edge", files)


def centre_controller():
    # frame 10 pending, channel 0 holding the centre and out of lock, channels 1 and 2 in lock
    control = AlignController(Config())
    control.running = True
    control.last_decided = 9
    control.centre_lost = True
    for k in range(3):
        control.channels[k].expected = FRAME * 10 + 300
    for k in (1, 2):
        control.channels[k].state = LOCKED
    return control


def matched(control, k, x, cycle):
    control.channels[k].expected = FRAME * 10 + x
    return Event(k, FRAME * 10 + x, 900, 30000, cycle)


def test_recentre_on_the_lowest_channel_of_a_cycle():
    control = centre_controller()
    control.step(5000, [matched(control, 1, -470, 5000), matched(control, 2, -548, 5000)])
    assert control.recentres == [(1, 5000, -470)] and control.centre_channel == 1
    assert not control.centre_lost

    # channel 2 is paired on the centre held before the cycle, so its marker is late
    assert 10 not in control.slots or not control.slots[10].present[2]
    assert control.late[2]


def test_marker_after_the_recentre_pairs_on_the_new_centre():
    control = centre_controller()
    control.step(5000, [matched(control, 1, -470, 5000)])
    control.step(5001, [matched(control, 2, -548, 5001)])
    assert control.slots[10].present[1] and control.slots[10].present[2]
    assert not control.late[2]


def test_no_recentre_while_the_centre_channel_holds_lock():
    control = centre_controller()
    control.centre_lost = False
    control.channels[0].state = mrc_model.FLYWHEEL
    control.step(5000, [matched(control, 2, -548, 5000)])
    assert control.recentres == [] and control.late[2]


@pytest.mark.parametrize("x, recentres", [(-1585, False), (-1584, True), (2639, True), (2640, False)])
def test_recentre_only_inside_the_pairing_window(x, recentres):
    control = centre_controller()
    control.step(5000, [matched(control, 1, x, 5000)])
    assert bool(control.recentres) == recentres


def test_idle_timeline_clears_the_centre():
    control = centre_controller()
    control.step(5000, [matched(control, 1, -470, 5000)])
    control.centre_lost = True
    for k in range(4):
        control.channels[k].state = SEARCH
    control.decide(10 ** 6)
    assert not control.running and control.centre == 0 and not control.centre_lost


def transmitted_frames(name, frame):
    # frames, as sent, of the markers read in one frame, found from each channel's delay
    scenario = make_cases.CASES[name]()[0]
    starts = [frame.positions[k] - 32 - scenario.origin - scenario.channels[k].delay for k in frame.channels]
    return {start / FRAME for start in starts}


def test_false_lock_of_the_first_channel_moves_the_centre():
    _, _, _, result = make_cases.build("false_lock_first")
    (channel, cycle, centre), = result.recentres
    assert (channel, centre) == (1, -470)

    # once channel 0 is back on its own marker, every read holds one transmitted frame
    reads = [frame for frame in result.frames if frame.outcome == "read" and frame.decision_cycle > cycle]
    assert len(reads) >= 4
    for frame in reads:
        assert frame.channels == (0, 1, 2) and len(transmitted_frames("false_lock_first", frame)) == 1


def test_false_lock_without_the_recentre_mixes_frames(monkeypatch):
    monkeypatch.setattr(AlignController, "in_window", lambda self, x: False)
    _, _, _, result = make_cases.build("false_lock_first")
    reads = [frame for frame in result.frames if frame.outcome == "read" and frame.channels == (0, 1, 2)]
    assert reads and all(len(transmitted_frames("false_lock_first", frame)) == 2 for frame in reads)


def test_end_of_a_false_lock_holds_the_next_decision_back():
    _, _, _, result = make_cases.build("false_lock_latest")
    outcomes = [(frame.outcome, frame.reason) for frame in result.frames]
    fall = outcomes.index(("dropped", "offset"), 4)
    assert result.frames[fall - 1].read_offset - result.frames[fall].read_offset == 1142
    assert outcomes[fall + 1] == ("dropped", "held")
    starts = [frame.start_cycle for frame in result.frames if frame.outcome == "read"]
    assert all(later - earlier >= FRAME // 2 for earlier, later in zip(starts, starts[1:]))


def test_grade_without_the_held_back_rule_reads_too_soon(monkeypatch):
    monkeypatch.setitem(mrc_model.PRODUCTS, "g150", replace(mrc_model.PRODUCTS["g150"], holds_back=False))
    with pytest.raises(ValueError, match="read starts"):
        make_cases.build("false_lock_latest")


def test_held_back_decision_with_every_channel_off_stops_the_timeline():
    samples, ready, config, result = make_cases.build("held_stop")
    frames = result.frames
    outcomes = [(frame.outcome, frame.reason) for frame in frames]
    fall = outcomes.index(("dropped", "offset"), 4)
    assert frames[fall - 1].read_offset - frames[fall].read_offset == 1142
    (off, off_value), (on, on_value) = config.ctrl_writes
    assert frames[fall].decision_cycle < off < frames[fall + 1].decision_cycle and off_value >> 4 == 0

    # without the writes the same decision is held back and its frame dropped
    free = run(samples, replace(config, ctrl_writes=()), ready).frames
    assert (free[fall + 1].outcome, free[fall + 1].reason) == ("dropped", "held")
    assert free[fall + 1].decision_cycle == frames[fall + 1].decision_cycle

    # with every channel off it stops the timeline uncounted, and frames count again from 0
    # once the channels are on
    assert frames[fall + 1].outcome == "idle"
    assert ("dropped", "held") not in outcomes and result.frames_dropped == outcomes.count(("dropped", "offset"))
    restart = frames[fall + 2]
    assert restart.number == 0 and restart.decision_cycle > on and on_value == config.ctrl()
    assert any(frame.outcome == "read" and frame.channels == (0, 1) for frame in frames[fall + 2:])


@pytest.mark.parametrize("name", make_cases.case_names(product="g150"))
def test_grade_reads_start_a_block_apart(name):
    _, _, _, result = make_cases.build(name)
    spans = [[]]
    for frame in result.frames:
        if frame.outcome == "idle":
            spans.append([])
        elif frame.outcome == "read":
            spans[-1].append(frame.start_cycle)
    for starts in spans:
        assert all(later - earlier >= FRAME // 2 for earlier, later in zip(starts, starts[1:]))


def test_ring_rides_out_two_blocks_from_empty():
    words = [1 << 24] + [0] * 255
    blocks = [(100 + 264 * b, words) for b in range(4)]
    ready = [1] * 2000
    ready[60:588] = [0] * 528
    delivered, _, dropped, left = output_buffer(blocks, ready, 2000, Latency())
    assert dropped == 0 and not left and len(delivered) == 4 * 256

    ready[60:860] = [0] * 800
    delivered, _, dropped, left = output_buffer(blocks, ready, 2000, Latency())
    assert dropped == 1 and len(delivered) == 3 * 256
    assert RING_WORDS == 512


def test_cases_reproduce_committed_files():
    for name in make_cases.case_names():
        samples, ready, config, result = make_cases.build(name)
        files = make_cases.case_files(samples, ready, config, result)
        assert make_cases.differences(make_cases.CASES_DIR / name, files) == [], name


def test_wrong_expectation_is_caught(tmp_path):
    folder = tmp_path / "short"
    shutil.copytree(make_cases.CASES_DIR / "short", folder)
    expect = (folder / "expect.hex").read_text().splitlines()
    expect[300] = f"{int(expect[300], 16) ^ 0x1:07x}"
    (folder / "expect.hex").write_text("\n".join(expect) + "\n")
    samples, ready, config, result = make_cases.build("short")
    files = make_cases.case_files(samples, ready, config, result)
    assert make_cases.differences(folder, files) == ["expect.hex"]
