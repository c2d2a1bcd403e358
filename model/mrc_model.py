from dataclasses import dataclass, field

import numpy as np

MARKER = 0x1ACFFC1D
MARKER_BITS = [(MARKER >> (31 - i)) & 1 for i in range(32)]
MARKER_SIGNS = np.array([1 if bit else -1 for bit in MARKER_BITS], dtype=np.int64)

FRAME = 1056
PAYLOAD = 1024
BLOCK_WORDS = 256
L_ALIGN = 384
LAT_MAX = 64
DECIDE_AHEAD = 64
LOAD_AHEAD = 8
READ_DELAY = DECIDE_AHEAD // 2
RING_WORDS = 512
WEIGHT_MAX = 4095
LLR_MAX = 31

SEARCH, VERIFY, LOCKED, FLYWHEEL = 0, 1, 2, 3

# clk_smp cycles after a decision in which no other decision is taken
DECIDE_SPACING = 5


@dataclass(frozen=True)
class Product:
    index_mod: int
    slots: int
    late_frames: int
    # decisions are spaced, and a decision held back drops its frame
    holds_back: bool
    # reads since the timeline was established start at least a frame apart
    read_spacing: bool


PRODUCTS = {
    "g150": Product(index_mod=2048, slots=2, late_frames=1, holds_back=True, read_spacing=True),
    "d2k": Product(index_mod=4096, slots=3, late_frames=2, holds_back=True, read_spacing=True),
}


# clk_smp cycles from the edge that registers the pair holding sample n+2 to mk_valid
LAT_MK = 5
# clk_half cycles from the edge that takes rd_start to cw_valid
LAT_RD = 4
# clk_half cycles from cw_valid to the combiner's ob_valid
LAT_CMB = 2
# clk_half cycles from the combiner's sob word to dec_valid with dec_ready high
LAT_OUT = 8
# clk_smp cycles from mk_valid to the alignment controller's state change
LAT_ALIGN_IN = 2
# The commit is taken on the first clk_qtr edge e(n), n % 4 == 1, at or after e(d + COMMIT_AFTER)
# for a decision in cycle d. It reads the weight hold bit that cfg_smp held at edge e(n - 2),
# because the copy for the divided clocks loads only on the edge after a clk_half edge.
COMMIT_AFTER = 11
HOLD_BEFORE_COMMIT = 2


@dataclass
class Latency:
    marker: int = LAT_MK + LAT_ALIGN_IN
    read: int = LAT_RD
    combine: int = LAT_CMB
    output: int = LAT_OUT
    ring_words: int = RING_WORDS
    # a miss is taken before the decision of the same cycle, or after it
    miss_first: bool = True


@dataclass
class Config:
    enable: int = 1
    weight_hold: int = 0
    chan_en: int = 0xF
    threshold: int = 0x80
    fly_limit: int = 3
    smooth: int = 2
    qshift: int = 10
    delays: tuple = (0, 0, 0, 0)
    corr_lags: int = 2
    product: str = "g150"
    # CTRL values written during the run, as (cycle, value) with the cycle in which the
    # sample side first acts on the value
    ctrl_writes: tuple = ()
    # DELAYn values written during the run, as (cycle, channel, value), timed as ctrl_writes
    delay_writes: tuple = ()
    # cycles at which the testbench pulls rst_n, or enters scan and pulls rst_n after it, and
    # starts the case again, which leaves the result of the run as it is
    resets: tuple = ()

    def ctrl(self):
        return (self.enable & 1) | ((self.weight_hold & 1) << 1) | ((self.chan_en & 0xF) << 4)

    def ctrl_at(self, cycle):
        value = self.ctrl()
        for write_cycle, written in sorted(self.ctrl_writes):
            if write_cycle <= cycle:
                value = written
        return value

    def hold_at_commit(self, decision_cycle):
        return self.ctrl_at(commit_edge(decision_cycle) - HOLD_BEFORE_COMMIT) >> 1 & 1


def qtr_edge(edge):
    # first clk_qtr rising edge at or after e(edge)
    return edge + (1 - edge) % 4


def commit_edge(decision_cycle):
    return qtr_edge(decision_cycle + COMMIT_AFTER)


@dataclass
class Event:
    channel: int
    pos: int
    corr: int
    energy: int
    cycle: int


