D1 and D2: first layouts of the long-delay derivative
=====================================================

D1 and D2 are the first layouts of D2K (``make PRODUCT=d2k``), both levels to GDS, on the
partition RTL of 367ffa0, the top RTL of e9061dc and the controller of 9764ea9. D1 hardened
the partition with the grade's port budgets and built the top on it. D2 hardened the partition
again with the budgets that D1's top gave (e7b9c91) and built the top on that partition, with
the last-diode stage that finds the partition pins over the antenna ratio (d5dac5a).

Partition
---------

The outline rule on the derivative's netlist gives the outline of the flow document (section
Long-delay derivative (D2K)):

.. code-block:: text

   cell area 102817 um2, 116577 um2 with scan registers
   macro area 301300 um2
   core 695.52 x 1115.10 um (1449 sites, 295 rows), 775574 um2, aspect 1.603
   die 705.12 x 1122.66 um, 791610 um2, 1469 tracks wide
   banks u_delay_buffer/u_bank0.u_macro R90 and u_delay_buffer/u_bank1.u_macro MXR90, channel 60.00 um, column 499.54 um wide
   bank grid: u_delay_buffer/u_bank0.u_macro VDD! 40 of 40 bars joined

The placement leaves the core beside the lower part of the bank column empty, as the grade's
does, with the logic drawn toward the north pins and the east clock pins. A global route on the
placed layout found no overflow, the tightest gcell at 97% of what detailed routing can fill at
the top of the bank channel, where the two bridges cross it. The worst setup paths with ideal
clocks lay in the correlator (+0.530 ns), as in the grade (+0.669 ns). clk_half read +0.775 ns
before the tree against the grade's +1.049 ns, and +0.099 ns after the tree's repair, on the
path from ``rst_n`` to the enable of ``u_weighting/u_gate_copy``, whose port input took a hold
delay cell.

Both layouts routed with no router or antenna violation and passed every layout and timing
check of sign-off. Sign-off failed design, bench, coverage, mutants, gatesim, power and ir,
because the derivative's testbench (``tb/oronsay_mrc_d2k_tb.sv``) is not yet written, and record,
which has no row for the level yet:

.. code-block:: text

   ERROR design       9 of 10 items passed, 1 s
           error bench: the design's bench: there is no file tb/oronsay_mrc_d2k_tb.sv
   PASS  slack        42 of 42 items passed, 38 s
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL mrc_chan_d2k (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, record

``make PRODUCT=d2k check-mrc_chan`` passes 32 of 32 items, and the failing cases of
``check-case-mrc_chan`` fail on D2K on their own rules (aspect 1.043, bank 0 in E). The
equivalence of the placed netlist (``equiv-mrc_chan``) and the scan shift through both chains of
474 registers (``scan-sim-mrc_chan``) pass on D2.

.. list-table:: Partition, sign-off figures unless noted
   :header-rows: 1

   * - Figure
     - D1 (grade's budgets)
     - D2 (D2K budgets)
   * - Cells routed, without fillers
     - 8,250
     - 8,424
   * - Cell area (um2)
     - 134,723
     - 135,211
   * - Setup slack, slow (ns)
     - +0.294
     - +0.275
   * - Hold slack, fast (ns)
     - +0.124
     - +0.136
   * - Clock skew, clk_smp (ns)
     - not kept
     - 0.178
   * - Clock slew at the registers, typical (ps)
     - not kept
     - 88
   * - Die (um2)
     - 791,610
     - 791,610
   * - Power and IR drop
     - not run (no testbench)
     - not run (no testbench)

Top
---

The top's floorplan rule gives a die of 2,949.60 x 1,451.52 um (top-level layout document,
section Long-delay derivative (D2K)). D1's first placement stopped in the spare step:

.. code-block:: text

   spares: farthest register u_align/ws_corr\[50\]$_DFFE_PN0P_, 95.9 um from a free spare flop
   Error: top_place.tcl, 134 register u_align/ws_corr\[50\]$_DFFE_PN0P_ lies 95.9 um from the nearest free spare flop, over 95 um

The strip is 2,940 um long against the grade's 2,544 um, so D2K's top settings plan 56 groups
instead of 48, and the farthest register then lies 85.3 um from a free spare flop. D1's top
routed with two antenna violations that the router's repair left on nets into partition pins:

.. code-block:: text

   [WARNING GRT-0243] Unable to repair antennas on 2 net(s), net59 among them. 2 lead into blocks
   Net: net59
     Pin:   u_chan1/fe_data[6] (mrc_chan)
       Layer: Metal2
         Cumulative area ratio:  210.58
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Inside the partition these inputs run about 114 um on Metal2 to a hold delay cell, which is
over the ratio before the top adds any wire. A diode beside the pin at the top, first joined
over Metal5, left the violation, since the partition's wire is etched on Metal2 before any
higher layer joins the diode. With the net held to Metal1 and Metal2 the diode joins below
Metal3 and the check is clean. On D2's partition another pin (``fe_data[12]`` of u_chan1, 219.27)
was over the ratio and the two of D1 were not, so the last-diode stage now runs the router's
check and gives a diode to each partition pin that it names.

``make PRODUCT=d2k port-budgets`` on D1's top measured the shares from which D2K's partition
budgets are derived (flow document, section Port budgets under Long-delay derivative (D2K)), and
passes on D2's top with those budgets. On D2 the reset's share (3.134 ns) leaves 0.316 ns and
the weights' (3.509 ns) 0.291 ns.

.. list-table:: Top, routed, slow corner for setup and fast for hold (ns)
   :header-rows: 1

   * - Figure
     - D1
     - D2
   * - Setup slack, clk_smp
     - +0.546
     - +0.616
   * - Hold slack, worst clock
     - +0.108
     - +0.111
   * - Cells after routing, without fillers
     - 20,747
     - 20,742
   * - Router and antenna violations
     - 0 and 2
     - 0 and 0
   * - Latest sink after the clk_smp pin
     - 2.50
     - 2.42 (2.37 in a partition)
   * - clk_smp slew at the partition pins
     - 0.221
     - 0.091

In D1 the partition's clk_smp tree had two root inverters far from the pin, and its view gave
the pin 0.163 pF, so the climb reached the pins with 0.221 ns of slew at the slow corner. D2's
partition has one root buffer by the pin (0.023 pF) and the climb reaches the pins with 0.091 ns.

D2's clock window, flat timing and weight path pass (top-level layout document, section
Long-delay derivative (D2K)). Sign-off of D2's top:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 200 s
   PASS  clocks       22 of 22 items passed, 446 s
   PASS  drc          3 of 3 items passed, 896 s
   PASS  lvs          11 of 11 items passed, 1086 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mrc_chan: build/d2k/signoff/mrc_chan/report.json says FAIL
   figures: synth_cells=16527 die_area_um2=4.2814e+06 ... setup_slack_ns=0.68861 hold_slack_ns=0.10939
   SIGNOFF FAIL oronsay_mrc_d2k (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, levels, goals, record

Every layout and timing check passes. The failures are those of the missing testbench, the
partition's own FAIL (levels), the two goals that the testbench measures (throughput and weight
latency; the die goal passes at 4,281,403 um2 against 4,400,000) and the record.

Not run or not judged: the D2K testbench, and with it power, IR drop, coverage, mutants and
gate-level simulation at both levels; the strict antenna deck on D2's top GDS; the design review
of the D2K flow changes.
