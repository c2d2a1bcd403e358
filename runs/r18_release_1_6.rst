R17 and R18: release 1.6 with D2K's flat hold mended
====================================================

Run R16 met every target of release 1.6 but one: D2K's flat hold in ``shift`` at the fast
corner read +0.098 ns against +0.10 ns, on the scan_en input into the scan enable of
``u_ahb/st_hold[2]``. This record gives the cause, the flow stage that mends it, the checks
that were tightened after a second reading of D2K's flow, D2K's new scan test, and the two
``make signoff`` runs on the result.

Cause
-----

scan_en's input delay counts from the register that the port reference takes as nearest the
mean clk_smp arrival. The top's own sessions read the partitions through their timing views,
so that register is one of the top's. Flat timing reads every register of the clock, the
partitions' included. There the reference clock arrives 0.868 ns after the edge at the fast
corner, while st_hold[2] is clocked at 0.994 ns, and the input arrives earlier than in the top's
own reading. In R16 the top's sign-off read this end at +0.125 ns in ``shift`` at the fast
corner, 0.027 ns above flat timing, and the top's last hold round, which mends ends under 0.1
ns, found none.

.. code-block:: text

   R16, flat timing, shift, fast (build/d2k/oronsay_mrc/reports/flat.shift.fast.rpt)
   clk_smp       15.848      0.000        0     0.098      0.000        0
   hclk          16.104      0.000        0     0.105      0.000        0

   R16, the top's sign-off, shift, fast (timing/shift/fast_1p32V_m40C/sta.tsv)
   slack  min  hold  0  0.103087  u_ahb/reg_delay[1][0]$_DFF_PN0_/D  ahb_hwdata[0]
   slack  min  hold  0  0.125487  u_ahb/st_hold[2]$_DFF_P_/SCE       scan_en

Fix
---

The top's hold stage gains a flat hold round after the last hold round and before the diodes
(top-level layout document, section Last hold round). ``flow/top_flat_hold.tcl`` times the
routed block flat at the fast corner in each mode, from the partitions' netlists and
extractions, and lists each end of the top's own cells under 0.1 ns. ``flow/top_last_hold.tcl``
then puts a delay cell in front of each listed pin with every routed cell held, and routes the
touched nets again. Both products run it.

.. code-block:: text

   D2K, build/d2k/oronsay_mrc/flat_hold.*.rpt
   flat hold, mode func, corner fast, margin 0.1 ns: 0 ends of the top, 0 inside the partitions
   flat hold, mode shift, corner fast, margin 0.1 ns: 1 ends of the top, 0 inside the partitions
     u_ahb/st_hold[2]$_DFF_P_/SCE                                   0.098
   1 cells added, 2 nets routed again

   grade, build/oronsay_mrc/flat_hold.*.rpt
   flat hold, mode func, corner fast, margin 0.1 ns: 0 ends of the top, 0 inside the partitions
   flat hold, mode shift, corner fast, margin 0.1 ns: 0 ends of the top, 0 inside the partitions

The grade's layout is untouched: its GDS digests, whole and by layer, stay release 1.5's (30 of
30, ``make grade-digest``). D2K's partition is unchanged. D2K's top changed on the base layers
(the new cell) and on every routing layer up to TopMetal1, because the router's incremental
passes also moved neighbouring wires; TopVia2 and TopMetal2 are unchanged. The change was tried
first on a copy of the R16 build, where ``signoff run signoff/oronsay_mrc_d2k.toml`` gave
SIGNOFF PASS (31 checks) on a GDS whose digest equals R17's and R18's.

.. list-table:: D2K's flat timing, worst setup / hold (ns), ``make PRODUCT=d2k flat-timing``
   :header-rows: 1

   * - Mode, corner
     - R16 (before)
     - R18
   * - func, slow
     - +0.672 / +0.236
     - +0.675 / +0.236
   * - func, fast
     - +1.835 / +0.107
     - +1.838 / +0.105 (hclk)
   * - shift, slow
     - +11.103 / +0.236
     - +11.110 / +0.236
   * - shift, fast
     - +15.848 / +0.098
     - +15.863 / +0.105 (hclk)

