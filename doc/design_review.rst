Design review
=============

The plan was reviewed against the requirements by readers who had no part in it, and who
worked concrete cases through it step by step. A second reading of the plan, made later,
added the cases R2-1 to R2-5. Each finding below gives the failing case, its severity, the
fix now in the specification and the test or run that covers it. Names in lower case are
runs of the top-level testbench (Top-level testbench, section Runs). Layout runs are entries
of the runs table. The review of the clock gates and the tall outline follows the first table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Channel 0 at delay 0 and channel 1 at 100. A fade lets channel 1 lock first, so channel
       0's next marker (1,056) falls in the window opened at 100, and every block mixes frame k
       of one channel with frame k+1 of the other.
     - serious
     - Each marker is paired with the frame whose origin lies nearest its position minus the
       channel's coarse delay. The timeline does not depend on the order of locking (R2-3
       replaced the reference channel of the first fix).
     - run lock: cases lock_first0 to lock_first3, the largest spread with each channel
       locking first
   * - DR-2
     - Channel 0 at 0 and channel 3 at 1,000. Reads start at 1,384, but channel 0's next
       marker ends at 1,056 and its next weight is ready near 1,300, before frame n loads.
     - serious
     - Two frame slots in the alignment controller, statistics taken into the slot of their
       frame, weights staged per slot and moved together at that frame's load, the filter
       advancing in frame order.
     - run markers: case two_slots (spread 1,000, the early channel's amplitude changing
       between consecutive frames), compared with the model
   * - DR-3
     - Channel 0 at 0 and channel 1 at 600. When channel 1 leaves lock the next read would
       start 600 symbols earlier, cutting the block in progress and moving the weight load
       into a payload.
     - serious
     - Reads advance exactly 264 clk_half cycles per frame while the read offset is
       unchanged. The offset changes only at a frame decision, and that frame is dropped whole
       and counted.
     - run fade: case fade_latest (the latest channel fading out and back in), and case relock
   * - DR-4
     - clk_half exists only inside the block and the dividers may restart on either clk_smp
       edge, so the decoder cannot tell which edges carry data.
     - serious
     - clk_half forwarded as dec_clk, a generated clock on its output port. The decoder port
       is timed against it at the pin, and dec_clk stops during rst_n.
     - sign-off timing of the decoder port against dec_clk at both corners in the top's whole
       sign-off run
   * - DR-5
     - (a) An access to a sample-clock register during rst_n waits for a stopped clock and
       hangs the bus. (b) A transfer in the first cycle after hresetn is lost behind an
       internal synchronizer. (c) hresetn in mid-transfer lets the other side take reset data.
     - serious
     - No access waits for the sample clocks, hresetn is used directly, and both copies move
       whole or not at all, with either reset clearing both sides.
     - runs ahb, reset_smp, reset_ahb and reset_copy: accesses during rst_n, each reset alone in mid-access, an access
       in the first cycle after each reset ends
   * - DR-6
     - The single-port SRAM's supply pins are upright Metal4 bars. A grid of TopMetal2,
       TopMetal1 and Metal1 leaves both output-buffer SRAMs unpowered.
     - serious
     - Metal5 straps across every SRAM at both levels, VDDARRAY! joined to VDD.
     - the power grid stage of both levels, and sign-off macros, grid and ir at both levels
   * - DR-7
     - With one block per bank, a decoder stall of 17 cycles drops a block.
     - serious
     - One 512-word ring over both banks, written and read in pairs on alternate cycles.
     - run stalls: stalls of 17 cycles, one block, two blocks and longer than two
   * - DR-8
     - The peak is decided when only 9 to 11 marker samples remain in the window, and a serial
       pass over 32 samples misses the budget.
     - serious
     - A running window energy in the correlator, with C and E of the peak carried by the
       event.
     - every test compares the LLRs, which depend on the weights from these statistics, with
       the model
   * - DR-9
     - A one-cycle clk_smp pulse launched on an edge shared with clk_half is gone before the
       next clk_half edge, losing about half of all read starts.
     - serious
     - Every clk_smp to clk_half event is held for a whole clk_half cycle.
     - RTL assertions on every such event in every run, and case parity in run markers (delays of both
       parities)
   * - DR-10
     - At 16,000 cells the 1.6:1 width is under the 742.83 um that the SRAM and its gap need,
       and at CORR_LAGS = 1 the two targets cannot both hold.
     - serious at CORR_LAGS = 1
     - Superseded by the tall outline: the banks stand upright, so 54% and 1.6:1 hold
       together at any cell count (Floorplan, Partition outline).
     - the floorplan check in CI (make check-mrc_chan), which fails outside 1.5:1 to 1.7:1 or off
       54%, and its case of the old 743 x 775 um outline
   * - DR-11
     - With one lag the tested phase alternates each frame, so the verifying marker falls in
       the untested phase and the channel never locks.
     - minor
     - After a detection the tested phase stays on it.
     - runs workload, lock and fade at CORR_LAGS = 1 with cases made at one lag
       (make bench-one-lag, in CI), and the failing case of a one-lag case on the two-lag build
   * - DR-12
     - Pin buffer, divider and bypass mux give about 0.76 ns, above the clock generator's
       share.
     - minor
     - 0.8 ns for the clock generator, 4.4 ns in all (4.6 ns with OCV) against 5.1 ns.
     - the insertion and skew report (make clock-report-oronsay_mrc) at slow and fast
   * - DR-13
     - The tie cells and the clock tree add cells that the first synthesis does not show.
     - minor
     - CORR_LAGS is chosen on the placed count with an allowance for the tree.
     - cell counts at synthesis and at placement in the runs table
   * - R2-1
     - A threshold on C against E depends on the amplitude: a setting that finds markers at
       amplitude 80 passes a quarter of all payload positions at amplitude 8.
     - serious
     - Candidate when C > 0 and 8 C^2 > T E, a ratio between 0 and 1 that does not depend on
       the amplitude. The model uses the same rule.
     - run markers: cases amplitudes (8 and 80 with one setting), threshold (ratios just above, at and below the threshold) and false_markers
   * - R2-2
     - rst_n falls 0.2 ns after dec_clk rises. The divider clears at once, dec_clk's high phase
       becomes a runt pulse, and dec_valid clears at an arbitrary time against dec_clk.
     - serious
     - rst_n is synchronized into clk_smp in both directions. The dividers stop only while
       their outputs are low, and the sample logic, decoder port included, is reset after the
       clocks have stopped.
     - run reset_smp: rst_n asserted at every clk_smp phase of a clk_qtr cycle, with the bench
       measuring every dec_clk phase and checking dec_valid against dec_clk
   * - R2-3
     - The reference channel is dark after reset, so no frame is ever read although three
       channels are locked. Naming another reference mixes frames when the first returns.
     - serious
     - A coarse delay per channel from a common origin. Any channel in lock establishes the
       timeline, and each marker is paired with the frame nearest its expected delay.
     - run fade: case dark_start
   * - R2-4
     - A block is dropped if it does not fit whole at its first word, so a stall of about 272
       cycles loses a block although the ring would never overflow.
     - serious
     - Provisional writes. Only a word that finds the ring full drops its block, and the write
       pointer returns to the block's first word.
     - run stalls
   * - R2-5
     - hresetn falls just before the clk_smp edge that takes a configuration copy, so the
       sample clocks take a mix of old and reset bits, and no copy follows the reset.
     - serious
     - A copy after hresetn ends too. Each copy is sent from a holding register without reset
       that changes only while the handshake is idle, and each side's clear is synchronized.
     - runs reset_ahb and reset_copy: hresetn alone in mid-traffic and in each cycle of a copy

Clock gates and tall outline
----------------------------

