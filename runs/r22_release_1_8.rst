R22: release 1.8, four faults of the RTL mended in both products
=================================================================

A reading of release 1.7 at its ports and registers found four faults of the RTL and one reason
of the sign-off configuration that did not hold. Two of the faults lose or corrupt data. This
record gives each fault with its mend and the test that shows it, what the new layouts of both
products brought up on the way, and the ``make signoff`` run R22 from a clean checkout of
commit fba91d4, which signs off both products with the mends. Every layout of both products
is new, the grade's included, whose GDS are no longer release 1.5's.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause
     - Mend
   * - A false lock of the first channel to lock leaves the channels aligned on different
       frames (both products)
     - The first accepted marker of a channel in lock set the frame origin, and nothing moved it
       when that lock proved false. The rounding margin of 528 symbols holds only if that marker
       was real, so channels 1 and 2 at x of -470 and -548 fell on either side of the rounding
       point.
     - A pairing centre, 0 when the timeline is established. Once the channel that set it has
       been out of lock, the next accepted marker of a channel in lock sets it to its own x
       folded into -528 to 527. The timeline, the frame numbers and R_run do not move, so no
       read is cut short (alignment controller, Pairing).
   * - The end of a false lock cuts blocks at the decoder port (grade)
     - The grade had no rule for a decision that the spacing holds back, and timed its read from
       the late decision. A channel locked on a false position carries an offset outside the
       spread, and its loss of lock lowered R_run by 1,142 symbols.
     - The grade takes D2K's rule: a held-back decision drops its frame and keeps R_run and the
       late flags, so every frame read is decided on time.
   * - Status reads during rst_n return the reset state (both products)
     - st_start was 1 on every clk_smp edge while rst_copy_n was low, so st_hold took the
       sample side's reset state while the hclk side could still take the copy in flight.
     - No status copy starts while rst_copy_n is low or on the first edge after it (st_run).
       a_st_hold_stable covers the reset, and the crossing reason of st_hold says what the RTL
       does.
   * - Values launched on clk_smp edges reach clk_qtr and clk_half registers one divided cycle
       early in every zero-delay simulation (both products)
     - ws_valid and wc_valid rose on clk_qtr edges, and cfg_smp, which loads on any edge, fed
       SMOOTH and weight hold to the weight engine and QSHIFT to the combiner. A divided clock
       comes from a clk_smp register, so in simulation its registers took the value launched on
       their own edge, where the chip's hold check makes them take the old one.
     - The valids fall due on the clk_qtr edge as before and rise two edges later, so the edge
       in their middle takes them, in simulation and chip alike. The three fields come from
       ``cfg_div``, which loads from cfg_smp only on the edges between clk_half edges.

The first form of the last mend raised the valids on the first edge with qtr_phase 3, which for
two of the four phases of a decision lay two edges before the old rise. The commit was then taken
16 cycles before wt_load, on the edge of release 1.7's simulation. The reference model's helper
reported it (commit 33732dd puts the rise two edges after the due edge).

Tests
-----

