R15: release 1.5, power of the 150 MHz grade
============================================

Release 1.5 recovers the workload power of the 150 MHz grade, which release 1.4 missed by 1.6%,
at its causes, with the grade's function, clocks, limits and outlines unchanged and no margin
given away. Run R15 is one ``make signoff`` from a clean checkout of
commit 4816e0f, with THREADS=4 (48 of 48 steps, 62 minutes). It built both levels from the RTL
to GDS, gave SIGNOFF PASS for ``mrc_chan_g150`` (29 checks) and ``oronsay_mrc_g150`` (30
checks), ran every own check and failing case of the Makefile's lists, and rebuilt releases 1.3
and 1.4 from their release commits with all 30 GDS digests of each equal to runs R13's and
R14's. The workload power of the block is 52.47 mW against the bound of 55.9 mW. Its
partition's GDS is byte for byte R15f's, whose sign-off run recorded the partition's figures in
``runs/signoff.csv``; the top's figures there come from R15g, whose layout R15's top repeats but
for the diode stage (one cell and one net routed again), and R15's record check found every
figure within 2% of them. In the same checkout
``signoff run --release`` gave SIGNOFF PASS at both levels, and ``make handoff`` wrote the views
of both levels into ``build/handoff`` and passed its 23 read-back steps.

.. code-block:: text

   step                         result     minutes  note
   route-mrc_chan               pass           0.6
   gds-mrc_chan                 pass           0.1
   views-mrc_chan               pass           0.1
   route-oronsay_mrc            pass           2.2
   gds-oronsay_mrc              pass           0.2
   signoff-mrc_chan             pass           9.4  SIGNOFF PASS mrc_chan_g150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff-oronsay_mrc          pass          15.3  SIGNOFF PASS oronsay_mrc_g150: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check-mrc_chan               pass           0.0
   scan-sim-mrc_chan            pass           0.1
   scan-sim-oronsay_mrc         pass           0.3
   xcheck-oronsay_mrc           pass           0.0
   clock-report-mrc_chan        pass           0.0
   clock-report-oronsay_mrc     pass           0.1
   crossing-report-mrc_chan     pass           0.0
   crossing-report-oronsay_mrc  pass           0.1
   flat-timing                  pass           0.3
   clock-window                 pass           0.1
   tm2-spacing                  pass           0.1
   top-floorplan                pass           0.0
   antenna-strict               pass          14.9
   bench-sim                    pass           0.4
   test-hold-oronsay_mrc        pass           0.1
   breakdown                    pass           0.1
   power-causes                 pass           1.3
   spare-report                 pass           0.1
   port-budgets                 pass           0.1
   correlation                  pass           0.1
   correlation-extraction       pass           0.1
   release13                    pass           8.5
   release14                    pass           5.9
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
   clock-window-case            pass           0.2
   bench-case-no-weight-hold    pass           0.1
   bench-case-gate-enables      pass           0.1
   port-budgets-case            pass           0.0
   correlation-case             pass           0.0
   power-causes-case            pass           0.1
   release13-digest-case        pass           0.0
   release14-digest-case        pass           0.0
   make signoff: every step passed or is pending (48 steps)

Breakdown of release 1.4
------------------------

``make power-causes`` splits sign-off's per-instance power of each level by unit and group. Tree
buffers are the cells of the clock network but the gates, as sign-off's timer counts the
network; a register's clock-pin share is its internal power with every pin but the clock held
still, from the same database, typical extraction, port drivers and activity in the timer that
sign-off's power runs in (``flow/power_split.tcl``); register data is the rest of the registers'
power; repair and port buffers are the cells that the repairs and the port buffering add; each
group holds its leakage. The table sets run R14's layouts against release 1.3's (run R13)
scaled by the clock, 150 / 133.3, and its sum equals sign-off's figure at both releases. Command:
``make power-causes POWER_NAME=R14 POWER_SCALE=1.1252813 POWER_EARLIER="R13 <R13 build>
<R13 sign-off> oronsay_mrc_eco"`` on the kept builds of R13 and R14; the whole report is
``runs/power/r14_causes.txt``.

