Oronsay-MRC specification
=========================

Oronsay-MRC is the diversity-combining frame receiver of a free-space optical ground
terminal. Four telescope channels deliver soft on-off-keyed samples. The block finds the
CCSDS attached sync marker in each channel, aligns the channels on it, weights each channel
by its maximal-ratio weight and adds them into 6-bit log-likelihood ratios (LLRs) for an LDPC
decoder. It is built in IHP SG13G2 as a top level, ``oronsay_mrc``, that holds four copies of
one hardened channel partition, ``mrc_chan``.

Port and register details, and the outcome wherever two requests meet on one resource, are
in the Oronsay-MRC interface specification. The design review and its table of tests are in
the Oronsay-MRC design review.

Frame and rates
---------------

Each channel delivers two signed 8-bit samples per clk_smp cycle (300 Msymbol/s at the 6.667 ns clk_smp period of the 150 MHz grade). A
positive sample means "on", because the front end removes the decision threshold. A frame is
the 32-symbol marker 0x1ACFFC1D, sent most significant bit first, followed by a 1,024-symbol
payload. A frame is therefore 1,056 symbols, 528 clk_smp cycles, 264 clk_half cycles or 132
clk_qtr cycles long, and its payload gives one block of 1,024 LLRs.

The decoder port carries four LLRs per clk_half cycle, so a block streams in 256 consecutive
clk_half cycles. The 8 clk_half cycles of the next marker carry no LLRs, which leaves a gap of
8 cycles between blocks at the full rate.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Clock
     - Planned cells
   * - mrc_chan
     - chan_correlator
     - clk_smp
     - 9,000
   * - mrc_chan
     - chan_marker_stats
     - clk_smp
     - 1,000
   * - mrc_chan
     - chan_delay_buffer
     - clk_smp packing, clk_half SRAM ports
     - 2,500
   * - mrc_chan
     - chan_weighting
     - clk_half, weight register on clk_smp
     - 2,500
   * - mrc_chan
     - input registers and control
     - clk_smp
     - 1,000
   * - oronsay_mrc
     - mrc_clock_gen, mrc_reset_sync
     - clk_smp
     - 500
   * - oronsay_mrc
     - mrc_align_ctrl
     - clk_smp
     - 2,500
   * - oronsay_mrc
     - mrc_weight_engine
     - clk_qtr
     - 5,000
   * - oronsay_mrc
     - mrc_combiner
     - clk_half
     - 2,000
   * - oronsay_mrc
     - mrc_output_buffer
     - clk_half
     - 1,500
   * - oronsay_mrc
     - mrc_ahb_regs
     - hclk, with the sample-clock ends of its copies
     - 2,500

The plan gave 16,000 cells per partition, 14,000 at the top and 78,000 in all, with 10 SRAMs.
The first synthesis and placement (runs R2 and R4 of the runs table) measured 6,705 cells per
partition at synthesis and 7,849 placed, and 16,826 and 19,218 for the top's own logic, or
50,614 placed cells in all. The correlator is 3,850 cells rather than 9,000 and the alignment
controller 5,983 rather than 2,500. The planned size is therefore corrected to 8,000 cells per
partition, 19,000 at the top and 51,000 in all. Nothing was added or removed to reach a size.
SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``mrc_sram_2p``, ``mrc_sram_1p256x32``, ``mrc_clock_gate``, ``mrc_clock_mux`` and
``mrc_sync``. Measured counts are in the runs table (``runs/runs.rst``).

The sizing parameter of the partition is CORR_LAGS, the number of correlator lags computed
per clk_smp cycle. It may be 1 or 2 and is set to the value whose placed cell count lies
nearest the planned size. It is 2. With the clock gates of release 1.1 the partition
synthesizes to 6,492 cells at two lags and 6,372 at one (``make synth-mrc_chan-one-lag``),
and neither value comes near the plan's 16,000. With 2, every symbol position is tested in every cycle. With 1, one
of the two symbol phases is tested, the tested phase changes once per frame while no marker is
found and stays on a phase where one was found, so acquisition takes up to two markers when
no event of the other phase comes first, and lock one more.

Channel partition
-----------------

Correlator
~~~~~~~~~~

The samples are registered at the partition's pins. The sample pair registered on the first
clk_smp edge after reset carries symbol indices 0 and 1, and each later edge adds 2. Indices
are counted modulo 2,048, which is the length of the delay buffer.

For each window end position n the correlator computes the soft correlation with the marker
and the window energy

.. math::

   C(n) = \sum_{i=0}^{31} c_i\, x_{n-31+i}, \qquad E(n) = \sum_{i=0}^{31} x_{n-31+i}^2

where c_i is +1 for a one and -1 for a zero in bit i of the marker, bit 0 being the most
significant. E is kept as a running sum. Samples before index 0 count as zero.

A position is a candidate when C(n) > 0 and 8 C(n)^2 > T E(n), where T is the 8-bit THRESH
setting (the fraction f = T/256). By the Cauchy-Schwarz inequality C^2 is at most 32 E, with
equality for a clean marker, so the rule compares a ratio between 0 and 1 that does not depend
on the signal's amplitude. A candidate is a marker event when it is a local peak: C(n) is
larger than C(n-1) and C(n-2) and not smaller than C(n+1) and C(n+2). With CORR_LAGS = 1 only
positions of the tested phase exist, and the peak rule compares with n-2 and n+2. Two events
are therefore at least three positions apart, and at most one arrives per clk_smp cycle.

Marker statistics
~~~~~~~~~~~~~~~~~

Each event carries the write-side symbol index of the marker's last symbol, C and E. The
statistics unit turns them into the amplitude A = C/32 and the noise variance
s2 = E/32 - A^2, carried exactly as the integers C (= 32 A) and S = 32 E - C^2 (= 1,024 s2).
S is never negative.

Delay buffer
~~~~~~~~~~~~

Four consecutive symbols 4w to 4w+3 form word w, symbol 4w in bits 7:0. Word w is written
on clk_half to bank (w mod 2) at address (w div 2) mod 256, so the two 256x32 two-port SRAMs
form a ring of 512 words, or 2,048 symbols. Port A writes and port B reads.

A read of a block starts at any symbol p. Word j of the block holds symbols p+4j to p+4j+3,
and is built from words floor(q/4) and floor(q/4)+1 (q = p+4j), which lie in opposite banks.
The first cycle of a read fetches both. Every later cycle reads only the bank that holds word
floor(q/4)+1, because word floor(q/4) came in the cycle before, so each bank is read in about
half the cycles of a block. A read lags the write side by at least about 380 symbols and at most about 1,440,
so it never touches the word being written and never one that has been overwritten.

Weighting
~~~~~~~~~

The weighting unit multiplies the four aligned samples by the channel's 12-bit weight and
sends the four exact 20-bit products to the top on clk_half. The weight register loads on
the clk_smp edge on which the top raises the load enable, and a clk_half copy of it feeds the
multipliers, so no multiplier path crosses clocks. The load falls in the gap between blocks.

Top level
---------

Alignment controller
~~~~~~~~~~~~~~~~~~~~

Each channel has a lock state machine with the states search, verify, locked and flywheel.
A marker is expected 1,056 symbols after the channel's last marker. In search any event moves
the channel to verify. An event at the expected position moves verify to locked and keeps
locked. A missed marker moves locked to flywheel, where the marker is predicted at its
expected position. A channel leaves lock after the configured number of missed markers in a
row (FLYWHEEL setting). Events at other positions are ignored while a channel is in verify,
locked or flywheel, so a false peak in a payload changes nothing.

Markers repeat every 1,056 symbols, so a delay of 1,000 symbols cannot be told from one of
-56 by markers alone. Each channel therefore has a coarse delay setting D_k (DELAYn registers,
in symbols, from a common origin), which must lie within 256 symbols of the channel's real
delay. The controller keeps a frame timeline, a count of symbols modulo 8 frames. The first
channel that locks establishes it, so that its marker minus its coarse delay falls on a frame
origin. Every later marker, accepted or predicted, is paired with the frame whose origin lies
nearest to its position minus its channel's coarse delay, counted from a pairing centre. The
centre is 0 when the timeline is established. A payload can hold the marker pattern at one
offset in consecutive frames, so the first channel to lock may be locked falsely. Once the
channel that set the centre has been out of lock, the next accepted marker of a channel in lock
sets it again, to that marker's distance from its nearest frame origin. Pairing depends neither
on which channel locks first nor on any single channel being present.

The controller keeps two frame slots, so that one frame is collected while the previous one
counts down to its read. For each frame it stores, per channel, the marker's position, its
offset r_k from the frame origin, and whether its statistics were accepted.

Each frame is decided 64 symbols before its read starts. The read offset is the largest r_k
among the channels in lock with a marker in the frame, plus L_ALIGN = 384 symbols. While this
offset is unchanged, reads start exactly 264 clk_half cycles apart. When it changes, because
the latest channel leaves lock or a later one joins, the frame being decided is dropped whole
and counted, and the next frame is read with the new offset. A channel whose markers arrive
after their frame's decision, as a channel far later than the one that established the
timeline does, is marked late, and its offset joins the next decision, which then drops one
frame and moves the read offset to include it. A channel that is not in lock
gets weight zero. When no channel is in lock the timeline stops and is established again by
the next channel that locks.

For a frame that is read, the weight load enable rises 8 clk_smp cycles before the read
starts, inside the gap between blocks, and each channel reads from its marker position plus
one. The exact cycle rules are in the unit section of the interface specification.

Weight engine
~~~~~~~~~~~~~

For every accepted marker the weight engine computes the raw weight
w = min(4,095, floor(C 2^15 / S)), or 4,095 when S is zero, with one serial divider per
channel. This is A/s2 in units of 2^-10. The result is staged in the slot of the marker's
frame. When a frame is read, the four weights move together to the output registers, and the
smoothing filter advances once per frame in frame order:

