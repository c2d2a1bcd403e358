Alignment controller
~~~~~~~~~~~~~~~~~~~~

``mrc_align_ctrl`` keeps frame lock for each channel from its marker events, pairs the
markers of the four channels into frames on a common frame timeline, and decides for every
frame whether it is read. For each frame that is read it starts the reads of all four delay
buffers together and tells the weight engine which statistics and which channels belong to
it. The unit runs on clk_smp and resets with rst_n (the top's rst_smp_n).

Edges are counted as in the correlator section: e1 is the first clk_smp edge after reset,
and edge e(i+1) registers pair i at the partition pins. A register value "at edge e" is the
value it holds from edge e to edge e+1. The unit keeps three counters of its own, all reset
with it:

.. list-table::
   :header-rows: 1

   * - Register
     - Value at edge e(i+1)
     - Use
   * - sym_now
     - 2i+1 mod 2048, the index of the later symbol of the pair registered on that edge
     - ages of markers
   * - half_phase
     - 1 when e(i+1) is a clk_half rising edge (i even), else 0
     - read start
   * - qtr_phase
     - i mod 4 + 1, mod 4 (1 on a clk_qtr rising edge)
     - events to the weight engine

sym_now equals the partitions' write index of the pair taken on the same edge. The age of a
marker at position m is age(m) = (sym_now - m) mod 2048. Every time stamp below is formed as
the timeline value minus the age, so the marker event latency of the partition has no effect
on pairing, decisions or read timing.

Configuration
^^^^^^^^^^^^^

The unit uses cfg_enable, cfg_chan_en, the coarse delays D_k (cfg_delay, 11 bits per
channel, in symbols from a common frame origin) and cfg_fly_limit, where 0 acts as 1.
There is no reference channel. A channel k is enabled while cfg_enable and cfg_chan_en[k]
are both 1.

Pairing is correct when every channel's actual delay from the common origin is within 256
symbols of its D_k and the spread of the actual delays is at most 1,024 symbols, once every
channel in lock is locked on its own marker.

Lock states
^^^^^^^^^^^

Each channel has its own state machine. Its state is visible on lock_state (two bits per
channel, channel 0 in bits 1:0).

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - In lock
   * - 0
     - SEARCH
     - no
   * - 1
     - VERIFY
     - no
   * - 2
     - LOCKED
     - yes
   * - 3
     - FLYWHEEL
     - yes

The channel keeps the expected position exp of its next marker. An event at position m
matches when the channel is in VERIFY, LOCKED or FLYWHEEL and m = exp. A miss is declared
in the cycle in which age(exp) first reaches 64, which is age 64 for an odd exp and age 65
for an even one, because sym_now is always odd. A matching event in that same cycle counts
as a match and no miss is declared.

.. list-table::
   :header-rows: 1

   * - State
     - Event or miss
     - Next state and action
   * - SEARCH
     - any event at m
     - VERIFY, exp = m + 1056
   * - VERIFY
     - match
     - LOCKED, marker accepted, misses = 0, exp = exp + 1056
   * - VERIFY
     - miss
     - SEARCH
   * - LOCKED or FLYWHEEL
     - match
     - LOCKED, marker accepted, misses = 0, exp = exp + 1056
   * - LOCKED or FLYWHEEL
     - miss, misses + 1 < fly_limit
     - FLYWHEEL, marker predicted at exp, misses = misses + 1, exp = exp + 1056
   * - LOCKED or FLYWHEEL
     - miss, misses + 1 >= fly_limit
     - SEARCH, misses = 0

Events that neither match nor move a channel out of SEARCH are ignored, so a false marker
in a locked channel changes nothing. A disabled channel is held in SEARCH and ignores its
events. Positions are mod 2048.

The state changes on the edge after the one that registers mk_valid at the unit's inputs.
If mk_valid rises at edge E, the state changes at edge E+2. On every accepted marker the
channel also takes its st_corr and st_var into ws_corr and ws_var, and its position into
marker_pos. These are held until the channel's next accepted marker.

Frame timeline
^^^^^^^^^^^^^^

The frame timeline is a symbol time that advances by 2 on every edge. Frame f covers
timeline values 1056 f to 1056 f + 1055. The timeline is held relative to the origin of the
pending frame, which is the oldest frame not yet decided, so it needs no division. A marker
at position m has the time stamp T_m = T - age(m), taken with T and the age on the same edge.

The timeline is idle after reset. It is established by the first accepted marker of a
channel k that is in lock while the timeline is idle (normally the VERIFY to LOCKED step).
The timeline is then set so that T_m - D_k = 0, frame 0 becomes the pending frame, and the
read offset R_run is set to D_k + L_ALIGN, with L_ALIGN = 384 symbols. If two channels have
such a marker on the same cycle, the lower channel number establishes the timeline and the
other marker is paired against it.

Pairing rounds each marker to the frame nearest to the pairing centre c, which is 0 when the
timeline is established. The establishing channel holds the centre. A marker pattern in the
payload can correlate above THRESH at one offset in consecutive frames, so the first channel to
lock may be locked on a false position, and the rounding margin of the other channels then no
longer holds. Once the channel that holds the centre has been out of lock, the centre is open,
and the next accepted marker of a channel in lock sets it again (Pairing). The timeline, the
frame numbers and R_run do not move with it, so no read is cut short or moved.

Pairing
^^^^^^^

Every accepted or predicted marker of a channel k is paired three cycles after its state
change. For an accepted marker whose mk_valid rose at edge E, the pairing cycle starts at edge
E+5 and the result is stored at edge E+6. With x = T_m - D_k, the marker belongs to frame
f = round((x - c) / 1056), where a phase of 528 or more rounds up. Its offset is
r_k = T_m - 1056 f, the position of the marker from its frame's origin.

An accepted marker sets the centre again when the centre is open in the cycle in which the
marker matches, and is still open in its pairing cycle, its channel is in lock and x lies in
the pairing window (-1,584 <= x < 2,640, in D2K -2,640 <= x < 3,696). It is paired on x itself,
f = round(x / 1056), and sets c = x - 1056 f, so -528 <= c < 528, and its channel then holds the
centre. Of several such markers paired on one cycle, the lowest channel's sets the centre and
the others are paired with the centre as it stood. A channel that then falls in another frame
is handled like any other: its marker is late or its offset changes, and the next decision
drops a frame and moves R_run.

Let p be the pending frame after any decision taken on the same cycle (see below). Then:

* f = p or f = p + 1: the marker is stored in slot f mod 2 with present = 1, its position,
  r_k and accept = 1 if it was accepted. An older entry of that channel in the slot is
  replaced. An accepted marker that is stored also sends its statistics to the weight engine
  with that slot.
* f = p - 1: the marker is late, because its frame has already been decided. The channel's
  late flag is set with r_k. No statistics are sent.
* Any other frame: the marker is discarded.

Markers are discarded while the timeline is idle, except the one that establishes it. When
the timeline goes idle, c returns to 0.

Decisions
^^^^^^^^^

Frame f = p is decided in the first cycle in which T >= 1056 f + R_run - 64. A decision
is never taken within 5 cycles of the previous one. A decision is held back when the timeline
had already reached the threshold at least one cycle before the cycle that sets the decision
register, that is when the timeline was at threshold + 2 or more in that cycle. The spacing
of decisions holds one back, and so does a drop that lowers the threshold below the timeline.

The decision cycle starts at edge cd. The decision takes the lock states, slot entries and
late flags as they stand after edge cd, and a marker whose pairing cycle starts at cd, or a
state change on edge cd + 1, counts after it. It then clears slot f mod 2 and all late flags,
and p becomes f + 1. Where a marker paired on the decision cycle is stored into the slot being
cleared (frame f + 2), the store takes effect.

Let P be the channels in lock with present = 1, and Q the channels in lock with present = 1
or the late flag set. The candidate offset of a channel in Q is the larger of its stored r_k
and its late r_k, where it has both.

.. list-table::
   :header-rows: 1

   * - Condition, in this order
     - Outcome
   * - no channel in lock
     - the timeline goes idle, both slots and all late flags are cleared; not counted
   * - Q empty
     - frame skipped; not counted
   * - R_des = max over Q of the candidate offsets + L_ALIGN differs from R_run
     - frame dropped, frames_dropped + 1, R_run = R_des
   * - P empty
     - frame skipped; not counted
   * - otherwise
     - frame read, frames_read + 1

A held-back decision has these outcomes instead, so that no read starts late:

.. list-table::
   :header-rows: 1

   * - Condition, in this order
     - Outcome
   * - no channel in lock
     - the timeline goes idle, both slots and all late flags are cleared; not counted
   * - otherwise
     - frame dropped, frames_dropped + 1, slot f mod 2 cleared, R_run and the late flags kept

A held-back decision's frame sends no read and no commit, whatever its read offset. A late
flag that is set before it therefore joins the next decision.

The read offset therefore changes only at a dropped frame, and while it is unchanged the
reads are exactly 264 clk_half cycles apart. The next decision is at
1056 (f + 1) + R_run - 64 with the new R_run. A fall of the read offset by Delta symbols drops
one frame for Delta up to 1,044 and two for Delta from 1,046 upwards. The decision after the
drop sees the lowered threshold from edge cd + 5, where the timeline stands at that threshold
plus Delta - 1,044 or Delta - 1,043 symbols, depending on the timeline's parity, so at 1,045 it
drops one or two frames. Within the grade's spread the read offset falls by at most about
1,040 symbols. A larger fall comes from a channel whose lock was false.

The late flag covers a channel that joins after the latest one. Its markers arrive after the
decision of their frame, so they are never stored. Its late offset makes the next decision
drop one frame and move R_run to it. From then on its markers arrive in time.

frame_tick is high for one cycle at edge cd + 5 after every decision, including held-back, skipped
and idle ones. The counters change on the same edge.

Reads and weights
^^^^^^^^^^^^^^^^^

Let cd be the edge at which the decision register is set, the first with T >= 1056 f +
R_run - 64. The read start falls 64 symbols later, on the first clk_half rising edge at or
after the edge where T reaches 1056 f + R_run:

.. list-table::
   :header-rows: 1

   * - Signal
     - Edge, for a frame that is read
   * - rd_pos
     - changes at cd + 5. rd_pos[k] = position + 1 of the stored marker for k in P, else 0
   * - wc_valid, wc_slot, wc_lock, wc_accept
     - wc_valid rises two edges after the first clk_qtr rising edge at or after cd + 6 and stays
       high four cycles. wc_slot = f mod 2, wc_lock = P, wc_accept = the channels of P with
       accept = 1
   * - wt_load
     - high for one cycle from e_rd - 8; the partitions load the weight at edge e_rd - 7
   * - rd_start
     - high from e_rd to e_rd + 2, where e_rd = cd + 32 if half_phase = 1 at cd, else cd + 33

rd_pos and the ``wc_`` fields hold until the next frame that is read. Frames that are dropped or
skipped send no commit and no read. A read that has been decided is always carried out.
rd_start is therefore sampled by exactly one clk_half edge, at e_rd + 2. ws_valid and
wc_valid rise and fall between clk_qtr edges, so exactly one clk_qtr edge samples each, two
edges after its rise, in the chip and in a zero-delay simulation alike, where clk_qtr comes
from a clk_smp register. The clk_qtr edge that samples wc_valid lies 12 or 14 clk_smp cycles
before the wt_load edge, so the weight engine must show the new weights on its outputs by the
third clk_qtr edge after it.

A stored accepted marker raises ws_valid[k] two edges after the first clk_qtr rising edge after
the edge that stores it and holds it four cycles, with ws_slot[k] = f mod 2. ws_corr and ws_var are those of
the channel's last accepted marker and are stable while ws_valid is high. Because an early
channel's next marker can arrive before the current frame's commit, the weight engine must
keep its statistics per slot.

Weight latency
^^^^^^^^^^^^^^

The latest channel of a read frame has r_k = R_run - 384. Its marker's last symbol is
registered at the edge where T is T_m or T_m + 1, and the partitions load the weights at the
edge where T is between T_m + 370 and T_m + 373. The weight latency is therefore 185 or 186
clk_smp cycles, or 46.25 to 46.5 clk_qtr cycles, against the limit of 64, for every frame read,
because a held-back decision reads nothing.

Idle timeline and configuration changes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The timeline goes idle only at a decision, and a decision never falls between another
frame's decision and its read start, so no read is cut short. Markers that are in the
pairing pipeline when the timeline goes idle are discarded. A channel that enters lock on the
decision cycle or later finds the timeline idle and establishes it again.

Configuration is used as it stands when each step runs. The lock state machine uses
cfg_enable, cfg_chan_en and cfg_fly_limit in the cycle of the event or miss. D_k is used in
the cycle after the state change, both for pairing and for establishing the timeline. A changed
D_k moves a marker to another frame only when the change exceeds its rounding margin, and
then costs up to two frames, of which FRAMES_DROPPED may count only one. Disabling a channel moves it to SEARCH on the next
edge. It leaves the read set at the next decision, which drops one frame if it was the
latest channel. Clearing cfg_enable makes the timeline go idle at the next decision.

Clock gates
^^^^^^^^^^^

The unit's enabled banks are clocked through clock gates with scan_en as test enable. A
channel's input fields (in_pos, in_corr, in_var) run on a gate that the partition's mk_valid
opens, and its ws_corr, ws_var and marker_pos on a gate that the registered event (in_valid)
opens. The expected position, the miss key and request_pos load only on an event or where
sym_now meets the miss key (u_gate_track), and the lock state still decides whether the
expected position moves. The fields of each later stage of the request pipeline load behind
the valid bit of the stage before (u_gate_request, u_gate_aged, u_gate_stamp), so a channel
without markers holds them all. The slot positions, slot offsets and late offset run on a gate
that pair_valid opens. The match or the slot decision still selects the load inside, so an event
that is not stored changes nothing. The snapshot registers load on the decision, read_base
and decide_threshold on an establish or a drop, the centre and its channel on an establish, a
new centre or the timeline's stop, frames_dropped on a drop, and frames_read,
rd_pos and the ``wc_`` fields on a read, each bank on a gate of its own. The lock state
machine keeps its enable logic, because its loads follow the position compare.

Assertions
^^^^^^^^^^

The RTL checks that rd_start rises only where half_phase is 1 and is high for exactly two
cycles, that wt_load is one cycle long and 8 cycles ahead of rd_start, that ws_valid and
wc_valid rise two edges after clk_qtr rising edges and fall after four cycles, that the centre
lies in -528 to 527, and that rd_pos and the
``ws_`` and ``wc_`` fields are stable while their enables are high. The clock constraints time
these crossings at the clock ratio and rely on these checks.

Five further checks cover the frame slots and the read timing in both products:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Holds that
   * - slot_store_pending
     - a store into the pending frame's slot carries a marker of that frame, and on a decision
       edge one of the frame that reuses the slot
   * - slot_store_same_frame
     - a store replaces only an entry of its own frame, or one that the same edge clears
   * - slot_entry_decided
     - every entry that a decision reads belongs to the frame decided
   * - read_on_time
     - rd_start rises at most 3 symbols after the frame's nominal read start 1056 f + R_run on
       the timeline
   * - read_spacing
     - read starts since the timeline was established lie at least 528 cycles apart

Frame numbers for slot_store_same_frame and slot_entry_decided are counted for the checks alone.
read_on_time and read_spacing hold in both products because a held-back decision reads nothing.

Ports
^^^^^

Channel k occupies bits [W k +: W] of a packed port of W bits per channel.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - clk_smp, rst_n
     - in
     - 1, 1
     - clock and reset (rst_smp_n, asynchronous assert)
   * - cfg_enable, cfg_chan_en
     - in
     - 1, 4
     - enables
   * - cfg_delay
     - in
     - 44
     - coarse delay D_k, 11 bits per channel
   * - cfg_fly_limit
     - in
     - 4
     - misses before a channel returns to SEARCH, 0 acts as 1
   * - mk_valid, mk_pos
     - in
     - 4, 44
     - marker events and positions from the partitions
   * - st_corr, st_var
     - in
     - 52, 100
     - C (13 bits) and S (25 bits) of each event
   * - rd_start
     - out
     - 1
     - read start, one whole clk_half cycle
   * - rd_pos
     - out
     - 44
     - first symbol of each channel's read
   * - wt_load
     - out
     - 1
     - weight load enable, one clk_smp cycle
   * - ws_valid, ws_slot
     - out
     - 4, 4
     - statistics events to the weight engine, one whole clk_qtr cycle each
   * - ws_corr, ws_var
     - out
     - 52, 100
     - statistics of each channel's last accepted marker
   * - wc_valid, wc_slot
     - out
     - 1, 1
     - commit to the weight engine, one whole clk_qtr cycle
   * - wc_lock, wc_accept
     - out
     - 4, 4
     - channels read, and those among them with new statistics
   * - lock_state
     - out
     - 8
     - lock state per channel
   * - running
     - out
     - 1
     - timeline established
   * - frames_read, frames_dropped
     - out
     - 32, 32
     - counters, wrapping
   * - marker_pos
     - out
     - 44
     - position of each channel's last accepted marker
   * - frame_tick
     - out
     - 1
     - one cycle after each decision

Derivative D2K
^^^^^^^^^^^^^^

In D2K the channels' delays spread over up to 2,048 symbols (specification, Long-delay
derivative (D2K)). Positions are one bit wider, the controller stores three frames, it takes
late markers of the two frames before the pending one, and its read offset can fall by up to
2,048 symbols. Lock states, the timeline, the pairing centre, the decision threshold, held-back
decisions, reads, loads and commits are otherwise those of the grade.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade
     - D2K
   * - sym_now, positions, exp and age(m)
     - 11 bits, modulo 2,048
     - 12 bits, modulo 4,096
   * - cfg_delay, mk_pos, rd_pos, marker_pos
     - 11 bits per channel, 44 in all
     - 12 bits per channel, 48 in all
   * - miss key, aged and stamped ages, distances
     - 10, 12 and 13 bits
     - 11, 13 and 14 bits
   * - timeline, pairing distances
     - 14 bits, signed
     - 15 bits, signed
   * - offsets r_k, read base, decision threshold
     - 13 bits, signed, threshold 4,095 after reset
     - 14 bits, signed, threshold 8,191 after reset
   * - frame slots, pending slot
     - 2 (slot f mod 2), 1 bit
     - 3 (slot f mod 3), 2 bits counting 0 to 2
   * - ws_slot, wc_slot
     - 1 bit per channel, 1 bit
     - 2 bits per channel, 2 bits, values 0 to 2

