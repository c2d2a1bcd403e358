Top-level testbench
===================

``tb/oronsay_mrc_tb.sv`` checks ``oronsay_mrc`` at its ports only. It drives the four
front-end buses from a case's stimulus, drives dec_ready from the case's ready pattern,
compares every word transferred at the decoder port with the reference model's expected
words, and reads the counters and lock states over AHB-Lite at the end of each case. The
cases are written by the reference model into ``tests/cases/NAME/``. Their files and time
base are described in the reference model document, section Case files.

Each run is selected by a plusarg ``+test=NAME`` and ends with the line ``BENCH PASS``, or
with ``BENCH FAIL`` and the number of errors. Every error is also printed as it is found,
with the time, the case and the first words that differ. ``+seed=N`` seeds the random reset
times, the hclk phase and dec_ready while the sample logic is in reset, and
``+period_ns=T`` sets the clk_smp period (7.5 ns by default, 6.667 ns in the runs of make and sign-off for the 150 MHz grade). hclk runs at 20 ns.
``+corr_lags=N`` names the partitions' CORR_LAGS (2 by default) and is described under Runs
with one correlator lag.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it checks
     - Cases
   * - workload
     - Every word of the sustained workload, the counters and final lock states. Prints
       ``FIGURE llr_per_kcycle`` and ``FIGURE weight_latency_qtr`` (see below).
     - workload
   * - stalls
     - Decoder stalls of 17 cycles, one block, two blocks from empty and 800 cycles. Whole
       blocks only, every word, and the exact BLOCKS_DROPPED.
     - stalls
   * - lock
     - Each channel locking first at a spread of 1,024 symbols, the others joining with one
       dropped frame. Coarse delays that put two channels' markers three frames ahead of
       the pending frame, and frames with channels in lock but no marker. A channel in lock
       whose discarded markers reach the alignment controller in a decision cycle.
     - lock_first0 to lock_first3, far_delay, far_on_decision
   * - fade
     - The latest channel fading and returning, a dark channel at the start, and a relock
       of the timeline. Every channel turned off by CTRL in the decision on which a late
       marker arrives, and the timeline established again from a clean slate when they are
       turned on.
     - fade_latest, dark_start, relock, stop_on_late
   * - markers
     - False markers, amplitudes of 8 and 80, delays of every value modulo 4, two frame
       slots with a weight of their own, markers just above, at and just below a threshold
       of 176, and statistics of markers stored in a decision cycle.
     - false_markers, amplitudes, parity, two_slots, threshold, decision_edge
   * - reset_smp
     - rst_n alone in mid-traffic, once at a random time and once after each of the four
       clk_smp edges of a clk_qtr cycle, each at the minimum length and followed by an AHB
       write in the first hclk cycle after it ends. The case restarts after every pulse and the
       last run is compared in full.
     - short
   * - reset_copy
     - rst_n in each of 16 clk_smp cycles after a register write, rst_n in each of 32 cycles
       after the end of rst_n, and hresetn in each of 32 cycles after the end of rst_n, so that
       every cycle of a configuration copy is hit by either reset. The case after each sweep is
       compared in full. Then CTRL (channel 3 disabled) or FLYWHEEL (15) is set wrong during
       rst_n and only that register is written with the case's value, in the first hclk cycle
       after rst_n ends and again 12 clk_smp cycles later, while the copy of the end of rst_n is
       in flight. The case must match in full.
     - short
   * - reset_ahb
     - hresetn alone in mid-traffic: the transfer in the first hclk cycle after it reads CTRL,
       every RW register reads its default, traffic continues without a lost or broken block,
       and the counters read correctly once the status copy has been renewed. The case then
       runs again in full.
     - short
   * - reset_both
     - rst_n and hresetn together at their minimum lengths, in both orders, twice in
       mid-traffic and twice at a random time, with random front-end data during reset. The
       configuration is written from the first hclk cycle after hresetn and the case then
       matches in full.
     - short
   * - ahb
     - Accesses while rst_n is low and STATUS.smp_reset, every RW register written and read
       with all ones, all zeros and random data, RO registers unchanged by writes, unmapped
       offsets, byte and halfword writes ignored, narrow reads and address bits 1:0,
       transfers with ahb_hsel, ahb_htrans[1] or ahb_hready low not taken, back-to-back
       transfers, a write during hresetn lost, and transfers in the first cycle after hresetn.
     -
   * - weight_hold
     - CTRL bit 1 reads 0 from reset, and the value written in the transfer after a write.
       Weights held over five and six commits while the amplitudes change, set by a write on the
       edge that starts a copy, and the first commit after the hold. A channel turned off,
       then on again during the hold. Every word, and WEIGHT0 to WEIGHT3 once per frame and at
       the end.
     - hold_commits, hold_channel_off
   * - weight_hold_reset
     - hresetn alone ends the hold, and CTRL reads 0x000000F1 in the first cycle after it.
       rst_n alone two commits into the hold, after which the case starts again with the hold
       set and CTRL reads 0x000000F3 in the first cycle. Every word and the weights as in
       weight_hold.
     - hold_reset, hold_from_reset
   * - false_lock_first
     - Channel 0 locks first on a marker pattern 500 symbols after its own marker and establishes
       the timeline there, channels 1 and 2 join on either side of the rounding point, and channel 0
       then leaves lock and locks on its own marker. Every word, so every read after the pairing
       centre has moved must hold one transmitted frame of each channel.
     - false_lock_first
   * - false_lock_latest
     - The false lock of the latest channel ends with a fall of the read offset by 1,142 symbols,
       and the decision after the drop is held back. Every word and block start, so every block is
       whole and no read starts late, with the RTL's read_on_time and read_spacing.
     - false_lock_latest
   * - held_stop
     - Every channel turned off by CTRL between the drop that ends the false lock of the latest
       channel and the held-back decision after it. That decision stops the timeline and is not
       counted in FRAMES_DROPPED, and the timeline is established again when the channels are
       turned on. Every word and the counters.
     - held_stop
   * - hold_edge
     - Weight hold set and then cleared by CTRL writes that reach cfg_smp three clk_smp edges
       before the clk_qtr edge that takes the commit, with every channel locked and SMOOTH 0. The
       commit must read the new bit. Every word.
     - hold_edge

The runs false_lock_first, false_lock_latest, hold_edge and held_stop (``+test=NAME`` with seeds
19 to 22) are not in ``design.json``, which holds the twelve runs that the sign-off command takes
at most, and the testbench takes one test a run. ``make bench-extra`` runs them in CI and in
``make signoff``. The D2K testbench runs its own copies of false_lock_first and hold_edge in its
design file (Runs and cases in the D2K section).

The sign-off command's mutants and gate simulations of the grade therefore do not see these
runs, and no run of the grade's ``design.json`` has a held-back decision. The D2K testbench's runs
have both held-back decisions and the new cases.

