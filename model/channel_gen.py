from dataclasses import dataclass, field

import numpy as np

from mrc_model import FRAME, MARKER_BITS, PAYLOAD


@dataclass
class ChannelSpec:
    delay: int
    amplitude: float
    sigma: float
    scintillation: float = 0.0
    scintillation_span: int = 1056
    fades: list = field(default_factory=list)
    frame_amplitude: dict = field(default_factory=dict)
    marker_samples: dict = field(default_factory=dict)
    # (frame, payload offset) of marker patterns that only this channel receives
    patterns: list = field(default_factory=list)


@dataclass
class Scenario:
    seed: int
    origin: int
    channels: list
    symbols: int = 0
    false_markers: list = field(default_factory=list)
    quiet: list = field(default_factory=list)
    idle_from: int = None
    # samples that every channel receives just before idle_from
    end_pattern: tuple = ()


def payload_bits(scenario, rng):
    first = (-scenario.origin - max(c.delay for c in scenario.channels)) // FRAME - 1
    last = (scenario.symbols - scenario.origin) // FRAME + 1
    frames = {}
    for number in range(first, last + 1):
        frames[number] = rng.integers(0, 2, PAYLOAD)
    for number, offset in scenario.false_markers:
        frames[number][offset:offset + 32] = MARKER_BITS
    return frames


def transmitted(frames, index):
    number = index // FRAME
    phase = index % FRAME
    bits = np.empty(len(index), dtype=np.int64)
    in_marker = phase < 32
    marker = np.array(MARKER_BITS, dtype=np.int64)
    bits[in_marker] = marker[phase[in_marker]]
    for j in np.unique(number[~in_marker]):
        chosen = (~in_marker) & (number == j)
        bits[chosen] = frames[int(j)][phase[chosen] - 32]
    return bits, number


def scintillation(spec, symbols, rng):
    if spec.scintillation == 0:
        return np.ones(symbols)
    knots = symbols // spec.scintillation_span + 2
    draws = rng.standard_normal(knots)
    position = np.arange(symbols) / spec.scintillation_span
    level = np.interp(position, np.arange(knots), draws)
    sigma = spec.scintillation
    return np.exp(sigma * level - sigma * sigma / 2)


def channel_samples(scenario, spec, frames, rng):
    time = np.arange(scenario.symbols)
    index = time - scenario.origin - spec.delay
    bits, number = transmitted(frames, index)
    phase = index % FRAME
    marker = np.array(MARKER_BITS, dtype=np.int64)
    for frame_number, offset in spec.patterns:
        chosen = (number == frame_number) & (phase >= 32 + offset) & (phase < 64 + offset)
        bits[chosen] = marker[phase[chosen] - 32 - offset]
    amplitude = np.full(scenario.symbols, float(spec.amplitude))
    for frame_number, value in spec.frame_amplitude.items():
        amplitude[number == frame_number] = value
    amplitude *= scintillation(spec, scenario.symbols, rng)
    for start, end in list(spec.fades) + list(scenario.quiet):
        amplitude[max(0, start):max(0, end)] = 0.0
    noise = rng.normal(0.0, spec.sigma, scenario.symbols) if spec.sigma else np.zeros(scenario.symbols)
    level = amplitude * (2 * bits - 1) + noise
    samples = np.clip(np.floor(level + 0.5), -128, 127).astype(np.int64)
    for frame_number, values in spec.marker_samples.items():
        start = scenario.origin + spec.delay + FRAME * frame_number
        if 0 <= start and start + len(values) <= scenario.symbols:
            samples[start:start + len(values)] = values
    if scenario.idle_from is not None:
        samples[scenario.idle_from:] = 0
    if scenario.end_pattern:
        start = scenario.idle_from - len(scenario.end_pattern)
        phase = (start - scenario.origin - spec.delay) % FRAME
        if phase < 32 or phase + len(scenario.end_pattern) > FRAME:
            raise ValueError("the end pattern overlaps a marker")
        samples[start:scenario.idle_from] = scenario.end_pattern
    return samples


def generate(scenario):
    rng = np.random.default_rng(scenario.seed)
    frames = payload_bits(scenario, rng)
    return [channel_samples(scenario, spec, frames, rng) for spec in scenario.channels]