Each test below fails on release 1.7's RTL (commit 7294cc0) and passes on the mended RTL, in the
four-state simulator at 6.667 ns. The grade's new runs are in ``make bench-extra``, because
``design.json`` holds the twelve runs that the sign-off command takes at most and the locked
testbench runs one case a run. D2K's new cases join runs of its design file. The status check is a
testbench of its own (``checks/status_reset_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Run
     - Release 1.7's RTL
     - Mended RTL
   * - false_lock_first (grade, seed 19)
     - BENCH FAIL. From word 512 on, 1,536 of the 2,560 words differ, 512 of them beyond the
       2,048 expected, because channel 2 stays paired one frame off. It also holds a held-back
       decision (a fall of 1,186 symbols).
     - BENCH PASS
   * - false_lock_latest (grade, seed 20)
     - BENCH FAIL. read_on_time and read_spacing fail at the late read, and from word 1,024 on
       936 of 2,544 words differ, 240 of them beyond the 2,304 expected.
     - BENCH PASS
   * - hold_edge (grade, seed 21)
     - BENCH FAIL. 1,024 of the 1,792 words differ from word 256 on, because both commits read
       the hold bit before the write.
     - BENCH PASS
   * - D2K lock, then d2k_false_lock_first
     - BENCH FAIL in d2k_false_lock_first alone, with the grade's words
     - BENCH PASS
   * - D2K weight_hold, then d2k_hold_edge
     - BENCH FAIL in d2k_hold_edge alone, with the grade's words
     - BENCH PASS
   * - ``make status-reset``, hclk 20, 20.4 and 50 ns
     - FAIL in every setting: grade 70, 70 and 35 misses, D2K 60, 65 and 27. First lines:
       ``FRAMES_READ read 00000000 during rst_n, not from a copy taken before it`` (grade),
       ``STATUS read 00000001 during rst_n`` (D2K)
     - PASS in all six

hold_edge's writes reach cfg_smp three edges before the clk_qtr edge that takes the commit. The
testbench places a write within one edge of its target, and the case gives the same result for
each of the three. In the standard run both writes land one edge late. The case was also run at
hclk periods from 19.6 to 23.1 ns outside the repository, where each write landed on each of the
three edges, and every run passed. Every existing case is unchanged, and every existing run of
both testbenches passes on the mended RTL. The pairing centre moves in 18 existing cases, by 0 to
85 symbols, far from the rounding point.

A later case, held_stop (seed 22), turns every channel off between the drop that ends a false
lock of the latest channel and the held-back decision after it, which must stop the timeline
without counting its frame. It was made for a mutant of the sign-off draw (below).

Found on the way
----------------

D2K's first new top failed sign-off's LVS at the partition's edge: "a wire touches its inner
TopMetal1 at (950.33, 380.54)". The router had laid scan_mode on TopMetal1 from y = 24.78 to
1,165.08 um at x = 950.12 um, across u_chan1, over a VDD strap of the partition that its abstract
did not show. The abstract's writer gives that strap (x = 502.97 to 505.17 um beside the bank
column) as no pin, and ``flow/abstract.tcl`` dropped TopMetal1 from the obstructions. Release 1.7's
top simply did not route there. Every strap that is no pin is now an obstruction of its own, and
``make abstract-straps`` compares each TopMetal1 shape of the partition's GDS with the abstract
(50 of 50 in D2K, 33 of 33 in the grade, whose straps are all pins). Its failing case removes the
obstruction and must report the strap.

Sign-off's gate simulation of D2K's synthesized top then failed every run from its third random
start, on phase_matches_clock in chan_delay_buffer at 23 ns, before the testbench's first reset.
The top's synchronisers had come up with rst_n seen low for two edges, which pulsed the
partitions' reset without clearing the dividers, and the pulse armed the partition's checks. The
partition's clk_half checks now arm in the first reset of 8 clk_smp edges or more, which implies
a reset request of four edges, the length that clears the dividers. The netlists did not change.

The mended RTL adds about 1% to each top's cells, and the top floorplan sized its strip from the
synthesized area, so both tops grew by two rows (7.56 um). The strip now keeps release 1.6's rows,
83 in the grade and 77 in D2K, at a utilization of 0.552 and 0.551, and both outlines are release
1.6's. In the grade's strip the spare plan of 48 groups then left u_align/rd_pos[11] 95.6 um
from a free spare flop, over the stage's 95 um. With 50 groups the farthest register lies 89.6
um from one.

One more hold end came up on the grade's new top: sign-off read +0.099 ns at the fast corner from
u_outbuf/sram_enable[0] into u_bank0's A_MEN, where the last hold round had read +0.100 ns and
left it. The round now works to 0.11 ns, and adds 17 delay cells in the grade and one in D2K. With
the strip of release 1.6's rows, the reset tree through the grade's strip then reached
u_chan1/rst_n 3.491 ns after the clock, over the partition's budget of 3.45 ns, so the grade's top
now takes the partitions' reset over climbs, as D2K's does (1.572 ns).

Layouts
-------

.. image:: img/r22_oronsay_mrc_d2k.png

.. image:: img/r22_oronsay_mrc_g150.png