The clock gates and the tall partition outline changed the plan, so the changed plan was read
again, against the requirements only, by a reader who had no part in either change. The
reader worked the cases below from the plan and the kit's Liberty and LEF figures. CG marks
the clock gates and FP the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - The list of gated banks was missing. sg13g2_slgcp_1 has one size, so a 32-bit bank
       hung straight on it sees 0.69 ns of clock slew at the slow corner.
     - minor
     - The table of gated banks in the specification (Clock gates). A gate with more than
       about 16 registers drives them through a buffered subtree.
     - sign-off electrical and clocks at both levels; the clock report's gated sinks
   * - CG-2
     - The plan called a gate both a balanced branch and a plain sink of the upper tree. As a
       plain sink, a 12-bit bank arrives 0.39 ns late (over the partition's 0.3 ns share), and
       hold from a free register into a 32-bit gated bank misses by 0.07 ns at the fast corner.
     - serious
     - The tree balances through each gate, and the reports count gated registers, not gate
       pins.
     - make clock-report-mrc_chan and clock-report-oronsay_mrc (skew with gated sinks); sign-off
       slack, hold at fast in both modes
   * - CG-3
     - The weight path was still described with an enable mux, and the new check of wt_load
       at the gate had no budget.
     - minor
     - The weight path is a register, the wire and the gated weight register, with wt_load
       checked at the gate's GATE pin. Its budget leaves 5.80 ns for the wire at slow.
     - sign-off slack (gating checks) at the top; flat timing across the levels
   * - CG-4
     - scan_en was held constant in both modes, so its paths to the scan muxes and to the
       gates' test enables were never timed, nor the capture cycle.
     - minor
     - In shift only scan_mode is held. scan_en has half the 40 ns period as its budget, and
       shift and capture are both timed at the test clock.
     - sign-off slack in shift at both levels
   * - FP-1
     - The memories section still gave every SRAM horizontal Metal5 straps. On an upright bank
       they lie along the Metal4 bars, and most of the 40 VSS! and 40 VDD! bars stay open.
     - serious
     - Upright TopMetal1 straps over the partition's banks, Metal5 straps over the top's banks
       in R0.
     - sign-off grid, macros and ir at the partition
   * - FP-2
     - The bank channel's 186 rows end at both halos. With the core straps kept off the banks,
       both VSS straps of a 75.6 um pitch fall over the banks and every VSS rail in the channel
       floats.
     - serious
     - The channel gets its own VDD and VSS TopMetal1 straps.
     - sign-off grid at the partition; the flow's supply check
   * - FP-3
     - A pitch under 47 um does not put a VDD strap wholly over the 47.045 um VDD! section:
       with a 46.5 um pitch one strap overlaps it by 1.27 um and the next runs off the bank.
     - minor
     - Straps placed by offset in each orientation, one VDD strap centred over the VDD! section.
     - sign-off grid and ir at the partition
   * - FP-4
     - In R270, bank 1's bits run in the reverse order to bank 0's. A_DIN[0] lies at 12.01 um
       in one bank and 690.82 um in the other, and a shared bit spans up to 679 um.
     - minor
     - Bank 1 in R90 mirrored (MXR90), so each pin faces the same pin of bank 0.
     - make check-mrc_chan (bank orientations)
   * - FP-5
     - The platform's track file lays Metal2 at 0.42 um, so a pin mirrored across a 607.68 um
       die would land 0.36 um off a track.
     - minor
     - No change needed. Both levels' floorplans make their own tracks, with every vertical
       layer at 0.48 um, and the die width and the partitions' pitch are whole multiples of it.
     - make top-floorplan (pins of the mirrored partitions on the top's tracks)
   * - FP-6
     - The outline was derived from the netlist before the gates, on a rounding edge, and the
       logic area of 347,000 um2 did not reproduce (335,362 um2 and 36,547 um2 of channel rows).
     - minor
     - The outline is computed from the gated netlist at each floorplan, and the figures are
       corrected.
     - make check-mrc_chan (aspect and utilization bounds)
   * - FP-7
     - The partition's tree reaches about 1,000 um from its pin, not 560 um, and the climb is
       about 575 um, not 520 um.
     - minor
     - Figures corrected. About 1.5 ns in the partition against 1.8 ns, and 3.1 ns in all with
       OCV against 5.1 ns.
     - make clock-report-oronsay_mrc at slow and fast
   * - FP-8
     - The 0.30 ns pin slew quoted for the climb is that of a wire on the lower metals, and
       nothing made the climb use TopMetal1.
     - minor
     - The climbs are routed on TopMetal1, about 0.07 ns of slew at the pins.
     - make clock-report-oronsay_mrc (slew at the partitions' clock pins)
   * - FP-9
     - With a 3.0 ns input delay and 4.6 ns of insertion, the front-end inputs would miss hold
       at the slow corner by 1.2 ns.
     - minor
     - No change needed. The port budgets count from the mean clock arrival at the port
       registers, as the chip's tree balances the block, so the insertion does not enter the
       input hold check.
     - sign-off slack and clocks (port registers near the mean arrival)

Found sound in the same reading: the pin sides in R90 and R270, the bars' extent and the via
stacks through Metal5, the banks' IR drop, the outline and die areas against their goals
(588,040 um2 and about 3,406,000 um2), the top strip at 54%, the gate's behaviour in shift,
capture and reset, the wt_load and weight data budgets, and one sg13g2_buf_16 per climb. The
top's die is within 16 um per side of its area goal, so the top has no room for a power ring.


Test clocking
-------------

Release 1.1 changed how the tester clocks the block in scan (the specification's Test clocking),
so that plan, its shift constraints and the chain script were read again, against the
requirements only, by a reader who had no part in the change. The reader worked the cases
below through the plan, the Liberty of the latch and gate cells and the routed layout of the
top on release 1.0's partition (run R11b) before its shift repair, with the two clock pins
aligned as the constraints then defined them. TC marks the test clocking.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TC-1
     - The plan said that clk_smp and hclk are not aligned at the pins but gave no bound,
       and scan_en was timed against clk_smp alone. With hclk 0.15 ns later than clk_smp,
       scan_en falling at its minimum input delay reaches the bus registers' SCE pins before
       their last shift edge, so chains 0 and 1 load D instead of their last scan bit.
     - serious
     - The test clocking must hold the two pins within 0.5 ns, stated in the specification
       and the integration notes, and the shift constraints add that skew as uncertainty to
       every path between the two clocks. hclk is no longer delayed to the sample clocks,
       which gives its scan enables about 0.5 ns more hold room at the fast corner.
     - sign-off slack, shift mode at both corners; make test-hold-oronsay_mrc
   * - TC-2
     - The lockup latches' tolerance of half a period assumed a clock high for half the
       cycle, which the plan did not state. With a 5 ns tester pulse it would be 5 ns.
     - minor
     - The tester waveform is stated: 40 ns, each clock high for the first half, inputs
       within half a period after the edge. The shift constraints use that waveform.
     - sign-off sdc and slack, shift mode
   * - TC-3
     - The latch tolerance was worded the wrong way round: the register after a latch may be
       late by the high time plus the latch's delay, and early by the high time less the
       latch's delay, its setup and the uncertainty.
     - minor
     - Wording corrected.
     - sign-off slack, shift mode (latch links)
   * - TC-4
     - The plan said the dividers stop in scan, while their registers shift and capture; the
       dividers' 2 ns lead on the tree holds at the slow corner only (0.9 ns at fast); and a
       chain with the dividers changes branch more than twice.
     - minor
     - Wording corrected: the muxes deselect the dividers, the lead is given at both corners,
       and the two-change rule is stated for a segment.
     - make scan-sim-oronsay_mrc (chains and lengths)
   * - TC-5
     - The hclk tree was still delayed by six cells to the strip's arrival, for a reason (one
       tester clock) that the new plan no longer holds.
     - minor
     - The hclk branch is left out of the balance (see TC-1).
     - make clock-report-oronsay_mrc

Found sound in the same reading, with the pins aligned: a chain from a partition's scan output
into the top's first register, with clk_half reaching the partitions ahead of clk_smp; capture
across the hclk synchronizers and handshakes, whose hold the constraints drop at D pins only
while the scan enables, the latch links and the hresetn removal keep theirs; the lockup
latches at both corners, the divider latch clocked at the pin included; shift through the
clock gates with scan_en at SCE; and the bypass legs, whose mux outputs stay within 0.07 ns of
the clk_smp branch in both modes at both corners.

Spare cells and the divided clock's window
------------------------------------------

Release 1.2 adds spare cells at both levels, a metal-only ECO stage and the window between
clk_smp and clk_half in the partition's constraints (the specification's Divided clock at the
partition pins, Spare cells and Metal-only changes). That plan was read against the requirements
only, before the layout work, by a reader who had no part in it, with the kit's Liberty and
technology LEF and the figures of run R12a. SC marks these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC-1
     - A spare flop in mrc_align_ctrl joined as a free-running state bit to "the nearest clk_smp
       leaf". 78% of the top's registers are behind clock gates, so that leaf is most likely a
       gated one, and the bit then advances only when that gate opens. Timing and skew pass.
     - serious
     - A free-running bit joins a leaf with no gate above it, a gated bit a leaf of its gate's
       subtree. The connection list names the gate above each joined clock net, and the ECO
       stage refuses a mismatch.
     - make eco-gate-case-oronsay_mrc (a free spare flop joined to a leaf below a gate, with no
       gate named, is refused); an ECO trial that joins a clock is not run
   * - SC-2
     - A change to the correlator or a new configuration bit used in a channel. The only ECO
       stage reads the top, where the partition is a macro, and the partition's ports are fixed.
     - serious
     - The plan states that a partition change uses the same stage on the routed partition and
       makes its views and GDS again, and that a change needing a new signal across the
       partition's edge can not be made in metal alone. No spare ports are added, because the
       function and RTL stay as released.
     - not run: only the top's stage is tried (run R12-ECO)
   * - SC-3
     - With 11 groups in the partition and 26 at the top, a 100 um reach can not hold where
       registers fill the logic: about 20 and 39 groups are needed, and the reach would be
       about 150 and 125 um.
     - minor
     - The counts follow from the placed registers: a group goes wherever a register is still
       over 95 um from every group, and groups held back from the plan go to the registers left
       farthest once the spares are legal. 20 groups in the partition and 46 at the top reach
       every register within 87.3 and 96.0 um. The metric is the straight distance between
       places.
     - make spare-report at both levels (run R12)
   * - SC-4
     - A spare flop joined to a gate's GCLK that drives 12 registers moves all 12 by 0.05 to
       0.07 ns at the slow corner. On a gate with a buffered subtree, GCLK is the subtree's
       root, 0.27 ns ahead of its bank. The ECO reroutes the whole leaf, so every sink on it
       moves.
     - minor
     - A gated bit joins a leaf of the gate's subtree, GCLK only where the gate drives its bank
       directly. The plan states that the whole leaf moves, and the change's sign-off and clock
       reports cover it.
     - the change's sign-off run and make clock-report-oronsay_mrc on the changed layout
   * - SC-5
     - A register bit behind the configuration copy needs three flops, a read-back term and a
       logic 1 for a bit without reset. A group has two flops and no tie-high. An 11-bit
       compare takes all 11 of a partition's groups.
     - minor
     - The plan states that such a bit takes two groups beside mrc_ahb_regs, that a spare
       inverter with its input tied low gives the 1, and that a compare takes one bit a group.
     - plan only
   * - SC-6
     - A used spare flop left off the chains breaks full scan. Its Q is unknown in capture, and
       at a gate's GATE pin a whole bank captures X.
     - minor
     - A used flop is linked into a chain of its clock branch (SCD, SCE, the next SCD), and the
       chain is one bit longer. The scan shift simulation runs on the changed netlist.
     - make scan-sim-oronsay_mrc on a changed netlist; not run, since the trial uses no flop
   * - SC-7
     - A hold miss across a bank at the fast corner. One delay cell gives about 0.25 ns at fast
       and costs 0.6 to 0.75 ns of setup at slow, and a group has one.
     - minor
     - The plan states that one delay cell fixes one bit and a bank-wide miss can not be fixed
       from spares. The connection list cuts a pin from its net to insert a cell.
     - ECO trial, run R12-ECO
   * - SC-8
     - The long nets that a change is likely to join (weights, read control, reset, scan_en)
       may have wiring on Metal5 or TopMetal1, which a change must keep. The stage would only
       find this at the frozen check.
     - minor
     - The plan lists what the upper layers hold. The ECO stage lists every touched net with
       wiring on Metal5 or above and stops before any change.
     - make eco-case-oronsay_mrc (the stage refuses such a net)
   * - SC-9
     - With clk_half 0.1 ns after clk_smp at the slow corner, the window check counted the
       common part's derates and failed at 0.311 ns against 0.30. Nothing bounded the trunk's
       delay, and the plan's own insertion budget would give a window of 0.395 ns.
     - minor
     - The check removes the common part's derates as the timer does, and also checks that the
       share plus w fits. The figure follows the widest w seen while the levels settled
       (0.168 ns, run R12f) and is now 0.32 ns, which holds while d_smp + d_half stays under
       3.4 ns at the slow corner.
     - make clock-window, failing case make clock-window-case
   * - SC-10
     - The window costs setup too: with clk_half 0.1 ns early at the slow corner, a clk_smp to
       clk_half path in the partition loses 0.236 ns that its own run never sees.
     - minor
     - The partition's setup uncertainty between the two clocks is the capturing clock's own
       plus 0.27 ns, in both modes.
     - partition sign-off slack and make flat-timing (run R12)
   * - SC-11
     - Free sites beside a spare reserve no routing track, because Metal2 to Metal4 pass over
       cells and empty sites alike.
     - minor
     - Wording corrected: the sites lower the number of cells and pins, and so of wires, near a
       group.
     - plan only
   * - SC-12
     - TopMetal1 at 12.8 mOhm/um against 515 mOhm/um on Metal2 to Metal5 is a fortieth, not
       under a hundredth.
     - minor
     - Wording corrected. The climb still adds about 1 ps.
     - plan only

Found sound in the same reading: the group's 14 cells and 25 tied inputs against the fanout
limit of 8; spares at reset, in shift and in capture, and their effect on the four-state check,
power and equivalence (none); a used spare flop's own hold and reset timing; a spare bit behind
the configuration copy under the existing handshake; antennas of a change held to Metal1 to
Metal4; the layers that a change may use; and the window's arithmetic, with one hold figure for
both corners safe for hold (0.089 ns over at the fast corner).

The weight hold change
----------------------

Release 1.3 adds CTRL bit 1 in metal alone (the specification's The weight hold change). The
changed specification and the connection list were read against the requirements and the base's
routed netlist, before the layout work, by a reader who had no part in them. The reader traced
every net that the list joins in the netlist and worked the cases below. WH marks them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WH-1
     - A CTRL write that sets the bit in the hclk cycle that starts a copy.
     - none
     - None needed. The holding flop samples the old bit on that edge, the write leaves a copy
       pending, and the second copy carries it, as for every other field.
     - run weight_hold_reset (the set written on the edge that starts a copy)
   * - WH-2
     - The copied bit changes on the clk_qtr edge of a commit, or a commit's valid spans two
       edges.
     - none
     - None needed. The commit register reads the bit as it stood before the edge, and
       commit_seen keeps a spanning valid to one commit, so a commit is taken or dropped whole.
     - run weight_hold (commits on either side of the set and the clear); equivalence of the
       changed layout with the changed RTL
   * - WH-3
     - rst_n low alone while the bit is set. The weights reset to 0 and the copy after the
       reset sets the bit again, so every later commit is dropped and the block delivers LLRs
       of 0 until software clears the bit. The row gave no reference edge for the copy.
     - medium
     - The interface specification now states this outcome, for a bit set before the first lock
       too, and gives the copy as 8 to 11 clk_smp edges after e0. The plan tells software to
       set the bit only while every enabled channel is locked.
     - run weight_hold_reset (cases hold_reset and hold_from_reset); hresetn alone with the bit
       set in the same run
   * - WH-4
     - Each spare flop tied before the change and joined after it, at reset and in shift.
     - none
     - None needed. Each flop resets as its RTL register does, the hold copy's RESET_B is a
       constant 1, no control output is unknown after reset, and each scan link joins two
       registers of one leaf, so no lockup latch is needed.
     - make release-scan-sim-oronsay_mrc (chain lengths 909, 909, 907, 909, 909, 908, 907,
       906), make release-xcheck-oronsay_mrc
   * - WH-5
     - A joined leaf moves its sinks. No leaf that the list joins is a gate's GCLK net, so no
       whole bank moves, only the 5 to 7 sinks of each leaf.
     - none
     - None needed. Every end that the change moves by more than 0.02 ns is listed with its
       cause.
     - make eco-moved-oronsay_mrc, change sign-off slack
   * - WH-6
     - A read of CTRL during and right after a write to CTRL.
     - none
     - None needed. Bit 1 is read, loaded and gated by the read phase exactly as bits 0 and 7:4.
     - run weight_hold (read-back), run ahb (mask 0xF3)
   * - WH-7
     - Mutants on the new terms: a load enable stuck at 1 shows only if another register is
       written between a CTRL write and its read-back, a read-back select stuck at 1 only on
       reads of other registers while the bit is set, and a commit term that ignores the bit
       only if the statistics change while it is set.
     - low
     - The bench's hold cases change the channels' amplitudes while the bit is set and compare
       WEIGHT0 to WEIGHT3 and every LLR with the model.
     - change sign-off mutants (28 of 30, 19 of 20; the draw held the commit term stuck at 0,
       caught by weight_hold_reset)
   * - WH-8
     - A mutant that removes the reset of the sample-side copy of the bit can not be caught:
       no commit can fall before the copy after rst_n reloads it.
     - low
     - None in the design. Such a mutant is equivalent at every port, and a survivor of that
       kind is listed with this reason if the draw takes it.
     - change sign-off mutants (not drawn in the run of this release)
   * - WH-9
     - While the bit is set a channel that leaves lock keeps its weight and its samples enter
       every LLR, and a channel that regains lock resumes from its held state. This suspends
       the plan's rules for channels out of lock and the weight latency bound.
     - medium
     - The specification's Weight engine section and the interface specification now state
       these exceptions, and that the latency bound applies again from the first commit after
       the bit clears.
     - run weight_hold (case hold_channel_off)
   * - WH-10
     - The first commit after the bit clears applies one filter step from the held state, not
       the staged weight itself (SMOOTH = 2, held 1,000 and staged 2,000 give 1,250).
     - low
     - Wording corrected in the interface specification.
     - run weight_hold (the first commit after the clear, against the model)
   * - WH-11
     - The list used both flops of spare_g03, which left ten status registers up to 113.9 um
       from a free spare flop.
     - low
     - The hold copy moved to spare_g02_flop1 with a delay cell ahead of it, and spare_g03_flop0
       stays free. The farthest register is 96.0 um from a free spare flop after the change.
     - make release-spare-report
   * - WH-12
     - Bank widths and register counts in the plan are release 1.2's (cfg_hold and cfg_smp 68
       bits, 354 hclk registers, 2,735 of 3,497 gated).
     - low
     - The plan gives the release 1.3 figures beside them (69 bits, 356, 2,737 of 3,500).
     - plan only
   * - WH-13
     - The list names the gates by their wrapper instances (u_ahb/u_gate_cfg_hold), while the
       cells are u_ahb/u_gate_cfg_hold.u_cell.
     - none
     - None needed. The stage's gate check takes a wrapper's name for the cell inside it.
     - ECO stage plan report (below the clock gate u_ahb/u_gate_cfg_hold.u_cell);
       make eco-gate-case-oronsay_mrc

Found sound in the same reading: the function of every joined net (the CTRL write, the CTRL
decode, bit 1 of the other registers, commit_start, the reset and scan enable branches), every
fanout within 8, no touched net on Metal5 or above, every new flop on a chain of its own clock
branch, and the reset values and commit rule of the list against the specification.

The 150 MHz grade
-----------------

Release 1.4 runs the same block at 150 MHz (the specification's The 150 MHz grade). The grade's
plan and constraints were read against the requirements before the first layout of both levels
(the first partition trial was routed meanwhile), by cases worked through them step by step. The
cases were timed with the grade's constraints on the routed partition and top of run R13, one
corner a session: the partition on sign-off's extraction, the top on its own extraction with the
partition's timing views. Clock tree figures come from R13's clock reports. G150 marks these
cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G150-1
     - Same-edge clk_smp to clk_half hold at the fast corner. In the partition,
       pack_word[11] into the A_DIN[11] pin of bank 1 holds by +0.106 ns with the 0.32 ns hold
       uncertainty, in func and in shift. At the top the worst D pins hold by +0.539 ns
       (clk_smp to clk_half), +0.173 ns (clk_smp to clk_qtr), +0.245 ns (clk_half to clk_smp) and
       +0.158 ns (clk_qtr to clk_smp). The two clocks reach each partition's pins 0.010 to 0.017
       ns apart, and the widest window is 0.083 ns (fast) and 0.182 ns (slow).
     - none
     - None needed. Hold does not depend on the period, and the grade keeps the trees.
     - signoff slack, hold/func/fast at both levels; make clock-window; make
       crossing-report-oronsay_mrc
   * - G150-2
     - The weight path to partition 3 at the slow corner. channel_weight[5] of channel 3 is
       clocked at 2.283 ns, its Q takes 0.821 ns into 0.112 pF, and two sg13g2_buf_1 repeaters
       (0.903 and 0.784 ns, up to 0.87 ns of slew) bring it to the pin at 4.816 ns, against
       7.650 ns required: +2.834 ns. wt_load holds by +3.059 ns (partition 0). Inside the
       partition the weight and wt_load keep +2.635 and +2.658 ns on their budgets. Hold at the
       fast corner is +0.285 ns (weights) and +0.636 ns (wt_load). The path passes, but the
       budget table takes 0.47 ns for the launch and 0.90 ns for the wire, where R13 measures
       0.82 and 1.71 ns.
     - minor
     - In the weight path's budget table (Clocks, modes and resets), the launch becomes 0.82 ns
       and the wire 1.71 ns, measured on release 1.3's routed top, which leaves 4.65 ns for the
       wire. The grade's Weight path section quotes 4.65 ns against 1.71 ns, with +2.83 ns of
       slack at partition 3's pin at 6.667 ns.
     - signoff slack, setup/func/slow and hold/func/fast at the top; make flat-timing
   * - G150-3
     - A gate enable on the deepest subtree. At the top, u_gate_st_hold (197 registers) clocks
       at 1.271 ns against its bank's mean of 2.268 ns, 1.00 ns ahead, and u_gate_decide (110)
       0.90 ns ahead. The plan allows about 0.6 ns. With 1.00 ns the enable keeps
       6.667 - 0.20 - 1.00 - 0.27 = 5.20 ns. Measured at 6.667 ns, st_req into u_gate_st_hold
       holds by +4.40 ns, the worst functional enable (u_gate_track of channel 1) by +3.00 ns,
       and the reset term into u_gate_decide by +2.01 ns. In the partition the worst gate is
       u_gate_fetch at +1.247 ns, from rst_n.
     - minor
     - In the grade's Clock trees and crossings section, "about 0.6 ns for the largest banks"
       becomes "up to 1.0 ns at the top, for the 197 registers behind u_gate_st_hold", the sum
       becomes 6.667 - 0.20 - 1.0 - 0.27 = 5.2 ns, and the partition's +1.3 ns at 7.5 ns is
       replaced by the slack at 6.667 ns on release 1.3's layouts, +1.25 ns in the partition and
       +2.01 ns at the top.
     - signoff slack, setup/func/slow at both levels (gating checks); make
       clock-report-oronsay_mrc (gate clock pins)
   * - G150-4
     - The decoder port at 6.667 ns each way. dec_valid leaves with +5.553 ns at the slow
       corner and dec_llr[14] holds by +0.112 ns at the fast corner. dec_ready reaches
       transfer_index[9] with +3.205 ns and holds by +0.344 ns. The interface specification
       still gives a 7.5 ns sample clock and 7.5 ns on dec_llr, dec_valid, dec_sob and
       dec_ready, and the flow document's Top port budgets and Exceptions tables still give
       7.5 ns and 18.5 ns.
     - minor
     - The interface specification's Top-level ports table gives the grade's figures beside
       release 1.3's: a 6.667 ns clk_smp and 6.667 ns each way on the decoder port. The flow
       document's tables give 6.667 ns for the decoder port, the rst_n bound and the hclk
       crossings, and 17.667 ns for hresetn.
     - signoff slack, setup/func/slow and hold/func/fast at the top; the testbench runs at
       the grade's period
   * - G150-5
     - Scan shift at 40 ns with the dividers bypassed, fast corner. The lockup latches take
       their bit with +0.149 ns (scan_lockup_hclk_0), +0.126 ns (scan_lockup_hclk_1) and
       +0.145 ns (scan_lockup_dividers), and pass it on with over 19 ns of hold. The worst hold
       between branches is +0.100 ns at the top and +0.106 ns (clk_smp to clk_half) in the
       partition, whose worst end holds by +0.09 ns.
     - none
     - None needed. The shift constraints are release 1.3's.
     - signoff slack, hold/shift/fast at both levels; make scan-sim-oronsay_mrc and
       scan-sim-mrc_chan; make test-hold-oronsay_mrc
   * - G150-6
     - The insertion cap and the partition port budgets. The latest sinks at the slow corner
       are reached at 2.488 ns (clk_half), 2.309 ns (clk_smp), 2.289 ns (clk_qtr) and 2.426 ns
       (dec_clk at its pin), 1.135 ns at fast, 2.61 ns inside the 5.1 ns cap. Skew at the
       crossing registers is at most 0.274 ns. From the mean arrival at the partition's
       registers (0.705 ns for clk_smp, 0.567 ns for clk_half), the top's paths take 3.53 ns
       (fe_data), 1.88 ns (rst_n), 2.42 ns (cfg, rd and wt_load) and 2.48 ns (wt_weight) in,
       and 1.35 ns (mk and st) and 5.73 ns (cw) out, 0.50 to 0.57 ns inside the budgets.
       With those budgets the partition keeps +1.15 to +5.95 ns on its port paths. The plan
       gives neither the budgets nor how they were set, and the flow document's Partition port
       budgets still derives them from 7.5 ns.
     - minor
     - The grade's Clock trees and crossings section states that each partition port budget is
       what release 1.3's routed top leaves of the path at 6.667 ns, from the mean arrival at
       the partition's registers, plus 0.5 ns: 4.1 ns (fe_data), 2.45 ns (rst_n), 2.95 ns
       (cfg_threshold, rd_start, rd_pos, wt_load) and 3.05 ns (wt_weight) in, 1.85 ns (mk\_,
       st\_) and 6.25 ns (cw\_) out. The flow document's table takes these values.
     - make port-budgets at both corners; make clock-report-oronsay_mrc
   * - G150-7
     - The partition's own logic at 6.667 ns. On R13's routed partition the correlator's
       threshold test (8C^2 against T E into peak_valid, 6.29 ns from the clock pin of
       threshold[0] through 44 cells) misses by 0.163 ns, and the 16-term partial sums by up to
       0.102 ns: 4 ends, TNS -0.44 ns. The plan keeps every unit as it is and says nothing of them.
     - minor
     - The grade's section names these paths with their R13 slack and states that the
       partition is synthesized and laid out at 6.667 ns, whose setup repair must recover them.
       If the routed partition still misses, the two products are registered and the compare
       moves one clk_smp cycle later, so LAT_MK becomes 6 cycles in the interface specification
       and the reference model, and the change is reviewed again.
     - signoff slack, setup/func/slow at the partition; make flat-timing

Found sound in the same reading: the setup uncertainties at 3% of each period, the power bound
(49.70 mW scaled by 7.5/6.667 to 55.9 mW), the top's setup at 6.667 ns on release 1.3's layout
(worst +1.01 ns, at an idle scan port), the hclk crossings under their 6.667 ns bound (+5.78
ns), the window arithmetic (d_smp + d_half at most 3.06 ns at the slow corner, under 3.4 ns)
and the setup uncertainties of 0.67 and 0.47 ns between the partition's two clocks.

Idle clocking of release 1.5
----------------------------

Release 1.5 lowers the grade's workload power (the specification's Power of the 150 MHz grade).
Its first plan added three kinds of clock gate in the partition. C1 clocks the correlator's
select stage (select_parity, select_corr, select_energy and select_pair, 44 registers) through a
gate that opens on the edges where select_valid takes a 1. C2 held the correlator's window (272
registers) and its sums (partial, corr_now, corr_prev, the steps and the energies, 176 registers
with two lags) while the input and the window are all zero. C3 clocks the delay buffer's pos_smp
(11 registers) through a gate opened by rd_start. The plan was read against the requirements and
the specification before any layout of the change, by a reader who had no part in it, with cases
worked through it step by step. The cases were timed with the 150 MHz grade's constraints on the
signed-off layouts of release 1.4 (run R14), the partition on sign-off's extraction and the top
with the partition's timing views, one corner at a time. Power shares are taken from R14's
per-instance power and the workload run's activity. P15 marks these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P15-1
     - The new enables at 6.667 ns, slow corner. C1: select_valid's D input meets setup
       with +2.706 ns (from corr_prev[1][1]). A gate with 44 registers clocks 0.46 to 0.49 ns ahead
       of its bank (u_gate_peak), GATE setup is 0.21 ns against about 0.1 ns at a register, and
       the OR with the reset adds about 0.1 ns, so the enable keeps about +2.0 ns. C2: pair_data,
       zero_run and idle_q to idle_q3 reach GATE through about six levels (the 16-bit zero test,
       the compare with 17, the AND of four terms, the inversion) and one fanout buffer, about
       2.1 ns after the edge with the launching clock at 0.72 ns. Required is 6.667 - 0.20 -
       0.21 ns after a gate clock at 0.08 to 0.25 ns, so the enable keeps an estimated +4.2 to
       +4.4 ns. C3: rd_start reaches start_smp with +2.166 ns inside its 3.6 ns budget. A gate
       0.36 ns ahead (u_gate_load's 12 registers) and the OR leave about +1.6 ns.
     - none
     - None needed.
     - signoff slack, setup/func/slow at the partition (gating checks); make port-budgets
   * - P15-2
     - The reset term of the new enables. C1's enable is 0 throughout rst_n, because
       corr_prev resets to zero, and rd_start is 0 while the top is in reset. Without an OR
       with !rst_n, both banks keep their power-up value in a simulation that starts in reset,
       against the rule in the specification (Clock gates), yet the plan leaves the term
       optional. C2 needs no such term: idle_q to idle_q3 reset to 0, so hold is 0 and the gate
       open from the first clk_smp edge of any reset. There the term would only add rst_n,
       whose paths to GATE pins are already the partition's worst setup ends (+0.311 ns at
       u_gate_copy, +0.394 to +0.822 ns at the other six gates), to the gates with the earliest
       clock pins.
     - minor
     - C1's and C3's gates take the OR with !rst_n, as u_gate_peak and u_gate_load do. C2's
       gates take the inverse of hold alone, and the specification says why.
     - make xcheck-oronsay_mrc; signoff slack, setup/func/slow at the partition (gating
       checks)
   * - P15-3
     - Hold across the new gates at the fast corner. Today the direct paths into and out of
       the new banks hold by +0.244 ns (pair_data into window[0]), +0.193 ns (pair_index into
       select_pair), +0.246 ns (corr_now into back2_ge_odd), +0.263 and +0.213 ns (corr_prev and
       energy_even into the select stage), +0.202 ns (select_corr into peak_corr), and +0.125 and
       +0.119 ns (rd_pos into pos_smp, pos_smp into rd_ptr). Within one planned bank, corr_now
       into corr_prev holds by +0.162 ns and window[1] into window[2] by +0.176 ns. Today's gated
       banks land inside the spread of the free registers (peak fields 0.309 to 0.312 ns,
       pack_word 0.310 to 0.319 ns, weight_smp 0.303 to 0.306 ns, against 0.284 to 0.331 ns for
       all clk_smp registers). A new bank balanced the same way keeps these figures, and the
       repair's 0.12 ns target leaves 0.07 ns (select_pair) to 0.12 ns (window[0]) for its
       landing error.
     - none
     - None needed while the new banks are balanced like the present ones (P15-6). Where the
       sums are split, each lag's corr_now and corr_prev share a gate.
     - signoff slack, hold/func/fast and hold/shift/fast at the partition; make
       clock-report-mrc_chan
   * - P15-4
     - Scan shift at 40 ns with the new gates held open by scan_en. scan_en reaches today's
       SCE pins with +16.54 to +17.11 ns of setup at the slow corner (20 ns of input delay) and
       +0.32 to +0.74 ns of hold at the fast corner. A gate clocked up to 0.5 ns earlier keeps
       over +16.0 ns of setup and gains hold. The correlator's scan links hold by +0.154 ns or
       more at the fast corner (select_parity into select_energy[18], energy_even[0] into
       corr_prev[1][0]), and the partition's worst shift end by +0.118 ns. In capture the
       functional enables have over 30 ns.
     - none
     - None needed while the new banks are balanced (P15-6).
     - signoff slack, setup/shift/slow and hold/shift/fast at the partition; make
       scan-sim-mrc_chan
   * - P15-5
     - A gated bank at a clk_smp to clk_half crossing. pos_smp (clocked at 0.285 to 0.318 ns at
       the fast corner) is read by rd_ptr and rd_offset on clk_half (0.251 to 0.256 ns). With
       the 0.33 ns hold uncertainty, pos_smp[8] into rd_ptr[6] holds by +0.119 ns, the
       partition's sixth worst hold end, and rd_pos[8] into pos_smp[8] by +0.125 ns. Setup keeps
       at least +3.01 ns into rd_ptr and +1.86 ns into pos_smp at the slow corner. Any shift of
       pos_smp's clock under u_gate_start costs one of the two hold ends and gives it to the
       other, and the repair has that setup to spend. rd_start is high on exactly two clk_smp
       edges with rd_pos steady (the delay buffer's assertions rd_start_aligned, rd_start_held
       and rd_pos_held), and the clk_half edge that takes pos_smp is the second, on which the
       gated bank loads the same value again. The 11 registers stand 370 um apart in height (y
       454 to 824 um), a long net for one sg13g2_slgcp_1. C1 and C2 reach no crossing, since
       the correlator's fields go to the statistics on clk_smp and these to the top's clk_smp
       registers.
     - none
     - None needed. The plan states that u_gate_start drives pos_smp through a buffer or that
       the bank is placed together beside rd_ptr.
     - make crossing-report-mrc_chan (hold and skew, clk_smp to clk_half); signoff slack,
       hold/func/fast at the partition
   * - P15-6
     - Insertion and skew with one gate over the window's 272 registers and one over the 176
       of the sums. On run R14 the partition's clk_smp registers are reached 0.644 to 0.795 ns
       after its pin at the slow corner (mean 0.723 ns), and its clk_half registers 0.427 to
       0.673 ns. The present gates are clocked 0.22 to 0.41 ns after the pin (u_gate_peak on
       the first buffer after it), and a gate's 44 to 49 registers lie 0.46 to 0.53 ns behind it
       (a root and six leaf buffers).
       272 registers need about 34 leaf buffers of 8 and one more level, and at the top the 197
       registers of u_gate_st_hold lie 1.0 ns behind their gate (G150-3). The window's subtree
       then takes an estimated 0.65 to 1.0 ns, where 0.47 ns is left from a gate pin at 0.25 ns
       to the present mean, or 0.65 ns from a gate on the port itself (0.077 ns). Either the
       window lands 0.15 to 0.5 ns late, over the partition's 0.3 ns share of the skew (0.079 ns
       today), or every clk_smp register is lifted by that much while clk_half stays. The top
       can not make up the difference, since it delivers both clocks within the 0.1 ns share at
       the pins (0.029 to 0.049 ns today). A lift costs the clk_smp to clk_half crossing all of
       it. The crossing registers' skew of 0.303 ns passes 0.6 ns for a lift over 0.297 ns, the
       reset into u_gate_copy (+0.311 ns) fails over 0.311 ns and the recovery of cw_data
       (+0.345 ns) over 0.345 ns, because the reset's budget counts from clk_smp's mean arrival.
       The cap holds in every case (2.47 ns at the top, under 3.0 ns with the lift).
     - serious
     - No gate of C2 drives more than about 50 registers, as none of the present gates
       does. C2 is left out of the change (below), so the new gates are u_gate_select (44
       registers) and u_gate_start (11).
     - make clock-report-mrc_chan and clock-report-oronsay_mrc at both corners; make
       crossing-report-mrc_chan; make clock-window; signoff slack at the partition, run R15
   * - P15-7
     - The weight path to the farthest partition. Seen from the top, channel 3's weight
       register reaches u_chan3/wt_weight[8] with +2.483 ns at the slow corner and wt_load
       reaches u_chan3 with +3.689 ns. At the fast corner the weights hold by +0.339 ns
       (u_chan0/wt_weight[7]) and wt_load by +0.437 ns. The top uses 3.021 ns of the 3.65 ns
       budget on wt_weight and 2.819 ns of 3.6 ns on the configuration and read inputs. Inside
       the partition wt_weight reaches weight_smp with +2.093 ns and holds by +0.137 ns, and
       wt_load holds at u_gate_load's GATE by +0.181 ns. Flat timing holds every clk_smp end, the
       weights included, with +0.633 ns of setup and +0.112 ns of hold. The RTL of the path is unchanged, but the budgets
       count from the partition's mean clk_smp arrival, and the register nearest it today,
       window[1][8], is one that C2 gates. Should the mean rise (P15-6), the top's hold on the
       weight pins loses about 0.43 of the rise at the fast corner (0.308 against 0.723 ns of
       insertion), leaving +0.12 ns for a rise of 0.5 ns before the top's tree is tuned again.
     - none
     - None needed with P15-6's gates. The top is laid out again against the partition's new
       timing view, not signed off on release 1.4's trees.
     - make port-budgets; make flat-timing at both corners; signoff slack, setup/func/slow
       and hold/func/fast at the top
   * - P15-8
     - C2 with two lags, and after reset. With every tap zero, each lag's partial sums are
       +7 and -7 (13 negated terms, 6 of them in the first half, plus the constant 13 in the
       first half), which add to zero. partial resets to 0 and 0, so a gate closed on e1 would
       keep values that zero taps do not give. idle_q to idle_q3 reset to 0, so the first closed
       edge is e4, after e1 has loaded +7 and -7. From then on, on every edge with hold set,
       the window, the steps and partial (loaded from zero taps on the edge before), corr_now
       (two edges before), corr_prev (three edges before) and both energies (whose steps are
       zero) each take their own value. A reset in mid-traffic clears idle_q to idle_q3 at once
       and opens the gates.
     - none
     - None needed. C2 is left out of the change (below).
     - none: C2 was not built
   * - P15-9
     - C2 with one lag, across a phase change in a long zero run. With CORR_LAGS = 1 the
       operands' signs follow test_parity. With every tap zero, partial is +7 and -7 on the odd
       phase but +6 and -6 on the even one, because tap 0 is weighted by marker bit 31 on the
       even phase. While no marker arrives, test_parity inverts every 528 edges, so in a zero
       run longer than that the edge after each inversion finds hold set and partial's next
       value one away from its held value. corr_now takes the sum, zero in both, so no output
       moves, but the plan's argument (each gated bank's next value equals its value) fails and
       its assertion fires. Case workload_one_lag ends with 3,096 zero edges, with at least four
       inversions, so the one-lag workload run fails.
     - serious
     - With one lag, idle would also need test_parity to equal partial_parity. C2 is left out of the change (below).
     - none: C2 was not built
   * - P15-10
     - C1 and C3, values read while held. C1's bank loads only on the edge where select_valid
       takes a 1. Its readers are the threshold test, whose result enters peak_valid only
       together with select_valid, and peak_pos, peak_corr and peak_energy, which load through
       u_gate_peak only on the edge after select_valid is 1, when the select fields hold that
       same event. This holds with either CORR_LAGS value, and after reset both banks hold
       their reset values. C3 is worked in P15-5.
     - none
     - None needed.
     - runs workload and markers at both lag settings
   * - P15-11
     - The power premise of C2. In case workload every channel's sample pair is non-zero on
       each of the first 4,802 clk_smp edges (9,604 symbols, where the stimulus stops) and zero
       on every later edge, and 4,802 + 3,096 edges make the run's 7,898. The 3,095 zero edges of
       the measurement are the drain at the end of the run, not gaps between bursts, and no case
       of the bench has a zero run longer than 5 pairs before data. C2's estimate, 448 registers
       at 5.82 uW of clock pin and tree each (3.541 + 1.935 mW over 941 sinks) on 39% of the
       edges, comes to 1.0 mW, all of it in the drain. While samples arrive, C2 saves nothing
       and adds the power of its gates and eight registers. By the same count, C1 saves about
       0.20 mW per partition (0.10 mW of it during traffic) and C3 0.064 mW.
     - serious
     - The plan states that C2 lowers power only while a front end sends zeros. C1 and C3
       alone are expected to give about 1 mW for the block on the whole run, against the 0.90
       mW over the 55.9 mW bound, so C2 is left out of the change (below).
     - run R15: sign-off power of both levels on the workload activity; make power-causes
   * - P15-12
     - No case leaves the hold. The hold's one functional hazard is the edge on which data
       returns, where a gate still closed would lose a pair. Zero runs of 21 pairs or more occur
       only at the end of a case, with no data after them, so neither the comparison with the
       model nor the plan's assertions ever see the gates reopen. A hold that leaves out the
       present idle term, and so stays closed on the first edge of data, passes every run,
       and mutants of the hold logic survive for the same reason.
     - serious
     - Cases idle_gap and idle_gap_one_lag would be needed for C2. C2 is left out of the change (below).
     - none: C2 was not built
   * - P15-13
     - Spare flops in the partition after the change. A free-running spare bit must join a
       leaf with no gate above it (specification, Spare cells). Today 169 of the partition's
       714 clk_smp registers are gated. With C1 to C3, 672 are, and about 50 free ones remain
       (pair_data, threshold, pair_index, the three comparisons of the peak rule, select_valid,
       peak_valid, half_phase, start_smp, mk_valid and the new hold registers) on a few leaves.
       A change in the correlator's free logic may then find no free leaf within the 100 um
       that the spares are placed for.
     - minor
     - The Spare cells section names the free clk_smp leaves left in the correlator. With C2
       left out, 224 of the partition's 714 clk_smp registers are gated (169 before), and the
       window and sums stay on free leaves.
     - make spare-report, run R15
   * - P15-14
     - The specification's Clock gates section gates a bank that loads on a per-frame,
       per-event or per-access enable and keeps a plain clock on a register that loads in
       every cycle. The window and the sums load on every edge of traffic. The table of gated
       banks, the counts (7 gates over 245 of 941 registers) and the correlator's unit section
       do not cover the new banks.
     - minor
     - The Clock gates section and its table take u_gate_select and u_gate_start. With C2 left
       out the rule (a bank that loads on a per-event or per-access enable) covers both, and no
       second kind of gate is needed.
     - make clock-report-mrc_chan (gates and their banks), run R15