For that reason the draw on the grade's top leaves two mutants of the held-back logic of
``mrc_align_ctrl.sv`` alive (5 and 21), and each fails a run of ``make bench-extra`` when made by
hand in a copy of the RTL. With ``!snap_held`` stuck at 1 in frame_drop (5), the held-back
decision of false_lock_first, which finds channel 2 at a later offset than the read offset, moves
the read offset, so the next frame is read where the model drops it and the words differ from
word 512 on. With ``|in_lock`` stuck at 1 in snap_idle (21), the held-back decision of held_stop
counts its frame, and FRAMES_DROPPED reads 4 where 3 are expected. The timeline still stops in
that copy, because running follows in_lock itself, and every word matches.

While the configuration copied after hresetn is the default one, the sample logic runs with
the defaults. When a case uses other values, reset_ahb skips the comparison of the words
delivered from hresetn until 200 clk_smp cycles after the case's values have been written
again, and still counts them and checks their block starts.

Timed register writes
---------------------

A case can write CTRL while it runs (params.hex words 20 to 23, reference model document,
section Case files). The model gives each write as the cycle in which the lock state
machines first act on the value. The interface specification (section Configuration copy) gives
the copy as a handshake with its edges, so the testbench places the write from it: the
request toggles on the third hclk rising edge after the write's address phase starts, and the
lock state machines act on the value four clk_smp edges after the edge that first samples the
request. Model cycle c is edge e(c + 2), as in frames.hex, so the request must first be
sampled on e(c - 2). The testbench starts the write on the first hclk edge for which that
sampling edge is no earlier than one edge before e(c - 2), and fails if it is more than one
edge after it. Because the hclk edges lie less than three clk_smp edges apart, one of
them always falls within one edge, and the model checks that the case gives the same result
for a write one cycle earlier or later. While a case writes CTRL, the bench does not poll
STATUS during the start of the case.

``+ctrl_edge_shift=N`` sets the target sampling edge to e(c + N - 3). N is 1 by default,
which centres the write in the three cycles that give the model's result. ``make bench-case-ctrl-write-late`` runs
stop_on_late with the plusargs in ``tests/cases/ctrl_write_late`` (a shift of 4) and passes
only if the run fails on its words, because channel 0's first frame is then decided in lock
and read.

Weight hold
-----------

The cases of the weight_hold and weight_hold_reset runs give up to six CTRL writes (params.hex
words 20 to 31) and the weights after every commit (weights.hex). Each write is placed as in
Timed register writes and done in one of three ways, which the run chooses for each write:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Way
     - What the testbench does
   * - write
     - One CTRL write, then a read of CTRL that must return the value.
   * - second copy
     - A CTRL write of the value in use and, back to back, the CTRL write of the new value,
       which therefore lands on the hclk edge that starts the first write's copy. The pair
       starts 8 clk_smp cycles ahead of a single write, because the new value travels in
       the second copy.
   * - hresetn
     - hresetn for five hclk cycles. The copy of the defaults starts on the first hclk edge
       after its release, where a single write's copy would start, so it lands where the
       model's write of 0x000000F1 does. The transfer in the first cycle after hresetn reads
       CTRL.

The model gives a change of weight hold 12 cycles of margin either way (reference model
document, section Case construction), which covers the second copy.

A commit is taken on the first clk_qtr edge at or after cd + 10 and reads weight hold as cfg_smp
held it two edges before, because the weight engine takes the bit from a copy that loads only on
the edge after a clk_half edge (reference model document, COMMIT_AFTER and HOLD_BEFORE_COMMIT).
hold_edge gives each write the model cycle three edges before the commit. A write that lands one
edge early, on time or one edge late reaches that commit, and a commit that read the bit on its
own edge would see it only when it lands early. The run in
``make bench-extra`` lands both writes one edge late (request sampled on e(c - 1)). The testbench
reaches the early edge only at other hclk periods, so the case was also run at hclk periods from 19.6 to 23.1 ns
(``+hclk_ns``), where each write landed on each of the three edges and every run passed. At
24.3 ns the first write landed two edges late, the testbench reported the placement, and 768
words differed.

WEIGHT0 to WEIGHT3 are read 300 clk_smp cycles after each load edge in weights.hex, unless a
CTRL write starts within 40 cycles, and again at the end of the case after the counters. A
status snapshot can be up to 568 cycles old, so a read during the case may return the weights
of any commit from that time on, or of the commit before it, or zero within 568 cycles of
hresetn. The commit edge is taken as 13 cycles before the load edge. While the hold is set
those weights are all the same, so the reads must return the held weights exactly. The read at
the end must equal the last line of weights.hex. The weights in use at the partitions are
checked through the words, which the model computes with them.

``make bench-case-no-weight-hold`` runs weight_hold of the changed bench on the committed RTL,
which is release 1.2's, and passes only if the run fails on a word of hold_commits. It runs in CI
and among the failing cases of ``make signoff``.

Port checks
-----------

These checks run in every run from the first end of rst_n on.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - Restart
     - dec_clk rises first on the fourth clk_smp edge after rst_n is sampled high (e1).
   * - dec_clk phases
     - Every high phase lasts exactly one clk_smp period and every low phase at least one.
   * - Stall
     - dec_valid, dec_sob and dec_llr hold while dec_valid is high and dec_ready low.
   * - Block start
     - dec_sob is high on exactly every 256th word transferred since the end of rst_n.
   * - Reset at the decoder port
     - dec_valid falls between dec_clk edges only while rst_n is low, and only at least one
       clk_smp period after dec_clk fell. dec_clk does not rise again before rst_n ends, and
       dec_valid and dec_clk are low when it ends.
   * - Divider stop
     - The number of dec_clk rising edges from a restart to the end of the next rst_n is
       even, because the dividers stop only in their idle state.
   * - Unknown values
     - dec_valid, dec_sob and dec_clk are never unknown, nor dec_llr while dec_valid is high.
   * - AHB-Lite
     - ahb_hreadyout is 1 and ahb_hresp is 0 on every hclk edge, and read data has no unknown
       bits.
   * - Extra words
     - No word is transferred beyond the case's expected words.
   * - Watchdog
     - Every run stops with an error if a case takes more than three times its stimulus plus
       20,000 clk_smp cycles, plus 200 us.

While a case of the runs workload, stalls, lock, fade and markers starts, the bench polls
STATUS from the end of rst_n until it shows running. No frame is decided before the
timeline runs, so only the 528-cycle timer starts a status copy, and two changes of bits
15:1 must lie at least 488 clk_smp cycles apart. The margin covers the handshake and the
time between two reads.

Figures
-------

``FIGURE llr_per_kcycle`` is 1,024,000 divided by the clk_half cycles from the transfer of a
block's first word to the transfer of its last, inclusive, for the slowest complete block with
dec_ready high throughout. One word in every cycle gives 4,000. The run fails below 4,000.