.. math::

   s \leftarrow s + \left\lfloor \frac{256\,w - s}{2^{k}} \right\rfloor

with the state s in 12.8 fixed point and k the SMOOTH setting. The filter starts from the
first accepted marker after the channel gains lock. A channel in flywheel keeps its last
weight, and a channel out of lock gets zero. An early channel's next statistics land in the
other slot and never replace the weight of a frame that has not loaded yet.

From release 1.3, CTRL.weight_hold suspends every one of these rules, because the engine takes
no commit while it is set. A channel that leaves lock during a hold keeps its held weight, so
its samples still enter every LLR, and a channel that regains lock resumes from its held filter
state rather than from its first accepted marker. Frames during a hold are combined with the
weights of an earlier marker, so the weight latency bound applies again from the first commit
after the bit clears. Software therefore sets the bit only while every enabled channel is locked,
and a hold that spans a reset of the sample logic keeps the weights at 0 (interface
specification, Where requests meet).

Combiner and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The combiner adds the four channels' products lane by lane into 22-bit sums and quantizes
each to a 6-bit LLR, clamp(floor(sum / 2^q), -31, +31), where q is the QSHIFT setting. The
first word of each 256-word block is marked.

The output buffer is a ring of 512 words of four LLRs over two single-port 256x32 SRAMs,
even words in bank 0 and odd words in bank 1. Word pairs are written to both banks in one
clk_half cycle and read from both in the next, so a write and a read never need the same bank
in the same cycle. Every word of a block is written provisionally. If a word finds the ring
full, the write pointer returns to the block's first word and the rest of the block is
dropped and counted. Because more than 256 older words are ahead of it, no word of a dropped
block has reached the decoder. From empty, the ring rides out a decoder stall of two whole
blocks (528 clk_half cycles) without loss.

Registers
~~~~~~~~~

The AHB-Lite slave runs on hclk and never waits for the sample clocks. Configuration is held
in hclk registers and copied into the sample clocks as one bundle after each write, after
rst_n ends and after hresetn ends. Status is copied into hclk once per frame and read from
that copy. A status bit shows that the sample clocks are in reset.

Weight latency
--------------

New weights must act at most 64 clk_qtr cycles after a marker's last symbol. Because all
four weights load together, the latency is counted from the clk_smp edge that samples the
last marker symbol of the latest channel in lock at the inputs to the edge on which the
partitions load the new weights.

.. list-table::
   :header-rows: 1

   * - Step
     - clk_qtr cycles
   * - correlator and peak decision
     - 3
   * - statistics
     - 1
   * - crossing to clk_qtr
     - 1
   * - serial divider
     - 16
   * - smoothing and staging
     - 3
   * - crossing and load
     - 2
   * - budget
     - 26

The load falls at L_ALIGN minus 16 symbols after the latest marker, 368 symbols or 46 clk_qtr
cycles, with up to one clk_half cycle added by the read's alignment to the clk_half grid. This
leaves at least 17 cycles of the limit in hand, and the budget above 20 cycles of slack before
the load. The longest lag in a buffer is then about 1,024 + 384 + 32 symbols, inside the
2,048-symbol ring.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Clock
     - Use
   * - 2 in each partition
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - clk_half, port A writes, port B reads
     - delay buffer, even and odd words
   * - 2 at the top
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - clk_half
     - output buffer banks

Clock to data out is 5.32 ns at the slow corner, so every SRAM runs on clk_half and its
outputs go straight into registers. The wrappers tie the BIST inputs inactive and A_DLY and
B_DLY to 1. The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4, so each
SRAM gets a macro grid whose straps cross them in its placed orientation, and VDDARRAY!
joins VDD. The partition's banks stand upright, so their bars run east to west and upright
TopMetal1 straps cross them. The top's banks lie in R0, so their bars run upright and
horizontal Metal5 straps cross them.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used by
   * - clk_smp
     - port, south edge
     - 6.667 ns
     - inputs, correlator, statistics, alignment, weight registers
   * - clk_half
     - divide by 2 in mrc_clock_gen
     - 13.334 ns
     - SRAM ports, weighting, combiner, output buffer, decoder port
   * - clk_qtr
     - divide by 4 in mrc_clock_gen
     - 26.668 ns
     - weight engine
   * - dec_clk
     - clk_half forwarded on its own output port
     - 13.334 ns
     - decoder port
   * - hclk
     - port, west edge
     - 20 ns
     - AHB-Lite registers

Both dividers are registers clocked by clk_smp, so the rising edges of the three sample
clocks are aligned. Each clock then passes a scan bypass mux, clk_smp through an identical
one and a delay matched to the divider's clock-to-output, so that the branches start level.
clk_smp and clk_half enter each partition on ports of those names. dec_clk is a branch of the
clk_half mux matched to the internal one, and the decoder port is timed against it at the pin.

In the ``func`` mode scan_mode and scan_en are 0. Scan is described under Test clocking.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Paths
     - Rule
   * - clk_smp
     - clk_half
     - sample packing, read start and position, weight register to its copy, QSHIFT, status
       sampling
     - timed at the ratio (6.667 ns), values changed only between clk_half edges and events
       held for a whole clk_half cycle
   * - clk_smp
     - clk_qtr
     - statistics, frame decisions, SMOOTH and weight hold
     - timed at the ratio, values changed only between clk_qtr edges and events held for a
       whole clk_qtr cycle
   * - clk_qtr
     - clk_smp
     - weights into the four partitions
     - timed at the ratio (6.667 ns)
   * - hclk
     - the sample clocks, and back
     - configuration, status
     - two-flop synchronizers and handshakes on held data

There is no false path or clock group among clk_smp, clk_half and clk_qtr. The hclk crossings
are bounded by set_max_delay -ignore_clock_latency with set_false_path -hold. The weight path
from the clk_qtr registers at the top to a partition is a register, the wire across the die and
the partition's gated weight register, whose load enable wt_load crosses the die beside it and
is checked at the gate's GATE pin. The budget of that check at the slow corner, from the
alignment controller in the strip to the gate of partition 0 or 3 (1,100 to 1,300 um), is:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - clk_smp period
     - 6.667
   * - setup uncertainty (3%)
     - -0.20
   * - 5% OCV on the clock branches after the clock generator
     - -0.34
   * - gate's clock pin ahead of the bank (12 registers)
     - -0.39
   * - GATE setup
     - -0.27
   * - launch clock to output, derated
     - -0.82
   * - left for the wire and its repeaters
     - 4.65
   * - 1.3 mm of wire with two repeaters, measured on release 1.3's routed top
     - 1.71

The weight data itself goes to the D pins of the gated register and keeps the gate's 0.39 ns on
top of the 4.65 ns. The path is one clk_smp cycle at every grade, because the weight register
loads on the clk_smp edge that follows the clk_qtr edge which launched the weight.

The divided clocks arrive later than clk_smp by the divider's delay, so clk_smp to
clk_half and clk_qtr paths on a shared edge are hold-critical at the fast corner. The trees
are built to match the branches at the crossing registers, within the insertion cap, and the
remaining hold misses are fixed on the data path.

Test clocking
~~~~~~~~~~~~~

In scan, scan_mode is 1, so the bypass muxes pass clk_smp on the clk_half and clk_qtr branches
and deselect the dividers, whose registers shift with the chains. scan_en selects the scan
input of every register and holds every clock gate open. The tester drives clk_smp and hclk
from two channels, and on the chip the two reach this block's pins through separate clock
trees. The chip's test clocking must bring their edges to the pins within 0.5 ns of each other,
and the ``shift`` mode's constraints add that skew to every path between the two clocks. The
tester applies the cycles below, with a 40 ns period and each clock high for the first half
of the cycle. Inputs change up to half a period after the rising edge, and outputs are valid
half a period before the next one.

.. list-table::
   :header-rows: 1

   * - Cycle
     - scan_mode
     - scan_en
     - Clock pulses
   * - shift
     - 1
     - 1
     - clk_smp and hclk, once each, on the same tester edge
   * - capture
     - 1
     - 0
     - clk_smp or hclk, once, never both in one capture cycle

A clk_smp capture cycle captures the sample registers at the top and in the partitions, and an
hclk capture cycle the bus registers. A path between clk_smp and hclk therefore never launches
and captures on one edge in capture. The ``shift`` mode's constraints time both cycles with
scan_en free. They keep the setup check of such a path at one tester period, from the last
shift edge to the capture pulse, and drop its hold check at the capturing register's D pin. A
scan link between the two clocks keeps its hold check.

Each bypass leg carries the same matched delay cells as the clk_smp branch, so the three
sample branches leave the clock generator level in shift as in ``func``. hclk is not balanced
with the sample clocks, because its pin is not aligned with theirs in shift and its crossings
in ``func`` are bounded without clock latency.

There are eight chains. Chain i starts at scan_in[i], runs through partition i/2 from its
scan_in[i mod 2] to its scan_out[i mod 2], then through a segment of the top's registers, and
ends at scan_out[i]. The sample registers are cut into segments from west to east, so that
each lies above the partition whose chain it continues. Within a segment they follow their
branch, clk_qtr, clk_half and then clk_smp, each in a snake over bands of rows, so that a
segment changes branch at most twice. Chains 0 and 1 end on the 354 hclk registers (356 in
release 1.3), which stand near
the west edge above partition 0, and their scan outputs are timed against hclk. Two places in
the chains join registers whose clocks shift does not align, and each has a lockup latch:

.. list-table::
   :header-rows: 1

   * - Latch
     - Between
     - Clocked by
   * - ``scan_lockup_hclk_0``, ``scan_lockup_hclk_1``
     - the last sample register of chains 0 and 1 and their first hclk register
     - the clk_smp branch
   * - ``scan_lockup_dividers``
     - the divider registers ``u_clkgen.half_q`` and ``u_clkgen.qtr_q``, clocked at the clk_smp
       pin ahead of the tree (about 2 ns at the slow corner and 0.9 ns at the fast corner), and
       the register after them
     - the clk_smp pin