The plan after the review: C2 is left out. Its saving comes only from the zeros at the end of
the workload's run (P15-11), its single gates would have lifted the partition's clk_smp
registers past the skew shares (P15-6), its one-lag hold was wrong across a phase inversion
(P15-9), and no case leaves the hold (P15-12). C1 and C3 are built with the reset term in their
enables (P15-2), as u_gate_peak and u_gate_load have it. Not worked in the reading: no layout of
the change existed, so the subtree delays of P15-6 and the enable depth in P15-1 were estimates
from release 1.4's gates; run R15's layouts and sign-off cover them.

Long-delay derivative (D2K)
---------------------------

The plan's review of the derivative found D2K-1 and D2K-2. The project's derivative section of
the specification, its interface differences and the grade's unit rules that it modifies were
then read by a reader who had no part in the plan, against the requirements and the plan, and
broken with worked cases: each case was worked step by step with timeline values, frames, slots,
decision times, read starts, lags and weight latency, and also run through a small event model
of the stated rules outside the project. The rows D2K-R1 to D2K-R16 give the cases, the fixes
now in the specification and the test or run that covers each. The clock and weight-path
figures of D2K-R9 and D2K-R10 are estimates from the grade's measured figures, made before any
D2K layout existed; the D2K run record gives the measured ones.

