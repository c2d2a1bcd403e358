R16: release 1.6, the long-delay derivative D2K
===============================================

Release 1.6 adds the long-delay derivative D2K to the 150 MHz grade: channels whose delays
spread over up to 2,048 symbols, a delay buffer of two RM_IHPSG13_2P_512x32_c2_bm_bist per
partition, the alignment widened to match (index modulo 4,096, three frame slots, late markers of
the two frames before the pending one, a held-back decision dropping its frame), and a partition
and die from the project's outline rule, closed to sign-off at both levels on the grade's clocks.
One set of sources builds both products: the define ``MRC_D2K`` selects D2K's parameters in
``mrc_pkg`` (specification, Long-delay derivative (D2K)), and ``make PRODUCT=d2k`` builds D2K
into ``build/d2k/`` with the grade's recipes and D2K's settings (flow document, Long-delay
derivative (D2K)).

Run R16 is one ``make signoff`` from a clean checkout of commit 14d96ed, with THREADS=4, which
ran the grade's and D2K's sign-off side by side (52 steps of the grade and 46 of D2K, every one passed, 75 minutes). It gave SIGNOFF PASS for
``mrc_chan_g150`` (29 checks), ``oronsay_mrc_g150`` (30), ``mrc_chan_d2k`` (29) and
``oronsay_mrc_d2k`` (30), passed every own check and failing case of both products' lists,
found the grade's GDS digests, whole and by layer, equal to release 1.5's (run R15's), and
rebuilt releases 1.3, 1.4 and 1.5 from their release commits with all their digests equal to
runs R13's, R14's and R15's. D2K's workload power is 55.42 mW against the bound of 55.9 mW.

D2K's layouts in R16 are byte for byte those of run D4 (the GDS digests of both levels are
equal), whose sign-off runs recorded D2K's figures in ``runs/signoff.csv`` and on which
``signoff run --release`` gave SIGNOFF PASS at both D2K levels (``signoff run --release`` in the working checkout, on a rebuild of run D4's layouts whose GDS digests equal D4's and R16's, SIGNOFF PASS mrc_chan_d2k: 30 passed, SIGNOFF PASS oronsay_mrc_d2k: 31 passed, the lock check included there). ``make handoff``
in R16's checkout handed off both products and read every view back (``make PRODUCT=g150 handoff-level`` and ``make PRODUCT=d2k handoff-level``, the two halves of ``make handoff``, each 23 read-back steps passed).

.. code-block:: text

   the grade (build/signoff/summary.txt)

   step                         result     minutes  note
   route-mrc_chan               pass           0.7
   gds-mrc_chan                 pass           0.1
   views-mrc_chan               pass           0.1
   route-oronsay_mrc            pass           2.7
   gds-oronsay_mrc              pass           0.2
   signoff-mrc_chan             pass          11.7  SIGNOFF PASS mrc_chan_g150: 29 passed; not applicable: lock,
   signoff-oronsay_mrc          pass          20.4  SIGNOFF PASS oronsay_mrc_g150: 30 passed; not applicable: loc
   check-mrc_chan               pass           0.0
   scan-sim-mrc_chan            pass           0.1
   scan-sim-oronsay_mrc         pass           0.2
   xcheck-oronsay_mrc           pass           0.0
   clock-report-mrc_chan        pass           0.0
   clock-report-oronsay_mrc     pass           0.1
   crossing-report-mrc_chan     pass           0.0
   crossing-report-oronsay_mrc  pass           0.1
   flat-timing                  pass           0.4
   clock-window                 pass           0.1
   weight-path                  pass           0.2
   tm2-spacing                  pass           0.1
   top-floorplan                pass           0.0
   antenna-strict               pass          15.1
   test-hold-oronsay_mrc        pass           0.1
   breakdown                    pass           0.1
   power-causes                 pass           1.5
   spare-report                 pass           0.1
   port-budgets                 pass           0.1
   correlation                  pass           0.1
   correlation-extraction       pass           0.1
   bench-sim                    pass           0.5
   grade-digest                 pass           0.6
   release13                    pass           8.1
   release14                    pass           5.3
   release15                    pass           4.7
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
   port-budgets-case            pass           0.0
   correlation-case             pass           0.0
   power-causes-case            pass           0.1
   bench-case-no-weight-hold    pass           0.0
   bench-case-gate-enables      pass           0.1
   release13-digest-case        pass           0.0
   release14-digest-case        pass           0.0
   release15-digest-case        pass           0.0
   
   make signoff: every step passed or is pending (52 steps)

   the long-delay derivative D2K (build/d2k/signoff/summary.txt)

   step                           result     minutes  note
   route-mrc_chan                 pass           0.6
   gds-mrc_chan                   pass           0.1
   views-mrc_chan                 pass           0.1
   route-oronsay_mrc              pass           2.7
   gds-oronsay_mrc                pass           0.2
   signoff-mrc_chan               pass          17.2  SIGNOFF PASS mrc_chan_d2k: 29 passed; not applicable: lock,
   signoff-oronsay_mrc            pass          24.2  SIGNOFF PASS oronsay_mrc_d2k: 30 passed; not applicable: lo
   check-mrc_chan                 pass           0.0
   scan-sim-mrc_chan              pass           0.1
   scan-sim-oronsay_mrc           pass           0.2
   xcheck-oronsay_mrc             pass           0.0
   clock-report-mrc_chan          pass           0.0
   clock-report-oronsay_mrc       pass           0.1
   crossing-report-mrc_chan       pass           0.0
   crossing-report-oronsay_mrc    pass           0.1
   flat-timing                    pass           0.3
   clock-window                   pass           0.1
   weight-path                    pass           0.1
   tm2-spacing                    pass           0.1
   top-floorplan                  pass           0.0
   antenna-strict                 pass          18.9
   test-hold-oronsay_mrc          pass           0.1
   breakdown                      pass           0.1
   power-causes                   pass           1.6
   spare-report                   pass           0.1
   port-budgets                   pass           0.1
   correlation                    pass           0.1
   correlation-extraction         pass           0.1
   d2k-bench-sim                  pass           0.7
   d2k-bench-one-lag              pass           0.3
   check-case-mrc_chan            pass           0.1
   scan-sim-case-broken_chain     pass           0.1
   scan-sim-case-untied_spare     pass           0.1
   xcheck-case-no_reset           pass           0.0
   tm2-spacing-case               pass           0.0
   top-floorplan-case             pass           0.0
   antenna-strict-case            pass           0.1
   breakdown-case                 pass           0.1
   abstract-readback-case         pass           0.0
   spare-report-case              pass           0.1
   clock-window-case              pass           0.1
   port-budgets-case              pass           0.0
   correlation-case               pass           0.0
   power-causes-case              pass           0.1
   d2k-bench-case-repeated-event  pass           0.0
   d2k-bench-case-no-held-drop    pass           0.1
   
   make signoff: every step passed or is pending (46 steps)

The derivative
--------------

The specification's section Long-delay derivative (D2K) and the interface specification's
section Derivative D2K fix what the spread moves: the 12-bit index and position fields, DELAYn
and MARKERn at bits 11:0, the ID 0x4D524332, the read lag of about 380 to 2,466 symbols in the
4,096-symbol ring, three frame slots (the pending frame and the next two, since the earliest
channel runs up to two frames ahead of the latest), late markers of p - 1 and p - 2 (D2K-2), the
held-back decision that drops its frame (D2K-1) and what a channel beyond 2,048 symbols does.
The grade keeps its released behaviour: with the define unset both grade netlists are byte for
byte those of the head before the change, and the grade built in R16 gives release 1.5's GDS
digests (below). The model takes the derivative as ``Config(product='d2k')`` and generates the
D2K cases (``tests/cases/d2k_*``), and the derivative's testbench ``tb/oronsay_mrc_d2k_tb.sv`` is
a copy of the locked testbench changed where the derivative section calls for it, with the
differences listed in the testbench document (section D2K testbench).

Review cases
------------

Before the RTL changed, a reader who had no part in the plan broke the derivative section with
worked cases (design review, section Long-delay derivative (D2K), rows D2K-R1 to D2K-R16, with
the plan's findings D2K-1 and D2K-2). None was serious. The reading changed the specification:
the second drop rule of the first draft became the property ``read_spacing`` (D2K-R14), a
held-back decision first applies the row for no channel in lock (D2K-R15), the one- and two-drop
split is exact (1,044 and 1,046 symbols, D2K-R11), channels beyond the spread are described in
both directions (D2K-R3), and the first write word, the grade statements that D2K overrides and
the wider die's estimates were added. Every row names the bench case or run that covers it; the
bench found D2K-R16's count to be three drops, not two, by the specification's rules.

Outline
-------

The outline rule (specification, Partition outline) on D2K's partition netlist, from the flow
document's section Long-delay derivative (D2K):

.. code-block:: text

   cell area 102,817 um2, 116,577 um2 with scan registers; banks 2 x 150,650 um2
   core 695.52 x 1,115.10 um (1,449 sites, 295 rows), 775,574 um2, 53.9%, aspect 1.603
   die 705.12 x 1,122.66 um, 791,610 um2          (plan's estimate about 707 x 1,123 um; goal 820,000)
   top die 2,949.60 x 1,451.52 um, 4,281,403 um2  (plan's estimate about 2,955 x 1,440 um; goal 4,400,000)

The banks stand upright side by side on the partition's west edge (R90 and MXR90, 60 um
channel, a column 499.54 um wide), with the macro grid's TopMetal1 straps over every bar (112
bars of each bank joined, 14 VDD and 16 VSS straps made pins). The top keeps four partitions in
a row along the south edge with channels of 39.84 um and the strip above at 54%. The partition
leaves 4% of its die goal, and the top 2.7% of its goal. Static IR drop is computed by sign-off
over the whole grid, fed at every TopMetal2 strap as in the grade.

Closure runs
------------

The closure runs D1 to D4 are in ``runs/d1_d4_d2k.rst``, each with what changed and what limited
it, judged at placement and global route before detailed routing:

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - What limited it
   * - D1
     - first layouts, the partition with the grade's port budgets
     - the top's spare step (a register 95.9 um from a free spare flop on the longer strip: 56
       groups in place of 48), two antenna violations on partition inputs, no testbench yet
   * - D2
     - the partition with the budgets from D1's top, the last-diode stage
     - no testbench yet; setup +0.275 / +0.616 ns, hold +0.136 / +0.111 ns (partition / top)
   * - D3
     - D2's partition under the revised controller
     - rst_n's share 3.598 ns against its 3.45 ns budget, through a repair tree along the strip
   * - D4
     - the budgets from D1 to D3, the partitions' reset on climbs of its own beside the clocks'
     - nothing failed once the D2K testbench counted its rst_n times without X (the gate-level
       runs of reset_smp then passed from every start)

Port budgets of D2K's partition follow its own top paths: each is the largest share that ``make
PRODUCT=d2k port-budgets`` measured on D1 to D3 plus 0.5 ns, rounded up to 0.05 ns, where that
exceeds the grade's, so cfg/rd/wt_load 3.8 ns, wt_weight 4.05 ns and cw 6.65 ns, the others the
grade's (flow document, Port budgets under Long-delay derivative (D2K)). No budget is loosened in
the partition's favour: a larger budget leaves the partition less of the period.

Figures of R16
--------------

Sign-off, all four levels (run R16, the last lines of each sign-off run):

.. code-block:: text

   figures: bench_llr_per_kcycle=4000 bench_weight_latency_qtr=47 synth_cells=6642 die_area_um2=5.8435e+05 core_area_um2=5.7059e+05 cell_area_um2=1.3448e+05 wire_length_um=2.8975e+05 power_mw=10.539 period_ns=6.667 setup_slack_ns=0.53241 hold_slack_ns=0.12567 timed_endpoints=7088 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS mrc_chan_g150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_llr_per_kcycle=4000 bench_weight_latency_qtr=47 synth_cells=14932 die_area_um2=3.3597e+06 core_area_um2=3.3279e+06 cell_area_um2=3.8642e+05 wire_length_um=1.3959e+06 power_mw=52.471 period_ns=6.667 setup_slack_ns=0.74225 hold_slack_ns=0.10169 timed_endpoints=24444 exceptions=14 excepted_endpoints=830 max_delays_ns=24.334
   SIGNOFF PASS oronsay_mrc_g150: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: bench_llr_per_kcycle=4000 bench_weight_latency_qtr=47 synth_cells=6694 die_area_um2=7.9161e+05 core_area_um2=7.7557e+05 cell_area_um2=1.3602e+05 wire_length_um=2.9887e+05 power_mw=11.31 period_ns=6.667 setup_slack_ns=0.26892 hold_slack_ns=0.12016 timed_endpoints=7147 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS mrc_chan_d2k: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_llr_per_kcycle=4000 bench_weight_latency_qtr=47 synth_cells=16365 die_area_um2=4.2814e+06 core_area_um2=4.2452e+06 cell_area_um2=4.1924e+05 wire_length_um=1.6486e+06 power_mw=55.423 period_ns=6.667 setup_slack_ns=0.80867 hold_slack_ns=0.10309 timed_endpoints=26506 exceptions=14 excepted_endpoints=854 max_delays_ns=24.334
   SIGNOFF PASS oronsay_mrc_d2k: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable in the clean checkout, which holds no copy of the locked
limits beside it; ``signoff lock`` passed in the working checkout. The grade's figures are run
R15's to the last digit. D2K's partition holds +0.120 ns at the fast corner on rd_pos[1] into
the delay buffer's pos_smp, and D2K's top +0.103 ns on ahb_hwdata[0] into a DELAY register
(both modes). The partition's worst setup, +0.269 ns at the slow corner, is rst_n into the enable of
u_weighting/u_gate_copy (as in run D3's trial, through the hold repair's delay at the port), and
the top's, +0.809 ns, is scan_in[0] into u_chan0's scan input.

Function of D2K, from the same runs: the D2K testbench's twelve runs pass on the RTL and on the
synthesized and final netlists of both levels from three random starts and from all ones;
coverage is 99.64% of lines and 99.08% of branches at the top and 100% and 100% in the
partition; the mutant draws catch 29 of 30 and 18 of 20 in control at both levels. The D2K
testbench's survivors are listed in the testbench document (section D2K testbench).

Power
~~~~~

D2K's workload power by unit and group against release 1.5 (``make PRODUCT=d2k power-causes``
with POWER_EARLIER naming run R15 and POWER_SCALE 1.0, on run D4's layouts, which R16's repeat;
the whole report is ``runs/power/d2k_causes.txt``, in mW):