Both partitions are those of release 1.7, their netlists and GDS unchanged. The tops, from
sign-off's reports of R22 against R19's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade R19
     - Grade R22
     - D2K R19
     - D2K R22
   * - Synthesized cells of the top
     - 14,932
     - 15,829
     - 16,305
     - 17,542
   * - Cell area of the top (um2)
     - 386,418
     - 401,198
     - 419,631
     - 438,999
   * - Wire length of the top (um)
     - 1,395,930
     - 1,496,750
     - 1,643,940
     - 1,721,210
   * - Setup, slow (ns)
     - +0.742
     - +0.624
     - +0.759
     - +0.580
   * - Hold, fast (ns)
     - +0.102
     - +0.108
     - +0.104
     - +0.106
   * - Workload power of the block (mW)
     - 52.471
     - 52.491
     - 58.314
     - 58.422
   * - Die (um2)
     - 3,359,739
     - 3,359,739
     - 4,281,403
     - 4,281,403

The worst setup path of D2K's top runs from a channel's lock state through the open centre and
the centred x into the class compare and a slot register (u_align/state[1] to slot_pos[0][0],
27 cells). It meets the clock, with less margin than release 1.7's top.

R22
---

R22 is one ``make signoff`` from a clean checkout of commit fba91d4, the two products side by
side. The grade's 58 steps and D2K's 55 all passed. Its four GDS are byte for byte those of the
working builds on which ``signoff run --record`` wrote the figures.

.. code-block:: text

   signoff-mrc_chan      SIGNOFF PASS mrc_chan_g150: 30 passed
   signoff-oronsay_mrc   SIGNOFF PASS oronsay_mrc_g150: 31 passed
   signoff-mrc_chan      SIGNOFF PASS mrc_chan_d2k: 30 passed
   signoff-oronsay_mrc   SIGNOFF PASS oronsay_mrc_d2k: 31 passed
   grade  mutants 26 of 30, 18 of 20 (top); coverage 99.31% and 98.70% (top)
   d2k    mutants 29 of 30, 18 of 20 (top); coverage 99.66% and 99.57% (top)
   grade  port-budgets: PASS  6 budgets cover the top's paths (least margin 0.053 ns, cw_data)
   d2k    port-budgets: PASS  6 budgets cover the top's paths (least margin 0.479 ns, read control)
   grade  correlation: PASS  4 tables, 1042 ends, 985 within 0.050 ns, 57 explained
   d2k    correlation: PASS  4 tables, 1042 ends, 988 within 0.050 ns, 54 explained
   grade  spare-report: oronsay_mrc: 50 groups, 700 spare cells, 3.49% spares, farthest register 92.0 um
   d2k    spare-report: oronsay_mrc: 56 groups, 784 spare cells, 3.57% spares, farthest register 88.4 um
   grade  antenna strict: worst ratio 198.21 against 200 (Ant.b_Metal4)
   d2k    antenna strict: worst ratio 198.74 against 200 (Ant.b_Metal3)
   d2k    workload-duty: pass  weighted words valid: d2k 72.3%, grade 71.3%
   d2k    abstract-straps: 50 TopMetal1 shapes drawn in mrc_chan, 50 TopMetal1 rectangles in the abstract

The grade's mutant draw catches 26 of 30 and 18 of 20 at the top, against 28 of 30 and 18 of 20
on release 1.7's RTL. Its survivors are the four known ones (testbench document, Surviving
mutants) and two of the held-back logic, 5 (``!snap_held`` stuck at 1 in frame_drop) and 21
(``|in_lock`` stuck at 1 in snap_idle), which no run of ``design.json`` reaches because none has
a held-back decision. Made by hand in copies of the RTL, 5 fails false_lock_first (from word 512)
and 21 fails held_stop (FRAMES_DROPPED read 4, expected 3), both runs of ``make bench-extra``.

On layouts byte for byte R22's, in the working checkout, ``signoff run --release`` gave SIGNOFF
PASS at all four levels, lock included:

.. code-block:: text

   SIGNOFF PASS mrc_chan_g150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS oronsay_mrc_g150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mrc_chan_d2k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS oronsay_mrc_d2k: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` in R22's checkout handed off both products and read every view back (13
read-back lines each, largest port difference 0.023 ns), and the shifted-budget case failed its
read-back in both, as it must.

Not run or not checked
----------------------

- The grade's bench-extra runs on the synthesized and final netlists, and in the mutant draw.
- The status read testbench on netlists, and at hclk periods other than 20, 20.4 and 50 ns.
- A false lock that lasts in every frame: the centre then stays where the false channel set it.
- ``make grade-digest``, which passes only at commit 7294cc0.