A lockup latch is an sg13g2_dllrq_1 with its reset tied high. It is open while its clock is low,
so it passes the bit of the register before it on the falling edge. The register after it may
then be clocked late by up to the clock's high time (20 ns) plus the latch's delay, less its
hold time, and early by up to the high time less the latch's delay, its setup time and the
uncertainty. A chain never ends on the first
register of a synchronizer.

Clock gates
~~~~~~~~~~~

A register bank of eight or more bits that loads on a per-frame, per-event or per-access
enable is clocked through ``mrc_clock_gate`` (sg13g2_slgcp_1, a latch-based gate with a test
enable) instead of holding its value through an enable mux. The functional enable drives the
gate's GATE pin and scan_en its SCE pin, so in shift every edge passes and every chain shifts,
and in capture the functional enable acts as in ``func``. A register that loads in every cycle,
or a bank of fewer than eight bits, keeps its plain clock. The gated banks are listed below.
sg13g2_slgcp_1 exists in one size only, so a gate drives its bank through a buffered subtree
once the bank has more than about 16 registers.

.. list-table::
   :header-rows: 1

   * - Module
     - Registers
     - Bits
     - Clock
     - Enable
     - Gate
   * - chan_correlator
     - peak_pos, peak_corr, peak_energy
     - 44
     - clk_smp
     - select_valid
     - ``u_gate_peak``
   * - chan_correlator
     - select_parity, select_corr, select_energy, select_pair
     - 44
     - clk_smp
     - select_load (the peak rule, the next select_valid)
     - ``u_gate_select``
   * - chan_delay_buffer
     - low_pair, pack_word
     - 48
     - clk_smp
     - half_phase
     - ``u_gate_pack``
   * - chan_delay_buffer
     - high_pair
     - 16
     - clk_smp
     - ``!half_phase``
     - ``u_gate_high``
   * - chan_delay_buffer
     - first_q, next_q
     - 64
     - clk_half
     - issue_valid
     - ``u_gate_fetch``
   * - chan_delay_buffer
     - pos_smp
     - 11
     - clk_smp
     - rd_start (port)
     - ``u_gate_start``
   * - chan_marker_stats
     - mk_pos, st_corr, st_var
     - 49
     - clk_smp
     - peak_valid
     - ``u_gate_event``
   * - chan_weighting
     - weight_smp
     - 12
     - clk_smp
     - wt_load (port)
     - ``u_gate_load``
   * - chan_weighting
     - weight_half
     - 12
     - clk_half
     - ``weight_smp != weight_half``
     - ``u_gate_copy``
   * - mrc_align_ctrl
     - in_pos, in_corr, in_var of channel k
     - 49 each
     - clk_smp
     - mk_valid[k] (partition port)
     - ``g_chan[k].u_gate_marker``
   * - mrc_align_ctrl
     - expected, miss_key, request_pos of channel k
     - 32 each
     - clk_smp
     - ``in_valid || key_hit``
     - ``g_chan[k].u_gate_track``
   * - mrc_align_ctrl
     - aged_accept, aged_pos, aged_age of channel k
     - 24 each
     - clk_smp
     - request_valid
     - ``g_chan[k].u_gate_request``
   * - mrc_align_ctrl
     - stamp_accept, stamp_pos, stamp_age, stamp_dist of channel k
     - 37 each
     - clk_smp
     - aged_valid
     - ``g_chan[k].u_gate_aged``
   * - mrc_align_ctrl
     - pair_accept, pair_pos, pair_shifted, pair_frame_dist, pair_origin_dist of channel k
     - 36 each
     - clk_smp
     - stamp_valid
     - ``g_chan[k].u_gate_stamp``
   * - mrc_align_ctrl
     - ws_corr, ws_var and marker_pos of channel k
     - 49 each
     - clk_smp
     - in_valid of channel k
     - ``g_chan[k].u_gate_event``
   * - mrc_align_ctrl
     - slot_pos and slot_offset of both slots, late_offset, of channel k
     - 61 each
     - clk_smp
     - pair_valid of channel k
     - ``g_chan[k].u_gate_pair``
   * - mrc_align_ctrl
     - snap_idle, snap_slot, snap_present, snap_accept, snap_candidate, snap_offset, snap_pos
     - 110
     - clk_smp
     - decide
     - ``u_gate_decide``
   * - mrc_align_ctrl
     - read_base, decide_threshold
     - 26
     - clk_smp
     - ``establish || frame_drop``
     - ``u_gate_base``
   * - mrc_align_ctrl
     - frames_dropped
     - 32
     - clk_smp
     - frame_drop
     - ``u_gate_drop``
   * - mrc_align_ctrl
     - frames_read, rd_pos, wc_slot, wc_lock, wc_accept
     - 85
     - clk_smp
     - frame_read
     - ``u_gate_read``
   * - mrc_align_ctrl (D2K)
     - pair_max_valid, pair_max
     - 30
     - clk_smp
     - apply_step[0] (decide one cycle later)
     - ``g_latest_gates.u_gate_pair_max``
   * - mrc_align_ctrl (D2K)
     - latest_valid, latest
     - 15
     - clk_smp
     - apply_step[1] (decide two cycles later)
     - ``g_latest_gates.u_gate_latest``
   * - mrc_align_ctrl (D2K)
     - ws_slot of channel k
     - 2 each
     - clk_smp
     - pair_valid of channel k
     - ``g_chan[k].u_gate_pair``
   * - mrc_weight_engine
     - busy, step, remainder, quotient of channel k
     - 40 each
     - clk_qtr
     - ``stats_start[k] | busy``
     - ``g_channel[k].u_gate_divide``
   * - mrc_weight_engine
     - divisor, target_slot of channel k
     - 26 each
     - clk_qtr
     - stats_start[k]
     - ``g_channel[k].u_gate_operand``
   * - mrc_weight_engine
     - staged_weight[s] of channel k
     - 12 each
     - clk_qtr
     - ``busy && target_slot == s``
     - ``g_channel[k].g_stage[s].u_gate_stage``
   * - mrc_weight_engine
     - state, state_valid, channel_weight of all four channels
     - 132
     - clk_qtr
     - commit
     - ``u_gate_commit``
   * - mrc_output_buffer
     - block_start
     - 10
     - clk_half
     - ``in_valid && in_sob``
     - ``u_gate_block``
   * - mrc_output_buffer
     - blocks_dropped
     - 32
     - clk_half
     - drop
     - ``u_gate_drop``
   * - mrc_output_buffer
     - sram_wdata of both banks
     - 64
     - clk_half
     - write_cycle
     - ``u_gate_write``
   * - mrc_output_buffer
     - queue_word[e]
     - 25 each
     - clk_half
     - push_here of entry e
     - ``g_entry[e].u_gate_entry``
   * - mrc_output_buffer (D2K)
     - hold_word
     - 25
     - clk_half
     - hold_load (``!write_cycle && accept``)
     - ``g_hold_gated.u_gate_hold``
   * - mrc_output_buffer (D2K)
     - capture_word of both banks
     - 50
     - clk_half
     - ``fetch_count != 0``
     - ``g_capture_gated.u_gate_capture``
   * - mrc_ahb_regs
     - reg_threshold
     - 8
     - hclk
     - write_thresh
     - ``u_gate_thresh``
   * - mrc_ahb_regs
     - reg_delay[k]
     - 11 each
     - hclk
     - write_delay[k]
     - ``g_delay_reg[k].u_gate_delay``
   * - mrc_ahb_regs
     - cfg_hold
     - 68 (69 in release 1.3)
     - hclk
     - cfg_start
     - ``u_gate_cfg_hold``
   * - mrc_ahb_regs
     - cfg_smp
     - 68 (69 in release 1.3)
     - clk_smp
     - cfg_take
     - ``u_gate_cfg_take``
   * - mrc_ahb_regs
     - st_hold
     - 197
     - clk_smp
     - st_start
     - ``u_gate_st_hold``
   * - mrc_ahb_regs
     - status_regs
     - 197
     - hclk
     - st_take
     - ``u_gate_st_take``

The rows marked D2K exist in the long-delay derivative alone. D2K's power breakdown showed
these banks taking the clock on every edge while they load a new value on at most 29% of
their edges, and the grade keeps their free clocks, so its netlists stay those of release 1.5.
pair_max, latest and capture_word have no enable of their own. They load on every edge from
registers that change only on a decision or a read, so they are gated on the edges that follow
those events (design review, Idle clocking of D2K's top, P17-10). The rule above counts such a
bank as one that loads on a per-frame or per-access enable.

Each partition holds 9 gates over 300 of its 941 registers (7 over 245 before release 1.5),
and the top holds 67 gates over 2,735 of its 3,497 registers (counted in the synthesized
netlists, and 2,737 of 3,500 in release 1.3). D2K's top holds 75 gates (71 in release 1.6),
and its rows above put 128 more registers behind gates. Release 1.5 adds u_gate_select and
u_gate_start, for banks that took the clock on every edge but are read only after a local peak
or with a read start (Power of the 150 MHz grade). Where the exact load
condition needs deep logic, the gate opens on a condition that covers every load, and the rest
of the condition still selects inside the bank. That applies to the accepted statistics (a
match needs the position compare), the expected marker (a move needs the lock state), the
correlator's event fields (an event needs the threshold test), the frame slots (a store needs
the frame class), the divider and the staging registers (a finish needs the divider's
subtraction). The weight copy's gate stays open while the copy differs from
weight_smp, so it loads on the first clk_half edge after each load, as a copy on every edge did.
Every gate of a bank with an asynchronous reset also opens while that reset is asserted, so
the bank takes its reset on every clock edge, as it did on a free clock. Without that term a
simulation whose reset is low from the first instant sees no falling edge, and the bank keeps
its power-up value. wt_load and rd_start therefore reach their gates through one OR with the
reset, and the peak rule reaches u_gate_select through one too, since it is 0 throughout a
reset.