.. list-table::
   :header-rows: 1
   :widths: 6 44 7 25 18

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - D2K-1
     - Channels 0 to 2 at delay 0 and channel 3 at 2,048, so the read offset is 2,432 and frame
       f is read at 1056 f + 2,432. When channel 3 leaves lock, the decision of frame f + 1
       drops it and sets the offset to 384, but frame f + 2's nominal decision has passed. Held
       back, it is read at about 1056 f + 3,498 with its weights 171 clk_qtr cycles after its
       latest marker, and frame f + 3, decided on time, restarts the read 54 symbols later. Any
       fall of more than about 1,046 symbols does this.
     - serious
     - A decision that the spacing holds back drops its frame whole and counts it, so every
       frame whose read would start less than 264 clk_half cycles after the last read is
       dropped, and no decision is held back into a read (specification, Long-delay derivative
       (D2K), Drops when the read offset falls).
     - D2K bench, run fade: the latest channel fading out at spreads of 1,100 and 2,048
       symbols; RTL assertions read_spacing and read_on_time. With the rule disabled (make
       d2k-bench-case-no-held-drop) both assertions fail at 1,100, and at 2,048 only the words
       and counters do
   * - D2K-2
     - Channels 0 to 2 locked at 0 and channel 3 relocking at 2,048: its marker for frame g
       ends at 1056 g + 2,048, after the decision of frame g + 1 at 1056 g + 1,376, so it pairs
       with frame p - 2. The grade's rule marks only p - 1 late, so channel 3 stays locked with
       weight zero for good. The same follows a reset or an enable toggle whenever channel 0
       verifies first.
     - serious
     - A marker that pairs with p - 1 or p - 2 sets its channel late with its r_k, and three
       frame slots hold the frames in flight (specification, Long-delay derivative (D2K),
       Pairing and frame slots).
     - D2K bench, run lock: each channel locking first at a spread of 2,048; run fade: a fade
       and relock of the latest channel at 2,048
   * - D2K-R1
     - Spread of exactly 2,048 symbols. Channel k is at offset 0 (k = 0 to 3 in turn) and the
       others are at 700, 1,400 and 2,048, with each channel locking first (16 runs; the bench's
       cases put the middle channels at 600 and 1,450, because at 700 the latest channel's
       pairing falls two cycles before a decision, an edge on which no case may rest). When the
       latest channel establishes the timeline, R_run is 2,432 from frame 0. The earliest
       channel's marker of frame p + 2 then ends at 1056 p + 2,112 and is stored at
       1056 p + 2,136, before frame p's decision at 1056 p + 2,368, in slot (p + 2) mod 3. When
       the earliest establishes, R_run is 384. The latest channel's first accepted marker of
       frame g ends at 1056 g + 2,048 and pairs at 1056 g + 2,072, after the decision of g + 1
       (1056 g + 1,376) and before that of g + 2 (1056 g + 2,432), so it is late for p - 2 with
       r = 2,048. The decision of g + 2 drops its frame and sets R_run to 2,432. When the
       channel at 700 or 1,400 establishes, the decisions fall at 1056 p + 1,020 or
       1056 p + 1,720 and the latest pairs as p - 1. Every run ends at R_run = 2,432 with at
       most one dropped frame, every read has a weight latency of 46.25 to 46.5 clk_qtr cycles,
       and the longest lag, about 2,432 symbols, stays within the section's 2,466. Coarse
       delays 256 off in opposite directions on the earliest and latest channels move x by 512,
       inside the rounding margin of 528, and put the earliest channel's frame p + 2 marker at
       x = 2,624, inside the class bound of 2,640.
     - sound
     - None.
     - run lock: cases d2k_lock_first0 to d2k_lock_first3 (channel k earliest, the lock order
       rotated within each case), and d2k_delay_error with D_k 256 off on the earliest and
       latest channels
   * - D2K-R2
     - Late joiner at the full spread. Channels 0 to 2 at offset 0 are read at 1056 f + 384.
       Channel 3 at 2,048 locks on its marker of frame g (ends 1056 g + 2,048, paired at
       1056 g + 2,072). Frame g + 1 was decided at 1056 g + 1,376, so g is p - 2 and channel 3
       is set late with r = 2,048. The decision of g + 2 at 1056 g + 2,432 drops that frame and
       sets R_run to 2,432, and the next decision falls at 1056 g + 5,536. Until then the slots
       hold frames g + 3 (channels 0 to 2 stored at 1056 g + 3,192, channel 3 at
       1056 g + 5,240), g + 4 (1056 g + 4,248) and g + 5 (1056 g + 5,304), so three slots are
       just enough. Frame g + 3 is read at 1056 g + 5,600 with all four channels. Its weights
       load at 1056 g + 5,584, 368 symbols (46 clk_qtr cycles) after channel 3's marker.
       Channels 0 to 2 lag by about 2,432 symbols, within the section's 2,466. One frame is
       dropped and counted, and the reads of g + 1 and g + 3 are 4,160 symbols apart.
     - sound
     - None.
     - run lock: case d2k_late_join_2048
   * - D2K-R3
     - Channels beyond the spread. A channel 2,049 symbols behind pairs at 1056 g + 2,073 as
       p - 2 and joins with R_run = 2,433 and a lag one symbol longer than at 2,048. A channel
       2,500 behind that locks after the others pairs at 1056 g + 2,524, after the decision of
       g + 2, so it is p - 3. It is discarded for good and stays locked with weight zero, as
       the section says. If it locks first instead, or the others relock after it, R_run is
       2,884. The others' markers of frame p + 2 then pair at 1056 p + 2,136, before frame p's
       decision at 1056 p + 2,820, so all four channels are read, with a lag of 2,884 symbols.
       When that channel later fades, the fall of 2,500 drops three frames (two held back, at
       cd + 6 and cd + 12), and when it relocks it is discarded. The outcome beyond the spread
       therefore depends on the lock order and on what happened before. From the rules, a late
       channel joins while it is less than 2,408 symbols behind (about 2,360 for a flywheel
       prediction, paired at age 64 or more). An early channel joins while it is less than
       2,872 symbols ahead. A fall of more than about 2,090 symbols drops three frames. The
       longest lag is about 2,872 + 384 + 34 = 3,290 symbols, inside the 4,000 of the
       interface, so the ring holds in every order. If the channels within range all fade, the
       far channel keeps the timeline running, every frame is skipped, and no block is read
       although one channel is locked.
     - minor
     - The section states both directions and both lock orders with these limits (2,408 and
       about 2,360 behind, 2,872 ahead, three drops above about 2,090, lag at most about
       3,290). It states that a discarded channel alone in lock keeps every frame skipped.
     - run lock: cases d2k_beyond_2049, d2k_beyond_2500_last and d2k_beyond_2500_first (the far
       channel locking first, then fading and relocking)
   * - D2K-R4
     - The 12-bit index wrap inside a block. rd_pos = 3,583 (marker ending at 3,582), q =
       p + 4 j modulo 4,096, bank 0 at address ((w0 div 2) + (w0 mod 2)) mod 512 and bank 1 at
       w0 div 2. Word j = 0 reads words 895 (bank 1, address 447) and 896 (bank 0, address
       448). Word 128 (q = 4,095) takes word 1,023 (bank 1, address 511) from next_q and reads
       word 0 (bank 0, address 512 mod 512 = 0), giving symbols 4,095, 0, 1 and 2. Word 129 (q
       = 3) takes word 0 from next_q and reads word 1 (bank 1, address 0). Word 255 (q = 507)
       reads word 127 (bank 1, address 63) beside word 126 (bank 0, address 63). At a lag of
       2,432 the writer is at symbol 2,431 (word 607, bank 1, address 303) when symbol 4,095 is
       read. The wrap is sound with a 10-bit read pointer and a 9-bit bank-0 address sum. The
       datapath unit section still says that the write counter starts at word 510. On a 10-bit
       counter that stores symbol 4 w in word w + 512, so every read would return samples 2,048
       symbols away from its rd_pos.
     - minor
     - The datapath unit section gives D2K's first write word, 1,022 (zeros into words 1,022
       and 1,023), the read address modulo 512, the ring of 4,096 symbols and the lag of 380 to
       2,466.
     - run markers: case d2k_wrap (rd_pos 3,583 on the earliest channel, every lane against the
       model); the bank addresses are 9 bits wide, so none can exceed 511
   * - D2K-R5
     - DELAYn at 4,095 and the field widths. r_k = D_k + (x - 1056 f) lies in [-528, 4,623), so
       R_run is at most 5,006, the read base (R_run - 384) at most 4,622 and the decision
       threshold (read base + 318) at most 4,940, all inside 14 bits signed (8,191). With 13
       bits, r_k would overflow from D_k = 3,569 on. The timeline is age + D_k (at most about
       4,120) when it is established, at most about 4,955 before a decision, including a
       held-back one, and at least about -1,262 after one (R_run = -144). The pairing
       difference T - (age + D_k) stays above about -5,440, and age + D_k stays at or below
       8,194 (14 bits unsigned). Everything fits the 15-bit signed timeline, and no field
       wraps. rd_pos lags at most 3,290 symbols even beyond the spread.
     - sound
     - None.
     - run lock: case d2k_delay_max (D_k = 4,095 on the latest channel with real delays of
       4,095 and 4,351, D_k = 2,047 on the earliest)
   * - D2K-R6
     - Every frame slot full when a new marker arrives. With channels at 0, 0, 1,024 and
       2,048, just before frame p's decision (1056 p + r_latest + 320), slot p holds all four
       channels, slot p + 1 the three ahead of the latest channel, and slot p + 2 the two at 0
       (stored at 1056 p + r_latest + 88). The next markers are the latest channel's for p + 1
       and the two earliest channels' for p + 3 (paired at 1056 p + r_latest + 1,144). Both
       arrive after the decision, and the second pair goes into slot p mod 3 after the
       decision has cleared it. Their quotients land 14 clk_qtr edges after their statistics,
       about 900 symbols after frame p's commit. A dropped frame's staged weights keep their
       valid bits until the slot comes round again, but each accepted channel's new quotient
       lands about 190 symbols before the commit that reads it. A fourth frame in flight needs
       an early channel 2,872 or more ahead (D2K-R3), whose marker is then discarded.
     - sound
     - None.
     - run markers: case d2k_slots_full (channels at 0, 0, 1,024 and 2,048, amplitudes changing
       each frame), and the RTL assertion slot_store_same_frame (a store replaces only an entry
       of its own frame or one cleared on the same edge)
   * - D2K-R7
     - rst_n and scan entered mid-frame. rst_n pulled low at the minimum length while all three
       slots hold entries, or between the two drops of a fall of 2,048, gives rst_smp_n low for
       at least 13 clk_smp cycles. That resets the third slot, the late offsets and the read
       base asynchronously, as in the grade, and D2K adds no pipeline stage. The banks keep
       4,096 symbols of old samples. After the reset, however, every stored marker is accepted
       or predicted, so it lies at least 1,056 symbols after a first event at index 0 or later.
       Every read starts at a stored position + 1, or at 0 for a channel outside P while the
       write index is already past about 1,440. So no sample written before the reset reaches
       an LLR. Scan entered mid-frame switches clk_half and clk_qtr to clk_smp, ties rst_smp_n
       to the pin and writes the banks from scan registers in shift. Nothing of this differs in
       D2K. The interface does not say that rst_n must follow scan before functional traffic,
       although the clock generator relies on it for the dividers.
     - sound
     - None for the derivative (text change 9 below, for the grade).
     - run reset_smp: case d2k_reset_slots (rst_n at the minimum length with three slots full
       and between two drops). Test scan_mid_frame (in the top's reset_smp run and its own run
       at the partition): case d2k_scan_mid_frame, scan entered 60 cycles before a decision
       with three slots full, 400 tester cycles, then rst_n with every RW register written, and
       the case compared in full from the reset. ``make d2k-bench-case-scan-no-reset`` fails it
       without the rst_n
   * - D2K-R8
     - CORR_LAGS 1 at the full spread. Channel 3 at 2,048 locks last. Its marker of frame g0
       falls on the untested phase, the phase turns at the next frame edge e(528 m + 1), frame
       g0 + 1 is found (VERIFY, phase held), and frame g0 + 2 matches (LOCKED). That marker
       pairs at 1056 (g0 + 2) + 2,072 as p - 2, frame g0 + 4 is dropped, and reads with all
       four channels start at g0 + 5. The phase period (528 clk_smp cycles, one frame) and the
       lock rules do not depend on the delay, so D2K adds only the wait of two markers.
     - sound
     - None.
     - make d2k-bench-one-lag, run lock: case d2k_late_join_2048_one_lag (the product builds
       two lags; the one-lag copy runs the lock, fade and workload runs)
   * - D2K-R9
     - Weight path to the farthest partition on the wider die. The budget leaves
       6.667 - 0.20 - 0.34 - 0.39 - 0.27 - 0.82 = 4.65 ns for the wire from the strip to
       u_gate_load, against 1.71 ns measured for 1.3 mm with two repeaters (1.32 ns/mm). With
       partitions 707 um wide, the centre channel is at x = 1,477 um (1,280 in the grade) and
       partition 0 spans about 5 to 711 um. Its weighting lies above its bank column, now 500
       um wide, at the outer edge. The run therefore grows by about 115 um to the column's
       centre and by at most about 200 um, to 1,300 to 1,500 um, or about 1.7 to 2.0 ns with a
       third repeater. The OCV term grows by about 0.01 ns. The path keeps one clk_smp cycle
       with about 2.6 ns to spare (release 1.3's +2.83 ns less 0.26 ns). The same 200 um adds
       about 0.26 ns to every share that the top takes of a path to or from partitions 0 and 3.
       The largest measured shares (3.10 ns for ``rd_``, ``cfg_`` and wt_load, 3.10 ns for
       wt_weight, 2.91 ns for rst_n, 2.15 ns for ``mk_`` and ``st_`` out, 5.71 ns for ``cw_``
       out) become about 3.36, 3.36, 3.17, 2.41 and 5.97 ns, against budgets of 3.6, 3.65,
       3.45, 2.7 and 6.25 ns. That leaves 0.24 to 0.29 ns of the 0.5 ns allowance, while the
       flow document records shares moving by up to 0.9 ns between layouts.
     - minor
     - The section gives the weight path on the wider die (1,300 to 1,500 um, about 2.0 ns of
       4.65 ns). It derives D2K port budgets from the grade's shares plus 0.3 ns, or keeps the
       grade's with the smaller allowance stated and measures them on the first routed D2K top
       before the partition's constraints are frozen.
     - make port-budgets and flat timing on the first routed oronsay_mrc_d2k, and sign-off
       setup at the GATE pin of u_gate_load in partitions 0 and 3
   * - D2K-R10
     - Insertion cap and the clk_half window with the longer trunk. Release 1.5 reached its
       latest register 2.391 ns after the clk_smp pin at the slow corner (dec_clk pin 2.421
       ns). In D2K the south-margin run to the channels between partitions 0 and 1 and between
       2 and 3 is 747 um each way (648 um in the grade). The climb to the clock pins at the
       logic's centre is about 160 um longer, on TopMetal1, and the partition tree reaches
       registers about 1,200 um from its pin instead of 1,000 um. That adds about 0.05 to 0.1
       ns in the trunk and 0.1 to 0.15 ns in the partition, about 2.65 ns in all against the
       5.1 ns cap and the 4.4 ns budget. Both clocks climb the same added length on matched
       cells, so their pins stay about release 1.5's 0.022 to 0.028 ns (slow) and 0.012 to
       0.022 ns (fast) apart, within 0.1 ns at both corners. Release 1.5's d_smp + d_half of
       2.817 ns plus 0.1 to 0.2 ns gives w = 0.146 to 0.151 ns and a window of 0.296 to 0.301
       ns with the 50 ps. The partition's 0.33 ns covers d_smp + d_half up to 3.6 ns. The
       grade's first top reached 3.43 ns in shift, and that tree plus 0.2 ns would reach 3.63
       ns, so the margin is thin.
     - sound
     - None. The derivative section should carry these figures.
     - make clock-window and the clock report on the first routed oronsay_mrc_d2k, both modes
       and both corners
   * - D2K-R11
     - D2K-1 on the derivative's rules, the latest channel fading out. At a spread of 1,100,
       frame f is read at 1056 f + 1,484. The decision of f + 1 at 1056 f + 2,476 finds channel
       3 gone, drops the frame and sets R_run to 384. Frame f + 2's threshold (1056 f + 2,432)
       has passed, so its decision at cd + 6 (1056 f + 2,488) is held back and dropped. Frame
       f + 3 is decided on time at 1056 f + 3,488 and read at 1056 f + 3,552, 1,044 symbols
       after f's block ended. At 2,048, frame f is read at 1056 f + 2,432, f + 1 is dropped at
       1056 f + 3,424, f + 2 is held back (threshold 1056 f + 2,432) and dropped at
       1056 f + 3,436, and f + 3 is read at 1056 f + 3,552, 96 symbols (24 clk_half cycles)
       after f's block ended at 1056 f + 3,456. Its weights load at 1056 f + 3,536, inside that
       gap, 368 symbols after the marker of channels 0 to 2. Two frames are dropped in both
       cases, no read is cut, and every read starts on time. At 2,048 the grade's rules would
       read f + 2 from about 1056 f + 3,500 and cut it 52 symbols later. A fall of 1,044
       symbols drops one frame and a fall of 1,046 drops two. At 1,045 the outcome depends on
       the parity of the timeline at the decision. The section says about 1,048.
     - minor
     - The section gives the exact split between one and two drops, and notes that above about
       2,090 (outside the spread) three frames are dropped.
     - run fade: cases d2k_fade_1100 and d2k_fade_2048, and d2k_fade_1044 and d2k_fade_1046 at
       the split
   * - D2K-R12
     - Fade and relock of the latest channel at 2,048. After the two drops above, reads run at
       R_run = 384 from f + 3. Channel 3 relocks on its marker of frame g (ends 1056 g + 2,048,
       paired at 1056 g + 2,072) while frame g + 2 is pending, so it is late for p - 2. The
       decision of g + 2 at 1056 g + 2,432 drops that frame and sets R_run to 2,432, and frame
       g + 3 is read at 1056 g + 5,600 with all four channels at 46 clk_qtr cycles. Three
       frames are dropped over the fade and the relock, and every read starts on time.
     - sound
     - None.
     - run fade: case d2k_relock_2048
   * - D2K-R13
     - D2K-2 on the derivative's rules, each channel locking first at 2,048. Under the grade's
       rule, the latest channel's marker of frame g, paired at 1056 g + 2,072 while frame g + 2
       is pending, is discarded at every frame, and the channel stays locked with weight zero
       for good. Under the derivative's rule it is late for p - 2 and joins with one dropped
       frame, in all 16 lock orders of D2K-R1.
     - sound
     - None.
     - run lock: cases d2k_lock_first0 to d2k_lock_first3 (as D2K-R1)
   * - D2K-R14
     - The second drop rule can never act. That rule reads a frame only when its nominal start
       lies 1,056 symbols after that of the last frame read. A frame read at threshold t leaves
       R_run unchanged, so the next frame's threshold is t + 1,056, and every later decision
       comes no earlier. A decision taken on time has its threshold at or after that point, so
       its nominal start is at least 1,056 after t + 64. Every other decision is held back and
       dropped by the first rule. In the event model, falls of 1,030 to 2,128 symbols never
       reached the second rule. As logic it is unreachable, so its mutants survive and its
       branch stays uncovered at sign-off.
     - minor
     - The rule becomes a property: an RTL assertion that reads start at least 264 clk_half
       cycles apart after the timeline is established, and a check in the model, not logic.
     - RTL assertion read_spacing in every D2K run, seen to fail on d2k_fade_1100 with the first
       rule disabled (make d2k-bench-case-no-held-drop)
   * - D2K-R15
     - The held-back decision has no place in the decision table. Channel 3 at 2,048 leaves
       lock, and CTRL clears every channel enable so that all channels are in SEARCH before the
       held-back decision of f + 2 at cd + 6. The table's first row then makes the timeline
       idle without counting the frame, while the derivative's rule drops and counts it, so
       FRAMES_DROPPED differs by one between the two readings. A late flag set between cd and
       cd + 6 is cleared by a decision that cannot use it, which delays that channel's join by
       one frame.
     - minor
     - A held-back decision first applies the row for no channel in lock. Otherwise it drops
       and counts its frame, clears its slot and leaves R_run and the late flags as they are.
     - run fade: cases d2k_held_stop (every channel disabled between a drop of more than 1,046
       and the held-back decision) and d2k_held_late
   * - D2K-R16
     - Grade text that the derivative's rules contradict. Lowering the latest channel's D_k by
       1,056 (channel 3 at 2,048 with D_3 changed from 2,048 to 992, the others at 0) moves its
       markers one frame on with r = 992. R_run falls by 1,056 and two frames are dropped,
       although the grade says that a changed D_k costs at most one. The interface's row for a
       marker of a frame already decided says that it is discarded and that the channel takes
       part from the next frame, but D2K sets the late flag and drops a frame first.
       FRAMES_DROPPED is described as counting drops at a change of the read offset only. The
       interface's D2K table leaves out widths that change (the alignment controller's
       cfg_delay and marker_pos at 48 bits, the correlator's peak_pos at 12, the configuration
       and status copies 4 bits wider), although it says that there are no other differences.
       The section also keeps the grade's module names, but the 512x32 banks need a wrapper of
       their own (the build already lists mrc_sram_2p512x32).
     - minor
     - Text changes 7 and 8 below.
     - run lock: case d2k_delay_change. The reading expected two dropped frames; by the
       specification's rules there are three, and the model and the RTL agree: after DELAY3
       falls to 992, channel 3's next marker pairs with p + 1, so the pending frame lacks it and
       the offset falls (first drop); the next decision is held back (second drop); the frame
       after is read without channel 3, whose marker then arrives after that decision, is late
       and raises the offset to 1,376 (third drop). The rest is text.