.. code-block:: text

   group                    partition R15  partition D2K  top's own R15  top's own D2K  block R15  block D2K  change
   tree buffers                     1.281          1.434          2.875          2.863      7.999      8.601  +0.602
   clock gates                      0.041          0.042          0.122          0.123      0.284      0.290  +0.006
   register clock pins              3.273          3.255          2.708          2.830     15.800     15.851  +0.050
   register data                    2.326          2.418          0.826          0.814     10.131     10.485  +0.354
   logic                            1.450          1.544          0.797          0.723      6.595      6.899  +0.304
   repair and port buffers          0.268          0.312          0.430          0.496      1.503      1.745  +0.242
   SRAMs                            1.900          2.305          2.559          2.333     10.158     11.551  +1.393
   total                           10.539         11.310         10.316         10.181     52.471     55.423  +2.952

- The larger banks add 0.405 mW a partition, 1.621 mW for the block, against the
  specification's estimate of about 2.4 mW. Worked from the Liberty tables at R15's activity they
  would add about 2.07 mW; D2K's workload reads the delay buffer on fewer edges (B_MEN duty 0.324
  against 0.357), which takes about 0.47 mW back, and the output buffer, unchanged, loses 0.226
  mW for the same reason (it writes on 32.4% of the edges against 35.7%).
