D1 to D4: first layouts of the long-delay derivative
====================================================

D1 to D4 are the first layouts of D2K (``make PRODUCT=d2k``), both levels to GDS, on the
partition RTL of 367ffa0 and the top RTL of e9061dc. D1 hardened the partition with the grade's
port budgets and built the top on it, with the controller of 9764ea9. D2 hardened the partition
again with the budgets that D1's top gave (e7b9c91) and built the top on that partition, with
the last-diode stage that finds the partition pins over the antenna ratio (d5dac5a). D3 is D2's
partition under the controller of 0c5d7c2. D4 hardened the partition with the budgets of D1 to
D3 (5fcf5bc) and built the top with the partitions' reset on climbs of its own (8425265).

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
474 registers (``scan-sim-mrc_chan``) pass on D2 and D4.

.. list-table:: Partition, sign-off figures unless noted
   :header-rows: 1

   * - Figure
     - D1 (grade's budgets)
     - D2 (D1's shares)
     - D4 (shares of D1 to D3)
   * - Cells routed, without fillers
     - 8,250
     - 8,424
     - 8,338
   * - Cell area (um2)
     - 134,723
     - 135,211
     - 136,016
   * - Setup slack, slow (ns)
     - +0.294
     - +0.275
     - +0.269
   * - Hold slack, fast (ns)
     - +0.124
     - +0.136
     - +0.120
   * - Clock skew (ns)
     - not kept
     - 0.178
     - 0.193
   * - Clock slew at the registers, typical (ps)
     - not kept
     - 88
     - 90
   * - Die (um2)
     - 791,610
     - 791,610
     - 791,610
   * - Power and IR drop
     - not run (no testbench)
     - not run (no testbench)
     - not run (no testbench)

Top
---

The top's floorplan rule gives a die of 2,949.60 x 1,451.52 um (top-level layout document,
section Long-delay derivative (D2K)). D1's first placement stopped in the spare step, whose
own check found the register u_align/ws_corr[50] 95.9 um from the nearest free spare flop,
over the 95 um that the placement allows.

The strip is 2,940 um long against the grade's 2,544 um, so D2K's top settings plan 56 groups
instead of 48, and the farthest register then lies 85.3 um from a free spare flop. D1's top
routed with two antenna violations that the router's repair left on nets into partition pins:
its report named two nets that lead into blocks, among them the net into u_chan1/fe_data[6] on
Metal2, at a cumulative area ratio of 210.58 against the required 200.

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

D3 and D4
---------

D3's top, with the controller of 0c5d7c2 and D2's partition, failed the port budget check on
the reset:

.. code-block:: text

   rst_n                                            input    3.450   3.598  -0.148  u_chan1/rst_n (clk_smp)
   port-budgets: FAIL  rst_n: the top leaves 3.598 ns at u_chan1/rst_n, over the budget of 3.450 ns

The reset tree that repair builds ran from the reset's bypass mux in the south margin up the
centre channel, west along the strip to x = 426 um and back to the channel at x = 723 um, and
down to the pins, 20 buf_16 and buf_8 repeaters in a row. The derivative's budget rule would
have raised the partition's rst_n budget to 4.1 ns, and a trial of the partition with it routed
at -0.023 ns, on the path from rst_n to the enable of ``u_weighting/u_gate_copy``, once the last
hold round had put a delay cell in front of the gate. The partitions' reset therefore takes
climbs of its own at the top, beside the clocks' (top-level layout document, section
Long-delay derivative (D2K)), and its share falls to 1.56 ns at all four partitions. The budgets
of the weights and the weighted words follow D1 to D3's largest shares (4.05 and 6.65 ns).

D3's clock balance also chased: a delay cell on the clk_qtr strip branch overshot the latest
branch, and every branch rose by about 0.3 ns (the latest sink at 2.90 ns). D4's balance met
without it.

