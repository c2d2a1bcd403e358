import shutil
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import make_cases
from mrc_model import (MARKER_SIGNS, RING_WORDS, Latency, WeightEngine, correlate, is_candidate,
                       output_buffer, peak_events, raw_weight)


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