- The longer wires and larger trees: the partition's tree buffers add 0.153 mW a partition
  (0.612 mW for the block), nearly all in the correlator (105 tree buffers on 1.493 pF of wire
  against 91 on 1.250 pF); repair buffers add 0.242 mW (0.176 mW in the partitions, mostly the
  correlator's, 0.057 mW in the combiner's electrical repair across the wider die); the top's own
  tree is level (-0.012 mW) with 36 more clock nets and 1.834 pF more clock wire.
- The wider index and the third frame slot add 0.122 mW of register clock pins in the
  alignment controller.
- The workload: D2K's testbench runs its own workload (case d2k_workload, channels at 0, 450,
  1,030 and 1,500 symbols, 58.0 us) where the grade's runs 52.7 us at 0 to 1,000 symbols. Its
  input samples toggle 5.9% more often (+0.82 mW in the correlators' data and logic for the
  block), and its weighted words are valid on 64.7% of the clk_half cycles against 71.3%.

The figure meets the bound by 0.48 mW, on D2K's own workload. That margin rests on the
workload's lower access and output duty: at the grade's duty the delay buffer's returning reads
(about 0.47 mW) and the output buffer (about 0.23 mW) would put the block at about 56.1 mW, over
the bound. This is an estimate from the tables, not a sign-off figure; no attempt at the power
was made in this release, since sign-off's figure meets the bound. Energy per LLR at the
product's 300 million LLRs a second is 184.7 pJ (release 1.5 174.9 pJ, release 1.3 186.4 pJ).