@dataclass
class Frame:
    number: int
    decision_cycle: int
    outcome: str
    channels: tuple
    read_offset: int
    start_cycle: int = -1
    load_cycle: int = -1
    positions: tuple = ()
    weights: tuple = ()
    latency_qtr: int = 0
    latest: int = -1
    marker_pos: int = -1
    accepted: bool = False
    reason: str = ""


@dataclass
class Result:
    words: list
    frames: list
    events: list
    accepted: list
    frames_read: int
    frames_dropped: int
    blocks_dropped: int
    lock_state: list
    weights: list
    markers: list
    weight_latency: int
    port_cycles: list = field(default_factory=list)
    block_arrivals: list = field(default_factory=list)
    last_port_cycle: int = -1
    idle_cycle: int = -1
    words_left: int = 0
    late_marks: list = field(default_factory=list)
    recentres: list = field(default_factory=list)


def correlate(samples):
    x = np.asarray(samples, dtype=np.int64)
    padded = np.concatenate([np.zeros(31, dtype=np.int64), x])
    corr = np.correlate(padded, MARKER_SIGNS, mode="valid")
    energy = np.convolve(padded * padded, np.ones(32, dtype=np.int64), mode="valid")
    return corr, energy


def is_candidate(corr, energy, threshold):
    return (corr > 0) & (8 * corr * corr > threshold * energy)


def peak_events(channel, samples, threshold, corr_lags, latency):
    corr, energy = correlate(samples)
    count = len(corr)
    candidate = is_candidate(corr, energy, threshold)
    events = []

    if corr_lags == 2:
        padded = np.concatenate([np.zeros(2, dtype=np.int64), corr, np.full(2, np.iinfo(np.int64).max)])
        centre = padded[2:-2]
        peak = (candidate & (centre > padded[1:-3]) & (centre > padded[:-4])
                & (centre >= padded[3:-1]) & (centre >= padded[4:]))
        for n in np.nonzero(peak)[0]:
            n = int(n)
            if n + 2 >= count:
                continue
            cycle = (n + 2) // 2 + latency.marker
            events.append(Event(channel, n, int(corr[n]), int(energy[n]), cycle))
        return events

    # one lag: pair i is tested at the phase held before edge e(i+2), and its event
    # raises mk_valid on edge e(i+7)
    pairs = count // 2
    held = [1] * (pairs + 8)
    phase = 1
    seen = False
    tested = lambda i: 2 * i + held[i + 2] if i >= 0 else None
    for edge in range(1, pairs + 6):
        held[edge] = phase
        pair = edge - 7
        rose = None
        if 0 <= pair and pair + 1 < pairs:
            n = tested(pair)
            before = tested(pair - 1)
            after = tested(pair + 1)
            left = corr[before] if before is not None else 0
            if candidate[n] and corr[n] > left and corr[n] >= corr[after]:
                rose = n
                cycle = edge - 1 + latency.marker - LAT_MK
                events.append(Event(channel, n, int(corr[n]), int(energy[n]), cycle))
        if rose is not None:
            seen = True
        if edge > 1 and edge % 528 == 1:
            if not seen:
                phase ^= 1
            seen = False
        if rose is not None:
            phase = rose % 2
    return events


