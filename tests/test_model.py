import shutil
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import make_cases
from mrc_model import (COMMIT_AHEAD, MARKER_SIGNS, RING_WORDS, Latency, WeightEngine, correlate,
                       is_candidate, output_buffer, peak_events, raw_weight, run)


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
            held.append((config.ctrl_at(frame.load_cycle - COMMIT_AHEAD) >> 1 & 1, frame.weights))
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