Clocks and the crossing window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock report (``make PRODUCT=d2k clock-report-oronsay_mrc``), slow corner first:

.. code-block:: text

   clock tree: built, widest clock net clknet_leaf_6_u_ahb__0033_ with 8 sinks
   clock generator registers left out: u_clkgen.half_q$_DFFE_PP_, u_clkgen.qtr_q$_DFFE_PP_
   clock gates, whose sinks count through them:
   clock       sinks     min_ns     max_ns  skew_ns  result
   clk_smp      2098      1.940      2.374    0.230  pass
   clk_half      597      1.844      2.393    0.365  pass
   clk_qtr       739      2.010      2.341    0.114  pass
   dec_clk      port      2.251      2.488    0.456  pass
   launch     capture     pairs  skew_ns  worst pair (launch, capture)
   clk_smp    clk_half      400    0.276  u_rstsync.rst_smp_q$_DFFE_PP_/CLK, u_chan1/clk_half pass
   clk_half   clk_smp        36    0.111  u_combiner/lane_sum[0][20]$_DFF_PN0_/CLK, u_align/g_chan[3].in_pos[11]$_DFF_PN0_/CLK pass
   clk_smp    clk_qtr       937    0.119  u_chan1/clk_smp, u_weight/g_channel[1].remainder[18]$_DFFE_PN0P_/CLK pass
   clk_qtr    clk_smp        98    0.173  u_weight/g_channel[1].channel_weight[10]$_DFF_PN0_/CLK, u_chan1/clk_smp pass
   skew with the divider registers counted, every clock pin at the pin: clk_smp 2.126 ns, hclk 0.041 ns, clk_half 0.888 ns, clk_qtr 0.114 ns
   sign-off clock_skew_ns: 2.189 ns, against 2.126 ns here with the dividers and 0.365 ns without them
   clock report: PASS

