Reference model
===============

The reference model in ``model/`` computes, from the four channels' samples and the
decoder's ready pattern, exactly what Oronsay-MRC delivers at the decoder port: every LLR
word with its block start, in port order, and the counters and lock states that the
registers show at the end of a run. It is plain Python 3 with numpy. The channel generator
beside it makes the sample streams, and ``model/make_cases.py`` turns both into the test
cases of the top-level testbench.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - What it computes
   * - ``correlate``, ``peak_events``
     - C and E for every window end, the candidate rule 8 C^2 > T E with C > 0, the peak
       rule, and the tested phase when CORR_LAGS is 1. Each event carries its position, C,
       E and the cycle in which the alignment controller acts on it.
   * - ``AlignController``
     - The lock state machine of each channel, the frame timeline, the pairing centre, pairing
       of accepted and predicted markers with frames (including markers of a frame already
       decided, which move the read offset at the next decision), the decisions, the frames
       read, dropped and skipped, and the read position and start cycle of every block.
   * - ``WeightEngine``, ``raw_weight``
     - The raw weight min(4,095, floor(C 2^15 / S)), the staging register of each channel and
       frame slot, and the smoothing filter, advanced once per frame that is read, in frame
       order. A commit that weight hold drops leaves the filter, the weights and the staging
       valid bits as they are.
   * - ``block_words``
     - The weighted sum of the four channels lane by lane and the quantizer, giving the 256
       words of a block with the block start in bit 24.
   * - ``output_buffer``
     - The 512-word ring with provisional block writes, the decoder port and the count of
       dropped blocks, one step per clk_half cycle.

Time base
---------

Cycle i of the model is the clk_smp cycle that follows edge e(i+1), on which the pin
registers take stim line i (symbols 2i and 2i+1). The top's symbol count is then 2i+1, and
the frame timeline is that count plus the offset set when the timeline is established. A
clk_half cycle starts on every even cycle, so clk_half cycle j starts at cycle 2j. Misses,
marker events and decisions are processed in cycle order, and in that order within one
cycle.
The datapath has no state that depends on time beyond the read position, so a block is
computed from the samples once its frame has been decided.

The latencies below are kept as named constants in ``model/mrc_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Constant
     - Value
     - Meaning
   * - LAT_MK
     - 5
     - clk_smp cycles from the edge that registers the pair holding sample n+2 to the rise
       of mk_valid for an event at n (correlator unit section)
   * - LAT_ALIGN_IN
     - 2
     - clk_smp cycles from mk_valid to the lock state machine's change
   * - READ_DELAY
     - 32
     - clk_smp cycles from a decision to the earliest rise of rd_start, which then waits
       for a clk_half edge. wt_load rises 8 cycles before rd_start.
   * - LAT_RD
     - 4
     - clk_half cycles from the edge that takes rd_start to cw_valid (datapath unit section)
   * - LAT_CMB
     - 2
     - clk_half cycles from cw_valid to the combiner's first word
   * - LAT_OUT
     - 8
     - clk_half cycles from the combiner's first word to dec_valid, with the buffer empty and
       dec_ready high
   * - COMMIT_AFTER
     - 11
     - The commit of a frame decided in cycle d is taken on the first clk_qtr edge e(n) with
       n mod 4 = 1 and n >= d + 11. It lies 12 or 14 clk_smp cycles before the edge on which
       wt_load rises.
   * - HOLD_BEFORE_COMMIT
     - 2
     - The commit on e(n) reads the weight hold bit that cfg_smp held at e(n - 2), because
       the copy for the divided clocks loads only on the edge after a clk_half edge. CTRL
       written for model cycle c is in cfg_smp from e(c), so the commit is dropped when
       ``Config.ctrl_at(n - 2)`` has weight hold set.

The weight latency of a frame is counted from the edge that takes the last marker symbol of
its latest channel at the pins to the edge that samples wt_load, and is rounded up to whole
clk_qtr cycles.

Products
--------