``FIGURE weight_latency_qtr`` is printed by the workload run and is the longest weight
latency of that run in clk_qtr cycles, rounded up.

Weight latency
--------------

The weight latency is measured in every run, for every case that runs to its end, and for
every block that met an empty output buffer: no stall since the previous block and dec_valid
low in the dec_clk cycle before the block's first word. The load edge of such a block is 37
clk_smp edges before the dec_clk edge that shows its first word. These 37 edges are the
weight load 7 edges before the rise of rd_start, 2 edges to the clk_half edge that takes it,
LAT_RD of 4, LAT_CMB of 2 and LAT_OUT of 8 clk_half cycles.

Which channel is the latest in lock cannot be seen at the ports, so the bench takes it from
``frames.hex``, the model's list of the frames read (reference model document, section Case
files). A block belongs to the frame whose load edge there lies within four clk_smp edges of
the measured one, and a block with no such frame is an error. For an accepted marker the
bench checks that the named channel's samples pass the candidate and peak rules at the named
symbol. The latency is counted from the edge on which the pins sample that symbol to the
measured load edge.

Each block prints a line ``LATENCY CASE block ...`` with its channel, marker symbol, both
edges and the latency in clk_smp and clk_qtr cycles, and each case a line ``LATENCY CASE
longest ...``. The immediate assertion weight_latency_bound raises an error for any block
whose latency, rounded up to clk_qtr cycles, exceeds 64. A case also fails when its longest
latency differs from the model's (params.hex word 14) by more than one cycle. The reset_ahb
run skips the case that it interrupts with hresetn when that case uses a non-default
configuration, because its frames then follow the defaults for a while. Its second pass is
measured.

``+latency_limit_qtr=N`` lowers the bound of the assertion. ``make bench-case-latency-limit``
runs the workload with the plusargs in ``tests/cases/latency_limit_low`` (a bound of 46) and
passes only if the run fails with the assertion's message.

``make weight-latency-report`` runs workload, markers and fade and writes
``$(BUILD)/reports/weight_latency.rst`` with ``tb/weight_latency_report.py``. The script reads
the LATENCY lines of the cases workload, two_slots, fade_latest and relock, and writes one
table row per block and a summary with the shortest and longest latency of each case, the
model's figure and the margin to 64. It fails when a run did not pass, when a LATENCY line
cannot be parsed or its figures disagree, when a named case has no block lines or its summary
line does not match them, and when a latency exceeds the limit.

.. list-table:: Measured at two lags
   :header-rows: 1

   * - Case
     - Blocks
     - clk_smp edges
     - clk_qtr cycles
     - Rounded up
   * - workload
     - 11
     - 186
     - 46.50
     - 47
   * - two_slots
     - 8
     - 186
     - 46.50
     - 47
   * - fade_latest
     - 8
     - 186
     - 46.50
     - 47
   * - relock
     - 5
     - 186
     - 46.50
     - 47

Every block of the other runs gives 185 or 186 edges (46.25 or 46.50 clk_qtr cycles). The
unit section of the alignment controller in the interface specification gives 185 or 186,
and the specification's Weight latency section 184 to 186 (368 symbols and up to one
clk_half cycle), 17.5 cycles inside the limit.

Runs with one correlator lag
----------------------------

CORR_LAGS is a parameter of mrc_chan, and the top sets none on its four partitions. The
one-lag runs compile a copy of ``rtl/mrc_chan.sv`` in ``$(BUILD)/one_lag`` whose default is
1, made by a sed command that must change exactly one line. The probe
``tb/corr_lags_probe.sv`` is bound into mrc_chan in this build only. It prints ``CORR_LAGS N
in`` and the instance path from each partition, and raises an error unless N equals
``+corr_lags``. A run passes only with its four lines for dut.u_chan0 to dut.u_chan3 showing 1.

With ``+corr_lags=1`` the bench loads the case folders named ``NAME_one_lag``. Every case
carries the lag count that it was made for (params.hex word 15), and a case whose count
differs from ``+corr_lags`` is an error. The one-lag cases are made by the reference model
at one lag, with channels 0 and 2 one symbol later than in the two-lag case, so that their
markers are found only after a change of the tested phase.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make bench-one-lag``
     - workload, lock and fade at one lag in the four-state simulator, in CI
   * - ``make bench-one-lag-verilator``
     - the same runs in Verilator, outside CI because the build takes about 2.5 minutes
   * - ``make bench-case-wrong-lags``
     - expected to fail: the one-lag workload on the partitions with two lags must fail on
       its words, and a one-lag case named in a run for two lags must be refused

The fade run at one lag leaves out stop_on_late, whose CTRL writes are timed to the markers
found with two lags. The three runs take about 5 seconds in the four-state simulator. The sign-off bench in
``design.json`` stays at two lags.

Surviving mutants
-----------------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic. On the
RTL with clock gates it caught 29 of 30 and 18 of 20, with three survivors. One of them, the
late marker guard of channel 2 (mrc_align_ctrl.sv, g_chan[2].late_store, the term ``decide
&& !(|in_lock)`` stuck at 0), is now caught by stop_on_late in the fade run, which brings
the figures to 29 of 30 and 19 of 20. Without the guard, a marker marked late in the decision
that stops the timeline stays late through the stop and moves the first decision after the
timeline is established again, so that frame is dropped.

Earlier draws on the RTL without clock gates also left the enable of rd_pos and the reset of
select_valid in chan_correlator as survivors. Neither is drawn on the current RTL, and the
stuck class check of the late marker logic of channel 0 is caught by far_on_decision.

The clock gates of release 1.1 change the register banks that the draw sees. On that RTL the
top's draw catches 28 of 30 and 19 of 20, and the partition's 27 of 30 and 17 of 20. No test at
the ports can see the top's three survivors. The RTL of release 1.3 with the two weight hold
runs gives the top the same figures and the same three survivors. Its draw includes weight
hold stuck at 0 at the commit register, which weight_hold_reset catches.

The gates of release 1.5 (u_gate_select and u_gate_start) change the draw again. The top's
draw catches 28 of 30 and 18 of 20. Its survivors are the three of the table (99 is drawn as
100) and the lost reset of select_valid (107), which the draw holds again because its line
changed. The partition's draw catches 27 of 30 and 16 of 20, against 27 of 30 and 17 of 20 on
release 1.4's RTL. Its survivors are two bits of the peak rule's comparisons (7 and 28, each
moving an event only where two correlations nearly tie, which no case holds), back2_ge_odd
stuck at 0 (94, the same class), the lost reset of start_smp (18) and of peak_valid (91), whose
first edge in a reset loads the reset state's value, the constant of ``corr_prev[0] > 0``
changed (106: the constant is one signed bit, so the mutant reads ``> -1``, and it differs only
where a correlation of 0 would pass, which the threshold test rejects; an earlier edition of
this paragraph called it ``> 1``), and select_valid stuck at 1 (104). The bench is not changed for release 1.5,
so these stand as listed. Mutant 104 shows a weakness of the bench: with select_valid held
high, the select fields change only after a local peak, so peak_valid stays high with the last
event's fields, and the marker statistics report the same event on every cycle. The bench
checks the words and the registers read, and neither changes, so it does not check that an
event is reported once.