clk_half and clk_smp at the partitions' pins and the crossing window
(``make PRODUCT=d2k clock-window``), both modes and corners, derived from D2K's own trees:

.. code-block:: text

   clock window at the partition pins, mode func, corner slow
   limits: nominal difference within 0.100 ns, window plus 0.050 ns within the partition's hold uncertainty (0.330 ns smp to half, 0.330 ns half to smp)
   partition    d_smp   d_half  half-smp        w smp>half half>smp  result
   u_chan0     1.283    1.279    -0.004    0.128    0.154    0.132  pass
   u_chan1     1.282    1.278    -0.005    0.128    0.153    0.133  pass
   u_chan2     1.276    1.287     0.011    0.128    0.169    0.117  pass
   u_chan3     1.275    1.287     0.012    0.128    0.170    0.116  pass
   widest window 0.170 ns
   clock window (func, slow): PASS
   clock window at the partition pins, mode func, corner fast
   limits: nominal difference within 0.100 ns, window plus 0.050 ns within the partition's hold uncertainty (0.330 ns smp to half, 0.330 ns half to smp)
   partition    d_smp   d_half  half-smp        w smp>half half>smp  result
   u_chan0     0.542    0.537    -0.005    0.054    0.063    0.059  pass
   u_chan1     0.542    0.536    -0.006    0.054    0.062    0.060  pass
   u_chan2     0.538    0.539     0.001    0.054    0.069    0.053  pass
   u_chan3     0.537    0.539     0.002    0.054    0.070    0.052  pass
   widest window 0.070 ns
   clock window (func, fast): PASS
   clock window at the partition pins, mode shift, corner slow
   limits: nominal difference within 0.100 ns, window plus 0.050 ns within the partition's hold uncertainty (0.330 ns smp to half, 0.330 ns half to smp)
   partition    d_smp   d_half  half-smp        w smp>half half>smp  result
   u_chan0     1.283    1.298     0.015    0.129    0.175    0.114  pass
   u_chan1     1.282    1.297     0.015    0.129    0.174    0.114  pass
   u_chan2     1.276    1.306     0.030    0.129    0.190    0.099  pass
   u_chan3     1.275    1.306     0.031    0.129    0.191    0.098  pass
   widest window 0.191 ns
   clock window (shift, slow): PASS
   clock window at the partition pins, mode shift, corner fast
   limits: nominal difference within 0.100 ns, window plus 0.050 ns within the partition's hold uncertainty (0.330 ns smp to half, 0.330 ns half to smp)
   partition    d_smp   d_half  half-smp        w smp>half half>smp  result
   u_chan0     0.542    0.544     0.001    0.054    0.069    0.053  pass
   u_chan1     0.542    0.543     0.000    0.054    0.069    0.054  pass
   u_chan2     0.538    0.546     0.007    0.054    0.076    0.047  pass
   u_chan3     0.537    0.546     0.008    0.054    0.077    0.046  pass
   widest window 0.077 ns
   clock window (shift, fast): PASS