Some banks keep their enable mux. The weight engine's commit fields load on wc_valid through
a mux. The AHB address register and the decoder port registers load on enables formed
from input ports. The delay buffer's read counters load in 256 of every 264 cycles, and the
output buffer's readable limit loads on every other cycle of a block, as does its hold word,
which keeps its mux in the grade alone.

The gate's latch is open while its clock is low, so the enable must settle before the rising
edge at the gate's own clock pin. The gate sits at the root of its bank's subtree, one level
of the tree ahead of the bank, so that check is earlier than the bank's own setup check by the
subtree's insertion. The longest such path is the weight load enable, which comes from the
top across the die on wt_load and is checked at the slow corner against the gate's clock pin.
The clock tree balances through each gate: gated and free registers meet one latency target,
and the gate's own clock pin arrives earlier by the gate's delay. A gate balanced as a plain
sink would leave its bank late by that delay, about 0.39 ns at the slow corner for 12
registers, over the partition's 0.3 ns share of the skew, and a 32-bit bank would then miss
hold from a free register at the fast corner. The insertion and skew reports count the gated
registers through their gates, not the gates' clock pins.

Resets
~~~~~~

rst_n (south edge) resets the logic of the three sample clocks. It is synchronized into
clk_smp in both directions. While it is low the dividers run on until clk_half and clk_qtr
are both low and then stop, so no divided clock and no dec_clk pulse is ever cut short. The
sample logic is then reset, with dec_valid low, while its clocks stand still. On release the
sample logic leaves reset on one clk_smp edge and the dividers restart on the next, so the
three clocks, dec_clk with them, restart in phase. hresetn (west edge) resets the hclk logic.
It is released synchronously to hclk, as AHB-Lite requires, and the slave uses it directly,
so a transfer in the first hclk cycle after hresetn rises is taken. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - rst_n
     - 16 clk_smp cycles and 4 hclk cycles, with both clocks running
     - The sample logic returns to its reset state: every channel in search, the timeline
       stopped, both buffers empty, counters zero and dec_valid low. clk_half, clk_qtr and
       dec_clk stop low after their current high phase. The AHB registers keep their values,
       STATUS.smp_reset reads 1, and the configuration is copied again when rst_n ends.
   * - hresetn
     - 4 hclk cycles and 8 clk_smp cycles
     - The AHB registers return to their defaults and both copy handshakes are cleared on
       both sides. The sample logic keeps running and takes the default configuration by a
       copy that follows the end of hresetn.

Workload power
--------------

Power is taken from the sign-off power run at the typical corner (1.20 V, 25 C) with the
activity of the testbench's workload run. Release 1.0 measured 12.05 mW per partition and
62.26 mW for the block, against the specification's 61.0 mW for release 1.1. Its
per-instance report showed where power went without need, and release 1.1 removes it in
the RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause in release 1.0
     - Change in release 1.1
   * - chan_delay_buffer
     - Both banks were read in every cycle of a block, although each step of the read
       pointer moves the address of one bank only. The two SRAMs took 2.99 mW.
     - Only the bank that holds the next word is read, both in the first cycle. The word at
       the pointer moves from next_q to first_q, which load only behind a read.
   * - chan_delay_buffer
     - low_pair, high_pair and pack_word load on every other clk_smp edge but took the clock
       on every edge through an enable mux (0.40 mW).
     - Two gates on the clk_smp phase (u_gate_pack, u_gate_high).
   * - chan_correlator
     - peak_pos, peak_corr and peak_energy took the selected position's fields in every
       cycle (0.31 mW), and the statistics unit's square and difference followed them.
     - The fields load only after a local peak (u_gate_peak).
   * - mrc_align_ctrl
     - Each channel's input fields, expected position and request pipeline loaded on every
       clk_smp edge, 712 registers that change only around a marker.
     - Each stage loads behind the valid bit of the stage before, on gates of its own.

The output buffer's SRAMs were also checked. They are enabled only for an access, and each
word is written once and read once, so they stay as they are. The clock trees are the
layout's and were not changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run R10)
     - Release 1.1 (run R11)
   * - partition cells at synthesis
     - 6,406
     - 6,492
   * - top cells at synthesis
     - 14,804
     - 14,892
   * - partition registers, SRAMs, clock network, logic (mW)
     - 5.66, 2.99, 1.63, 1.77
     - 5.28, 1.69, 1.60, 1.61
   * - partition (mW)
     - 12.05
     - 10.18
   * - top's registers, SRAMs, clock network, logic (mW)
     - 6.76, 2.28, 3.58, 1.42
     - 3.14, 2.28, 2.41, 1.04
   * - top's own (mW)
     - 14.05
     - 8.88
   * - block, four partitions and the top (mW)
     - 62.26
     - 49.60

By unit (``make breakdown``, clock network included), the delay buffer fell from 4.49 to
2.92 mW, the correlator from 6.40 to 6.22 mW, the marker statistics from 0.23 to 0.09 mW and
the alignment controller from 7.26 to 2.48 mW. Each new gate drives a subtree of its own, and
the alignment controller's gated subtrees switch only around a marker. Cell counts move by up
to 65 cells in units whose RTL did not change, because synthesis trades area against timing.
The release 1.1 figures come from run R11, in which both levels were signed off, and include
the layout's changes of release 1.1 (shared tie cells, fewer buffers and hold cells, hclk
unbalanced).

The power tool evaluates an SRAM's internal power from the Liberty's conditions on MEN, WEN
and REN as if those pins were independent, while the wrappers drive MEN and the read or write
enable from one net. The tool's SRAM figure is therefore below the Liberty's energy per access
times the access count, in both releases. The saving from reading one bank per cycle is about
half of each bank's read energy by either count. The activity comes from a simulation without
cell delays, so glitch power is left out.

Floorplan
---------

The four partitions stand in a row along the south edge, channel 0 at the west, with plain
channels of at most 40 um between them. Above them a strip holds the top's logic and the
output buffer.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core follows from its synthesized cell area with every register counted as
its scan twin. The two SRAMs take 2 x 96,267 um2, and the 54% starting utilization and the
1.6:1 shape (height to width) hold together:

.. math::

   A_\text{core} = \frac{A_\text{cells} + 2 \times 96{,}267\ \mu m^2}{0.54}, \qquad
   W = \sqrt{A_\text{core} / 1.6}, \qquad H = A_\text{core} / W

W is rounded up to the 0.48 um site and H up to the 3.78 um row. With the 114,708 um2 of
the netlist with its clock gates, the core is 596.64 x 956.34 um (253 rows), 1.603:1 at
53.8%, and the die, with 4.80 um and 3.78 um margins, 606.24 x 963.90 um (584,355 um2). The
rounding moves the utilization by at most 0.5 points and the aspect by at most 0.01.

Both figures hold because the banks stand upright. The SRAM views allow every orientation,
and R90 and R270 turn a bank to 136.97 um wide and 702.83 um tall, and its signal pins, which lie on the long
edge, then face east (R90) or west (R270). In a wide outline a bank in R0 or MX needs 702.83
um of width plus a gap, which forces a core of about 743 x 775 um.

Bank placement and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two banks stand side by side on the partition's west edge, flush with the core's south
and west edges so that no short rows are left beside them. Bank 0 (even words) is placed in
R90 with its pins east. Bank 1 (odd words) stands 60 um further east in R90 mirrored east to
west (MXR90), which maps the cell's (x, y) to (y, x), so its pins face west and each pin sits
at the same height as the same pin of bank 0. In R270 bank 1's pins would run in the reverse
order, and a shared write or address bit would span up to 679 um of the channel instead of
its 60 um width. Both pin edges face one channel of 60 um. That channel holds the packing
register, the SRAM input and output registers and the read alignment, which connect to almost every SRAM
pin. Each bank has a halo of 4 um, so the channel has 52 um of rows. The banks' column is
333.94 um wide, which leaves 262.70 um of the core beside them (258.70 um of rows past the
halo) and 253.51 um of the full width above them (66 rows past the halo).

The logic takes the L-shaped remainder, 335,888 um2, and the channel's rows, 36,547 um2. The
correlator lies beside the banks, next to the front-end pins, and the statistics, the weighting and the control lie above
the banks next to the top's interface. The placer finds these places from the connections, so
no fence is set.

Pin plan
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place and reason
   * - south
     - fe_data
     - At the foot of the bank channel, where the packing register and the correlator's first
       stage both meet the samples.
   * - east
     - clk_smp, clk_half, rst_n
     - At the height of the logic's centre. This edge faces the channel shared with the
       mirrored neighbour, which carries the top's clock trunk.
   * - north
     - cfg\_, mk\_, st\_, wt\_, rd\_, cw\_, scan\_
     - Across the full width, facing the top strip.

Signal pins are on Metal2 (south and north edges) and Metal3 (east edge). Partitions 1 and 3
are placed mirrored (MY), so the die width is a whole number of 0.48 um tracks and every pin
lies on a track, and a mirrored pin stays on a track at the top.

Top floorplan
~~~~~~~~~~~~~

The partitions, 607.68 um wide, stand in a row with channels of 39.84 um (83 tracks) and a
south margin of 30.24 um for mrc_clock_gen and the trunk's buffers. The row is 2,550.24 um
wide, so the core is that width plus the margins. The strip above holds the top's own cells
with scan registers (344,613 um2 at the frozen netlist) and the two output-buffer SRAMs
(98,977 um2) at 54%, which needs 821,500 um2, or a strip about 325 um tall across the core.
The die is then about 2,560 x 1,330 um (3.40 mm2).

In the strip, mrc_ahb_regs sits at the west end by the AHB pins. mrc_align_ctrl,
mrc_weight_engine and mrc_combiner sit in the middle above partitions 1 and 2. The output
buffer SRAMs lie along the north edge at the east end with their pins facing south, beside the
decoder pins and dec_clk. mrc_clock_gen sits in the south margin at the clk_smp pin, between
partitions 1 and 2.