The top's own sign-off figures did not move: setup +0.809 ns, hold +0.103 ns, 55.42 mW.

.. figure:: img/r18_oronsay_mrc_d2k.png

   D2K's routed top of run R18 (``make PRODUCT=d2k picture-oronsay_mrc``); the one delay cell of
   the flat hold round sits among the bus registers in the strip.

Checks tightened
----------------

A second reading of D2K's flow changes, against the requirements and the plan, found two faults,
five risks, two unproven points and three wording errors. What was done with each:

.. list-table::
   :header-rows: 1

   * - Finding
     - Action
   * - flat timing failed only on negative slack, so R16's +0.098 ns passed
     - ``flat-timing`` fails on hold under +0.10 ns and setup under 0, and reads the group of
       recovery and removal checks too; ``make flat-timing-case`` raises the hold uncertainty
       within each clock to 0.11 ns and the check fails with hold still positive (grade: 940
       ends under the target, least +0.043 ns)
   * - D2K's CI ran neither the placed partition's equivalence nor early sign-off
     - both are in D2K's CI steps
   * - the port-budgets case was built from the grade's constraints in both products
     - it takes the product's own, so D2K's case runs through its sourced file
   * - the hand-off read-back compared only the worst slack, and D2K's shifted-budget case passed
       its read-back
     - the read-back compares the worst setup and hold slack of each port as well; D2K's case
       fails at the 12 weight inputs, 0.100 ns under the reference, and ``make handoff`` runs
       the case
   * - the flat hold round ran on no build; it could change the grade
     - run on both products: the grade's layout unchanged, D2K's end mended
   * - the flat round reads nothing after its repair
     - ``flat-timing`` reads the result in ``make signoff``
   * - partition ends under 0.1 ns are listed and left by the flat round
     - ``flat-timing`` now fails on them; none exist
   * - the last-diode stage holds a whole top net to Metal1 and Metal2 after timing repair
     - open; it found no pin on D4, R17 or R18
   * - the reset climbs trace u_chan0's rst_n alone and remove any driver left without loads
     - open; safe with one reset net, and sign-off's equivalence passes
   * - wording (port budgets called unchanged, D3's partition, the spare distance, 3.4 against
       3.6 ns)
     - corrected in the plan and the flow documents

Views at each corner
--------------------

Each corner's timing view of the partition is written in a session with that corner's libraries
alone (``make views-mrc_chan``). In D2K's views the clock-to-output of cw_valid at the smallest
load is 1.136 ns slow, 0.700 ns typical and 0.457 ns fast, so the fast view carries fast delays.

Scan entered mid-frame
----------------------

The D2K testbench gains the test ``scan_mid_frame`` (testbench document, D2K testbench): with
three frame slots full it enters scan 60 cycles before a decision, runs 400 tester cycles of
shift and capture with random scan data, leaves scan, applies rst_n with every RW register
written, and checks the case ``d2k_scan_mid_frame`` in full from the reset. It runs in sign-off's
gate simulation at both levels and passed on the RTL and, outside sign-off, on the final
netlists of both levels. ``make PRODUCT=d2k d2k-bench-case-scan-no-reset`` leaves the reset out
and fails on the words, in ``make signoff`` and CI. The test showed that shift leaves scan data
in the bus side's registers, which the interface's row on traffic after scan now names.

Runs
----

R17 is ``make signoff`` from a clean checkout of f29f303 (the flat hold round and the tightened
checks): every step passed, 53 of the grade and 47 of D2K, in 52 minutes. It was followed by
R18 because the D2K testbench and its design files changed after it.

R18 is ``make signoff`` from a clean checkout of c97f769, with THREADS=4 and both products side
by side. Every step passed, 53 of the grade and 48 of D2K, in 71 minutes. It gave SIGNOFF PASS
for ``mrc_chan_g150`` (29 checks), ``oronsay_mrc_g150`` (30), ``mrc_chan_d2k`` (29) and
``oronsay_mrc_d2k`` (30), found the grade's GDS digests equal to release 1.5's, and rebuilt
releases 1.3, 1.4 and 1.5 from their commits with their digests. D2K's GDS equal R17's, whole
and by layer.