The insertion to the latest register is 2.393 ns and to the dec_clk pin 2.488 ns, against the
5.1 ns cap (the grade's 2.391 and 2.421 ns). clk_half and clk_smp reach each partition's pins
within 0.031 ns at the slow corner and 0.008 ns at the fast one, against 0.1 ns, and the widest
window, 0.191 ns in shift at the slow corner, stays inside the partition's 0.33 ns. Sign-off's
clock_skew_ns at the top reads 2.189 ns because it counts the two divider registers at the pin,
as in the grade; without them the skew is at most 0.365 ns (clk_half).

Weight path
~~~~~~~~~~~

Each partition's worst path through its weight pins and its load enable, flat from the strip's
clk_qtr register to the capturing register (``make PRODUCT=d2k weight-path``):

.. code-block:: text

   weight path of oronsay_mrc, mode func, corner slow
   partition pins           slack   arrival  endpoint
   u_chan0  weights        4.487     3.736  u_chan0/u_weighting/weight_smp[10]$_DFF_PN0_/D
   u_chan0  load           3.104     5.092  u_chan0/u_weighting/u_gate_load.u_cell/GATE
   u_chan1  weights        3.663     4.575  u_chan1/u_weighting/weight_smp[9]$_DFF_PN0_/D
   u_chan1  load           3.979     4.217  u_chan1/u_weighting/u_gate_load.u_cell/GATE
   u_chan2  weights        3.015     5.210  u_chan2/u_weighting/weight_smp[3]$_DFF_PN0_/D
   u_chan2  load           4.755     3.345  u_chan2/u_weighting/u_gate_load.u_cell/GATE
   u_chan3  weights        1.838     6.385  u_chan3/u_weighting/weight_smp[6]$_DFF_PN0_/D
   u_chan3  load           3.899     4.282  u_chan3/u_weighting/u_gate_load.u_cell/GATE
   weight path (func, slow): PASS
   weight path of oronsay_mrc, mode func, corner fast
   partition pins           slack   arrival  endpoint
   u_chan0  weights        5.668     1.559  u_chan0/u_weighting/weight_smp[4]$_DFF_PN0_/D
   u_chan0  load           5.305     1.910  u_chan0/u_weighting/u_gate_load.u_cell/GATE
   u_chan1  weights        5.387     1.840  u_chan1/u_weighting/weight_smp[0]$_DFF_PN0_/D
   u_chan1  load           5.602     1.613  u_chan1/u_weighting/u_gate_load.u_cell/GATE
   u_chan2  weights        5.180     2.040  u_chan2/u_weighting/weight_smp[3]$_DFF_PN0_/D
   u_chan2  load           5.850     1.328  u_chan2/u_weighting/u_gate_load.u_cell/GATE
   u_chan3  weights        4.749     2.469  u_chan3/u_weighting/weight_smp[6]$_DFF_PN0_/D
   u_chan3  load           5.566     1.641  u_chan3/u_weighting/u_gate_load.u_cell/GATE
   weight path (func, fast): PASS

The farthest partition, u_chan3, holds +1.838 ns on the weights (the grade +2.023 ns) and the
load enable +3.104 ns at u_chan0, so the wider die keeps the path inside one clk_smp cycle with
the margin that the specification's Wider die section estimated (about 2.0 ns of wire).

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

``make PRODUCT=d2k correlation`` sets the 20 worst sign-off ends of each clock and check against
the flow's slack at the same end, at each level and both corners:

.. code-block:: text

   mrc_chan, slow corner     160 ends, largest difference -0.096 ns, 12 over 0.050 ns, 12 explained
   mrc_chan, fast corner     160 ends, largest difference -0.032 ns,  0 over 0.050 ns
   oronsay_mrc, slow corner  361 ends, largest difference -0.165 ns, 55 over 0.050 ns, 55 explained
   oronsay_mrc, fast corner  361 ends, largest difference -0.102 ns,  3 over 0.050 ns,  3 explained
   correlation: PASS  4 tables, 1042 ends, 972 within 0.050 ns, 70 explained

Every end over 0.050 ns is explained in ``flow/correlation_explained.txt`` as in the grade (the
flow's extraction reads more capacitance than sign-off's, and the port reference of the bus
and scan outputs), with two lines added for D2K's top: the reset's wire into the combiner's
sums and hresetn's wire into its synchroniser read 0.050 to 0.057 ns apart on the flow's
extraction and within 0.011 ns on sign-off's (``make PRODUCT=d2k correlation-extraction``, run
D4, whose layouts R16 repeats). The grade's table in R16 is R15's: 992 of 1,042 within 0.050 ns,
50 explained.

