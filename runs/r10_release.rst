R10: release 1.0, make signoff from a clean checkout
====================================================

R10 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a fresh clone of commit 0438be8, the first
commit with the clock-gated RTL (3bf4f51), the tall partition (R8) and the top on it (R9) all
in place. It rebuilt both levels from synthesis to GDS, ran the sign-off command on each and
then every own check and failing case. All 26 steps passed in 37 minutes, and every figure of
both sign-off reports equals those of R8 and R9 and of a trial run of the same commit content
an hour earlier, so the flow repeats exactly.

.. code-block:: text

   signoff-mrc_chan     SIGNOFF PASS mrc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-oronsay_mrc  SIGNOFF PASS oronsay_mrc: 31 passed; not applicable: frozen, rebuilt, faults
   mrc_chan     setup_slack_ns=0.53184 hold_slack_ns=0.072896 power_mw=12.053 die_area_um2=5.8435e+05
   oronsay_mrc  setup_slack_ns=1.8735 hold_slack_ns=0.10234 power_mw=62.256 die_area_um2=3.3597e+06
   clock report (slow)  clk_smp 1.913 to 2.349 ns, skew 0.192; clk_half 1.734 to 2.354, skew 0.423
   flat timing (func, fast)  clk_half hold +0.034 ns
   antenna strict       worst ratio 198.68 against 200 (Ant.b_Metal3)

Clock gates
-----------

The clock gates (3 per partition over 73 registers, 47 at the top over 2,023) replaced the
enable muxes of those banks. The figures before are those of a ``make signoff`` of commit
dbed70e (RTL of 19a91a8, old outline) run at the start of this work, and after are R10's. The
power is the sign-off command's workload power at the slow corner. The partition's layout
changed outline too, so its power change is not the gates' alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mrc_chan synthesized cells
     - 6,705
     - 6,406
   * - mrc_chan placed cells
     - 8,692
     - 8,068
   * - mrc_chan power (mW)
     - 12.57
     - 12.05
   * - oronsay_mrc synthesized cells, own logic
     - 16,832
     - 14,804
   * - oronsay_mrc placed cells, own logic
     - 22,855
     - 22,424
   * - block power (mW)
     - 73.09
     - 62.26
   * - of which clock power at the top (mW)
     - 5.57
     - 3.58

Against R5 and R6
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 / R6
     - R10
   * - partition core
     - 743.04 x 771.12 um, 1.04:1
     - 596.64 x 956.34 um, 1.603:1
   * - partition die area (um2)
     - 586,066
     - 584,355
   * - top die area (um2)
     - 3,394,245
     - 3,359,739
   * - setup, partition / top (ns)
     - +0.492 / +1.544
     - +0.532 / +1.874
   * - hold, partition / top (ns)
     - +0.112 / +0.103
     - +0.073 / +0.102
   * - IR drop, partition / top
     - 0.08% / 0.09%
     - 0.11% / 0.08%
   * - pin slew of the trunk climbs (slow)
     - 0.30 ns
     - 0.085 to 0.089 ns
   * - worst strict antenna ratio
     - 199.74
     - 198.68

Hand-off
--------

``make handoff`` then ran on the same build in 4 minutes and passed. It collected 30 files
and the manifest: GDS, LEF, netlist, Liberty and SPEF per corner (slow, typ, fast) and the
standalone SDC per mode for both levels, the latency and crossing reports of both levels, the
top's weight latency report and dec_clk arrivals per corner. All 22 read-back steps passed. The
standalone SDC gave the sign-off slack exactly at the slow and fast corners, and within 19 ps at
the typical one, against the stated tolerances of 10 ps and 25 ps.

.. code-block:: text

   readback: oronsay_mrc  func   slow_1p08V_125C  setup 1.8735 (project 1.8735, +0.0000, sign-off 1.8735) hold 0.3074 ... pass
   readback: oronsay_mrc  func   typ_1p20V_25C    setup 2.5192 (project 2.5380, -0.0188, sign-off 2.5380) hold 0.1889 ... pass
   readback: oronsay_mrc  shift  slow_1p08V_125C  setup 11.5327 (project 11.5327, +0.0000, sign-off 11.5327) hold 0.2866 ... pass

Release run
-----------

``signoff run --release`` ran afterwards on the same build at both levels, each with its own
--out folder, and gave SIGNOFF PASS at both:

.. code-block:: text

   SIGNOFF PASS mrc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS oronsay_mrc: 31 passed; not applicable: frozen, rebuilt, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells (oronsay_mrc)

Not run or not met
------------------

DRC at the top ran without the deck's extra rules, and no density rule ran at either level,
because no fill is inserted. The IR drop is fed at every TopMetal2 strap. The sign-off
command's clock_skew_ns at the top reads 2.116 ns, because it counts the two divider registers
clocked at the pin. The top's scan shift simulation reads the partition's placed netlist.