Pairing and slots
"""""""""""""""""

A marker belongs to frame f = round((x - c) / 1056) with x = T_m - D_k, as in the grade. Let p be
the pending frame after any decision taken on the same cycle. Then:

* f = p, p + 1 or p + 2: the marker is stored in slot f mod 3, and an accepted one sends its
  statistics with ws_slot[k] = f mod 3.
* f = p - 1 or p - 2: the channel's late flag is set with r_k. Where a channel has two such
  markers before one decision, the later one's r_k stands.
* Any other frame: the marker is discarded.

The pairing stage counts x from the origin of the frame that was pending before a decision on
the same or the previous cycle, so it forms the classes from two frames before that frame to
three after it (x - c from -2,640 to +3,696 of its origin). After the correction for the decision
every marker of p - 2 to p + 2 is classed, and one of p + 3 is discarded. A decision of frame f
reads slot f mod 3 and clears it. A marker stored into that slot on the decision cycle belongs
to frame f + 3, and its store takes effect. When no channel is in lock at a decision, all three
slots and the late flags are cleared.

Decisions
"""""""""

Decisions and held-back decisions are those of the grade, with slot f mod 3 and the three slots
cleared where the grade clears two. Within D2K's spread the read offset falls by up to 2,048
symbols, which drops two frames, and a fall of more than about 2,090 symbols, outside the
spread, drops three. With channels at offsets 0 and 2,048, for example,
frame f is read with R_run = 2,432. The decision of frame f + 1 drops it and sets R_run to 384.
Frame f + 2's threshold, 1056 f + 2,432, has then passed, so its decision at cd + 6 is held back
and the frame dropped. Frame f + 3 is decided on time and read 1,120 symbols after frame f.

In both products every frame read is thus decided on time, and because a read leaves R_run
unchanged, the next decision on time comes at least 1,056 symbols later. Reads since the
timeline was established therefore start at least 528 cycles apart (read_spacing). The spacing
needs no logic of its own.