The mends of release 1.8 (pairing centre, held-back decisions in the grade, valids between
clk_qtr edges, the status copy's start) change the draw again. In run R22 the top's draw catches
26 of 30 and 18 of 20. Its survivors are the four of the table and two of the held-back logic,
5 and 21, which runs of ``make bench-extra`` catch (Runs). The partition's RTL is unchanged, and
its draw catches 27 of 30 and 16 of 20 as before.

.. list-table::
   :header-rows: 1
   :widths: 24 14 40 22

   * - Mutant
     - Module
     - Why no port test sees it
     - What was tried
   * - 2: stats_seen[2] stuck at 0
     - mrc_weight_engine
     - stats_start[2] then follows ws_valid[2] alone. The alignment controller raises
       ws_valid for exactly four clk_smp cycles from two edges after a clk_qtr edge, so exactly
       one clk_qtr edge sees it high and stats_seen[2] is 0 on every edge on which ws_valid[2]
       is 1. The
       mutant therefore starts every division on the same edge as the RTL and changes nothing
       that reaches the ports. Only an unaligned or longer ws_valid, which no
       input at the ports can cause, would show it.
     - A monitor bound into the engine for every run of the bench counted no clk_qtr edge
       with ws_valid and stats_seen both high (outside the repository).
   * - 99: blocks_dropped[15] stuck at 0
     - mrc_output_buffer
     - BLOCKS_DROPPED reaches bit 15 only after 32,768 dropped blocks. At most one block is
       dropped per frame of 528 clk_smp cycles, so that takes at least 17.3 million cycles
       (130 ms), about 290 s in Verilator against the 40 s for all runs.
     - The stalls run checks the exact count of three dropped blocks, and the ahb run
       reads the register. No reset or register presets the counter.
   * - 19: g_chan[1].aged_age[3] inverted
     - mrc_align_ctrl
     - Where channel 1 establishes the timeline (lock_first1, far_delay), the inverted bit
       moves the timeline by 8 symbols. The decisions, the weight load and the read start
       then come 4 clk_smp cycles earlier with the same words, and the weight latency stays
       inside its bound (46 clk_qtr cycles instead of 47). The bench places a load within four
       clk_smp edges of the model's and a longest latency within one cycle of it, so the
       shift passes.
     - The lock and workload runs with this bit inverted in a copy of the RTL passed, and
       only the LATENCY lines of those two cases moved (outside the repository).
   * - 107: select_valid never reset (channel 3)
     - chan_correlator
     - While rst_n is low, peak_valid and the event fields behind u_gate_peak, the only
       readers of select_valid, are held at zero whatever it holds. clk_smp keeps running
       during a reset of at least 16 cycles, and its first edge loads select_valid from the
       peak rule of the reset state, which is 0. After the reset the mutant therefore acts
       as the RTL.
     - All twelve runs passed with the mutant in the sign-off draw.

Status reads during rst_n
-------------------------

``checks/status_reset_tb.sv`` (module ``status_reset_tb``) checks the read-only registers while
rst_n holds the sample logic in reset. The rules are those of the interface specification,
sections Status copy (case rst_n during a status copy) and Where requests meet (case an AHB
access while rst_n is low). Reads then return the last whole copy taken before the reset, with
STATUS bit 0 set, until the copy that follows the end of rst_n. The testbench is built for
either product, because the D2K top has the same module name and its file list carries the
define MRC_D2K.

Operation
~~~~~~~~~

The testbench applies hresetn and rst_n, writes the case's configuration (params.hex words 2 to
10) while rst_n is low and drives the case's stim.hex from e1 on, with dec_ready high. A case
with timed writes, or with fewer than four frames read, is refused. From then on the bus reads
one register on every hclk cycle, back to back, in the order FRAMES_READ, STATUS, WEIGHT0 to
WEIGHT3, FRAMES_READ, STATUS, MARKER0 to MARKER3. A run has twelve rounds, four at each offset
of 0, 1 and 2 clk_smp cycles. Each round takes these steps:

1. Once FRAMES_READ reads 3 or more, the testbench waits for the next frame decision, seen on
   ``dut.u_align.frame_tick``.
2. rst_n falls on a falling clk_smp edge, in the clk_smp cycle in which frame_tick is high
   (offset 0) or one or two cycles later. The status copy that the decision starts is then in
   flight, or has just landed.
3. rst_n is held for its minimum length, 16 clk_smp cycles or 4 hclk cycles where those are
   longer, and released on a falling clk_smp edge.
4. The case starts again from its first stimulus line, and the next round follows.

At the start of each round one low phase of hclk is lengthened by a quarter of the hclk period
(``+phases=N`` sets N steps a period and N rounds an offset). The rounds therefore meet the
frame decisions at different hclk phases, which matters at 20 ns, where hclk drifts by only
1 ps a cycle against three clk_smp cycles of 6.667 ns.

Checks
~~~~~~

A copy is known by the entry that it took. On every falling clk_smp edge the testbench records
the values that a copy would take on the next edge (the inputs lock_state, running,
frames_read, weight and marker_pos of ``dut.u_ahb``) and whether the sample logic is in reset
(``dut.rst_smp_n``). A read is compared with the matching field of an entry. While one copy
stands, every read must agree with one entry together with all reads since the copy last
changed. A read that agrees with none of them must agree with a later entry, which starts the
next copy.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reads held to it
   * - Each read comes from the same entry as the reads since the copy last changed, or from a
       later one
     - every read from the first copy after each end of rst_n
   * - The entry lies before the sample logic entered reset. The copy in flight when rst_n
       fell may land, with a later such entry. FRAMES_READ is 3 or more.
     - from the fall of rst_n until the first copy after its end
   * - STATUS bit 0 is 1
     - data phases that start from the third hclk edge after the sample logic enters reset
       until the second hclk edge after it leaves (Register map)
   * - The first copy after rst_n comes from an entry after the sample logic left reset. It is
       not read before the third hclk edge after that, and it is read by 8 clk_smp cycles and
       4 hclk cycles after a1.
     - after the end of rst_n
   * - No unknown bit, unused bits read 0, ahb_hreadyout is 1 and ahb_hresp OKAY
     - every read and every hclk edge after hresetn
   * - No unknown bit in the recorded values
     - every entry