.. code-block:: text

   group                    partition R13 x1.1253  partition R14  top's own R13 x1.1253  top's own R14  block R13 x1.1253  block R14  change
   tree buffers                             1.764          1.935                  2.695          2.686              9.752     10.427  +0.675
   clock gates                              0.034          0.033                  0.116          0.122              0.251      0.252  +0.001
   register clock pins                      3.539          3.541                  2.697          2.704             16.851     16.868  +0.017
   register data                            2.408          2.413                  0.832          0.830             10.465     10.484  +0.019
   logic                                    1.591          1.622                  0.752          0.781              7.116      7.268  +0.152
   repair and port buffers                  0.206          0.214                  0.482          0.486              1.304      1.343  +0.039
   SRAMs                                    1.906          1.899                  2.567          2.559             10.192     10.154  -0.037
   total                                   11.448         11.657                 10.141         10.169             55.931     56.797  +0.865

   mrc_chan R14 by unit     tree  gates  clock pins  data   logic  repair  SRAMs  total  change
   u_correlator            1.327  0.005       2.651  1.825  1.215   0.062  0.000  7.084  +0.134
   u_delay_buffer          0.374  0.022       0.536  0.371  0.080   0.095  1.899  3.377  +0.049
   u_marker_stats          0.003  0.002       0.011  0.023  0.056   0.002  0.000  0.097  -0.001
   u_weighting             0.164  0.003       0.210  0.115  0.269   0.037  0.000  0.798  +0.046
   the rest                0.068  0.000       0.133  0.080  0.002   0.018  0.000  0.301  -0.019

   oronsay_mrc R14 by unit  tree  gates  clock pins  data   logic  repair  SRAMs  total  change
   u_align                 1.174  0.079       1.167  0.175  0.185   0.026  0.000  2.806  +0.047
   u_weight                0.217  0.011       0.272  0.013  0.012   0.001  0.000  0.525  +0.005
   u_combiner              0.171  0.000       0.324  0.196  0.359   0.323  0.000  1.372  +0.040
   u_outbuf                0.495  0.021       0.633  0.386  0.209   0.054  2.559  4.357  -0.016
   u_ahb                   0.123  0.010       0.226  0.024  0.006   0.001  0.000  0.390  -0.091
   u_clkgen                0.066  0.000       0.010  0.016  0.000   0.000  0.000  0.092  +0.004
   the rest                0.441  0.000       0.072  0.020  0.012   0.082  0.000  0.626  +0.039

The excess of 0.865 mW lies in the partitions' tree buffers (0.171 mW each, 0.684 mW in all)
and their logic (0.031 mW each); the top's own groups moved by 0.03 mW. The largest shares of
the block are the registers' clock pins (16.9 mW), the tree buffers (10.4 mW), the registers'
data (10.5 mW) and the SRAMs (10.2 mW), and the correlator is the largest unit (7.08 mW in each
partition, 28.3 mW of the block).

