R14: release 1.4, the 150 MHz grade
====================================

Release 1.4 runs the block with clk_smp at 6.667 ns, clk_half and dec_clk at 13.334 ns and
clk_qtr at 26.668 ns, with the weight hold of release 1.3 in the committed RTL. Run R14 is one
``make signoff`` from a clean checkout of commit dcb3dc1, with THREADS=4 (43 of 43 steps,
54 minutes). It built both levels from the RTL to GDS, gave SIGNOFF PASS for
``mrc_chan_g150`` (29 checks) and ``oronsay_mrc_g150`` (30 checks, levels included), ran every
own check and failing case of the Makefile's lists, and rebuilt release 1.3 from its release
commit with both levels' GDS digests equal to run R13's. Its GDS files are byte for byte those of
the attempts below, the partition's of R14e and the top's of R14g, whose sign-off runs recorded
the figures in ``runs/signoff.csv``. In the same checkout ``signoff run --release`` gave SIGNOFF
PASS at both levels, and ``make handoff`` wrote the views of both levels into
``build/handoff`` and passed its 23 read-back steps.

.. code-block:: text

   step                         result     minutes  note
   route-mrc_chan               pass           2.0
   gds-mrc_chan                 pass           0.1
   views-mrc_chan               pass           0.1
   route-oronsay_mrc            pass           2.6
   gds-oronsay_mrc              pass           0.2
   signoff-mrc_chan             pass           8.9  SIGNOFF PASS mrc_chan_g150: 29 passed; not applicable: lock, frozen,
   signoff-oronsay_mrc          pass          16.8  SIGNOFF PASS oronsay_mrc_g150: 30 passed; not applicable: lock, froze
   check-mrc_chan               pass           0.0
   scan-sim-mrc_chan            pass           0.1
   scan-sim-oronsay_mrc         pass           0.2
   xcheck-oronsay_mrc           pass           0.0
   clock-report-mrc_chan        pass           0.0
   clock-report-oronsay_mrc     pass           0.1
   crossing-report-mrc_chan     pass           0.0
   crossing-report-oronsay_mrc  pass           0.1
   flat-timing                  pass           0.3
   clock-window                 pass           0.1
   tm2-spacing                  pass           0.1
   top-floorplan                pass           0.0
   antenna-strict               pass          14.4
   bench-sim                    pass           0.4
   test-hold-oronsay_mrc        pass           0.1
   breakdown                    pass           0.1
   spare-report                 pass           0.0
   port-budgets                 pass           0.1
   correlation                  pass           0.1
   correlation-extraction       pass           0.1
   release13                    pass           7.2
   check-case-mrc_chan          pass           0.1
   scan-sim-case-broken_chain   pass           0.1
   scan-sim-case-untied_spare   pass           0.1
   xcheck-case-no_reset         pass           0.0
   tm2-spacing-case             pass           0.0
   top-floorplan-case           pass           0.0
   antenna-strict-case          pass           0.1
   breakdown-case               pass           0.1
   abstract-readback-case       pass           0.0
   spare-report-case            pass           0.1
   clock-window-case            pass           0.1
   bench-case-no-weight-hold    pass           0.0
   port-budgets-case            pass           0.0
   correlation-case             pass           0.0
   release13-digest-case        pass           0.0
   make signoff: every step passed or is pending (43 steps)

Attempts
--------