Each error is printed as ``MISS``, with its time, its round and the register read. Each round
prints a line with its offset, the times of rst_n, the reads made during it, the registers they
covered, whether a copy landed while rst_n held the last one, and its misses. The run ends with
``status reset: PASS`` or ``status reset: FAIL, N misses``. The bus reads ID once before the
first round and prints it, and make checks it against the product.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Target
     - Runs
     - Expected
   * - ``make status-reset``
     - The grade on workload and D2K on d2k_workload, each with hclk at 20.0, 20.4 and 50.0 ns
       and clk_smp at 6.667 ns
     - PASS in all six
   * - ``make status-reset-case``
     - Both products with hclk at 20.0 ns, on a copy of ``rtl/mrc_ahb_regs.sv`` whose status
       copy may start while ``rst_copy_n`` is low (``tests/cases/status_reset_early_copy``)
     - each run fails on a read during rst_n, and the target passes

The integration notes (section Clocks) give hclk as 20 ns, the period that the constraints time,
and ask for no relation between hclk and clk_smp. 20.0 ns is therefore the nominal and the
fastest hclk. At 20.4 ns hclk drifts by 0.4 ns a cycle against clk_smp, so every round meets the
decision at a new phase. At 50.0 ns the 4 hclk cycles (200 ns) set the length of rst_n, where
the 16 clk_smp cycles (106.7 ns) set it at the other two periods.

In the failing case ``st_start`` no longer waits for ``st_run``. On every clk_smp edge while
``rst_copy_n`` is low, ``st_hold`` then loads the reset state. The hclk side can still take the
copy whose request was in flight when rst_n fell, and it then takes the reset state, which the
reads return until the copy after rst_n. The target passes only if each run fails with at
least one line ending ``during rst_n, not from a copy taken before it``. The assertion
a_st_hold_stable fails in that copy too.

Results
~~~~~~~

``make status-reset`` takes about 10 s and ``make status-reset-case`` about 3 s.

.. list-table::
   :header-rows: 1

   * - Product
     - hclk (ns)
     - Reads during rst_n
     - Rounds in which a copy landed during rst_n
     - Result
     - Time (s)
   * - grade
     - 20.0
     - 111
     - 12 of 12
     - PASS
     - 1.6
   * - grade
     - 20.4
     - 109
     - 12 of 12
     - PASS
     - 1.5
   * - grade
     - 50.0
     - 84
     - 7 of 12
     - PASS
     - 1.3
   * - D2K
     - 20.0
     - 111
     - 10 of 12
     - PASS
     - 1.6
   * - D2K
     - 20.4
     - 110
     - 11 of 12
     - PASS
     - 1.5
   * - D2K
     - 50.0
     - 87
     - 6 of 12
     - PASS
     - 1.5

On release 1.7's RTL every run fails, in exactly the rounds that the table counts as landing a
copy during rst_n: 12, 12 and 7 of 12 rounds for the grade at 20.0, 20.4 and 50.0 ns
(70, 70 and 35 misses), and 10, 11 and 6 for D2K (60, 65 and 27 misses). There FRAMES_READ,
WEIGHTn and MARKERn read 0 and STATUS reads 0x00000001 while rst_n is low. Runs of 48 rounds
(``+phases=16``) at hclk periods of 5, 7, 13.3, 20, 20.4, 26, 50 and 100 ns also passed on both
products, and the testbench built with Verilator gives the same rounds and results as the
table.

What the check does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Netlists. The probes of frame_tick, of the inputs of ``u_ahb`` and of ``rst_smp_n`` need the
  RTL's hierarchy.
* FRAMES_DROPPED and BLOCKS_DROPPED, which are not read.
* A copy in flight that is dropped. A register block that keeps the copy before it instead
  passes, because that is also a whole copy taken before the reset.
* rst_n longer than its minimum, hresetn during the rounds, and rst_n at a time other than a
  frame decision. The reset and ahb runs of the top-level testbench apply those, but of the
  status they check only STATUS bit 0 during rst_n.
* Every register in every round. The ten registers are read in turn, one an hclk cycle, so a
  round at 20 ns makes 9 or 10 reads during rst_n and covers 7 to 10 of the registers, and a
  round at 50 ns covers 6 to 8.
* The time by which the copy after rst_n must be read. The specification says only that it
  follows as soon as rst_n ends, and the bound of 8 clk_smp cycles and 4 hclk cycles after a1
  is the testbench's own.

Testbench of the long-delay derivative D2K
------------------------------------------