The banks' load shares come from a dump of the workload's run in the simulator (the bench's
``+test=workload``, seed 1, 6.667 ns, 52.7 us), the same run that sign-off's activity counts. For
each bank of the two largest units of each level the table gives the share of its root clock's
edges that reach it (through its gate, from sign-off's activity) and the share on which it
loads a new value. Excerpt, the partition's largest banks and every gated one:

.. code-block:: text

   unit            bank                      bits  clock    gate            reach %  load %     uW  clock pin uW
   u_correlator    select_energy               20  clk_smp  -                 100.0    60.6  157.4         106.4
   u_correlator    energy_odd                  20  clk_smp  -                 100.0    60.9  155.6         106.4
   u_correlator    window[16]                  16  clk_smp  -                 100.0    60.8  151.2          81.6
   u_correlator    g_two_peak.energy_even      20  clk_smp  -                 100.0    60.9  148.6         106.4
   u_correlator    window[0] .. window[15]  16 each  clk_smp  -                 100.0    60.8  137-145     81.5-81.6
   u_correlator    step_odd, step_even      16 each  clk_smp  -                 100.0    61.0  138-139     82.6-82.8
   u_correlator    corr_now, corr_prev      14 each  clk_smp  -                 100.0    60.9  120-123     71.3-71.5
   u_correlator    select_corr                 13  clk_smp  -                 100.0    60.9  120.1          66.9
   u_correlator    partial[*][*]            12 each  clk_smp  -                 100.0    60.8  102-106          61.3
   u_correlator    pair_index                  10  clk_smp  -                 100.0    98.1   73.2          48.6
   u_correlator    select_pair                 10  clk_smp  -                 100.0    98.1   66.7          48.7
   u_correlator    peak_energy                 20  clk_smp  u_gate_peak        23.0    21.2   55.3          24.0
   u_correlator    peak_corr                   13  clk_smp  u_gate_peak        23.0    21.2   46.6          15.5
   u_correlator    peak_pos                    11  clk_smp  u_gate_peak        23.0    21.2   28.1          12.5
   u_correlator    select_valid                 1  clk_smp  -                 100.0    38.5   10.9           5.4
   u_correlator    select_parity                1  clk_smp  -                 100.0    21.0    7.6           5.9
   u_delay_buffer  pack_word                   32  clk_smp  u_gate_pack        50.9    30.4  146.4          83.3
   u_delay_buffer  rd_word                     32  clk_half -                 100.0    59.4  135.3          80.5
   u_delay_buffer  next_q, first_q          32 each  clk_half u_gate_fetch       72.6    59.4  117-124          58.6
   u_delay_buffer  low_pair, high_pair      16 each  clk_smp  u_gate_pack/high   50.9    30.4   84          41.6-41.7
   u_delay_buffer  pos_smp                     11  clk_smp  -                 100.0     0.1   62.9          62.4
   u_delay_buffer  rd_ptr, rd_count          9, 8  clk_half -                 100.0    72.7   30-31     19.7-22.1
   u_delay_buffer  wr_word                      9  clk_half -                 100.0    99.9   30.9          21.6

In the correlator every bank but the event fields took the clock on every clk_smp edge and
loaded a new value on about 61% of them: pair_data is zero on 3,095 of the run's 7,898 edges,
all after the stimulus ends. The select fields loaded on 61% (select_energy, select_corr) to 98%
(select_pair) of the edges but are read only with select_valid, which is set on 23% of them.
The delay buffer's pos_smp loaded on 0.1% of the edges and is read only with start_smp. At the
top the gated banks of the output buffer and the alignment controller reach their registers on
2% to 49% of the edges; the top's own groups carry no excess.

Causes and plan
---------------

The plan below was set from the breakdown before the first attempt was laid out.

- Cause 1, the partitions' trees (+0.684 mW against release 1.3 scaled): the tree builder aimed
  at its stock slew of 84 ps at the registers at the slow corner, and sign-off read 58 ps at the
  typical corner where it allows 150 ps. The tree was built from larger buffers than the limit
  needs (12 sg13g2_buf_16, 69 sg13g2_buf_8, 80 sg13g2_buf_4). Attempt: a slew aim taken from
  sign-off's limit, on the partition only, since the top's tree carries no excess.
- Cause 2, banks clocked on every edge but read rarely: the select fields (44 registers, 0.35
  mW a partition, 0.23 mW of it at their clock pins) and pos_smp (11 registers, 0.06 mW). Attempt:
  clock gates of the specification's rule (Clock gates), an RTL change in the correlator and the
  delay buffer with no cycle moved.
- Cause 3, the flow's capacitance: on R14's layouts the layout tool's extraction held 4.9% more
  capacitance than sign-off's over the partition's nets (7.3% on its clock nets) and 2.8% over
  the top's, so trees and repairs are sized for load that sign-off does not see. Attempt: scale
  each level's estimated and extracted capacitance to sign-off's.
- Considered and left out: a gate that holds the correlator's window and sums while pair_data
  and the window are zero (the 39% of edges above). The design review found that those zeros
  come only after the stimulus ends, and that single gates over 272 and 176 registers would lift
  the partition's clk_smp registers past the skew shares (P15-6, P15-11).

The attempts were judged by sign-off's power and timing on routed layouts of both levels, each
level's sign-off run limited to its power, slack and clocks checks (``--only power,slack,clocks``).
The layout tool's own power estimate was not used to choose: on R14's partition, with
sign-off's database, extraction and activity, it gives the registers 30% less internal power
than sign-off (``tools/README.rst``). In those limited top runs the top's figure holds its own
cells alone, since sign-off reads the partition's power from a partition report of a full run,
so the block is four partitions plus the top's own, as in the breakdown.

Attempts
--------

Each attempt was built from a branch of its own in a build folder of its own, both levels from
the RTL to GDS, the top against the attempt's partition views.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Partition: flow slack, sign-off setup / hold, power
     - Top: flow slack, sign-off setup / hold, own power
     - Block, breakdown lines that moved
     - What limited it
   * - R14
     - Release 1.4, the base
     - +0.310 ns; +0.311 / +0.118 ns; 11.657 mW
     - +0.657 ns; +0.693 / +0.113 ns; 10.169 mW
     - 56.797 mW
     - Power 1.6% over 55.9 mW.
   * - R15a
     - Cause 3: each level's capacitance taken down to sign-off's (0.953 partition, 0.973
       top) in the estimates and the extraction
     - +0.222 ns; +0.217 / +0.069 ns; 11.565 mW
     - +0.455 ns; +0.473 / +0.105 ns; 10.334 mW
     - 56.594 mW (-0.202). Tree buffers -0.104 mW a partition, +0.172 mW at the top
     - The partition's hold at the fast corner fell to +0.069 ns, under +0.10 ns: the repairs,
       now sized for less load, left less margin where the flow and sign-off already agreed.
       The saving is a fifth of the excess. Not taken.
   * - R15b
     - Cause 1: the partition's tree aims at 0.17 ns at the slow corner
     - +0.608 ns; +0.616 / +0.120 ns; 11.330 mW
     - +0.912 ns; +0.978 / +0.111 ns; 10.297 mW
     - 55.618 mW (-1.178). Tree buffers -0.297 mW a partition (mostly sg13g2_buf_2 and
       inverters: 76 buf_2, 29 buf_8 and 11 buf_16 against 80 buf_4, 69 buf_8 and 12 buf_16), +0.116 mW at the top
     - Met 55.9 mW by 0.5%. The top's tree spent 0.12 mW on balancing the partition's earlier
       clock pins (insertion 0.638 ns against 0.723 ns); the registers' clock pins barely moved.
   * - R15c
     - Cause 2: u_gate_select and u_gate_start in the RTL, the stock tree
     - +0.402 ns; +0.416 / +0.121 ns; 11.328 mW
     - +0.782 ns; +0.819 / +0.109 ns; 10.302 mW
     - 55.614 mW (-1.183). Register clock pins -0.232, data -0.086, logic -0.143 mW a
       partition; tree buffers +0.120 mW a partition
     - Met 55.9 mW by 0.5%. The stock aim built the two new subtrees from sharp buffers, which
       took back half of the gates' saving.
   * - R15d
     - R15b and R15c together
     - +0.422 ns; +0.481 / +0.100 ns; 10.563 mW
     - +0.749 ns; +0.746 / +0.107 ns; 10.371 mW
     - 52.623 mW (-4.173). Tree buffers -0.592, register clock pins -0.267, logic -0.166 mW a
       partition; +0.202 mW at the top
     - Met with 5.9% in hand, but the partition's hold held +0.100 ns in shift (scan_en into the
       delay buffer's next_q) and +0.104 ns on the reset's removal checks, against the flow's
       0.12 ns, since sign-off takes another register as the ports' reference.
   * - R15e
     - R15d with both hold repairs of the partition at 0.14 ns
     - +0.090 ns; +0.162 / +0.122 ns; 10.573 mW
     - +0.943 ns; +1.097 / +0.107 ns; 10.368 mW
     - 52.658 mW (-4.139). Repair and port buffers +0.021 mW a partition against R15d
     - Every sign-off figure met, but the partition's core came out 597.60 um wide, two sites
       wider than release 1.4's, because the outline follows the synthesized area (6,642 cells
       against 6,493), and the top's die grew with it (2,557.92 um against 2,554.08 um). The
       partition's setup is bound by rst_n to u_gate_copy (+0.162 ns), through the added hold
       delay.
   * - R15f
     - R15e in release 1.4's core (596.64 x 956.34 um, 54.03% full), which the flow now keeps
     - +0.453 ns; +0.532 / +0.126 ns; 10.539 mW
     - flow slack not kept (the layout was replaced by R15g's); +0.738 / +0.103 ns; 10.298 mW
     - 52.454 mW, SIGNOFF PASS at both levels
     - The clock window failed in ``shift`` at the slow corner: the partitions' clk_half pins
       came 0.165 ns ahead of clk_smp (share 0.1 ns) and the window half to smp reached 0.296
       ns (0.33 ns less 50 ps). With the partition's faster tree the top's matched delay took one
       cell where it had taken three, which left the divider 0.15 ns behind the clk_smp branch;
       the balance at the pins made that up in ``func`` with one more cell on each clk_smp
       branch, but in ``shift`` the clk_half bypass leg, which carries only the matched cells,
       stayed short.
   * - R15g
     - Each bypass leg takes buffers until it reaches its mux within 0.04 ns of its divider
       (three cells on each, against one)
     - R15f's partition
     - +0.660 ns; +0.742 / +0.102 ns; 10.316 mW
     - 52.471 mW, SIGNOFF PASS at the top. Tree buffers of the top 2.875 mW (R14 2.686)
     - Nothing at sign-off; the shift window at the slow corner is 0.022 to 0.028 ns apart at
       the pins (widest window 0.200 ns). R15h, a clean run of these files, found the two faults
       below.

With a slower aim the tree leaves the fanout limit of 8 as it was (123 and 47 buffers against
121 and 48) and takes smaller cells: its buffers and the partition's clock wire fell from 1.935
to 1.338 mW a partition. Together the two causes saved more than apart (R15d against R15b and
R15c), because the new gates' subtrees were built from the small cells too. The registers'
clock pins fell by 0.267 mW a partition, where the select fields now take 23% of the edges and
pos_smp 0.1%. The top's own power rose by 0.20 mW in R15e, in its tree (+0.211 mW), which
balances the partitions' earlier clock pins; the top's tree settings are release 1.4's but for
the bypass legs (R15g), since its own groups carried no excess.

Clean runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - R15h
     - ``make signoff`` from a clean checkout of 8ae669d, R15g's files
     - GDS equal to R15f's partition and R15g's top. SIGNOFF PASS at both levels and 27 own
       checks passed, but two failed: the strict antenna deck read 257.43 on Metal4 at two
       gates of one SCD pin at the top (u_align's marker_pos[27], on a net from rd_pos[29]
       to partition 2's rd_pos[7] pin), over the 220 that may stand, and the correlation
       found the partition's reset path into u_gate_start's enable 0.061 ns apart, which on
       sign-off's extraction agreed within 0.001 ns. The run was stopped during the release
       1.4 rebuild; the failing cases were not run.
   * - R15
     - A last stage of the top puts a diode beside each gate listed from the strict deck
       (``flow/top_diodes.tcl``), and the correlation explanations follow R15h's tables
     - See below.

Figures of R15
--------------

Sign-off, both levels (run R15, the last lines of each sign-off run):

.. code-block:: text

   mrc_chan_g150     figures: synth_cells=6642 die_area_um2=5.8435e+05 core_area_um2=5.7059e+05
                     cell_area_um2=1.3448e+05 power_mw=10.539 setup_slack_ns=0.53241
                     hold_slack_ns=0.12567 clock_slew_ps=91.5 ir_drop_pct=0.11
   SIGNOFF PASS mrc_chan_g150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   oronsay_mrc_g150  figures: synth_cells=14932 die_area_um2=3.3597e+06 core_area_um2=3.3279e+06
                     cell_area_um2=3.8642e+05 power_mw=52.471 setup_slack_ns=0.74225
                     hold_slack_ns=0.10169 ir_drop_pct=0.09
   SIGNOFF PASS oronsay_mrc_g150: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable in the clean checkout, which holds no copy of the locked
limits beside it; ``signoff lock`` passed in the working checkout. The top's worst hold,
+0.102 ns in both modes, is on a scan link inside the weight engine (stats_var[73] into a
divisor register's SCD); the partition's worst setup, +0.532 ns, is the reset's path into
u_gate_start's enable; its worst hold, +0.126 ns, is scan_en into the delay buffer in shift.

Power
~~~~~

The workload power of the block is 52.47 mW, 6.1% under the 55.9 mW bound and 7.6% under
release 1.4's 56.80 mW. At 4 LLRs per clk_half cycle (300 million a second) that is 174.9 pJ an
LLR, against 186.4 pJ for release 1.3 and 189.3 pJ for release 1.4. Glitch power is left out, as
the activity comes from a simulation without cell delays. ``make power-causes`` on R15's layouts
against R14's (``runs/power/r15_causes.txt``):

.. code-block:: text

   group                    partition R14  partition R15  top's own R14  top's own R15  block R14  block R15  change
   tree buffers                     1.935          1.281          2.686          2.875     10.427      7.999  -2.428
   clock gates                      0.033          0.041          0.122          0.122      0.252      0.284  +0.032
   register clock pins              3.541          3.273          2.704          2.708     16.868     15.800  -1.067
   register data                    2.413          2.326          0.830          0.826     10.484     10.131  -0.353
   logic                            1.622          1.450          0.781          0.797      7.268      6.595  -0.673
   repair and port buffers          0.214          0.268          0.486          0.430      1.343      1.503  +0.160
   SRAMs                            1.899          1.900          2.559          2.559     10.154     10.158  +0.004
   total                           11.657         10.539         10.169         10.316     56.797     52.471  -4.326

   mrc_chan R15 by unit     tree  gates  clock pins  data   logic  repair  SRAMs  total  change
   u_correlator            0.910  0.011       2.451  1.736  1.045   0.090  0.000  6.243  -0.841
   u_delay_buffer          0.233  0.024       0.472  0.375  0.080   0.106  1.900  3.190  -0.187
   u_marker_stats          0.001  0.002       0.011  0.025  0.056   0.004  0.000  0.100  +0.003
   u_weighting             0.095  0.003       0.208  0.110  0.267   0.049  0.000  0.732  -0.066
   the rest                0.041  0.000       0.132  0.080  0.001   0.020  0.000  0.274  -0.026

   the new gates' banks     bits  gate           reach %  load %     uW  clock pin uW  (R14: uW, clock pin uW)
   select_energy              20  u_gate_select     23.0    21.2   60.0          23.9  (157.4, 106.4)
   select_corr                13  u_gate_select     23.0    21.2   47.9          15.4  (120.1, 66.9)
   select_pair                10  u_gate_select     23.0    21.2   28.1          11.2  (66.7, 48.7)
   select_parity               1  u_gate_select     23.0    11.4    3.0           1.2  (7.6, 5.9)
   pos_smp                    11  u_gate_start       2.0     0.1    4.7           1.2  (62.9, 62.4)

The partition's tree buffers and clock wire fell by 0.654 mW, its registers' clock pins by 0.268
mW and its logic by 0.172 mW, where the select fields no longer load on edges that nothing
reads. Its repair buffers rose by 0.054 mW with the hold margin of 0.14 ns. The top's own tree
rose by 0.189 mW: it balances the partitions' clock pins, which the partition's faster tree now
reaches 0.10 ns earlier (insertion 0.619 ns against 0.723 ns), and the bypass legs' buffers.
pos_smp takes the clock on 2% of the edges, those of the reset, since its gate opens with the
reset. The flow's own power estimate was not compared, as it was not used to choose.

Clocks and the crossing window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's clock report, slow corner, with the partitions' clock pins counted at their timing
views' internal insertion and the dividers' registers left out (fast corner in brackets):

.. code-block:: text

   level        clock     sinks  min_ns  max_ns  skew_ns
   oronsay_mrc  clk_smp    1877   1.928   2.296   0.147   (0.094)
   oronsay_mrc  clk_half    597   1.961   2.378   0.224   (0.149)
   oronsay_mrc  clk_qtr     678   2.068   2.391   0.101   (0.067)
   oronsay_mrc  dec_clk    port   2.190   2.421   0.266   (0.149)
   mrc_chan     clk_smp     714   0.540   0.729   0.126
   mrc_chan     clk_half    231   0.494   0.686   0.133
   crossings at the top: clk_smp to clk_half 0.161, clk_half to clk_smp 0.164, clk_smp to clk_qtr
   0.160, clk_qtr to clk_smp 0.190 ns; in the partition 0.162 and 0.061 ns

The latest register is reached at 2.391 ns and the dec_clk pin at 2.421 ns, against the 5.1 ns
cap; skew is at most 0.224 ns within a clock and 0.190 ns at crossing registers, against 0.6
ns. The sign-off command's clock_skew_ns reads 2.148 ns at the top, since it counts the two
divider registers clocked at the pin (2.054 ns in the project's report with them).

The window between clk_smp and clk_half at the partitions' pins is derived again from this
release's trees, as in the specification's Divided clock at the partition pins: the largest
d_smp + d_half at the slow corner is 1.395 + 1.422 = 2.817 ns, so w = 0.141 ns, the window 0.1 ns
+ w is 0.241 ns and with the 50 ps 0.291 ns. The partition's constraints keep their 0.33 ns,
which covers it, since no uncertainty is lowered. ``make clock-window``:

.. code-block:: text

   mode, corner   pins apart (half - smp)  widest window  result
   func, slow     0.022 to 0.028 ns        0.198 ns       pass
   func, fast     0.012 to 0.018 ns        0.090 ns       pass
   shift, slow    0.022 to 0.027 ns        0.198 ns       pass
   shift, fast    0.017 to 0.022 ns        0.095 ns       pass

Flat timing of the whole block (``make flat-timing``): setup at least +0.708 ns (func, slow,
clk_smp) and hold at least +0.103 ns (fast, both modes).

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

``make correlation`` compares the flow's final slack with sign-off's at the 20 worst sign-off
ends of each clock and check, at both levels and corners: 992 of 1,042 ends lie within 0.05 ns
and the other 50 are explained in ``flow/correlation_explained.txt``.

.. code-block:: text

   level        corner  ends  over 0.05 ns, explained  largest difference
   mrc_chan     slow     160  13                       -0.075 ns (scan_out[1], port reference)
   mrc_chan     fast     160   0                       -0.031 ns
   oronsay_mrc  slow     361  35                       -0.148 ns (ahb_hrdata[4], port reference)
   oronsay_mrc  fast     361   2                       -0.096 ns

On sign-off's extraction (``make correlation-extraction``) the same sessions read every register
end of both levels within 0.05 ns; what stays are port ends, whose delays count from a reference
register that the two timers choose apart: the partition's scan_out[1] by 0.062 ns and its marker
and statistics outputs by up to 0.051 ns, the top's bus outputs by 0.081 ns and its scan
outputs by 0.091 to 0.100 ns. The rest of each
difference is the layout tool's extraction, which reads about 5% more capacitance (R15a). The
partition's reset path into u_gate_start's enable (-0.061 ns in R15h) is explained as
extraction, with sign-off's extraction reading it within 0.001 ns.

At the release commit the explanations of the register ends and of the top's bus and scan
outputs still quoted run R14e's figures (0.053 ns on the bus outputs, 0.080 to 0.094 ns on the
scan outputs). They now quote the extraction table of R15 with the same patterns, so the same
50 ends are explained:

.. list-table::
   :header-rows: 1

   * - Explanation
     - R14e
     - R15, on sign-off's extraction
   * - Partition, u_correlator
     - every partition end within 0.039 ns
     - every correlator end within 0.001 ns
   * - Partition, u_marker_stats
     - under 0.04 ns
     - at most 0.001 ns
   * - Top, u_align
     - within 0.05 ns
     - within 0.005 ns
   * - Top, u_weight
     - within 0.05 ns
     - within 0.011 ns (no end over the limit in R15, largest 0.043 ns on the flow's extraction)
   * - Top, bus outputs
     - 0.053 ns
     - 0.081 ns, every other hclk end within 0.004 ns
   * - Top, scan outputs
     - 0.080 to 0.094 ns
     - 0.091 to 0.100 ns over the limit, 0.037 ns on the others

Other checks
~~~~~~~~~~~~

.. code-block:: text

   port-budgets       PASS  least margin 0.517 ns (wt_weight, 3.133 of 3.65 ns); rst_n 0.622 ns
   spare-report       PASS  farthest register 89.6 um (partition), 92.0 um (top); spares 3.38% and 3.57%
   antenna-strict     PASS  worst ratio 197.23 against 200 (Ant.b_Metal4, top)
   clock-report       PASS  both levels, both corners
   crossing-report    PASS  both levels, slow and fast; no false path, group or multicycle among the sample clocks
   flat-timing        PASS  func and shift, slow and fast
   breakdown          PASS  cells by stage and power by unit against sign-off's table
   power-causes       PASS  and its failing case
   bench-sim          PASS  12 runs at 6.667 ns, 4,000 LLRs per 1,000 clk_half cycles, weight latency 47
   bench-case-gate-enables  PASS  both weakened copies fail on their assertions

The port budgets are release 1.4's, not changed; the top leaves at least 0.517 ns of each.

Releases 1.3 and 1.4
~~~~~~~~~~~~~~~~~~~~

``make release13`` extracted commit c93e06d and ran that release's own make in 8 minutes, and
``make release14`` extracted commit dcb3dc1 and ran its make through both levels' GDS and
digests in 5 minutes. Release 1.4's digests in ``release/r14_gds_digest.txt`` were taken from
run R14's kept GDS (``make release14-digests``), and a first rebuild of dcb3dc1 matched them.

.. code-block:: text

   release13   mrc_chan     whole   same   a99c567254cb94d8
               oronsay_mrc  whole   same   82d05cb46a59788d
               release-digest: PASS  30 of 30 digests equal to release/r13_gds_digest.txt
   release14   mrc_chan     whole   same   3605f103de4cf517
               oronsay_mrc  whole   same   505b7730ed17c588
               release-digest: PASS  30 of 30 digests equal to release/r14_gds_digest.txt

Pictures
~~~~~~~~

The routed partition (left) and its placement, then the routed top and its placement, from run
R15's layouts (``make picture-mrc_chan picture-oronsay_mrc`` in the run's checkout).

.. image:: img/r15_mrc_chan.png
   :width: 30%
.. image:: img/r15_mrc_chan_place.png
   :width: 30%
.. image:: img/r15_oronsay_mrc.png
   :width: 90%
.. image:: img/r15_oronsay_mrc_place.png
   :width: 90%

Not checked
-----------

- The flow's own power estimate was not compared with sign-off's figure, since no choice rested
  on it; the attempts were judged by sign-off's power of routed layouts.
- The planned idle hold of the correlator's window was not built (design review, P15-11), so the
  zeros at the end of the workload's run still take the clock.
- The bench was not changed, so mutant 104 of the partition (select_valid stuck at 1), which
  repeats an event without changing a word, stays a survivor.
- Glitch power is left out, as the activity comes from a simulation without cell delays.