Clock trees
~~~~~~~~~~~

The clock trunk runs from mrc_clock_gen along the south margin to the feet of the channels
between partitions 0 and 1 and between 2 and 3, about 640 um each way, and up those channels
to the partitions' clock pins, about 575 um up. A third branch runs up the centre channel to
the strip, about 1,000 um. The channels have no rows, so each climb is one driver at its foot
in the south margin driving a wire routed on TopMetal1, whose resistance (about 13 mOhm/um) is
about a fortieth of the lower layers', and the strip's branch gets its next buffer in the
strip's first rows.

At the slow corner the insertion from the clk_smp pin is budgeted as 0.8 ns in mrc_clock_gen
(pin buffer 0.15 ns, divider or matched delay 0.33 to 0.40 ns, bypass mux 0.21 to 0.26 ns),
1.8 ns in the top's trunk and 1.8 ns in a partition, 4.4 ns in all, or 4.6 ns with OCV, against
the 5.1 ns cap. The 0.6 ns skew is budgeted as 0.2 ns between the partitions' clock pins, 0.3
ns inside a partition and 0.1 ns between a divided clock and clk_smp. The top strip's own sinks
are tuned into the partitions' arrival window.

The climb to a pair of clock pins is one sg13g2_buf_16 driving the channel wire and two
partition pins, each pin loading the partition's first clock buffer, about 100 fF in all. On
TopMetal1 the wire adds under a picosecond, and the slew at the pins is about 0.07 ns at the
slow corner. The earlier outline's 540 um climb, routed on the lower layers, measured 0.30 ns.
Both partitions of a pair take one wire, so the pins of a pair differ only by 40 um of wire,
and the two pairs are matched by the symmetric south-margin branches. Run R9 measured 0.085 ns
of slew at the clk_smp pins and 0.089 ns at the clk_half pins at the slow corner, and 0.039 and
0.042 ns at the fast corner. The four pins of one clock arrive within 0.014 ns of each other at
the slow corner and 0.004 ns at the fast corner, against the 0.2 ns budget. The latest sink, a
partition register counted through its timing view, is reached 2.30 ns after the clk_smp pin at
the slow corner and 1.02 ns at the fast corner, 2.80 ns inside the 5.1 ns cap. The skew on mean
arrivals is at most 0.32 ns (clk_half at the slow corner), 0.28 ns inside the 0.6 ns limit.
clk_half and clk_smp are balanced to arrive level at the partitions' pins, within the 0.1 ns
share at both corners, and the partitions' constraints carry the window that the top may
deliver between them (below).

Inside a partition the clock enters on the east edge and its tree spreads over the L-shaped
logic and the bank channel. The farthest registers, at the channel's foot and in the north-west
corner, are about 1,000 um from the pin, which buffers every 250 um or so bring to about 1.5
ns of the partition's 1.8 ns. Each clock gate is the root of its bank's subtree, and the tree
balances through it.

Divided clock at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition is hardened with clk_smp and clk_half ideal and aligned at its pins. At the top the
two clocks part at the output of the clk_smp pin buffer in mrc_clock_gen: clk_smp runs through
its bypass mux and the matched delay, clk_half through the divider register and its bypass mux,
and each then climbs over trunk cells of its own to the partition's pins. The timer removes the
pessimism of the common part, but on the separate parts the 5% derates apply in opposite
directions to the launching and the capturing branch. A hold check inside the partition between
the two clocks therefore sees, beyond the 50 ps hold uncertainty of the specification, the
nominal difference between the two arrivals at the pins and a derate window of

.. math::

   w = 0.05 \times (d_\text{smp} + d_\text{half})

where d is each clock's nominal delay from the point where they part to the partition's pin.
The nominal difference is bounded by the 0.1 ns share between a divided clock and clk_smp in
the skew budget, so the window that the top may deliver is 0.1 ns + w, in either direction. In
``shift`` both branches leave the pin buffer through their bypass muxes, and the clk_half leg
carries the same matched cells as the clk_smp branch, so d is as long as in ``func`` less the
difference between the divider's clock-to-output and the matched cells. Since release 1.5 each
bypass leg also takes buffers until it reaches its mux within 0.04 ns of the divider's output at
the slow corner. The balance at the partitions' pins evens out, in ``func`` alone, whatever lag
the matched cells leave against the divider, and with the partition's faster tree of release 1.5
one matched cell left 0.15 ns, which put the clk_half pins 0.165 ns ahead of clk_smp in
``shift`` until the legs were trimmed.

The separate delays are read from the top's tree, one corner at a time, as the nominal delay
from the pin buffer's output to each partition's pins (``make clock-window``). The table gives
the largest over the four partitions on the routed top of run R12, in ``func``.

.. list-table::
   :header-rows: 1

   * - Corner
     - d_smp (ns)
     - d_half (ns)
     - w (ns)
     - Window, 0.1 ns + w (ns)
     - With the 50 ps (ns)
   * - slow
     - 1.539
     - 1.528
     - 0.153
     - 0.253
     - 0.303
   * - fast
     - 0.647
     - 0.634
     - 0.064
     - 0.164
     - 0.214

The partition's constraints set the hold uncertainty between clk_smp and clk_half to 0.32 ns,
both directions and in both modes. The trunk's delays follow the partition's own tree, since the
top balances its strip and its partitions on their insertion, and the widest w seen while the
two levels settled was 0.168 ns (run R12f), which with the share and the 50 ps gives 0.318 ns.
The figure holds for any delivery within the share while d_smp + d_half stays under 3.4 ns at
the slow corner (w at most 0.17 ns), which ``make clock-window`` checks too. One constraint file
serves both corners, so the fast corner is held to the slow corner's window, about 0.1 ns more
than its own. The same window costs setup on a path between the two clocks when the capturing
clock comes early, so the setup uncertainty between them is the capturing clock's own (0.45 ns
for clk_half, 0.225 ns for clk_smp, 1.2 ns in ``shift``) plus 0.27 ns. The partition's hold
repair then covers every delivery within the window, and the top's tree only has to balance
the two clocks within the share. The tree balances them at the slow corner to half the share,
which keeps them within it at the fast one.

``make clock-window`` reads the routed top at each corner and in both modes. For each
partition it gives the nominal difference between the two pins, which must be at most 0.1 ns,
the window that the share allows (0.1 ns + w) and the window of a hold check between the clocks
in each direction, the later derated arrival of the capturing clock less the earlier derated
arrival of the launching one, with the derates of the common part up to the pin buffer removed
as the timer removes them. Both windows plus 50 ps must lie within the constraint's figure.
Flat timing of the whole block (``make flat-timing``) then shows the same paths with the real
arrivals. In run R12 the two pins of a partition lay 0.006 to 0.026 ns apart at the slow corner
and 0.010 to 0.017 ns at the fast one, the widest measured windows were 0.182 ns (slow) and 0.083
ns (fast) in ``func`` and 0.231 and 0.098 ns in ``shift``, where the clk_half pins see the bypass
leg, and flat timing held at +0.100 ns at the fast corner in both modes.

The 150 MHz grade
-----------------

Release 1.4 is a faster grade of the same block. clk_smp runs at 150 MHz (6.667 ns), clk_half
and dec_clk at 13.334 ns and clk_qtr at 26.668 ns, while hclk stays at 20 ns and every clock
runs at 40 ns in ``shift`` with the dividers bypassed. The levels, units, ports, modes and the
throughput of four LLRs per clk_half cycle are unchanged, so each channel carries 300
Msymbol/s. Setup uncertainty stays 3% of each period (0.20, 0.40, 0.80 and 0.60 ns, 1.2 ns in
``shift``) and hold uncertainty 50 ps. The derates, the insertion cap of 5.1 ns, the 0.6 ns
skew limits, the outlines, the layers and the 1.5% IR drop per level are those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Term
     - Release 1.3
     - 150 MHz grade
   * - clk_smp, clk_half, clk_qtr, hclk periods (ns)
     - 7.5, 15.0, 30.0, 20.0
     - 6.667, 13.334, 26.668, 20.0
   * - setup uncertainty (ns)
     - 0.225, 0.45, 0.90, 0.60
     - 0.20, 0.40, 0.80, 0.60
   * - front-end input delay at the top (ns)
     - 3.0
     - 3.0
   * - decoder port, each way (ns)
     - 7.5
     - 6.667
   * - AHB-Lite, each way (ns)
     - 11.0
     - 11.0
   * - workload power (mW)
     - at most 50.1
     - at most 55.9

The power bound is release 1.3's 49.70 mW scaled by the clock, so that the energy per LLR is
no higher than release 1.3's.

Timing and extraction
~~~~~~~~~~~~~~~~~~~~~

The flow estimates and extracts wires with the kit's resistance and capacitance, as sign-off
does. Estimated stages take each layer's resistance per micron from the kit's extraction rules
and each via at the technology LEF's 20 ohms a cut (4.0 and 2.2 ohms on the two top vias), and
the extracted stages use the same rules file and via resistance as sign-off, with the
capacitance taken 12% over nominal at the slow corner and 12% under at the fast one. The
platform's own figures put about a tenth of that resistance on a via. The flow also times with
the platform's cell Liberty, which sign-off reads, and not the kit's later revision, whose cells
read up to 0.39 ns slower on the partition's long paths. The layout tool's extraction engine is
not the one that sign-off runs, and reads a median 5% more capacitance on the same layout and
rules, so the flow stays slightly behind sign-off. ``make correlation`` compares the flow's final
slack with sign-off's on the 20 worst ends of each clock and check, and fails on a difference over
0.05 ns that is not explained in ``flow/correlation_explained.txt``.

Weight path
~~~~~~~~~~~

The weights still leave clk_qtr registers at the top and load on one clk_smp edge in all four
partitions. The budget in Clocks, modes and resets leaves 4.65 ns for the wire from the strip to
the farthest gate at 6.667 ns, against the 1.71 ns measured on release 1.3's routed top, where
the path to partition 3's pin holds +2.83 ns of slack at 6.667 ns. The path therefore keeps one
cycle and no register is added on it.