``Config(product=...)`` selects the rules of the product that a case is made for. The default,
``g150``, is the 150 MHz grade. ``d2k`` is the long-delay derivative D2K (specification,
Long-delay derivative (D2K)), and the model follows that section alone for it. The rules that
differ are kept in ``PRODUCTS`` in ``model/mrc_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule
     - g150
     - d2k
   * - symbol index, MARKERn
     - modulo 2,048
     - modulo 4,096
   * - frames stored, staging slots
     - p and p + 1, slot f mod 2
     - p to p + 2, slot f mod 3
   * - frames whose markers set the late flag
     - p - 1
     - p - 1 and p - 2
   * - pairing window of a marker that sets the pairing centre
     - p - 1 to p + 2 (x from -1,584 to 2,639 of p's origin)
     - p - 2 to p + 3 (x from -2,640 to 3,695)

Both products space their decisions and drop the frame of a held-back decision
(``Product.holds_back``). No decision is taken within DECIDE_SPACING = 5 cycles of the last. A
decision is held back when the timeline had already reached the threshold in the cycle before
its own. It then stops the timeline when no channel is in lock, and otherwise drops its frame,
counts it and clears its slot, and keeps R_run and the late flags. Because the spacing blocks the
five cycles after a decision, and a drop changes the threshold at once, the first decision with
a lowered threshold comes six cycles after the drop, as in the RTL. A fall of the read offset by
1,045 symbols puts that decision on the threshold's parity, so no case has such a fall. Reads
since the timeline was established must start at least 528 cycles apart
(``Product.read_spacing``), and the model raises an error otherwise. Positions, coarse delays
and offsets are kept as unbounded integers, so the wider fields need no rule of their own, and
channels beyond the spread follow from the pairing classes.

Pairing centre
--------------

The frame of a marker is counted from the pairing centre c: f = floor((x - c + 528) / 1056) with
x = T_m - D_k, and its offset stays r_k = T_m - 1056 f. Establishing the timeline sets c to 0 and
makes the establishing channel the centre channel. The centre is open while the timeline runs and
the centre channel is out of lock, or has been out of lock at any cycle since it took the centre.
An accepted marker sets the centre again when the centre was open in its match cycle, with the
lock states before that cycle's misses, and is still open when it is paired, and when x lies in
the product's pairing window. It is then classed on x itself, sets c to x - 1056 f, and its
channel becomes the centre channel. Of several such markers in one cycle the lowest channel sets
the centre, and every other marker paired in that cycle uses the centre held before it. When the
timeline goes idle, c returns to 0 and the centre closes. ``Result.recentres`` lists each change
as (channel, cycle, c).

The model pairs a marker in the cycle of its state change, where the RTL pairs it three cycles
later, so it tests both conditions in that one cycle. The latency sweep below moves the match
against the decisions and would reject a case whose outcome rests on those three cycles.

Case construction
-----------------

``model/make_cases.py`` holds one function per case with its seed, channel settings and
register values, and a list of decoder stalls placed relative to the block arrivals. Every
case ends with zero input: the channels miss their next markers, the timeline stops and the
output buffer drains, and the stimulus is cut 64 cycles after the later of the last word at
the port and the decision that stops the timeline. Nothing happens after that however long
the testbench keeps the clocks running with zero input, and every channel ends in search.

A few cycle rules decide an outcome only at an edge. A marker that reaches the alignment
controller in the same cycle as the decision of its frame is either paired with it or
moves the read offset one frame later, and a decoder stall that ends on the cycle a block
arrives either keeps or drops that block. The cases avoid these edges by construction:
``make_cases.py`` runs every case again with the marker latency from 3 to 20 clk_smp
cycles, LAT_RD from 2 to 6, LAT_CMB from 1 to 3, LAT_OUT from 3 to 12 and the ring's
capacity from 508 to 516 words, and stops if any output word, counter, frame outcome or
lock state changes.
In D2K every fall of the read offset moves the decisions that follow, so a channel can leave
lock on the cycle of a decision. The cases made for D2K are therefore also run with each miss
taken after the decision of its cycle. The grade's cases made again for D2K keep the grade's
sweep, because the grade's testbench shows how the RTL orders their misses and decisions.

A case may also write CTRL, and a case of D2K also DELAYn, while it runs
(``Config.ctrl_writes`` and ``Config.delay_writes``). Such a write is given as the model cycle in which
the lock state machines first act on the new value, and the testbench can place it only
within one cycle of that (testbench document, section Timed register writes). The model
therefore also runs the case with every such write one cycle earlier and one cycle later,
and stops if the result changes.

The weights after every commit must also stay the same for a write one cycle either way. A
write that changes weight hold can reach the weight engine a few cycles away from its model
cycle, because it may travel in the second of two copies. The model therefore also runs the
case with each such write 12 cycles earlier and 12 cycles later, and stops if the words or the
weights after any commit change. The cases place their CTRL writes 200 cycles after a decision,
far from every commit, with two exceptions. held_stop and d2k_held_stop turn every channel off
three cycles after a drop and before the held-back decision that follows it. hold_edge and
d2k_hold_edge place weight hold next to a commit on purpose (``hold_slack = 0``), so they are
held to the one-cycle rule alone. The writes are given by the frame read after whose decision they come, and
``make_cases.py`` finds that decision in a run without the writes.

Case files
----------

Each case folder holds five text files of hexadecimal values, one value a line, weights.hex
where the case sets weight hold, markers.hex in the cases of D2K, and resets.hex where the case
gives times for rst_n.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Contents
   * - stim.hex
     - One line per clk_smp cycle, 16 digits {fe3_data, fe2_data, fe1_data, fe0_data}. Line i
       is taken on edge e(i+1), so it holds symbols 2i (bits 7:0 of each channel) and 2i+1.
   * - ready.hex
     - One digit per clk_half cycle, dec_ready during the clk_half cycle that starts at the
       j-th clk_half rising edge after e1 (j from 0). dec_ready is high after the last line.
   * - expect.hex
     - One line per word in port order, 7 digits {dec_sob, dec_llr[23:0]}.
   * - params.hex
     - 32-bit words at the indices below.
   * - frames.hex
     - One line per frame read, in frame order, 16 digits: bit 60 set when the marker of the
       frame's latest channel in lock was accepted (clear when predicted), bits 57:56 that
       channel, bits 55:32 the symbol index of its marker's last symbol and bits 31:0 the
       model's edge e(i) that samples wt_load (load cycle plus 2). The testbench uses it to
       measure the weight latency.
   * - weights.hex
     - One line per frame read, in frame order, 20 digits: bits 79:32 the four weights after
       the frame's commit (channel k in bits 12k+43:12k+32) and bits 31:0 the load edge as in
       frames.hex. A commit that is dropped repeats the weights before it.
   * - markers.hex
     - D2K cases only. Four lines of 3 digits, MARKER0 to MARKER3 at the end of the run: the
       symbol index, modulo 4,096, of each channel's last accepted marker, or 0.
   * - resets.hex
     - Only where the case gives them. One line per rst_n pulse of the reset_smp run, 8 digits:
       the model cycle at which rst_n falls. The case starts again after each pulse, and its
       files describe the run from the last one. In d2k_scan_mid_frame the one line is the
       model cycle at which the scan_mid_frame run enters scan, and rst_n follows after scan.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Index
     - Value
   * - 0, 1
     - stim.hex lines, expected words
   * - 2 to 6
     - CTRL, THRESH, FLYWHEEL, SMOOTH and QSHIFT
   * - 7 to 10
     - DELAY0 to DELAY3
   * - 11 to 13
     - FRAMES_READ, FRAMES_DROPPED and BLOCKS_DROPPED at the end of the run
   * - 14
     - the model's longest weight latency in clk_qtr cycles, or 0 if no frame is read
   * - 15
     - the CORR_LAGS the case was made for
   * - 16 to 19
     - the lock state of channels 0 to 3 at the end of the run
   * - 20, 21
     - the first timed write during the run, or 0 and 0: bits 19:0 of word 20 the model cycle
       and bits 31:20 the register's offset (0 for CTRL, 0x020 to 0x02C for DELAY0 to DELAY3,
       only in D2K cases), word 21 the value
   * - 22 to 31
     - the same for the second to sixth, where the case has them, in cycle order