.. list-table:: Reset and tree, slow corner (ns)
   :header-rows: 1

   * - Figure
     - D2
     - D3
     - D4
   * - rst_n share, worst partition
     - 3.134
     - 3.598
     - 1.558
   * - Partition clock pins after the clk_smp pin
     - 1.48 to 1.50
     - 1.94 to 2.02
     - 1.47 to 1.48
   * - Latest sink of the top's own, flow extraction
     - 2.42
     - 2.90
     - 2.41
   * - Setup slack of the top, sign-off
     - +0.689
     - not run
     - +0.809

D4's partition routes at +0.203 ns (clk_half) with its new budgets and signs off at +0.269 ns of
setup and +0.120 ns of hold. D4's top passes every layout and timing check of sign-off at +0.809
ns of setup and +0.103 ns of hold, and the project's own port budget, clock window, clock
report, flat timing, weight path and scan shift checks:

.. code-block:: text

   port-budgets: PASS  6 budgets cover the top's paths
   clock window (shift, slow): PASS
   clock report: PASS
   weight path (func, slow): PASS
   scan shift: PASS

With the testbench
------------------

The derivative's testbench (``tb/oronsay_mrc_d2k_tb.sv``) arrived with the shared bank wrapper
(``mrc_sram_2p``). Both levels synthesized to the same netlists as before, so D4's layouts stand,
and both were signed off again and recorded (``--record``):

.. code-block:: text

   OPEN  gatesim      18 of 20 items passed, 856 s
           fail synth/test=reset_smp,seed=11: fails from seed3: BENCH FAIL 810000.0 ns [d2k_reset_slots] watchdog expired
           fail final/test=reset_smp,seed=11: fails from seed3: BENCH FAIL 810000.0 ns [d2k_reset_slots] watchdog expired

.. list-table:: Sign-off of D4 with the testbench
   :header-rows: 1

   * - Figure
     - mrc_chan_d2k
     - oronsay_mrc_d2k
   * - Setup, hold slack (ns)
     - +0.269, +0.120
     - +0.809, +0.103
   * - Workload power, typical (mW)
     - 11.31
     - 55.42
   * - IR drop, VDD and VSS
     - 0.13%, 0.09%
     - 0.09%, 0.08%
   * - Lines and branches covered
     - 100%, 100%
     - 99.64%, 99.08%
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - Gate-level simulation
     - fails reset_smp seed 11 from start 3, then passes with the testbench of 6ebd1a2
     - fails reset_smp seed 11 from start 3, then passes with the testbench of 6ebd1a2

The next runs, with the pending rows narrowed to those items, end as:

.. code-block:: text

   SIGNOFF OPEN mrc_chan_d2k (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN oronsay_mrc_d2k (not signed off): 29 passed; open: gatesim, levels; not applicable: frozen, rebuilt, faults

Every check passes at both levels but the gate-level simulation of one run from one random
start, which fails on the synthesized netlist as on the routed one and so lies in the RTL or the
testbench, not the layout, and the top's level check, which waits for the partition. The
testbench then counted its rst_n times without X (6ebd1a2), its pending rows went, and on the
same layouts and netlists both levels sign off:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 1098 s
   SIGNOFF PASS mrc_chan_d2k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 1640 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS oronsay_mrc_d2k: 31 passed; not applicable: frozen, rebuilt, faults

D4's routed partition and top, the top with its clock and reset climbs in the channels between
partitions 0 and 1 and between 2 and 3:

.. image:: img/d4_mrc_chan_d2k.png
   :width: 30%

.. image:: img/d4_oronsay_mrc_d2k.png
   :width: 90%

The strict antenna deck (``make PRODUCT=d2k antenna-strict``, 15 minutes) passes on D4's top
GDS, its worst ratio 199.58 against 200:

.. code-block:: text

   worst ratio 199.58 against 200 (Ant.b_Metal3)
   gates: 0 over the standing ratio, 0 standing, 0 items unparsed
   antenna strict: PASS

Not run or not judged: the design review of the D2K flow changes (the settings, the port budget
rule, the reset climbs and the last-diode stage).