Each partition port budget is the largest share of the path that a routed top left at 6.667 ns,
counted from the mean clock arrival at the partition's registers, on release 1.3's top and the
grade's first and third, plus 0.5 ns: 4.35 ns for fe_data, 3.45 ns for rst_n, 3.6 ns for
cfg_threshold, rd_start, rd_pos and wt_load and 3.65 ns for wt_weight in, 2.7 ns for the marker
and statistics outputs and 6.25 ns for cw_valid and cw_data out. The derivation and the check on the grade's own top are in the Oronsay-MRC
constraints and partition flow document, section Partition port budgets.

Clock trees and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are those of release 1.3 in structure. A faster clock adds no sink and no fanout, so
the trees keep their depth and the insertion budget of 4.4 ns (4.6 ns with OCV) against the 5.1
ns cap. The insertion cancels on paths within a clock. It counts on port paths, whose budgets
are taken from the mean arrival at the registers, and on crossings, where the window below
covers it.

The window between clk_smp and clk_half at the partition pins is derived as in Divided clock at
the partition pins, from the grade's trees. d_smp + d_half follows the trunk and not the period,
but the trunk is slower once its vias carry the kit's resistance: on the grade's first routed top
d_smp + d_half reached 3.43 ns in ``shift`` at the slow corner, so that w is 0.171 ns and the
window 0.1 ns + w is 0.271 ns. The partition's hold uncertainty between the two clocks is
therefore 0.33 ns (0.28 ns and the 50 ps), and its setup uncertainty between them is the
capturing clock's own plus 0.28 ns, 0.68 ns into clk_half, 0.48 ns into clk_smp and 1.48 ns in
``shift``. ``make clock-window`` checks the routed top against these figures.

A clock gate's enable is checked at its GATE pin, whose clock comes ahead of its bank by the
bank's subtree (0.39 ns for 12 registers, up to 1.0 ns at the top, for the 197 registers behind
u_gate_st_hold). At 6.667 ns an enable register then has 6.667 - 0.20 - 1.0 - 0.27 = 5.2 ns for
its clock-to-output and logic. On release 1.3's layouts at 6.667 ns the worst gate holds +1.25
ns in the partition (u_gate_fetch, from rst_n) and +2.01 ns at the top (u_gate_decide, from the
synchronised reset), so the gates keep their place in the trees.

The decoder port is timed at the dec_clk pin, which is a branch of the clk_half mux matched to
the internal one, so a decoder-port register's clock and dec_clk reach the pin level within the
tree's skew. With 6.667 ns of output delay, an output register has 13.334 - 0.40 - 6.667 = 6.27
ns for its clock-to-output and the wire to the pin, and dec_ready the same time from the pin to
its register.

Scan shift keeps its 40 ns period and its lockup latches, so the grade changes nothing in
``shift`` but the functional paths that the capture cycle times at 40 ns.

The partition's longest paths at 6.667 ns are the correlator's threshold test (8C^2 against
T E into peak_valid, 44 cells from cfg_threshold[0]) and its 16-term partial sums. On release
1.3's routed partition, laid out for 7.5 ns, they miss 6.667 ns by 0.163 and 0.102 ns (4 ends).
The grade's partition is synthesized and laid out at 6.667 ns, and its setup repair must recover
them. Should a routed partition still miss, the two products are registered and the compare
moves one clk_smp cycle later, which changes the marker latency in the interface specification
and the reference model and goes back to review.

Power of the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 met every target of the grade but the workload power, 56.80 mW against 55.9 mW.
Release 1.5 recovers it at its causes, with function, clocks, limits and outlines unchanged and
no margin given away. ``make power-causes`` takes sign-off's per-instance power of both levels
and splits it into tree buffers, clock gates, the internal power of the registers' clock pins,
the rest of the registers' power (data), logic, the buffers that repair and ports add, and
SRAMs, by unit. The registers' clock-pin share is their internal power with every pin but the
clock held still, in the timer that sign-off's power runs in. Each register bank of the largest
units gets the share of its clock's edges that reach it and the share on which it loads a new
value, from a dump of the workload's run. Against release 1.3 scaled by 150/133.3, run R14's
0.87 mW of excess lay in the partitions' tree buffers (0.171 mW each) and their logic, and the
largest shares were the registers' clock pins (16.9 mW of the block) and the tree buffers
(10.4 mW).

Three causes follow from the table. The partition's tree aimed at the tree builder's stock
slew of 84 ps at the slow corner and reached 58 ps at the typical corner in sign-off, where
sign-off allows 150 ps, so it was built from larger buffers than the limit needs. Two banks took
the clock on every edge but are read only rarely: the correlator's select fields (44 registers),
read only with select_valid, which is set on 23% of the edges, and the delay buffer's pos_smp
(11 registers), read only with start_smp and loading on 0.1% of the edges. The flow's extraction
reads 4.9% more capacitance than sign-off's over the partition's nets, so its trees and repairs
are sized for load that sign-off does not see.

The partition's tree now aims at 0.17 ns at the slow corner, which keeps a fifth of sign-off's
limit at the typical corner (the tree's worst register came 1.2 times its aim at slow and 1.73
times faster at typical in sign-off on run R14). The select fields load through u_gate_select
and pos_smp through u_gate_start (Clock gates). The partition's hold repairs keep 0.14 ns, since
the slower tree left the port paths' hold 0.02 ns nearer the bound in sign-off than in the flow.
Bringing the flow's capacitance to sign-off's lowered the power by 0.2 mW but left the
partition's hold at +0.069 ns, and is not taken. A gate that holds the correlator's window and
sums while the input is all zero was planned and left out after the design review (P15-6,
P15-11): in the workload those zeros come only after the last sample, and a single gate over
the window would have lifted the partition's clk_smp registers past the skew shares. The run
record of release 1.5 gives each attempt with its figures.

Spare cells
-----------

The block may have to be changed in metal alone once its base layers are made. Spare cells
stand among the logic at both levels for that purpose. A spare group holds the cells of a
typical small change, such as a register bit behind the configuration copy, a new state
machine transition or a compare, from the cells that the flow already uses:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - sg13g2_sdfrbpq_1
     - 2
     - register with reset
   * - sg13g2_mux2_1
     - 1
     - select, load enable
   * - sg13g2_xor2_1
     - 1
     - compare
   * - sg13g2_nand2_1
     - 1
     - logic
   * - sg13g2_nor2_1
     - 1
     - logic
   * - sg13g2_a21oi_1
     - 1
     - and-or-invert, next-state term
   * - sg13g2_inv_1
     - 1
     - inversion
   * - sg13g2_buf_2
     - 1
     - drive, fanout
   * - sg13g2_dlygate4sd3_1
     - 1
     - hold fix
   * - sg13g2_tielo
     - 4
     - input ties, at most 8 pins each

A group is 14 cells with 25 tied inputs. The number of groups follows from the 100-um reach
below rather than from a share of the cells. The registers spread over the partition's logic,
about 520 x 850 um, and over the top's strip, about 2,330 x 300 um, and the strip alone needs two
rows of groups about 130 um apart. About 2% of the cells, 11 groups in the partition and 26 at
the top shared among the units, left a register 208 um and 135 um from every group on the
placed layouts. The partition therefore holds 20 groups (280 cells, 3.5% of its cells) and the
top 48 groups (672 cells, 3.5%) in releases 1.4 to 1.7, 46 before and 50 (700 cells) from
release 1.8, whose shorter strip (the rows of release 1.6 with about 1% more cells) left a
register 95.6 um from a free spare flop with 48.

Every spare input is tied low through the group's own tie cells, which are shared up to the
Liberty's fanout limit of 8. No input floats. A spare flop's CLK and RESET_B are tied low too,
so in the base layers it is held in reset with Q at 0, has no clock and is no sink of any tree,
and its scan pins (SCE, SCD) are tied low. Outputs are left open.