.. code-block:: text

   the derivative (build/d2k/signoff/summary.txt), excerpt
   signoff-mrc_chan               pass          22.2  SIGNOFF PASS mrc_chan_d2k: 29 passed; ...
   signoff-oronsay_mrc            pass          24.5  SIGNOFF PASS oronsay_mrc_d2k: 30 passed; ...
   flat-timing                    pass           0.3
   d2k-bench-sim                  pass           0.7
   flat-timing-case               pass           0.1
   d2k-bench-case-scan-no-reset   pass           0.0
   make signoff: every step passed or is pending (48 steps)

   the grade (build/signoff/summary.txt), excerpt
   signoff-mrc_chan             pass          11.6  SIGNOFF PASS mrc_chan_g150: 29 passed; ...
   signoff-oronsay_mrc          pass          20.0  SIGNOFF PASS oronsay_mrc_g150: 30 passed; ...
   grade-digest                 pass           0.6
   release15                    pass           3.9
   make signoff: every step passed or is pending (53 steps)

Sign-off's figures of D2K in R18 are R16's, but for the top's branch coverage, which the scan
test raised from 99.08% to 99.54%: setup +0.269 ns (partition) and +0.809 ns (top), hold +0.120
and +0.103 ns, 55.42 mW, IR 0.13% and 0.09%, coverage 100% and 100% (partition) and 99.64% and
99.54% (top), mutants 29 of 30 and 18 of 20 at both levels. The project's own checks moved by a
few picoseconds where the router's incremental passes moved wires near the trunks:

.. list-table:: D2K's own checks, R16 against R18
   :header-rows: 1

   * - Check
     - R16
     - R18
   * - insertion, clk_half skew, crossing skew (clock report, slow)
     - 2.393, 0.365, 0.276 ns
     - 2.393, 0.365, 0.276 ns
   * - clk_half against clk_smp at the partition pins; widest window (clock-window)
     - 0.031 ns; 0.191 of 0.33 ns
     - 0.022 ns; 0.181 of 0.33 ns
   * - least port budget margin (port-budgets)
     - 0.555 ns
     - 0.559 ns
   * - weight path to u_chan3 (weight-path, slow)
     - +1.838 ns
     - +1.846 ns
   * - correlation, ends within 0.05 ns and explained
     - 972 and 70 of 1,042
     - 972 and 70 of 1,042
   * - farthest register from a spare, partition and top
     - 87.9 and 89.9 um
     - 87.9 and 89.9 um
   * - strict antenna, worst ratio
     - 199.58
     - 199.58

Release runs and hand-off
-------------------------

``make handoff`` in R18's checkout handed off both products and read every view back, 23
read-back steps for each, and the shifted-budget case then failed its read-back in both, at the
12 weight inputs, as it must. The largest difference of a port slack between the standalone
constraints and the project's was 9.7 ps (D2K's top in ``shift`` at the fast corner), within
the 25 ps allowed.

A first pair of ``signoff run --release`` runs read R18's build folder outside the project by
``-D``. The partition passed, but the top failed levels, lvs and record: sign-off found no run
of the partition of its own on that GDS and took the top's power without the partitions
(10.18 mW). With R18's layouts copied into the project's ``build/d2k`` (GDS digests equal R18's),
the runs in the working checkout gave SIGNOFF PASS for ``mrc_chan_d2k`` (30 checks) and
``oronsay_mrc_d2k`` (31), the lock check included. A run of the top with ``--record`` on the same
layouts (SIGNOFF PASS, 30 checks) wrote D2K's top figures to ``runs/signoff.csv``: 419,253 um2
of cells (419,239 before), 55.422 mW, the slacks unchanged.

.. code-block:: text

   SIGNOFF PASS mrc_chan_d2k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS oronsay_mrc_d2k: 31 passed; not applicable: frozen, rebuilt, faults

Not run or not read
-------------------

The flat hold round's repair was read only by the flat timing check afterwards, not by a
second session of its own. The scan test's results on the final netlists outside sign-off come
from runs of the testbench with sign-off's flags (testbench document). The grade's layout was
not signed off again, since its GDS equal release 1.5's.