The specification after the reading: the second drop rule of the first draft became the
property read_spacing (D2K-R14), a held-back decision first applies the row for no channel in
lock (D2K-R15), the one- and two-drop split is exact (D2K-R11), channels beyond the spread are
described in both directions (D2K-R3), the pairing bounds are stated from the pending frame
before a decision (+3,696 upper bound), the delay buffer's first write word and read addresses
are given (D2K-R4), the grade's statements that D2K overrides are named (D2K-R16), and the wider
die's estimates are in the derivative section (D2K-R9, D2K-R10). The interface's Where requests
meet table gained the row on rst_n after scan (D2K-R7).

Idle clocking of D2K's top
--------------------------

D2K puts five banks of the top behind clock gates that the grade does not have. pair_max and
pair_max_valid load through g_latest_gates.u_gate_pair_max on apply_step[0], latest and
latest_valid through g_latest_gates.u_gate_latest on apply_step[1], each channel's ws_slot moves
onto the frame slots' g_chan[k].u_gate_pair, the output buffer's hold_word loads through
g_hold_gated.u_gate_hold on hold_load and loses its enable mux, and both capture_word banks take
the clock through g_capture_gated.u_gate_capture while fetch_count is not zero. Every gate of
the change also opens while rst_n is low, except u_gate_capture, whose bank has no reset. The
grade keeps its free clocks.