A change that uses a flop cuts its CLK from the tie net and joins it to a leaf net of the wanted
clock (clk_smp, clk_half, clk_qtr or hclk at the top, clk_smp or clk_half in a partition). Most
registers sit behind clock gates (about three quarters at the top), so the nearest leaf is
usually a gated one. A free-running bit must join a leaf with no clock gate above it, and a bit
of a gated bank joins a leaf of that gate's own subtree, or the gate's GCLK net only where the
gate drives its bank directly. The connection list names the gate above every clock net that it
joins, or none, and the ECO stage refuses a list whose gate does not match the database. The
change reroutes the whole leaf net, so every sink of that leaf moves a little, and a leaf driven
straight by a gate moves its whole bank by up to about 0.07 ns at the slow corner. The change's
sign-off run and clock reports cover both. Its RESET_B joins the reset net of the same domain
(the synchronized rst_n of the sample clocks, hresetn's for hclk). A bit without a reset needs a
logic 1 on RESET_B, which a group gives from a spare inverter whose input stays tied low.

A flop that is put to use is also linked into a scan chain, so that scan stays full: its SCD
joins the Q of the register before it on a chain of the same clock branch, its SCE joins
scan_en, and the next register's SCD joins its Q. That chain becomes one bit longer in the test
program, and the scan shift simulation runs on the changed netlist. An hclk bit joins chain 0 or
1 after the lockup latch.

A group suits a small change: a register bit with its next-state term, one compare bit (a
compare of n bits takes one xor and part of the reduction from each of about n/2 groups) or a
hold fix of one bit. A new register bit behind the configuration copy needs three flops (the
register, its hclk hold copy and its clk_smp copy) and a read-back term, so it takes two groups
beside mrc_ahb_regs. One delay cell (about 0.25 ns at the fast corner with the early derate, and
0.6 to 0.75 ns of setup at the slow one) fixes one bit, so a miss across a whole bank can not be
fixed from spares.

Spares are placed in the placement stage of each level, after global placement, electrical
repair, the tie cells and the legalization of the logic. Their places are found from the placed
registers of each unit: each unit gets groups in proportion to its registers, placed at the
centres of its register clusters, and a further group goes wherever a register is still over 95
um from every group. Every other cell is then held where it stands while the spares take the
free sites nearest their places, so that no register is pushed aside. Pushed in among the bank
channel's registers before legalization, the spares had cost the partition about a hundred hold
buffers (run R12b). A few groups are held back from that plan, three in the partition and six at
the top, and go one at a time to the register then farthest from every free spare flop, which
takes up what legalization costs the reach. The placement stops if a register is still over 100
um from every free spare flop.

At the top the groups stand along the whole strip, beside mrc_ahb_regs, mrc_align_ctrl,
mrc_weight_engine, mrc_combiner and mrc_output_buffer's control, and one stands in the south
margin 45 um west of mrc_clock_gen, beside the dividers' lockup latch. The clock generator's own
rows are full of the trunk's and the balance's cells and must keep room for the antenna diode of
scan_mode. Each top spare keeps two sites free
on either side. The sites carry no routing track of their own, but fewer cells and pins near a
group mean fewer wires competing for the tracks over it in the congested strip. In the partition
the groups stand over the correlator, the statistics, the weighting and the delay buffer's
control in the bank channel.

The spares are inserted after scan stitching, so no spare is on a chain. Each spare and each of
its tie cells is marked dont_touch, so timing repair, resizing and buffering leave them, and
their nets, alone. A spare flop's clock pin lies on a tie net and not on a clock net, so the
tree builder never reaches it, and its dont_touch mark does not stop the tree. Filler cells are
inserted around the spares after routing like around any other cell, the two free sites at the
top included. The spare report (``make spare-report``) reads each level's routed DEF and lists
every group's place and contents and the farthest register of the level from a group with a
free flop, as the straight distance between their places, which must be at most 100 um (a
routed connection is then at most about 141 um). It fails on a spare input that is not tied, on a spare
that is connected beyond its ties, and on a planned group that is missing. On a layout changed
in metal alone it reads the change's connection list too, lists the spares in use and what each
group has left, measures the reach of the free flops again, and fails on a spare in use that the
list does not name or a listed spare that is not in use.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Other cells
     - Share of spares
     - Farthest register from a free spare flop
   * - mrc_chan
     - 20
     - 280
     - 7,663
     - 3.53%
     - 87.3 um
   * - oronsay_mrc
     - 46
     - 644
     - 18,153
     - 3.43%
     - 96.0 um

The figures come from the spare report on the routed layouts of run R12, the top after its
shift repair. On the 150 MHz grade's routed layouts (run R14) the partition holds 280 spares
beside 7,688 other cells (3.51%), with its farthest register 80.4 um from a free spare flop, and
the top 672 spares in 48 groups beside 18,268 other cells (3.55%), with 88.3 um.

Metal-only changes
------------------

A metal-only change keeps every cell of the base layers, with its place and orientation, and all
filler cells. It may rewire Metal1 to Metal4 and their vias (Via1 to Via3). Cont and every layer
below it, Metal5, TopMetal1 and TopMetal2, and the vias Via4, TopVia1 and TopVia2 stay unchanged,
so a net that the change touches must not use Metal5 or above. At the top those upper layers hold
the TopMetal2 grid, the TopMetal1 straps, the Metal5 straps over the output buffer's SRAMs, the
clock trunk's climbs and the longer signal nets (the weights, the read control and the weighted
words to and from the partitions' north pins, the synchronized reset and scan_en), which a change
can therefore join only where they reach Metal1 to Metal4 near a spare. The ECO stage lists every
touched net that has wiring on Metal5 or above and stops before any change. In a partition the
upper layers hold the Metal5 and TopMetal1 grid and its own long nets.

A change inside a partition uses the same stage on the partition's routed database and makes its
views and GDS again, and the top then takes them with its own base layers unchanged. The
partition's ports are fixed, so a change that needs a new signal across the partition's edge
can not be made in metal alone. Only the top's stage has been tried.

The ECO stage (``make eco-oronsay_mrc``) reads the routed top and a committed list of spare
connections, makes each connection, destroys the wiring of each touched net and routes only
those nets on Metal1 to Metal4, with every other net held as it lies. It writes a DEF and a GDS
of its own, and the change is signed off against the routed base by a configuration of its own
whose frozen table holds the base layers, ports, pins, pin order and outline, and every wire and
via on Metal5 and above.

The weight hold change
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds CTRL bit 1 (weight hold, described in the interface specification under
Registers) to the release 1.2 top in metal alone. The committed RTL, constraints and layout
scripts stay those of release 1.2, so make rebuilds the base from them, and the change's RTL
and bench are the patch ``eco/weight_hold.patch``, which make applies to copies. The change
against the base's netlist follows that patch term by term and is written as the connection
list ``eco/weight_hold.txt``. The equivalence check then proves the changed layout equal to the
synthesized changed RTL.

The new registers take three flops from two groups beside mrc_ahb_regs. Both flops of
spare_g02 are used and only one of spare_g03, so that a free flop stays within 100 um of the
status registers beside spare_g03:

.. list-table::
   :header-rows: 1

   * - RTL register
     - Spare
     - Clock leaf and gate
     - Reset
     - Scan link
   * - ``u_ahb.reg_weight_hold``
     - spare_g02_flop0
     - clknet_leaf_10_hclk, no gate (like reg_enable)
     - hresetn, net17138
     - between phase_addr[6] and phase_addr[3]
   * - ``u_ahb.cfg_hold[68]``
     - spare_g02_flop1
     - clknet_leaf_4_u_ahb__0033_, below u_gate_cfg_hold
     - none, RESET_B held at 1 by spare_g01_inv
     - between cfg_hold[38] and cfg_hold[28]
   * - ``u_ahb.cfg_smp[68]``
     - spare_g03_flop1
     - clknet_leaf_4_u_ahb__0032_, below u_gate_cfg_take
     - rst_smp_n, net16848
     - between cfg_smp[14] and cfg_smp[38]

Each flop joins a leaf of its own clock that drives at most seven sinks, so the leaf stays
within the fanout limit of 8, and each scan link joins two registers of that same leaf, so a
link's shift hold sees no skew between leaves. The hold copy's D comes from the register 19 um
away, while its clock passes the gate and four more levels, so spare_g02_delay lies ahead of
it (its fast hold 0.135 ns without the cell, 0.390 ns with it, on the flow's extraction). The
logic terms use existing nets only where they are wired on Metal1 to Metal4 near the spare:

.. list-table::
   :header-rows: 1

   * - Term
     - Cells
     - Nets joined
   * - next state, write_ctrl ? hwdata[1] : weight_hold
     - spare_g02_mux
     - u_ahb/_0373_ (CTRL write in the data phase), net18718 (hwdata[1] after its input buffer)
   * - read-back into bit 1 of the read value, before the read-phase gate
     - spare_g02_aoi, spare_g02_inv
     - u_ahb/_0088_ (CTRL address decode), u_ahb/_0140_ (bit 1 of the other registers), into
       u_ahb/_0576_/A
   * - commit term, commit_start && !cfg_weight_hold
     - spare_g09_buf, spare_g12_mux
     - u_weight/_1616_ (commit_start), into u_weight/commit/D, with the mux's A1 left on its tie

The bit's sample-side copy lies beside the bus registers and the commit register 420 um east,
so spare_g09_buf, halfway along, drives the second part of that net. The change takes 10 cells
of 5 groups and leaves the other 41 groups whole:

.. list-table::
   :header-rows: 1

   * - Group
     - Used
     - Left
   * - spare_g01
     - inv
     - every other cell
   * - spare_g02
     - flop0, flop1, mux, aoi, inv, delay
     - xor, nand, nor, buf
   * - spare_g03
     - flop1
     - every other cell
   * - spare_g09
     - buf
     - every other cell
   * - spare_g12
     - mux
     - every other cell

The ECO stage reroutes 34 nets, all on Metal1 to Metal4, and no other. The spare report of the
changed top counts the used spares and measures the reach of the free ones again (96.0 um, as
in release 1.2).

Long-delay derivative (D2K)
---------------------------

D2K is a derivative of the 150 MHz grade that aligns channels whose delays spread over up to
2,048 symbols, twice the grade's 1,024. Frame, marker, acquisition, lock, weighting,
combining, output and registers behave as in the grade except where this section moves them.
Clocks, modes, ports other than the position buses, uncertainty and the grade's targets are
unchanged, and the partition's port budgets are derived again from the derivative's own tops. Its levels are ``oronsay_mrc_d2k`` and ``mrc_chan_d2k``, and the
grade's are ``oronsay_mrc_g150`` and ``mrc_chan_g150``. One set of
sources builds both products: the design files name the define ``MRC_D2K`` for D2K, which
selects the derivative's parameter values in the package ``mrc_pkg``, and every unit takes
its widths and slot count from those parameters. The module and instance names are those of
the grade in both products, so the constraints and scripts serve both.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade
     - D2K
   * - delay spread aligned
     - 1,024 symbols
     - 2,048 symbols
   * - delay buffer banks
     - 2 x RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um)
   * - ring, symbol index
     - 512 words, 2,048 symbols, index mod 2,048 (11 bits)
     - 1,024 words, 4,096 symbols, index mod 4,096 (12 bits)
   * - mk_pos, rd_pos per partition; the top's buses
     - 11 bits; 44 bits
     - 12 bits; 48 bits
   * - DELAYn and MARKERn fields
     - bits 10:0
     - bits 11:0
   * - ID register
     - 0x4D524331
     - 0x4D524332
   * - read lag in the ring
     - about 380 to 1,440 symbols
     - about 380 to 2,466 symbols
   * - frames in flight, frame slots
     - the pending frame and the next, 2 slots
     - the pending frame and the next two, 3 slots
   * - late markers
     - paired with the frame before the pending one
     - paired with either of the two frames before the pending one
   * - drop rules
     - a change of the read offset drops the frame decided, and a decision that the spacing
       holds back drops its frame
     - as the grade
   * - output buffer, other units
     - as released
     - unchanged in function, with five more banks of the alignment controller and the output
       buffer behind clock gates (Clock gates)

Index and ring
~~~~~~~~~~~~~~

The write index counts modulo 4,096. Word w is written on clk_half to bank (w mod 2) at
address (w div 2) mod 512, so the two banks form a ring of 1,024 words. A read still fetches
both banks in its first cycle and one bank a cycle after it. The lag of a read behind the write
side is at least about 380 symbols (L_ALIGN less the decision and alignment cycles) and at most
the spread, L_ALIGN and the 32 symbols of the block's alignment, about 2,048 + 384 + 34 =
2,466 symbols, well inside the ring, so a read never touches the word being written and
never one that has been overwritten. The index wraps from 4,095 to 0 inside a block as it does
from 2,047 in the grade: word addresses and the bank choice follow the index modulo 4,096, and
read addresses are taken modulo 512. After reset the write side starts at word 1,022 and puts
zeros into words 1,022 and 1,023, as the grade does into words 510 and 511, so that symbol 4w
lands in word w. The delay buffer's banks are wrapped by mrc_sram_2p, whose macro and address width the
product's define selects, under the same instance names in both products.

Every position and offset field is one bit wider: mk_pos and rd_pos (12 bits per channel),
the DELAYn and MARKERn registers (bits 11:0), the controller's cfg_delay and marker_pos (48
bits), the correlator's peak position, the configuration and status copies (4 bits wider), the
controller's marker positions and, because
D_k now reaches 4,095, its timeline (15 bits, signed), offsets and read base (14 bits,
signed). Offsets r_k lie between about -528 and 4,623 symbols and read offsets up to about
5,007, so none of these fields wraps.