The configuration is written over AHB while rst_n is low, so the copy into the sample
clocks at the end of rst_n carries it. The status copy into hclk can lag the sample clocks
by up to one frame (528 clk_smp cycles), so the counters are read after that time.

Running
-------

``python3 model/make_cases.py`` writes every case and prints its length, blocks and
counters. Names given on the command line select cases, ``--quick`` skips the latency
check and ``--verbose`` lists each frame's outcome, channels, read offset and weights.
``python3 model/make_cases.py --check`` compares the committed files with the model and
fails on any difference. Both commands cover the cases of both products at both lag counts.
``--corr-lags 1`` or ``--corr-lags 2`` limits them to one lag count and ``--product g150`` or
``--product d2k`` to one product. ``--out DIR`` writes the cases somewhere other than
``tests/cases``, and ``--jobs N`` makes N cases side by side (4 by default).

The cases for a correlator with one lag are named ``NAME_one_lag``. They are the cases
workload, lock_first0 to lock_first3, far_delay, far_on_decision, fade_latest, dark_start and
relock, made with CORR_LAGS = 1 and with channels 0 and 2 one symbol later, so that their
markers end on even symbols and are found only after the tested phase has changed. With the
two-lag delays every marker of workload and lock_first0 ends on an odd symbol, and the one-lag
case would deliver the same words.
The cases of D2K are named ``d2k_NAME``. Some are the grade's cases made again with the rules
of D2K (stalls, fade_latest, dark_start, relock, stop_on_late, false_markers, amplitudes,
parity, threshold, decision_edge, short, false_lock_first, hold_edge and the four weight hold
cases), and their words, counters, frame outcomes and weights equal the grade's. The others are made for D2K, and
those with one-lag variants follow the grade's rule for them.