``tb/oronsay_mrc_d2k_tb.sv`` (module ``oronsay_mrc_d2k_tb``) checks ``oronsay_mrc`` built with the
define ``MRC_D2K``, at its ports only. It is a copy of the locked testbench, and its port checks,
figures, weight latency measurement, timed writes, weight hold ways and watchdog are those
described above. It differs where the derivative calls for it, and in two checks that
surviving mutants of the D2K draws called for (Surviving mutants of D2K):

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Difference
     - What the D2K testbench does
     - Called for by
   * - cases
     - Loads ``tests/cases/d2k_NAME`` for case NAME, and ``d2k_NAME_one_lag`` with
       ``+corr_lags=1``. The cases are made with the rules of D2K (reference model document,
       section Products).
     - specification, Long-delay derivative (D2K)
   * - ID
     - Expects 0x4D524332.
     - interface specification, Derivative D2K
   * - DELAY0 to DELAY3
     - Reads back bits 11:0 in the ahb run.
     - interface specification, Derivative D2K
   * - MARKER0 to MARKER3
     - Compares each with the case's ``markers.hex`` (bits 11:0, the index modulo 4,096) where
       the counters are read, at the end of every case.
     - interface specification, Derivative D2K; specification, Index and ring
   * - timed writes
     - Takes a timed write's register from bits 31:20 of its params.hex word (0 for CTRL), so
       that d2k_delay_change writes DELAY3 during the run, timed as a CTRL write.
     - specification, Drops when the read offset falls (a changed D_k)
   * - lock run
     - Each channel locking first at a spread of 2,048, coarse delays 256 off, a late joiner at
       the full spread, channels 2,049 and 2,500 behind in both lock orders, coarse delays of
       4,095, a coarse delay lowered by 1,056, and coarse delays that push markers past the
       third slot.
     - specification, Pairing and frame slots; Channels beyond the spread
   * - fade run
     - The latest channel fading out at spreads of 1,044, 1,046, 1,100 and 2,048, and fading
       and locking again at 2,048; every channel turned off, and a late flag set, between a
       drop and the held-back decision after it.
     - specification, Drops when the read offset falls
   * - markers run
     - A spread of 1,025, a read from rd_pos 3,583 across the index wrap, three full frame
       slots with a weight for each frame, and the peak rule at its smallest correlations and
       against C two positions before.
     - specification, Index and ring; Pairing and frame slots; Correlator (mutants 7, 27 and 94
       of the partition's draw)
   * - reset_smp run
     - After the grade's pulses on d2k_short, runs d2k_reset_slots with rst_n at the model
       cycles of its ``resets.hex`` (three slots full, and between the two drops of a fall),
       the case starting again after each and compared in full.
     - specification, Pairing and frame slots; Drops when the read offset falls
   * - scan_mid_frame test
     - Enters scan_mode in the middle of d2k_scan_mid_frame, runs tester cycles of shift and
       capture, and then pulls rst_n with every RW register written while it is low. The case
       starts again at the reset and is compared in full.
     - interface specification, Where requests meet (functional traffic after scan_mode
       returns to 0); specification, Test clocking
   * - weight load
     - Fails any block whose load edge is not 184 to 186 clk_smp edges after the marker of its
       latest channel, besides the bound of 64 clk_qtr cycles.
     - specification, Weight latency; Drops when the read offset falls (the weight latency
       holds for every frame read); mutant 19 of the top's draw

Nothing else differs, because the wider mk_pos, rd_pos and controller fields, the 512x32 banks
and the read lag are not seen at the ports. They are checked through every word, counter and
register read.

A marker event must reach the lock state machine once. A correlator that reports an event again
on the cycles after it is not seen while later local peaks of the correlation replace the event,
so d2k_workload, d2k_lock_first0 to d2k_lock_first3 and d2k_spread1025 end their input with the
end pattern (Test cases, the end pattern), after which the event stays the last one. Once its channel
misses the next marker, the repeated event moves it from search to verify, where it stays, and
the lock state read at the end of the case differs from the model's search. ``make
d2k-bench-case-repeated-event`` runs the workload on a copy of the correlator whose two-lag
select_valid is stuck at 1 and whose select_loaded assertion is left out, as the sign-off mutant
draw reads it, and passes only if the run fails on channel 0's lock state. An event repeated
for one cycle only would change nothing at the ports and is not seen.

Scan entered mid-frame
~~~~~~~~~~~~~~~~~~~~~~

The scan_mid_frame test runs d2k_scan_mid_frame, whose channels are those of d2k_slots_full
(0, 0, 1,024 and 2,048 symbols), up to the model cycle in its ``resets.hex``. That cycle lies 60
cycles before a decision, with all three frame slots holding entries and a block being read.
At the next falling edge of clk_smp the free clocks stop low and the testbench drives 400
tester cycles of 40 ns, as Test clocking in the specification gives them. Shift cycles pulse
clk_smp and hclk together with scan_en high. Each run of 8 to 60 of them ends in a capture
cycle with scan_en low that pulses either clk_smp or hclk. scan_in, fe0_data to fe3_data and
dec_ready take random values 10 ns after every rising edge, and the bus stays idle. In every
half cycle dec_clk must equal clk_smp, because scan_mode switches the clk_half branch to
clk_smp. scan_mode then returns to 0, the free clocks start again, and 1 to 8 clk_smp cycles
later rst_n falls. While it is low the testbench writes every RW register with the case's
values and reads STATUS bit 0 as 1. rst_n is released its minimum length after the last write,
and from then on the run is checked as after any reset: the dec_clk phases and the first rise 4
clk_smp edges after the release, every word against the model's run of the case, the counters,
the lock states, MARKER0 to MARKER3 and the weight load of every block.

The design's assertions describe the functional clocks, so the testbench turns them off
(``$assertoff``) from the scan entry until rst_n has been low for 10 clk_smp cycles. The port
monitor is off for the same span.

In RTL the chains do not exist. There scan_mode runs clk_half and clk_qtr at the rate of
clk_smp, ties the sample logic's reset to the pin and scan_en opens every clock gate, so the
gated banks load whatever their inputs hold and the banks take the random input. On the
netlists the chains shift the random scan_in through every register, the hclk registers
included. The top's design file runs the test after reset_smp in one run (``+test=reset_smp,
scan_mid_frame +seed=11``), because the sign-off command takes at most twelve runs and that
file has twelve. A run may name several tests, separated by commas, which then follow each
other. The partition's design file runs it on its own with ``+seed=18``.

``make d2k-bench-case-scan-no-reset`` runs the test with ``+scan_reset=0`` (``tests/cases/
scan_no_reset/plusargs``), which takes the same steps with rst_n left high. It passes only if
the run in RTL fails on the words after scan.

The test does not cover:

* rst_n at exactly its minimum length after scan. rst_n is held while the nine registers are
  written, about 80 clk_smp cycles.
* hresetn after scan. The interface specification asks only for rst_n, and the test writes
  every RW register instead. On the netlists the RW registers hold shifted data until then.
* more than one scan entry point per run, or an entry between the two drops of a fall.
* the data that leaves scan_out, and the function of a capture cycle. The scan shift
  simulation covers the chains.
* random data in every register in the sign-off command's gate simulation. There the top's
  netlist runs with the partition's RTL, whose scan_out is 0, so the top's chain segments
  shift in zeros behind the data they held. The partition's gate simulation shifts random data
  through the partitions only. Both netlists together were run by hand (Results).

A decision that the spacing holds back drops its frame (specification, Drops when the read
offset falls). ``make d2k-bench-case-no-held-drop`` runs the fade run on a copy of the
alignment controller whose decide_held is tied to 0, so that a held-back decision is read or
dropped by the grade's rows, and passes only if the assertions read_on_time and read_spacing fail
and d2k_fade_2048 ends with words that differ from the model's. Both assertions fail in
d2k_fade_1100, the first case of the run with a held-back decision. Its frame is read 58 symbols
late (read_on_time), and the next read starts 500 clk_smp cycles after it, where read_spacing
asks for 528. In d2k_fade_2048 neither assertion fails. There the decision after the held-back
one comes 26 clk_smp cycles later, before the late frame's rd_start would rise, and reloads the
read timer. The late frame is committed and counted as read but no read of it starts, and the
next read starts on time, 560 cycles after the one before. Only the words and counters see it:
the extra commit moves the smoothed weights, so 545 of the case's 2,560 words differ, and
FRAMES_READ and FRAMES_DROPPED are each one off. At a spread of 2,048 the drop is therefore
covered by the fade run's words, not by the two assertions. The copy does not show the late
read cut short 54 symbols later that the design review works out for the grade's rules in D2K-1.

Workload of sign-off's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power of D2K comes from the workload run over its whole length, as the grade's does,
and the bound of 55.9 mW holds on at least the grade's work. d2k_workload takes the channel
statistics of the grade's workload (amplitudes 40, 30, 50 and 20, noise 10, 9, 12 and 7,
scintillation 0.2 over 700, 900, 600 and 800 symbols) at delays of 0, 450, 1,030 and 1,500
symbols, so that the spread fills the ring beyond the grade's 1,024 symbols. Its input runs for
fifteen frames, the fewest for which the duties below reach the grade's. With ten frames, as in
release 1.6, the larger spread filled for longer against a shorter stream, and the weighted words
were valid on 64.7% of the clk_half cycles.

A window over part of the run was not taken, because the grade's figure includes its own
acquisition and drain, and a D2K window that left them out would set a steady state against a
whole run. The case keeps both and lengthens the stream.