Pairing and frame slots
~~~~~~~~~~~~~~~~~~~~~~~

Pairing is unchanged: a marker at time stamp T_m of channel k belongs to frame
f = round((T_m - D_k - c) / 1056), with the pairing centre c, and has offset r_k = T_m - 1056 f. The spread decides how many
frames are in flight. The pending frame p is decided when the timeline reaches
1056 p + R_run - 64, where R_run is the latest offset in use plus L_ALIGN = 384. An early
channel whose offset is up to 2,048 symbols below the latest delivers the marker of frame
p + 2 at 1056 (p + 2) + r_latest - 2,048 = 1056 p + r_latest + 64, before that decision at
1056 p + r_latest + 320, and that of frame p + 3 at 1056 p + r_latest + 1,120, after it. So
the controller holds entries of frames p, p + 1 and p + 2, in three slots (slot f mod 3); the
grade, at 1,024 symbols, needs two.

A marker that pairs with a frame already decided marks its channel late with its r_k when
that frame is p - 1 or p - 2; the channel's late offset joins the next decision, which drops
one frame and moves the read offset to include it. A channel that relocks up to 2,048 symbols
behind the latest channel in use delivers its marker of frame g at 1056 g + r_latest + 2,048,
after the decision of frame g + 1 (at 1056 g + r_latest + 1,376), so it pairs with p - 2; the
grade's rule, which marks only p - 1, would leave it in lock with weight zero for good. Markers
of frame p - 3 or earlier, and of frames after p + 2, are discarded.

The pairing pipeline forms its classes from the pending frame as it stands before a decision
on the same cycle, as the grade does, with x = T_m - D_k between -2,640 and +3,696 of that
frame's origin, and then counts them from the pending frame after the decision. Stored are
p to p + 2 after the decision, late are p - 1 and p - 2.

Drops when the read offset falls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the latest channel leaves lock, the decision that finds it gone drops its frame and
lowers R_run. At the grade's spread the next frame's decision is still ahead. At 2,048 symbols
it is not: with channels at offsets 0 and 2,048, frame f is read at 1056 f + 2,432, the
decision of frame f + 1 at 1056 f + 3,424 drops it and sets R_run to 384, and frame f + 2's
threshold, 1056 f + 2,432, has passed. Taken late, that decision would start its read 54 symbols
before the block of frame f + 3 would start, with weights 171 clk_qtr cycles after its latest
marker. Both products therefore have one rule at the decision:

* A decision that the spacing of decisions (at least 6 clk_smp edges apart) holds back first
  applies the grade's row for no channel in lock, which makes the timeline idle and is not
  counted. Otherwise it drops its frame whole, counts it in frames_dropped, clears its slot,
  and leaves R_run and the late flags as they are. It sends no read and no commit.

With it, every frame read is decided on the cycle where the timeline first reaches its
threshold, so its nominal read start 1056 f + R_run lies at least 1,056 symbols (264 clk_half
cycles) after that of the last frame read: a frame read leaves R_run unchanged, the next
threshold is 1,056 symbols later, and a decision taken on time comes no earlier. No second drop
rule is needed. This spacing is a property of the design, checked by the RTL assertion
read_spacing (reads start at least 528 clk_smp cycles apart once the timeline is established)
and by the model, and is not built as logic, where it could never act.

A fall of the read offset by Delta symbols drops one frame for Delta up to 1,044 and two for
Delta from 1,046 to 2,048; at 1,045 the count depends on the parity of the timeline at the
decision. Outside the spread, from a fall of about 2,090 symbols, three frames are dropped. No
read is then cut short, every read starts on time, and the weight latency (46.25 to 46.5
clk_qtr cycles) holds for every frame read. Within the grade's spread the read offset falls by
at most about 1,040 symbols, but a channel locked on a false position carries an offset outside
the spread, and its loss of lock lowers R_run by up to about 1,230 symbols. The rule keeps those
reads whole and on time in the grade too.

In both products a changed D_k moves a marker by a frame when the change exceeds its rounding
margin, which can lower R_run by more than 1,045 symbols and cost two frames, of which
frames_dropped may count only one. In D2K a marker of frame p - 1 or p - 2 is not stored: its
offset joins the next decision, which drops a frame when it raises the read offset, and the
channel takes part from the frame after (interface specification, Where requests meet).
frames_dropped also counts the frames of held-back decisions.

Channels beyond the spread
~~~~~~~~~~~~~~~~~~~~~~~~~~

D2K promises alignment for spreads up to 2,048 symbols, with every D_k within 256 symbols of
its channel's delay. Beyond that the outcome depends on the direction and on the lock order:

* A channel behind the latest channel in use joins as a late channel while it is less than
  2,408 symbols behind (about 2,360 for a flywheel prediction, paired at age 64 or more),
  because its marker then pairs with p - 1 or p - 2. Further behind, its markers pair with
  p - 3 or earlier and are discarded, so it stays in lock with weight zero and takes part in no
  LLR, and the other channels are read as before.
* A channel ahead of the latest channel in use, as when the far channel locked first, is read
  while it is less than 2,872 symbols ahead, since its marker of frame p + 2 then arrives
  before frame p's decision. Further ahead its marker of p + 3 would be discarded.
* The lag in the ring then stays below about 2,872 + 384 + 34 = 3,290 symbols, inside the ring
  in every order.
* A channel whose markers are all discarded keeps the timeline running while it is in lock.
  If every channel within range leaves lock, every frame is skipped and no block is read.

A D_k more than 256 symbols from the channel's delay pairs the channel with a neighbouring
frame, as in the grade.

Wider die
~~~~~~~~~

With partitions about 707 um wide, the weight path from the strip to u_gate_load of partitions 0
and 3 grows to about 1,300 to 1,500 um, about 2.0 ns with a third repeater, against the 4.65 ns
that the path's budget leaves for the wire at 6.667 ns. The same 200 um or so adds about 0.26 ns
to the top's share of every path to or from partitions 0 and 3, which leaves 0.24 to 0.29 ns of
the grade's 0.5 ns allowance in the partition's port budgets, so D2K's budgets are derived again
from its own top paths (flow document). The trunk and the partition trees grow by about 0.15 to
0.25 ns, to about 2.65 ns of insertion against the 5.1 ns cap. clk_smp and clk_half climb the
same added length on matched cells, so their pins stay about 0.03 ns apart, and the clk_half
window is about 0.30 ns against the partition's 0.33 ns, which holds while d_smp + d_half stays
under 3.6 ns. These are estimates from the grade's figures; the D2K run record gives the
measured ones.

Weight engine
~~~~~~~~~~~~~

The engine keeps its staged weights per slot, three slots in D2K. ws_slot (per channel) and
wc_slot are two bits wide and count 0 to 2. The divider, the smoothing filter, the weight hold
and the latency are unchanged.

Memories, outline and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition holds two RM_IHPSG13_2P_512x32_c2_bm_bist, 685.49 x 219.77 um (150,650 um2
each), upright in R90 and MXR90 as in the grade, so the bank column is 2 x 219.77 + 60 um wide.
Their clock to data out is 6.56 to 6.86 ns at the slow corner, against 5.25 to 5.40 ns for the
256x32, with the same setup and hold; the read registers on clk_half keep about 5.5 ns. The
block still holds ten SRAMs. The partition's core follows the outline rule of the grade with
2 x 150,650 um2 of banks, and the top keeps four partitions in a row along the south edge with
channels of at most 40 um and the strip above at 54%. The outlines that the rule yields are
derived in the flow document and recorded in the run record. The locked goals are 820,000 um2
for the partition die and 4,400,000 um2 for the top die.

Each access of the larger banks costs more energy in the typical library (write 42.3 against
33.4 pJ, read 36.0 against 26.0 pJ), about 2.4 mW for the block at the workload's access
rates. The power bound is the grade's, 55.9 mW, and holds on at least the grade's work: over
the run that sign-off's power reads, D2K's weighted words must be valid, and its delay buffer
must read, on at least the grade's share of the cycles (testbench document, Workload of
sign-off's power).