``python3 -m pytest tests/test_model.py`` checks the correlator's ratio, the threshold at two
amplitudes, the weak markers of the threshold case, the divider's saturation, the filter, the
ring, the committed case files, and that a wrong expected word is caught. For the pairing centre
it checks the lowest channel of a cycle setting it while the others of that cycle use the old
one, a marker of the next cycle pairing on the new one, no change while the centre channel holds
lock or outside the pairing window, the centre cleared when the timeline goes idle, and
false_lock_first reading one transmitted frame of every channel once channel 0 is back, where
the model without the centre mixes two. For the grade's held-back decisions it checks the fall of
1,142 symbols in false_lock_latest, the held-back decision of held_stop stopping the timeline
uncounted once every channel is off, reads a block apart in every case of the grade, and that the
grade without the rule reads too soon. For weight hold it checks the commit edge 12 or 14
cycles before wt_load, the bit read two edges before it, and the commits that hold_edge drops
and takes for a write one cycle either way, which sampling the bit on the commit edge itself
would change.
``tests/test_model_d2k.py`` checks the rules of D2K: the pairing classes and late frames of each
product, the later of two late markers, the three staging slots, a decision on time taking a
late offset, a held-back decision dropping its frame with R_run and the late flags kept or
stopping the timeline with no channel in lock, the grade's cases giving the grade's result
under D2K's rules, one frame dropped for a fall of 1,044 symbols and two for 1,046, 1,100 and
2,048, three for 2,500, reads at least a block apart since each establishing with the latency
bound in every case of D2K, each channel locking first at 2,048, the joins and relock through
p - 2, channels 2,049 and 2,500 behind in both lock orders, coarse delays of 4,095, a coarse
delay lowered by 1,056, the held-back decision after every channel is turned off and with a
late flag set before it, three slots full, the times of the reset case, reads across the index
wrap, and the end pattern. It also makes the rules wrong in turn (only p - 1 late, two slots, no
held-back rule, index modulo 2,048) and requires a committed case to change, or for the
held-back rule the read spacing check to fail. It checks D2K's pairing window, the centre that
d2k_false_lock_first sets and a held-back decision in both products, and requires
d2k_false_lock_first and d2k_hold_edge to change when the model leaves out the pairing centre or
reads weight hold on the commit edge itself.

Limits of the model
-------------------

The model places decisions, read starts and marker arrivals within a cycle or two of the
RTL, which is enough because the cases keep away from the edges above. It holds decisions back
to the cycle in both products, and d2k_fade_1044, d2k_fade_1046, d2k_held_stop, d2k_held_late,
false_lock_latest and held_stop rest on that. The commit edge and the weight hold bit it reads
are exact, and hold_edge rests on that. d2k_held_late
also rests on the marker latency within one cycle of LAT_MK + LAT_ALIGN_IN, because its late
marker must be paired between a drop and the held-back decision six cycles later. Its weight latency
can differ from a measurement at the ports by one clk_qtr cycle. The output buffer counts
every word accepted and not yet transferred against the 512-word limit, but it does not
model the buffer's write and read cycles, so it is exact only away from a full ring. The
phase rule for CORR_LAGS of 1 follows the correlator unit section. The cases are made for CORR_LAGS of 2
except those named ``NAME_one_lag``.

A held weight of a channel that is not in the read set would weight what that partition
reads at rd_pos 0, which the model does not compute. The model raises an error for such a
frame, so a case can turn a channel off only while the weights follow. The model also takes a
miss before the decision of the same cycle, and the latency sweep does not move misses. A
channel that leads the latest by 800 symbols misses on the decision cycle, where the RTL still
counts it in lock, so no case has that spread.