The change was read against the requirements and the specification before its first full
layout, by a reader who had no part in it, with cases worked through the RTL cycle by cycle. The
timing cases were read on a layout of the change built to the top's clock tree and no further,
with release 1.6's partition views (the partition's RTL is unchanged), and are marked as
estimates: placement parasitics, before routing and before the route stage's hold repair. For
comparison the same reads were made on the clock tree stage and the routed top of run R18.
Power shares come from D2K's breakdown of the first full sign-off run. P17 marks these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P17-1
     - The new enables at 6.667 ns, slow corner (estimates). apply_step[0] reaches the GATE pin
       of u_gate_pair_max with +5.006 ns and apply_step[1] that of u_gate_latest with +5.106 ns.
       hold_load is formed from registers alone (hold_valid, in_valid, in_sob, discarding and
       the ring's fill from write_index and transfer_index), so no input port reaches
       u_gate_hold, and its worst functional path, from write_index, keeps +9.222 ns of the
       13.334 ns clk_half period. fetch_count reaches u_gate_capture with +11.509 ns. The worst
       path into each gate with a reset term is the reset from u_rstsync.rst_smp_q, with +3.552
       ns (u_gate_pair_max), +3.656 ns (u_gate_latest) and +2.498 ns (u_gate_hold, a clk_smp
       to clk_half path). These slacks are taken at the gates' own clock pins, which are
       reached 0.51 to 0.70 ns ahead of their banks.
     - none
     - None needed.
     - signoff slack, setup/func/slow at the top (gating checks)
   * - P17-2
     - The reset terms, and capture_word without one. pair_max, latest and hold_word have
       asynchronous resets, and their gates take the OR with !rst_n, as the rule in the
       specification (Clock gates) asks. capture_word has no reset, and its gate is closed
       throughout a reset because fetch_count resets to 0. In a simulation that starts in
       reset, the bank keeps its power-up value until the first read, where the free bank took
       the SRAM's output, itself unknown before any read. No control output depends on it,
       since a capture word reaches the queue only with capture_count not zero and the port
       only with pop. The four-state simulation of the RTL finds 0 unknown in 1,060 output
       samples.
     - none
     - None needed.
     - make PRODUCT=d2k xcheck-oronsay_mrc
   * - P17-3
     - Hold across the new gates at the fast corner (estimates). The gated banks are clocked at
       0.993 to 1.123 ns (pair_max), 0.994 to 1.115 ns (latest), 1.023 to 1.160 ns (ws_slot),
       1.038 to 1.150 ns (hold_word) and 1.050 to 1.170 ns (capture_word), inside the spread of
       the top's clk_smp sinks (0.975 to 1.201 ns). Their D inputs hold by +0.267, +0.229,
       +0.234, +0.155 and +1.656 ns. hold_word falls from +0.256 ns on R18's clock tree stage,
       because the enable mux that the change removes was the path's only cell between in_data
       and the bank, and in_data itself holds by +0.145 ns. The gates' GATE pins hold by +0.378
       ns or more. The tree stage reads these figures before the route stage's repair.
     - none
     - None needed. The route stage's hold repair covers hold_word with the rest of the
       output buffer.
     - signoff slack, hold/func/fast and hold/shift/fast at the top
   * - P17-4
     - Scan shift with the new gates held open by scan_en (estimates). In shift every bank is
       clocked by clk_smp through its gate, the GATE pins keep over +17.3 ns of setup at the
       fast corner, and the new banks' scan links hold by +0.120 ns (capture_word[0][10]),
       +0.134 ns (hold_word[21]) and +0.149 ns (pair_max[0][10]). The scan shift simulation of
       the clock tree stage's netlist, with release 1.6's partition netlist, shifts all eight
       chains (946 to 950 registers each) with every cycle matching and none unknown. Shift
       setup at the slow corner was not read.
     - none
     - None needed.
     - make scan-sim-oronsay_mrc; signoff slack, setup/shift/slow and hold/shift/fast at the
       top
   * - P17-5
     - A gated bank at a crossing. ws_slot (clk_smp, now behind u_gate_pair) is read by
       stats_slot on every clk_qtr edge. It changes only with stats_store, at least one clk_smp
       edge before ws_valid rises, and stats_slot is used only with stats_start. At the fast
       corner ws_slot is clocked at 1.023 to 1.160 ns and stats_slot at 1.024 to 1.138 ns,
       and the crossing holds by +0.130 ns (+0.163 ns on R18's tree stage, +0.164 ns on its
       routed top), with +3.813 ns of setup at the slow corner. The other four banks reach no
       crossing; hold_word and capture_word stay on clk_half, and pair_max and latest on
       clk_smp.
     - none
     - None needed.
     - make PRODUCT=d2k crossing-report-oronsay_mrc and clock-report-oronsay_mrc on the routed
       top; signoff slack, hold/func/fast at the top
   * - P17-6
     - Insertion cap and skew (estimates). The clock tree stage reaches the top's sinks at 2.227
       to 2.653 ns (clk_smp, skew 0.426 ns), 2.126 to 2.543 ns (clk_half, 0.417 ns) and 2.229 to
       2.547 ns (clk_qtr, 0.318 ns) at the slow corner, partitions' own insertion included,
       within the 5.1 ns cap and the 0.6 ns skew. The same report on R18's tree stage gives
       1.917 to 2.396, 1.907 to 2.299 and 2.008 to 2.339 ns. The tree is lifted by about 0.25 ns
       as a whole. The strip's clk_smp branch reads 2.527 ns before balancing against R18's
       2.352 ns, and its clk_qtr branch 2.287 against 1.993 ns, so the trunk raises the
       partitions' clk_smp pins to 1.730 to 1.747 ns (R18: 1.486 to 1.490 ns). The top's own
       latest registers are the reset synchronizer and snap_pos, not a new bank, and the lift
       was not traced further. The tree holds 860 buffers against 827. clk_half stays within
       0.005 ns of clk_smp at the partition pins. If the lift survives routing, d_smp + d_half
       grows by about 0.5 ns, which by the estimate of D2K-R10 widens the clk_half window by
       about 0.05 ns, from R18's 0.181 ns to about 0.23 ns of the partition's 0.33 ns.
     - minor
     - None in the RTL. The first routed top with the change is read with the clock report
       and the window check before sign-off. Should the lift remain, the strip's branch is
       balanced again before the change is taken.
     - make clock-window and the clock report on the routed oronsay_mrc_d2k, both modes and
       both corners
   * - P17-7
     - pair_max and latest, every value a reader sees. The snapshot loads only on the edge
       that takes decide, and that edge sets apply_step[0]. pair_max is a function of the
       snapshot alone, so its free value changes only on the next edge, where u_gate_pair_max
       passes, and latest, a function of pair_max alone, changes on the edge after, where
       u_gate_latest passes. decide is followed by four busy cycles, so decisions are at least
       6 cycles apart and the two gated edges of one decision never meet those of the next.
       CTRL writes, channel enables and held-back decisions reach the banks only through the
       snapshot. Their readers are frame_read and frame_drop on apply_step[2] and read_base on
       frame_drop, all after latest has loaded. The reset values agree with the function of
       the reset snapshot (both valid bits 0, both offsets 0), so the banks equal the free
       ones on every edge, a reset in mid-traffic included.
     - none
     - None needed.
     - RTL assertions pair_max_inputs_held and latest_inputs_held in every D2K run; make
       PRODUCT=d2k d2k-bench-sim (12 runs passed on the change)
   * - P17-8
     - ws_slot and hold_word, every value a reader sees. stats_store includes store, which
       includes pair_valid, so every edge that loads ws_slot passes u_gate_pair, and its mux
       stays. u_gate_hold passes exactly the edges with hold_load, on which the grade's mux
       loads, so the D2K bank without the mux takes the same values. drop excludes accept, and
       dec_ready stalls reach hold_load only through accept. hold_word is read only in a write
       cycle, which follows an edge with hold_load.
     - none
     - None needed.
     - make PRODUCT=d2k d2k-bench-sim (runs stalls and markers)
   * - P17-9
     - capture_word in read cycles only. Both banks load on every edge with fetch_count not
       zero, which is every edge after which capture_count is not zero. push_first and
       push_second reach an entry only through push_here, which needs capture_count not zero,
       so every value read is the free bank's. On a single read the other bank takes its
       SRAM's output too, as the free bank did, and is not read. On other edges the banks keep
       an older word that no reader sees.
     - none
     - None needed.
     - RTL assertion capture_loaded in every D2K run; make PRODUCT=d2k d2k-bench-sim (run
       stalls)
   * - P17-10
     - The specification's rule. It gates a bank of eight bits or more that loads on a
       per-frame, per-event or per-access enable, and keeps the plain clock of a register that
       loads in every cycle. pair_max (30 bits), latest (15) and capture_word (50) had no
       enable and loaded in every cycle, so by the rule as written they keep their clocks. The
       change gates them on the edge after the event that moves their inputs. ws_slot is 2 bits
       a channel and joins an existing gate's bank, and hold_word (25 bits) is the bank that
       the rule's own paragraph kept on its mux for loading on every other cycle of a block.
     - minor
     - The rule also admits a bank that loads in every cycle from inputs that change only
       after a per-frame, per-event or per-access event, when it is clocked on the edge after
       the event and an assertion holds its inputs while the gate is closed. The paragraph on
       banks that keep their mux says that D2K's hold word does not.
     - text
   * - P17-11
     - Mutants and coverage. A gate whose enable is stuck at 1, or whose reset term is inverted
       or lost, clocks its bank like the free clock, and the bank's inputs hold on every extra
       edge, so no test can catch it. The assertions check the banks' inputs, not the gates. The
       sign-off draw proves such mutants equivalent and draws again. On the change it proved
       four of the older gates' (u_gate_start's enable stuck at 1, the in_valid term of a
       u_gate_event stuck at 1, u_gate_peak's reset term inverted and u_gate_load's reset term
       stuck at 0, mutants 14, 19, 31 and 102), and it set aside u_gate_hold's reset term stuck
       at 1 (107) by its rule. Of the new banks it drew latest_valid stuck at 1 in frame_drop
       (22) and pair_max_valid[1] stuck at 1 in latest_valid (100), both caught by the lock run.
       The draw catches 29 of 30 and 18 of 20, as on d6220c8, and its survivors are those of the
       testbench's Surviving mutants of D2K (2, 99, and the lost reset of select_valid, now
       105). In D2K the condition ``mrc_pkg::D2K || hold_load`` is constant, and coverage leaves
       out the branch that it switches off. Lines stay at 99.64% (1,114 of 1,118) and branches
       at 99.54% (437 of 439), with the same code uncovered as before (mrc_align_ctrl.sv 745 and
       746, mrc_weight_engine.sv 285 and 286).
     - none
     - None needed. The testbench's table of D2K survivors takes the new number of the
       select_valid mutant.
     - signoff mutants and coverage on oronsay_mrc_d2k (``signoff run --only
       lock,design,bench,coverage,mutants``, run on the change)
   * - P17-12
     - The spare-flop reach. The change adds four gates and removes hold_word's enable mux
       without adding a register. On the clock tree stage's layout the top keeps 56 groups with
       784 spare cells, none in use, and its farthest register is 82.9 um from a free spare flop
       (R18: 89.9 um), within 100 um.
     - none
     - None needed.
     - make spare-report on the routed top
   * - P17-13
     - The power the change is for. D2K's breakdown gives these banks 495 uW of register
       clock pins (pair_max 165.6, latest 82.3, the valid bits 15.7, ws_slot 43.0, hold_word
       62.8 and capture_word 125.7 uW). pair_max, latest and ws_slot load about once a frame,
       hold_word on 28.7% of the clk_half edges, and capture_word on 29 to 57% (two reads or
       one each cycle, not measured), so the clock pins save about 0.40 to 0.44 mW. The four
       gates and the 33 more tree buffers of the clock tree stage (P17-6) take part of it
       back. D2K stands at 55.42 mW against the 55.9 mW bound.
     - none
     - None needed. The saving is measured on the routed layout before it is quoted.
     - make PRODUCT=d2k power-causes and sign-off power on the workload activity

The reading found no functional fault. Left for the routed top are the tree's lift (P17-6), the
shift setup at the slow corner, the hold figures after the route stage's repair and the measured
power saving (P17-13). The grade's netlists were not synthesized again in this reading. The
rule's text of P17-10 is a change to the specification.