Each attempt was judged at placement and at global route before its detailed routing, by the
worst path of each clock, the global-route overflow and congestion and the picture of the placed
cells, and then signed off on its routed layouts. Runs R14a to R14e and R14g were built from the working
tree, each in a build folder of its own. Setup was met at 6.667 ns in every attempt, so the rule
for a grade that misses its clock after three attempts did not apply.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Partition: flow slack, sign-off setup / hold, power
     - Top: flow slack, sign-off setup / hold, power
     - What limited it
   * - R14a
     - Constraints at 6.667 ns, extraction with the kit's via resistance and the corners'
       capacitance, partition budgets from release 1.3's top plus 0.5 ns
     - +0.330 ns; +0.400 / +0.120 ns; 11.571 mW
     - +0.788 ns; +0.953 / +0.120 ns; 56.627 mW
     - The top left 3.10 ns of the weight path (budget 3.05 ns) and 2.15 ns of the marker
       outputs (1.85 ns). The clock window in ``shift`` at the slow corner needed 0.321 ns
       against 0.32 ns. The correlation table had 79 of the partition's 160 ends more than
       0.05 ns apart (up to 0.388 ns), the flow being slower everywhere.
   * - R14b
     - Partition budgets from R14a's top
     - +0.607 ns; not signed off
     - not built
     - Superseded before sign-off: R14a's differences came mostly from the cell Liberty, the
       kit's later revision in the flow against the platform's in sign-off.
   * - R14c
     - The flow times with the platform's Liberty; the partition's clock window 0.33 ns hold,
       the capturing clock's uncertainty plus 0.28 ns setup
     - +0.716 ns; +0.742 / +0.101 ns; 11.562 mW
     - +0.598 ns; +0.605 / +0.110 ns; 56.584 mW
     - The top left 2.91 ns of the reset path against 2.5 ns and 3.10 ns of the configuration
       inputs against 3.3 ns. Power 1.2% over 55.9 mW.
   * - R14d
     - Partition budgets: the largest share of three tops plus 0.5 ns (rst_n 3.45 ns,
       configuration inputs 3.6 ns)
     - +0.553 ns; +0.422 / +0.099 ns; 11.666 mW
     - +0.868 ns; not signed off
     - Partition hold at the fast corner 0.001 ns under +0.10 ns.
   * - R14e
     - Both hold repairs of the partition keep 0.12 ns
     - +0.310 ns; +0.311 / +0.118 ns; 11.657 mW
     - +0.802 ns; +0.802 / +0.101 ns; 56.879 mW
     - Sign-off met at both levels, the power 1.8% over 55.9 mW (below).
   * - R14f
     - ``make signoff`` from a clean checkout of 3ef5b44, R14e's files; GDS equal to R14e's
     - +0.311 / +0.118 ns, SIGNOFF PASS
     - +0.802 / +0.101 ns, SIGNOFF PASS
     - 42 of 43 steps passed. The spare report failed: the dividers' lockup latch ended 102.2 um
       from a free spare flop, after the tree and the repairs had moved it, while the clock
       generator's group stood 45 um east of the dividers and the latch west of them.
   * - R14g
     - The clock generator's spare group 45 um west of its registers, six groups held back at
       the top (48 in all)
     - R14e's partition
     - +0.657 ns; +0.693 / +0.113 ns; 56.797 mW
     - Nothing; the farthest register of the routed top is 88.3 um from a free spare flop. R14
       repeats this attempt.

At placement, with ideal clocks, the partition of R14e read +0.615 ns (clk_smp) and the top
-0.551 ns on clk_smp, from the reset synchroniser to partition 2's rst_n pin, which counts the
partition's internal insertion from its timing view while the top's own clocks are still
ideal. After the tree the same path held +0.75 ns at global route. Global route left an
overflow of 13 and then 1 track in the partition's bank channel, which its later passes cleared,
and 2 tracks at the top's strip, along the strip's south edge above the partition pins, where the
congestion map shows the strip's densest rows. The routers ended with no violation at either
level. The pictures of the placed and routed levels follow, with the top's congestion map.

.. image:: img/r14_mrc_chan_place.png
   :width: 30%
.. image:: img/r14_mrc_chan.png
   :width: 30%

.. image:: img/r14_oronsay_mrc_place.png
   :width: 90%

.. image:: img/r14_oronsay_mrc.png
   :width: 90%

.. image:: img/r14_oronsay_mrc_congestion.png
   :width: 90%

Sign-off
--------

.. code-block:: text

   mrc_chan_g150     SIGNOFF PASS, 29 checks (lock not applicable outside the project folder)
   setup_slack_ns=0.311 hold_slack_ns=0.118 power_mw=11.657 ir_drop_pct=0.115
   synth_cells=6493 placed_cells=7968 cell_area_um2=132981 die_area_um2=584355
   lines 100% branches 100% mutants 27/30 control 17/20

   oronsay_mrc_g150  SIGNOFF PASS, 30 checks, levels included
   setup_slack_ns=0.693 hold_slack_ns=0.113 power_mw=56.797 ir_drop_pct=0.075
   synth_cells=14932 placed_cells=18940 cell_area_um2=387538 die_area_um2=3359739
   lines 99.2% branches 98.5% mutants 28/30 control 19/20 clock_skew_ns=2.226