``make PRODUCT=d2k workload-duty`` measures both products from their dumps (the grade's run is
simulated from ``design.json``) and fails where D2K does less work. ``make PRODUCT=d2k
workload-duty-case`` holds the grade's run to D2K's duties and must fail.

.. list-table::
   :header-rows: 1

   * - Over the whole workload run
     - Grade (workload)
     - D2K (d2k_workload)
   * - length
     - 52.66 us, 3,949 clk_half cycles
     - 75.60 us, 5,669 clk_half cycles
   * - weighted words valid (cw_valid, each partition)
     - 71.3% of clk_half cycles
     - 72.3%
   * - delay-buffer reads (B_MEN), least-read bank
     - 35.7% of clk_smp cycles
     - 36.1%
   * - input samples other than zero
     - 60.8% of clk_smp cycles
     - 72.9%
   * - LLRs delivered
     - 11,264
     - 16,384

The input runs on a larger share of the cycles in D2K, because the grade's output reaches its
duty with an input that stops earlier. D2K's workload therefore gives its correlators more work
than the grade's, and its power is not flattered by the comparison.

Runs and cases
~~~~~~~~~~~~~~

The twelve runs are those of the locked testbench, with these cases:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Cases (each d2k_NAME)
   * - workload
     - workload
   * - stalls
     - stalls
   * - lock, then false_lock_first
     - lock_first0 to lock_first3, delay_error, late_join_2048, beyond_2049, beyond_2500_last,
       beyond_2500_first, delay_max, delay_change, far_delay, far_on_decision, then false_lock_first
   * - fade
     - fade_latest, dark_start, relock, fade_1100, fade_2048, relock_2048, stop_on_late,
       fade_1044, fade_1046, held_stop, held_late
   * - markers
     - false_markers, amplitudes, parity, threshold, decision_edge, spread1025, wrap, slots_full,
       single_samples, peak_two_back
   * - reset_smp
     - short, reset_slots, and then scan_mid_frame in the scan_mid_frame test
   * - reset_copy, reset_ahb, reset_both
     - short
   * - ahb
     -
   * - weight_hold, then hold_edge
     - hold_commits, hold_channel_off, then hold_edge
   * - weight_hold_reset
     - hold_reset, hold_from_reset

The design file runs false_lock_first after the lock run and hold_edge after the weight_hold
run, each as a second test of the same run, so that it keeps twelve runs. hold_edge's writes land
one edge late in that run, as in the grade's.

With ``+corr_lags=1`` the lock and fade runs leave out delay_change, stop_on_late, fade_1044,
fade_1046, held_stop and held_late, whose timed writes or exact falls rest on the markers found
with two lags.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make d2k-bench-sim``
     - every run of the D2K design file in the four-state simulator
   * - ``make d2k-bench-one-lag``
     - workload, lock and fade at one lag in the four-state simulator, on a copy of
       ``rtl/mrc_chan.sv`` with CORR_LAGS 1 and the probe, as ``make bench-one-lag``
   * - ``make d2k-bench-verilator``
     - every run in Verilator, built as the sign-off command builds the bench, with each run's
       time
   * - ``make d2k-bench-case-repeated-event``
     - expected to fail: the workload with a correlator that repeats its events
   * - ``make d2k-bench-case-no-held-drop``
     - expected to fail: the fade run with a controller that reads or drops a held-back decision
       by the grade's rows
   * - ``make d2k-bench-case-scan-no-reset``
     - expected to fail: the scan_mid_frame test with the rst_n after scan left out

The targets read the D2K top's design file ``designs/oronsay_mrc_d2k.json``, which names the
D2K sources, the define and these twelve runs.

Results
~~~~~~~

Measured on commit 196b261, whose RTL is that of a9baf03, by ``make d2k-bench-verilator`` (a
build of about nine minutes, then the runs) and ``make d2k-bench-sim``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Verilator (s)
     - Four-state simulator (s)
   * - workload
     - BENCH PASS
     - 0.3
     - 1.4
   * - stalls
     - BENCH PASS
     - 0.3
     - 1.2
   * - lock
     - BENCH PASS
     - 4.1
     - 12.6
   * - fade
     - BENCH PASS
     - 1.5
     - 5.9
   * - markers
     - BENCH PASS
     - 1.2
     - 3.8
   * - reset_smp
     - BENCH PASS
     - 0.6
     - 2.5
   * - reset_copy
     - BENCH PASS
     - 0.6
     - 2.7
   * - reset_ahb
     - BENCH PASS
     - 0.2
     - 0.9
   * - reset_both
     - BENCH PASS
     - 0.5
     - 1.9
   * - ahb
     - BENCH PASS
     - 0.1
     - 0.3
   * - weight_hold
     - BENCH PASS
     - 0.5
     - 1.3
   * - weight_hold_reset
     - BENCH PASS
     - 0.5
     - 1.8
   * - all twelve
     -
     - 10.4
     - 36.3

The workload run prints ``FIGURE llr_per_kcycle 4000`` and ``FIGURE weight_latency_qtr 47``.
The sign-off command's design and bench checks (``--only design,bench``) on a configuration that
named the draft design file passed, 16 of 16 bench items, with bench_llr_per_kcycle 4,000,
bench_weight_latency_qtr 47 and 10.8 s of RTL simulation. ``make d2k-bench-one-lag`` passed
workload, lock and fade at one lag (1.3, 8.0 and 2.3 s), and ``make
d2k-bench-case-repeated-event`` failed its run as it must, on the lock state of every channel in
d2k_workload. The D2K testbench on the grade's RTL fails on MARKER0 to MARKER3 in the workload
run (bit 11 lost) and on ID and DELAYn in the ahb run.

On commit d6220c8, with the weight load check and the two cases of the peak rule, ``make
d2k-bench-sim`` passed all twelve runs and ``make d2k-bench-one-lag`` its three. Every block of
those runs loaded its weights 185 or 186 clk_smp edges after its marker (102 and 529 blocks).
``make d2k-bench-case-repeated-event`` and ``make d2k-bench-case-no-held-drop`` failed their runs
as they must.