def raw_weight(corr, var):
    if corr <= 0:
        return 0
    if var == 0:
        return WEIGHT_MAX
    return min(WEIGHT_MAX, (corr << 15) // var)


class WeightEngine:
    def __init__(self, smooth, slots=2):
        self.smooth = smooth
        self.state = [0] * 4
        self.valid = [False] * 4
        self.out = [0] * 4
        self.staged = [[0] * slots for _ in range(4)]
        self.staged_valid = [[False] * slots for _ in range(4)]

    def stage(self, k, slot, raw):
        self.staged[k][slot] = raw
        self.staged_valid[k][slot] = True

    def commit_slot(self, slot, lock_mask, accept, hold=False):
        # a held commit is dropped whole, so the staging valid bits stay set as well
        if hold:
            return tuple(self.out)
        raw = [self.staged[k][slot] if self.staged_valid[k][slot] else None for k in range(4)]
        for k in range(4):
            self.staged_valid[k][slot] = False
        return self.commit(lock_mask, accept, raw)

    def commit(self, lock_mask, accept, raw):
        for k in range(4):
            if not lock_mask >> k & 1:
                self.out[k] = 0
                self.valid[k] = False
            elif accept >> k & 1 and raw[k] is not None:
                target = raw[k] << 8
                if self.valid[k]:
                    self.state[k] += (target - self.state[k]) >> self.smooth
                else:
                    self.state[k] = target
                self.valid[k] = True
                self.out[k] = self.state[k] >> 8
            else:
                self.out[k] = self.state[k] >> 8 if self.valid[k] else 0
        return tuple(self.out)


class Channel:
    def __init__(self):
        self.state = SEARCH
        self.last = 0
        self.misses = 0
        self.expected = None


class Slot:
    def __init__(self):
        self.present = [False] * 4
        self.accepted = [False] * 4
        self.pos = [0] * 4
        self.offset = [0] * 4


class AlignController:
    def __init__(self, config, latency=None):
        self.config = config
        self.latency = latency or Latency()
        self.rules = PRODUCTS[config.product]
        self.channels = [Channel() for _ in range(4)]
        self.running = False
        self.offset = 0
        self.read_offset = 0
        self.last_decided = -1
        self.slots = {}
        self.frames = []
        self.accepted = []
        self.frames_read = 0
        self.frames_dropped = 0
        self.markers = [0] * 4
        self.engine = WeightEngine(config.smooth, self.rules.slots)
        self.idle_cycle = -1
        self.last_decision = None
        self.last_read_start = None
        self.late_marks = []
        self.cycle = 0
        self.late = [False] * 4
        self.late_offset = [0] * 4
        self.ctrl = config.ctrl()
        self.delays = list(config.delays)

        # pairing centre, and the channel that holds it
        self.centre = 0
        self.centre_channel = 0
        self.centre_lost = False
        self.pair_centre = 0
        self.recentred = False
        self.recentres = []

    def enabled(self, k):
        return (self.ctrl & 1) and (self.ctrl >> (4 + k) & 1)

    def in_lock(self, k):
        return self.channels[k].state in (LOCKED, FLYWHEEL)

    def timeline(self, cycle):
        return 2 * cycle + 1 + self.offset

    def in_window(self, x):
        nearest = (x + FRAME // 2) // FRAME - self.last_decided - 1
        return -self.rules.late_frames <= nearest <= self.rules.slots

    def pair(self, k, pos, event, centre_open=False):
        stamp = pos + self.offset
        x = stamp - self.delays[k]

        # An accepted marker that finds the centre open in its match cycle and still open now
        # sets it again and is classed on x itself. Every other marker paired in this cycle
        # uses the centre held before it.
        if event is not None and centre_open and not self.recentred and self.in_window(x):
            frame = (x + FRAME // 2) // FRAME
            self.centre = x - FRAME * frame
            self.centre_channel = k
            self.centre_lost = False
            self.recentred = True
            self.recentres.append((k, self.cycle, self.centre))
        else:
            frame = (x - self.pair_centre + FRAME // 2) // FRAME
        offset = stamp - FRAME * frame

        # a marker of a frame already decided moves the read offset at the next decision
        if self.last_decided - self.rules.late_frames < frame <= self.last_decided:
            self.late[k] = True
            self.late_offset[k] = offset
            self.late_marks.append((k, frame, self.last_decided + 1 - frame, self.cycle))
            return
        if not self.last_decided < frame <= self.last_decided + self.rules.slots:
            return
        slot = self.slots.setdefault(frame, Slot())
        slot.present[k] = True
        slot.pos[k] = pos
        slot.offset[k] = offset
        slot.accepted[k] = event is not None
        if event is not None:
            raw = raw_weight(event.corr, 32 * event.energy - event.corr * event.corr)
            self.engine.stage(k, frame % self.rules.slots, raw)

    def accept(self, k, event, centre_open):
        self.markers[k] = event.pos % self.rules.index_mod
        self.accepted.append((k, event.pos, event.corr, 32 * event.energy - event.corr * event.corr))
        if not self.running:
            self.running = True
            self.offset = self.delays[k] - event.pos
            self.read_offset = self.delays[k] + L_ALIGN
            self.last_decided = -1
            self.slots = {}
            self.late = [False] * 4
            self.last_read_start = None
            self.centre = 0
            self.pair_centre = 0
            self.centre_channel = k
            self.centre_lost = False
        self.pair(k, event.pos, event, centre_open)

    def on_event(self, event, centre_open=False):
        k = event.channel
        channel = self.channels[k]
        if not self.enabled(k):
            return
        if channel.state == SEARCH:
            channel.state = VERIFY
            channel.last = event.pos
            channel.expected = event.pos + FRAME
            return
        if event.pos != channel.expected:
            return
        channel.last = event.pos
        channel.expected = event.pos + FRAME
        channel.misses = 0
        channel.state = LOCKED
        self.accept(k, event, centre_open)

    def check_miss(self, k, cycle):
        channel = self.channels[k]
        if channel.state == SEARCH:
            return
        age = 2 * cycle + 1 - channel.expected
        if age < LAT_MAX or age >= LAT_MAX + 2:
            return
        if channel.state == VERIFY:
            channel.state = SEARCH
            return
        channel.misses += 1
        limit = max(1, self.config.fly_limit)
        if channel.misses >= limit:
            channel.state = SEARCH
            return
        channel.state = FLYWHEEL
        channel.last = channel.expected
        channel.expected = channel.last + FRAME
        if self.running:
            self.pair(k, channel.last, None)

    def decide(self, cycle, locked=None):
        locked = locked or [self.in_lock(k) for k in range(4)]
        frame = self.last_decided + 1
        holds_back = self.rules.holds_back
        if holds_back and self.last_decision is not None and cycle - self.last_decision <= DECIDE_SPACING:
            return None
        threshold = FRAME * frame + self.read_offset - DECIDE_AHEAD
        if self.timeline(cycle) < threshold:
            return None

        # the threshold was already reached on a cycle that the spacing held back
        held = holds_back and self.timeline(cycle - 1) >= threshold
        self.last_decision = cycle
        slot = self.slots.pop(frame, Slot())
        self.last_decided = frame
        if not any(locked):
            self.running = False
            self.slots = {}
            self.late = [False] * 4
            self.centre = 0
            self.centre_lost = False
            self.idle_cycle = cycle
            self.frames.append(Frame(frame, cycle, "idle", (), self.read_offset))
            return None
        present = tuple(k for k in range(4) if locked[k] and slot.present[k])

        # a held-back decision keeps R_run and the late flags
        if held:
            self.frames_dropped += 1
            self.frames.append(Frame(frame, cycle, "dropped", present, self.read_offset, reason="held"))
            return None
        late = self.late
        self.late = [False] * 4
        offsets = {}
        for k in range(4):
            if not locked[k]:
                continue
            if slot.present[k] and late[k]:
                offsets[k] = max(slot.offset[k], self.late_offset[k])
            elif slot.present[k]:
                offsets[k] = slot.offset[k]
            elif late[k]:
                offsets[k] = self.late_offset[k]
        wanted = max(offsets.values()) + L_ALIGN if offsets else None
        if wanted is not None and wanted != self.read_offset:
            self.frames_dropped += 1
            self.frames.append(Frame(frame, cycle, "dropped", present, wanted, reason="offset"))
            self.read_offset = wanted
            return None
        if not present:
            self.frames.append(Frame(frame, cycle, "skipped", (), self.read_offset))
            return None
        self.frames_read += 1

        # read start on the first clk_half edge at least READ_DELAY cycles after the decision
        start = cycle + READ_DELAY
        start += start % 2
        load = start - LOAD_AHEAD
        if self.rules.read_spacing and self.last_read_start is not None and start - self.last_read_start < FRAME // 2:
            raise ValueError(f"frame {frame}: read starts {start - self.last_read_start} cycles after the last")
        self.last_read_start = start

        lock_mask = sum(1 << k for k in present)
        accept = sum(1 << k for k in present if slot.accepted[k])
        hold = self.config.hold_at_commit(cycle)
        weights = self.engine.commit_slot(frame % self.rules.slots, lock_mask, accept, hold)

        # A held weight of a channel outside the read set would weight what its partition
        # reads at rd_pos 0, which the model does not follow, so no case may ask for it.
        for k in range(4):
            if weights[k] and k not in present:
                raise ValueError(f"frame {frame}: held weight {weights[k]} on channel {k} outside the read set")
        positions = tuple(slot.pos[k] + 1 if k in present else 0 for k in range(4))
        record = Frame(frame, cycle, "read", present, self.read_offset, positions=positions, weights=weights)
        record.start_cycle = start
        record.load_cycle = load
        latest = max(present, key=lambda k: slot.offset[k])
        marker_edge = slot.pos[latest] // 2 + 1
        load_edge = record.load_cycle + 2
        record.latency_qtr = -(-(load_edge - marker_edge) // 4)
        record.latest = latest
        record.marker_pos = slot.pos[latest]
        record.accepted = slot.accepted[latest]
        self.frames.append(record)
        return record

    def step(self, cycle, events):
        self.cycle = cycle
        for write_cycle, value in self.config.ctrl_writes:
            if write_cycle == cycle:
                self.ctrl = value
        for write_cycle, k, value in self.config.delay_writes:
            if write_cycle == cycle:
                self.delays[k] = value
        for k in range(4):
            if not self.enabled(k):
                self.channels[k].state = SEARCH
                self.channels[k].misses = 0
        before = [self.in_lock(k) for k in range(4)]

        # the centre as it stood in the match cycle, before this cycle's misses
        centre_open = self.running and self.centre_lost
        self.pair_centre = self.centre
        self.recentred = False
        for k in range(4):
            self.check_miss(k, cycle)
        for event in events:
            self.on_event(event, centre_open)
        if self.running:
            self.decide(cycle, None if self.latency.miss_first else before)
        if self.running and not self.in_lock(self.centre_channel):
            self.centre_lost = True


def block_words(samples, positions, weights, qshift):
    totals = np.zeros(PAYLOAD, dtype=np.int64)
    for k in range(4):
        if weights[k] == 0:
            continue
        start = positions[k]
        segment = np.asarray(samples[k][start:start + PAYLOAD], dtype=np.int64)
        if len(segment) < PAYLOAD:
            raise ValueError("block runs past the end of the stimulus")
        totals += segment * weights[k]
    llr = np.clip(totals >> qshift, -LLR_MAX, LLR_MAX)
    words = []
    for j in range(BLOCK_WORDS):
        value = 0
        for lane in range(4):
            value |= (int(llr[4 * j + lane]) & 0x3F) << (6 * lane)
        words.append(value | (1 << 24 if j == 0 else 0))
    return words


def output_buffer(blocks, ready, half_cycles, latency):
    # blocks: list of (first clk_half cycle at the combiner output, words)
    ring = []
    delivered = []
    port_cycles = []
    dropped = 0
    arrivals = {}
    for first, words in blocks:
        for j, word in enumerate(words):
            arrivals[first + j] = (word, j)
    block_start = 0
    dropping = False
    for cycle in range(half_cycles):
        # port side
        if ring and ring[0][1] + latency.output <= cycle:
            is_ready = ready[cycle] if cycle < len(ready) else 1
            if is_ready:
                word, _ = ring.pop(0)
                delivered.append(word)
                port_cycles.append(cycle)
                block_start = max(0, block_start - 1)

        # write side
        if cycle in arrivals:
            word, index = arrivals[cycle]
            if index == 0:
                dropping = False
                block_start = len(ring)
            if dropping:
                continue
            if len(ring) < latency.ring_words:
                ring.append((word, cycle))
            else:
                del ring[block_start:]
                dropped += 1
                dropping = True
    return delivered, port_cycles, dropped, ring


def run(samples, config, ready=None, latency=None):
    latency = latency or Latency()
    cycles = len(samples[0]) // 2
    events = []
    for k in range(4):
        events += peak_events(k, samples[k], config.threshold, config.corr_lags, latency)
    by_cycle = {}
    for event in events:
        by_cycle.setdefault(event.cycle, []).append(event)

    control = AlignController(config, latency)
    for cycle in range(cycles):
        control.step(cycle, by_cycle.get(cycle, []))

    # block timing in clk_half cycles counted from e1
    blocks = []
    arrivals = []
    for frame in control.frames:
        if frame.outcome != "read":
            continue
        words = block_words(samples, frame.positions, frame.weights, config.qshift)
        first = frame.start_cycle // 2 + 1 + latency.read + latency.combine
        blocks.append((first, words))
        arrivals.append(first)

    ready = ready if ready is not None else [1] * (cycles // 2)
    delivered, port_cycles, blocks_dropped, left = output_buffer(blocks, ready, cycles // 2, latency)
    lock_state = [control.channels[k].state for k in range(4)]
    latency_qtr = max((f.latency_qtr for f in control.frames if f.outcome == "read"), default=0)
    return Result(
        words=delivered,
        frames=control.frames,
        events=events,
        accepted=control.accepted,
        frames_read=control.frames_read,
        frames_dropped=control.frames_dropped,
        blocks_dropped=blocks_dropped,
        lock_state=lock_state,
        weights=list(control.engine.out),
        markers=control.markers,
        weight_latency=latency_qtr,
        port_cycles=port_cycles,
        block_arrivals=arrivals,
        last_port_cycle=port_cycles[-1] if port_cycles else -1,
        idle_cycle=control.idle_cycle,
        words_left=len(left),
        late_marks=control.late_marks,
        recentres=control.recentres,
    )