Flow and sign-off correlation
-----------------------------

``make correlation`` times each routed level in the flow's own session, on the flow's
extraction, and compares every end's slack with sign-off's at the 20 worst sign-off ends of
each clock and check (setup, hold, recovery and removal) at the slow and fast corners.
``make correlation-extraction`` runs the same sessions on sign-off's own extraction, which
separates the extraction from the timing.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Ends
     - Within 0.05 ns
     - Largest difference, flow's extraction (ns)
     - Largest difference, sign-off's extraction (ns)
   * - mrc_chan, slow
     - 160
     - 145 (15 explained)
     - 0.082
     - 0.039
   * - mrc_chan, fast
     - 160
     - 160
     - 0.033
     - 0.031
   * - oronsay_mrc, slow
     - 361
     - 333 (28 explained)
     - 0.116
     - 0.088
   * - oronsay_mrc, fast
     - 361
     - 359 (2 explained)
     - 0.101
     - 0.093

Every difference over 0.05 ns has the flow more pessimistic than sign-off and falls in one of
two classes, each written in ``flow/correlation_explained.txt``:

- Register paths (the partition's correlator and statistics, the top's alignment controller and
  weight engine): on sign-off's extraction the same sessions agree within 0.039 ns in the
  partition and within 0.05 ns at the top. The layout tool's extraction engine is not the one
  that sign-off runs, and on the same layout and rules it reads a median 5% more capacitance.
- The top's bus and scan outputs: their port delays count from the register that
  at_mean_arrival takes as nearest the mean clock arrival, and the two timers take different
  registers. On sign-off's extraction every bus output still differs by 0.067 to 0.068 ns and the
  scan outputs by 0.088 to 0.093 ns (0.053 ns and 0.080 to 0.094 ns in R14e, which the
  explanations cite), and no register path does.

The first correlation table, of R14a, had the flow up to 0.388 ns slower on the partition's
long paths. The flow then read the kit's own cell Liberty, a later revision than the platform's
that sign-off reads; with the platform's the largest difference fell to 0.082 ns.

Crossings, clocks and ports
---------------------------