On commit 9bd0bc8, with the scan_mid_frame test, ``make d2k-bench-sim`` and ``make
d2k-bench-verilator`` passed all twelve runs, the run of reset_smp and scan_mid_frame in 1.1 s
in Verilator, and ``make d2k-bench-one-lag`` passed its three. The test alone (``+seed=18``)
and the combined run passed in Verilator from three random starts and from all ones. ``make
d2k-bench-case-scan-no-reset`` failed its run as it must, from word 0 of d2k_scan_mid_frame on
(2,532 of the case's 2,560 words differ, and 85 more words arrive). The final netlists of a rebuild of run D4's layouts, whose GDS
digests equal D4's, were run outside the sign-off command:

.. list-table::
   :header-rows: 1

   * - Netlists
     - Simulator
     - Runs
     - Result
   * - top's final netlist, partitions in RTL, as the sign-off gate simulation builds it
     - Verilator
     - scan_mid_frame (1.9 s) and reset_smp with scan_mid_frame (6.5 s), each from three
       random starts and from all ones
     - BENCH PASS in all eight
   * - partition's final netlist in all four places, top in RTL, as the sign-off gate
       simulation builds it
     - Verilator
     - scan_mid_frame (1.8 s) and reset_smp with scan_mid_frame (6.0 s), each from three
       random starts and from all ones
     - BENCH PASS in all eight
   * - top's and partition's final netlists together, cell models without timing
     - four-state simulator
     - all twelve runs and scan_mid_frame alone
     - BENCH PASS in all thirteen. In scan_mid_frame alone scan_out changed in 375 of the 400
       tester cycles
   * - the same
     - four-state simulator
     - scan_mid_frame with ``+scan_reset=0``
     - BENCH FAIL, with every word equal to the model's

Without rst_n the netlists happened to deliver the model's words, because alignment and weights
are relative to the markers that arrive after scan. The run failed on the first dec_clk rise,
one clk_smp edge after the case started again instead of four, on MARKER0 to MARKER3 (174
symbols off) and on a weight load of 188 clk_smp edges after the marker in every block.

Surviving mutants of D2K
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check on ``signoff/oronsay_mrc_d2k.toml`` and ``signoff/mrc_chan_d2k.toml``
(``signoff run --only lock,design,bench,coverage,mutants``) draws 30 mutants over all modules and
20 in control logic at each level, from the RTL with the define MRC_D2K. The partition's draw is
tested through the D2K testbench with every partition mutated.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules
     - Control
     - Lines
     - Branches
   * - oronsay_mrc_d2k
     - 9413ffe
     - 28 of 30
     - 18 of 20
     - 99.64% (1,106 of 1,110)
     - 99.08% (430 of 434)
   * - oronsay_mrc_d2k
     - d6220c8
     - 29 of 30
     - 18 of 20
     - 99.64% (1,106 of 1,110)
     - 99.08% (430 of 434)
   * - oronsay_mrc_d2k
     - c82e681
     - 29 of 30
     - 18 of 20
     - 99.64% (1,114 of 1,118)
     - 99.54% (437 of 439)
   * - mrc_chan_d2k
     - 9413ffe
     - 27 of 30
     - 17 of 20
     - 100% (245 of 245)
     - 100% (76 of 76)
   * - mrc_chan_d2k
     - d6220c8
     - 29 of 30
     - 18 of 20
     - 100% (245 of 245)
     - 100% (76 of 76)

Both draws are the same on 9413ffe and d6220c8, whose RTL is the same. On c82e681, which puts
five banks of D2K's top behind clock gates, the top's draw proves the gates' enable mutants
equivalent and draws again. It catches 29 of 30 and 18 of 20 with the same survivors, the lost
reset of select_valid numbered 105 there (design review, Idle clocking of D2K's top, P17-11).
The targets are 26 of 30 and 14 of 20. On 9413ffe the top's draw left mutants 2, 19, 99 and 106, and the partition's 7, 17,
27, 91, 94 and 106. Four of them were caught by better tests:

* Top 19, g_chan[1].aged_age[3] inverted, moves every marker of channel 1 by 8 symbols, and
  where channel 1 is the latest its weights load 181 or 182 clk_smp edges after its marker. The
  grade's bench lets this pass, because the load stays within four edges of the model's and
  the latency within one clk_qtr cycle. The D2K bench now fails any load outside 184 to 186
  edges, and the lock run catches it in d2k_lock_first0.
* Partition 7 (corr_now[0] bit 4 lost in odd_ge_next_even) and 27 (corr_prev[1] bit 0 lost in
  even_ge_odd) move an event only where two neighbouring correlations lie within 16 or 1 of
  each other. In d2k_single_samples a sample of 16 at an even position and a sample of 1 at an
  odd one give exactly such neighbours, so both mutants lose the event that the channel locks
  on, and the markers run fails on the words.
* Partition 94 (back2_ge_odd stuck at 0) makes an event of an odd position whose correlation
  is no larger than the one two positions before. In d2k_peak_two_back that position passes
  the threshold while the position two before fails it, so the mutant locks every channel 13
  symbols early.

The six survivors of commit d6220c8, three at each level, cannot be seen at the ports:

.. list-table::
   :header-rows: 1
   :widths: 24 14 40 22

   * - Mutant
     - Module
     - Why no port test sees it
     - What was tried
   * - Top 2: stats_seen[2] stuck at 0
     - mrc_weight_engine
     - As the grade's mutant 2. ws_valid is high on exactly one clk_qtr edge per event in D2K
       too, so stats_seen[2] is 0 on every edge that sees ws_valid[2], and the mutant starts
       every division on the RTL's edge.
     - None beyond the grade's monitor; the rule that sets ws_valid is the grade's.
   * - Top 99: blocks_dropped[15] stuck at 0
     - mrc_output_buffer
     - As the grade's mutant 99. Bit 15 needs 32,768 dropped blocks, at least 17.3 million
       clk_smp cycles.
     - The stalls run checks the exact count of three dropped blocks.
   * - Top 106: select_valid never reset (channel 3), and partition 91: peak_valid never
       reset, and partition 17: start_smp of the delay buffer never reset
     - chan_correlator, chan_delay_buffer
     - rst_n lasts at least 16 clk_smp cycles with clk_smp running. The first edge
       loads each register from logic that the reset holds at 0 (select_load, select_valid,
       rd_start), so after the reset each mutant acts as the RTL.
     - None; a reset shorter than its specified minimum is no valid input.
   * - Partition 106: the constant of ``corr_prev[0] > 0`` inverted
     - chan_correlator
     - The constant is one signed bit, so the mutant reads ``corr_prev[0] > -1`` and takes an
       even position with C = 0 as a local peak. Its threshold test, 0 > T E, fails for every
       THRESH and energy, so peak_valid never rises for it, and the marker statistics load
       their fields only with peak_valid.
     - d2k_single_samples (THRESH 4, C = 1 at even positions) catches ``> 1`` in a copy of the
       RTL, but the draw holds ``> -1``.

The uncovered lines and branches at the top are the snapshot's choice of a late offset above
the channel's own offset in the pending frame (mrc_align_ctrl.sv 728 and 729), which needs a
channel stored in the pending frame and marked late with a larger offset, as after a coarse
delay raised by a frame, the else of the divider's busy, whose clock the gate runs only while it
divides or starts (mrc_weight_engine.sv 185), a commit of a channel in lock with neither an
accepted marker nor a smoothing state (mrc_weight_engine.sv 283 to 286), and scan mode in the
reset synchronizer (mrc_reset_sync.sv 85), which the scan shift simulation runs.