Other checks
~~~~~~~~~~~~

- Port budgets of D2K's partition against D2K's top (``make PRODUCT=d2k port-budgets``):

  .. code-block:: text

     fe_data*                                         input    4.350   3.355   0.995  u_chan3/fe_data[11] (clk_smp)
     rst_n                                            input    3.450   1.558   1.892  u_chan3/rst_n (clk_smp)
     cfg_threshold* rd_start rd_pos* wt_load          input    3.800   3.245   0.555  u_chan3/cfg_threshold[3] (clk_smp)
     wt_weight*                                       input    4.050   3.355   0.695  u_chan3/wt_weight[6] (clk_qtr)
     mk_valid mk_pos* st_corr* st_var*                output   2.700   1.212   1.488  u_chan3/mk_valid (clk_smp)
     cw_valid cw_data*                                output   6.650   5.640   1.010  u_chan0/cw_data[60] (clk_half)
     port-budgets: PASS  6 budgets cover the top's paths

  (budget, the top's share and the margin in ns). The least margin is 0.555 ns, on the read
  control into u_chan3.
- Flat timing of both modes and corners (``make PRODUCT=d2k flat-timing``): setup at least
  +0.672 ns (func, slow, clk_smp); hold at least +0.098 ns (shift, fast, clk_smp), which misses
  the +0.10 ns target by 2 ps. That end is scan_en into ``u_ahb/st_hold[2]``'s scan enable, a top
  port path whose input delay counts from the register that the port reference takes as nearest
  the mean clk_smp arrival; flat timing takes that register among the partitions' registers too,
  on the flow's extraction, while the top's sign-off reads the top at +0.103 ns. It was found on
  reading R16's reports and is not fixed in this release.
- Spares (``make PRODUCT=d2k spare-report``): 20 groups in the partition, the farthest register
  87.9 um from a free spare flop; 56 groups at the top, 89.9 um; 3.4% and 3.8% of the cells.
- Strict antenna deck on D2K's top GDS: worst ratio 199.58 against 200 (Ant.b_Metal3), no gate
  over the standing ratio.
- Static IR drop: 0.128% (VDD) and 0.093% (VSS) in the partition, 0.093% and 0.084% at the top,
  against 1.5%.
- Floorplan check of D2K's partition: core 695.52 x 1,115.10 um at 1.603:1 and 0.539, the bank
  channel 60.00 um, both banks upright with their pins on the channel; its two failing cases
  fail on their rules.
- Cells: 6,694 synthesized in the partition (8,338 after routing, without fillers) and 16,365 at
  the top (20,612 placed), against the ceilings of 16,000 and 38,000 and the grade's 6,642 and
  14,932.
- DRC and LVS: clean at both D2K levels, the top with the kit's main rules as in the grade.
- Scan shift through both chains, the four-state reset check and the equivalence of the placed
  partition pass on D2K.

The grade
~~~~~~~~~

The grade is built from the same sources. ``make grade-digest`` in R16 compared both grade
levels' GDS digests, whole and by layer, with release 1.5's (``release/r15_gds_digest.txt``, from
run R15's GDS):

.. code-block:: text

   mrc_chan whole 834f2bec8e1cd129a64c50aabdbd61d3f0802beba0e117e7dc430e898a98713b build/mrc_chan/final.gds
   oronsay_mrc whole 9b3d617f4b45457b2f76c2a6ec504099fb6deb0aec13bf8511e721b711f8a17b build/oronsay_mrc/final.gds
   mrc_chan     whole        same     834f2bec8e1cd129
   oronsay_mrc  whole        same     9b3d617f4b45457b
   release-digest: PASS  30 of 30 digests equal to release/r15_gds_digest.txt

The grade's GDS are therefore release 1.5's, and its sign-off in R16 repeats R15's figures
(SIGNOFF PASS, setup +0.532 / +0.742 ns and hold +0.126 / +0.102 ns for partition / top, 10.539
and 52.471 mW). The locked testbench passes unchanged on the grade's RTL, synthesized and final
netlists (sign-off bench and gatesim of both grade levels). Every release 1.5 target holds as
recorded in the README's section Release 1.5.

Releases 1.3, 1.4 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

``make release13`` extracted commit c93e06d and ran that release's own make in 8 minutes,
``make release14`` extracted dcb3dc1 and ran it in 5, and ``make release15`` extracted 4816e0f
and ran it in 5 (under the load of both products' runs):

.. code-block:: text

   release13   mrc_chan     whole   same   a99c567254cb94d8
               oronsay_mrc  whole   same   82d05cb46a59788d
               release-digest: PASS  30 of 30 digests equal to release/r13_gds_digest.txt
   release14   mrc_chan     whole   same   3605f103de4cf517
               oronsay_mrc  whole   same   505b7730ed17c588
               release-digest: PASS  30 of 30 digests equal to release/r14_gds_digest.txt
   release15   mrc_chan     whole   same   834f2bec8e1cd129
               oronsay_mrc  whole   same   9b3d617f4b45457b
               release-digest: PASS  30 of 30 digests equal to release/r15_gds_digest.txt

Release 1.5's digests in ``release/r15_gds_digest.txt`` were taken from run R15's kept GDS with
the release commit's own digest script (``make release15-digests``).

Pictures
~~~~~~~~

The routed D2K partition and top from run R16's layouts (``make PRODUCT=d2k picture-mrc_chan
picture-oronsay_mrc`` in the run's checkout).

.. image:: img/r16_mrc_chan_d2k.png
   :width: 30%
.. image:: img/r16_oronsay_mrc_d2k.png
   :width: 90%

Not checked
-----------

- Power on a workload of the grade's duty: the D2K testbench's workload is its own, and the
  estimate of about 56.1 mW at the grade's duty above comes from the tables, not from a sign-off
  run.
- Scan entered mid-frame is not simulated for D2K; its logic is the grade's (design review,
  D2K-R7).
- The D2K flow's own changes (the budget rule, the partitions' reset climbs, the last-diode
  stage that finds partition pins, 56 spare groups) were not read by a second reader.
- D2K's flat hold in shift at the fast corner (+0.098 ns against +0.10 ns) is not fixed.
- Glitch power is left out, as the activity comes from a simulation without cell delays.
- ``make PRODUCT=d2k handoff-readback-case`` does not catch its shifted budget on D2K, because the
  read-back compares only the worst setup and hold slack and D2K's partition has 1.40 ns to spare
  on the weight inputs (hand-off document, section Long-delay derivative (D2K)); it is not a step
  of ``make signoff`` or CI.