``make clock-window`` reads the routed top with sign-off's extraction, one corner and mode a
session. The two clocks reach each partition's pins 0.029 to 0.049 ns apart at the slow corner
and 0.007 to 0.013 ns at the fast one, within the 0.1 ns share. The widest window of a hold
check between them, 0.222 ns (func, slow), plus the 50 ps lies within the partition's 0.33 ns.
The first routed top of the grade (R14a, with the kit's Liberty) needed 0.321 ns, from which the
0.33 ns was derived; the platform's Liberty gives the trunk less delay, so R14 has 0.058 ns to
spare.

.. code-block:: text

   clock window at the partition pins, mode func, corner slow
   partition    d_smp   d_half  half-smp        w smp>half half>smp  result
   u_chan0     1.394    1.432     0.038    0.141    0.210    0.103  pass
   u_chan3     1.399    1.448     0.049    0.142    0.222    0.093  pass
   widest window 0.222 ns
   clock window (func, fast): widest window 0.084 ns, PASS
   clock window (shift, slow): widest window 0.212 ns, PASS
   clock window (shift, fast): widest window 0.086 ns, PASS

The flat timing of the whole block (``make flat-timing``, the partitions' own netlists and
extraction in place of their views) holds setup at +0.633 ns (clk_smp, func, slow) and hold at
+0.112 ns (func and shift, fast). The weights' path from the clk_qtr registers to the
partitions' weight registers is timed there end to end, with no exception.

The clock report (``make clock-report-oronsay_mrc``) counts partition registers through their
timing views and gated registers through their gates:

.. code-block:: text

   slow corner
   clock       sinks     min_ns     max_ns  skew_ns  result
   clk_smp      1877      1.944      2.342    0.177  pass
   clk_half      597      1.916      2.468    0.357  pass
   clk_qtr       678      2.024      2.322    0.081  pass
   dec_clk      port      2.338      2.584    0.468  pass
   launch     capture     pairs  skew_ns
   clk_smp    clk_half      401    0.193
   clk_half   clk_smp        38    0.203
   clk_smp    clk_qtr       870    0.084
   clk_qtr    clk_smp        97    0.108
   fast corner: skew at most 0.218 ns (clk_half), 0.232 ns at dec_clk's pin

The latest sink is 2.47 ns after the clk_smp pin (2.58 ns at the dec_clk pin), inside the 5.1
ns cap, and every skew is inside 0.6 ns. Sign-off's clock_skew_ns reads 2.226 ns at the top,
because it counts the two divider registers clocked at the pin; the report gives 2.096 ns with
them and 0.357 ns without.

``make port-budgets`` measured the routed top's share of every partition port path against
the partition's budgets:

.. code-block:: text

   ports                                    dir     budget     top    left  worst pin
   fe_data*                                 input    4.350   3.558   0.792  u_chan0/fe_data[13]
   rst_n                                    input    3.450   3.246   0.204  u_chan1/rst_n
   cfg_threshold* rd_start rd_pos* wt_load  input    3.600   2.819   0.781  u_chan0/rd_start
   wt_weight*                               input    3.650   3.021   0.629  u_chan3/wt_weight[7]
   mk_valid mk_pos* st_corr* st_var*        output   2.700   1.317   1.383  u_chan0/mk_valid
   cw_valid cw_data*                        output   6.250   5.446   0.804  u_chan0/cw_data[42]
   port-budgets: PASS  6 budgets cover the top's paths

Power
-----

The workload power of the block is 56.80 mW, 1.6% over the 55.9 mW that release 1.3's 49.70
mW gives at 150 MHz, so the energy per LLR is 1.6% higher than release 1.3's. The table sets
each group of sign-off's per-instance power against release 1.3's (run R13) scaled by the
clock, 150 / 133.3.

.. list-table::
   :header-rows: 1

   * - Group
     - Partition, R13 scaled (mW)
     - Partition, R14 (mW)
     - Top's own, R13 scaled (mW)
     - Top's own, R14 (mW)
   * - Clock tree buffers
     - 1.764
     - 1.935
     - 2.665
     - 2.673
   * - Registers
     - 5.945
     - 5.954
     - 3.527
     - 3.535
   * - Logic
     - 1.685
     - 1.734
     - 0.973
     - 0.961
   * - Repair buffers and port buffers
     - 0.145
     - 0.135
     - 0.407
     - 0.441
   * - SRAMs
     - 1.906
     - 1.899
     - 2.566
     - 2.559
   * - Total
     - 11.445
     - 11.657
     - 10.138
     - 10.169

Four partitions and the top's own logic come to 56.80 mW against 55.92 mW scaled. Of the 0.88
mW, 0.85 mW is in the partitions: 0.171 mW in each partition's clock tree and 0.049 mW in its
logic. The partition's tree has 11 sg13g2_buf_16 and 84 sg13g2_buf_4 where release 1.3's had 6
and 64, since the tree is now built and repaired against the kit's via resistance. Trees built
from smaller buffers (sg13g2_buf_2 and sg13g2_buf_4 only), from larger ones (sg13g2_buf_8 and
sg13g2_buf_16 only) and with a 0.3 ns skew bound were tried on R14c's placed partition: the
clock power that the layout tool estimates changed by -2.5%, +24% and +1.5%, and at the top
the smaller buffers raised it by a fifth, so none was taken. The miss stands in the release
note.

Release 1.3
-----------

``make release13`` extracted commit c93e06d, ran that release's own make from the release 1.2
base to the metal-only weight hold change (base check: 0 of 30 digests differ from release
1.2's), and compared both levels' GDS digests with run R13's in 7.2 minutes:

.. code-block:: text

   mrc_chan     whole        same     a99c567254cb94d8
   oronsay_mrc  whole        same     82d05cb46a59788d
   release-digest: PASS  30 of 30 digests equal to release/r13_gds_digest.txt

Not checked
-----------

- The power miss above has no fix in this release. Glitch power is left out, as the activity
  comes from a simulation without cell delays.
- The top's scan outputs are not judged by the port budget check, and their budgets stay at
  3.75 ns.
