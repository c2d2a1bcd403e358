Runs
====

One row for each run that decided something. Slack is in ns at the slow corner with 5%
derates and the specification's uncertainty. Hold before the clock tree uses ideal clocks.
Overflow is global-route overflow in tracks, DRC the router's count. Cells are instances
after the stage, area the instance area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - R1
     - mrc_chan
     - placement
     - -1.058 (clk_smp)
     - -1.058
     - -0.546
     - not run
     - not run
     - 7,952
     - 319,336
     - ``r1_r2_mrc_chan_place.rst``
   * - R2
     - mrc_chan
     - placement
     - +0.590 (clk_smp)
     - 0
     - -0.635
     - not run
     - not run
     - 7,849
     - 317,574
     - ``r1_r2_mrc_chan_place.rst``
   * - R3
     - oronsay_mrc
     - placement, unit fences kept
     - -1.62 (clk_smp)
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - not kept
     - ``r3_r4_top_place.rst``
   * - R4
     - oronsay_mrc
     - placement, stand-in partition views
     - +0.841 (clk_smp)
     - 0
     - -0.62
     - 2 (trial route, outside the flow)
     - not run
     - 19,218
     - not kept
     - ``r3_r4_top_place.rst``
   * - R5
     - mrc_chan
     - routed, GDS, SIGNOFF PASS
     - +0.492 (slow)
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 8,692
     - 132,613
     - ``r5_mrc_chan_signoff.rst``
   * - R6
     - oronsay_mrc
     - routed, GDS, SIGNOFF PASS
     - +1.544 (slow)
     - 0
     - +0.103 (fast)
     - 0
     - 0
     - 22,855
     - 394,157
     - ``r6_oronsay_mrc_signoff.rst``
   * - R7
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels
     - as R5 and R6
     - 0
     - as R5 and R6
     - 0
     - 0
     - as R5 and R6
     - as R5 and R6
     - ``r7_make_signoff.rst``
   * - R8a
     - mrc_chan
     - tall outline, bank 1 in R270: routed, GDS, sign-off FAIL (grid, ir, lvs)
     - +0.469 (slow)
     - 0
     - +0.063 (fast)
     - 10 (over the adjusted capacity)
     - 3
     - 8,333
     - 130,131
     - ``r8_mrc_chan_tall.rst``
   * - R8
     - mrc_chan
     - tall outline, bank 1 in MXR90: routed, GDS, SIGNOFF PASS
     - +0.532 (slow)
     - 0
     - +0.073 (fast)
     - 0
     - 0
     - 8,068
     - 128,606
     - ``r8_mrc_chan_tall.rst``
   * - R9
     - oronsay_mrc
     - tall partitions: routed, GDS, SIGNOFF PASS
     - +1.874 (slow)
     - 0
     - +0.102 (fast)
     - 0
     - 0
     - 22,424
     - 399,870
     - ``r9_oronsay_mrc_tall.rst``
   * - R10
     - both
     - make signoff from a clean checkout of 0438be8 (release 1.0), SIGNOFF PASS at both levels
     - +0.532 (slow, partition), +1.874 (slow, top)
     - 0
     - +0.073 (fast, partition), +0.102 (fast, top)
     - 0
     - 0
     - 8,068 and 22,424
     - 128,606 and 399,870
     - ``r10_release.rst``
   * - R11a
     - mrc_chan
     - release 1.0's RTL, shared tie cells and delay-cell hold repair, routed
     - +0.552 (slow)
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 7,496
     - 124,833
     - ``r11_release_1_1.rst``
   * - R11b
     - oronsay_mrc
     - release 1.0's partition, new test clocking, routed, part of sign-off
     - +1.909 (slow)
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 19,101
     - not kept
     - ``r11_release_1_1.rst``
   * - R11c
     - both
     - every flow change, release 1.0's RTL: top fails sign-off (dec_clk, fanout, recovery)
     - +0.552 and +1.158 (slow)
     - 0
     - +0.084 and +0.111 (fast)
     - 0 and 1
     - 0
     - 7,496 and 18,117
     - 124,833 and 371,702
     - ``r11_release_1_1.rst``
   * - R11d
     - both
     - release 1.1's RTL, SIGNOFF PASS at both levels, flat hold +0.004 ns
     - +0.536 and +1.787 (slow)
     - 0
     - +0.090 and +0.104 (fast)
     - 0 and 0
     - 0
     - 7,542 and 18,499
     - 124,707 and 380,647
     - ``r11_release_1_1.rst``
   * - R11e
     - oronsay_mrc
     - clk_half's advance at 17% and 15%: clock report fails (clk_half spread 0.62 ns)
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - not kept
     - not kept
     - ``r11_release_1_1.rst``
   * - R11
     - both
     - make signoff from a clean checkout of e1663ff (release 1.1), SIGNOFF PASS at both levels
     - +0.536 (slow, partition), +2.065 (slow, top)
     - 0
     - +0.090 (fast, partition), +0.108 (fast, top)
     - 0 and 1
     - 0
     - 7,542 and 18,442
     - 124,707 and 379,694
     - ``r11_release_1_1.rst``
   * - R12a
     - both
     - window in the partition's constraints, tree without advance, no spares; partition SIGNOFF PASS, top read with other build paths
     - +0.537 and +1.147 (slow)
     - 0
     - +0.096 and +0.110 (fast)
     - 0 and 0
     - 0
     - 7,600 and 18,289
     - 125,694 and 379,050
     - ``r12_release_1_2.rst``
   * - R12b
     - both
     - spares before legalization, setup share; top placement stops (register 103.4 um from a spare flop)
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - 7,807 other cells and none
     - not kept
     - ``r12_release_1_2.rst``
   * - R12c
     - both
     - spares settle into free sites; partition hold +0.061 ns at SRAM inputs; top plan fails at 92 um
     - +0.510 (slow, partition)
     - 0
     - +0.061 (fast, partition)
     - 0
     - 0
     - 7,660 other cells
     - 130,630
     - ``r12_release_1_2.rst``
   * - R12d, R12e
     - mrc_chan
     - last hold round by the resizer on the extraction: 289 and 175 cells
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - 7,949 and 7,835 other cells
     - not kept
     - ``r12_release_1_2.rst``
   * - R12f
     - both
     - last hold round by delay cells (15); top antenna fail on scan_mode, share plus w 0.318 ns over 0.30
     - +0.510 and +1.529 (slow)
     - 0
     - +0.094 and +0.119 (fast)
     - 0 and 0
     - 0
     - 7,675 other cells and not kept
     - 130,847 and 388,140
     - ``r12_release_1_2.rst``
   * - R12g
     - both
     - 0.33 ns between the clocks: 7,760 partition cells; top register 100.2 um from a spare flop
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - 7,760 other cells
     - 131,511
     - ``r12_release_1_2.rst``
   * - R12h
     - both
     - 0.32 ns, held-back spare groups, clock generator's group moved; SIGNOFF PASS at both levels, recorded; top hold +0.093 ns
     - +0.431 and +1.797 (slow)
     - 0
     - +0.104 and +0.093 (fast)
     - 0 and 0
     - 0
     - 7,663 and 18,127 other cells
     - 130,898 and 387,169
     - ``r12_release_1_2.rst``
   * - R12i
     - oronsay_mrc
     - top's last hold round per mode at the fast corner with the LEF's via resistance: 26 cells
     - not kept
     - 0
     - +0.100 (flow, fast)
     - 0
     - 0
     - 18,153 other cells
     - not kept
     - ``r12_release_1_2.rst``
   * - R12
     - both
     - make signoff from a clean checkout of f18bba1 (release 1.2), SIGNOFF PASS at both levels, 37 of 37 steps
     - +0.431 (slow, partition), +1.786 (slow, top)
     - 0
     - +0.104 (fast, partition), +0.114 (fast, top)
     - 0 and 0
     - 0
     - 7,663 and 18,153 other cells, 280 and 644 spares
     - 130,898 and 387,550
     - ``r12_release_1_2.rst``
   * - R12-ECO
     - oronsay_mrc
     - metal-only hold trial on R12's routed top, 9 nets routed again and none beyond them,
       SIGNOFF PASS
     - +1.786 (slow, top)
     - 0
     - +0.114 (fast, top)
     - 0
     - 0
     - 18,797
     - 387,547
     - ``r12_eco_trial.rst``
   * - R13a
     - oronsay_mrc
     - weight hold change, first list (hold copy in spare_g03_flop0) on the rebuilt base: logic
       checks pass, spare reach 113.9 um after the change
     - not timed in sign-off
     - 0
     - not timed in sign-off
     - 0
     - 0
     - 18,797
     - not kept
     - ``r13_release_1_3.rst``
   * - R13b
     - oronsay_mrc
     - hold copy in spare_g02_flop1: its fast hold 0.135 ns on the flow's extraction, 0.390 ns
       with spare_g02_delay ahead of it
     - +2.576 (flow, slow)
     - 0
     - +0.100 (flow, fast)
     - 0
     - 0
     - 18,797
     - not kept
     - ``r13_release_1_3.rst``
   * - R13c
     - both
     - a make in the changed top's tree rebuilt the base top through links: base check failed
       on 13 of the top's 15 digests
     - not timed
     - not timed
     - not timed
     - not kept
     - not kept
     - not kept
     - not kept
     - ``r13_release_1_3.rst``
   * - R13d
     - oronsay_mrc
     - sign-off of the change: 30 checks pass, crossings (entry on the old flop) and record fail
     - +1.786 (slow, top)
     - 0
     - +0.114 (fast, top)
     - 0
     - 0
     - 18,797
     - 387,547
     - ``r13_release_1_3.rst``
   * - R13e
     - both
     - make signoff from a clean checkout of 0a6cb7c: 45 of 45 steps, SIGNOFF PASS at both
       levels, but the digest case rebuilt both levels inside the release tree and the hand-off
       read-back then failed
     - +0.431 (slow, partition), +1.786 (slow, top)
     - 0
     - +0.104 (fast, partition), +0.114 (fast, top)
     - 0 and 0
     - 0
     - 7,663 and 18,153 other cells, 10 spares in use at the top
     - 130,898 and 387,547
     - ``r13_release_1_3.rst``
   * - R13
     - both
     - make signoff from a clean checkout of c93e06d (release 1.3), 46 of 46 steps: base
       rebuilt and checked, change made, SIGNOFF PASS for mrc_chan and oronsay_mrc_eco
     - +0.431 (slow, partition), +1.786 (slow, top)
     - 0
     - +0.104 (fast, partition), +0.114 (fast, top)
     - 0 and 0
     - 0
     - 7,663 and 18,153 other cells, 10 spares in use at the top
     - 130,898 and 387,547
     - ``r13_release_1_3.rst``
   * - R14a
     - both
     - signed off at 6.667 ns (grade's first run)
     - +0.400 (slow, partition), +0.953 (slow, top)
     - 0
     - +0.120 (fast, partition), +0.120 (fast, top)
     - 0 and 0
     - 0
     - 8,293 and 19,162
     - 133,865 and 392,259
     - ``r14_release_1_4.rst``
   * - R14b
     - mrc_chan
     - routed, not signed off
     - +0.607 (slow, flow)
     - 0
     - +0.089 (fast, flow)
     - 0
     - 0
     - 8,218
     - 134,531
     - ``r14_release_1_4.rst``
   * - R14c
     - both
     - signed off at 6.667 ns, platform Liberty in the flow
     - +0.742 (slow, partition), +0.605 (slow, top)
     - 0
     - +0.101 (fast, partition), +0.110 (fast, top)
     - 0 and 0
     - 0
     - 7,932 and 18,869
     - 132,339 and 386,039
     - ``r14_release_1_4.rst``
   * - R14d
     - both
     - partition signed off, top routed
     - +0.422 (slow, partition), +0.868 (slow, top, flow)
     - 0
     - +0.099 (fast, partition)
     - 0 and 0
     - 0
     - 7,995 and not counted
     - 134,365
     - ``r14_release_1_4.rst``
   * - R14e
     - both
     - signed off at 6.667 ns, SIGNOFF PASS at both levels, figures recorded
     - +0.311 (slow, partition), +0.802 (slow, top)
     - 0
     - +0.118 (fast, partition), +0.101 (fast, top)
     - 0 and 0
     - 0
     - 7,968 and 18,823
     - 132,981 and 385,709
     - ``r14_release_1_4.rst``
   * - R14f
     - both
     - make signoff from a clean checkout of 3ef5b44, 42 of 43 steps: SIGNOFF PASS at both
       levels, spare report failed (102.2 um)
     - +0.311 (slow, partition), +0.802 (slow, top)
     - 0
     - +0.118 (fast, partition), +0.101 (fast, top)
     - 0 and 0
     - 0
     - 7,968 and 18,823
     - 132,981 and 385,709
     - ``r14_release_1_4.rst``
   * - R14g
     - oronsay_mrc
     - signed off at 6.667 ns with the spares moved, figures recorded
     - +0.693 (slow, top)
     - 0
     - +0.113 (fast, top)
     - 0
     - 0
     - 18,940
     - 387,538
     - ``r14_release_1_4.rst``
   * - R14
     - both
     - make signoff from a clean checkout of dcb3dc1 (release 1.4), 43 of 43 steps: SIGNOFF
       PASS for mrc_chan_g150 and oronsay_mrc_g150, release 1.3 rebuilt with R13's digests
     - +0.311 (slow, partition), +0.693 (slow, top)
     - 0
     - +0.118 (fast, partition), +0.113 (fast, top)
     - 0 and 0
     - 0
     - 7,968 and 18,940
     - 132,981 and 387,538
     - ``r14_release_1_4.rst``
   * - R15a
     - both
     - power attempt: each level's capacitance taken down to sign-off's; sign-off power, slack
       and clocks only
     - +0.217 (slow, partition), +0.473 (slow, top)
     - 0
     - +0.069 (fast, partition), +0.105 (fast, top)
     - 0 and 2
     - 0
     - 8,007 and 18,913
     - 133,426 and 387,157
     - ``r15_release_1_5.rst``
   * - R15b
     - both
     - power attempt: the partition's tree aims at 0.17 ns; sign-off power, slack and clocks only
     - +0.616 (slow, partition), +0.978 (slow, top)
     - 0
     - +0.120 (fast, partition), +0.111 (fast, top)
     - 0 and 3
     - 0
     - 8,026 and 18,786
     - 132,362 and 384,504
     - ``r15_release_1_5.rst``
   * - R15c
     - both
     - power attempt: u_gate_select and u_gate_start; sign-off power, slack and clocks only
     - +0.416 (slow, partition), +0.819 (slow, top)
     - 0
     - +0.121 (fast, partition), +0.109 (fast, top)
     - 0 and 0
     - 0
     - 8,119 and 18,992
     - 134,850 and 386,964
     - ``r15_release_1_5.rst``
   * - R15d
     - both
     - power attempt: R15b and R15c; sign-off power, slack and clocks only
     - +0.481 (slow, partition), +0.746 (slow, top)
     - 0
     - +0.100 (fast, partition), +0.107 (fast, top)
     - 0 and 0
     - 0
     - 8,110 and 18,836
     - 133,025 and 385,834
     - ``r15_release_1_5.rst``
   * - R15e
     - both
     - power attempt: R15d with the partition's hold repairs at 0.14 ns; sign-off power, slack
       and clocks only
     - +0.162 (slow, partition), +1.097 (slow, top)
     - 0
     - +0.122 (fast, partition), +0.107 (fast, top)
     - 0 and 0
     - 0
     - 8,190 and 19,171
     - 133,201 and 388,196
     - ``r15_release_1_5.rst``
   * - R15f
     - both
     - R15e in release 1.4's core: SIGNOFF PASS at both levels, figures recorded; clock window
       failed in shift (0.165 ns apart)
     - +0.532 (slow, partition), +0.738 (slow, top)
     - 0
     - +0.126 (fast, partition), +0.103 (fast, top)
     - 0 and not kept
     - 0
     - 8,296 and not kept
     - 134,483 and not kept
     - ``r15_release_1_5.rst``
   * - R15g
     - oronsay_mrc
     - bypass legs trimmed to the dividers: SIGNOFF PASS, figures recorded
     - +0.742 (slow, top)
     - 0
     - +0.102 (fast, top)
     - 6 after repair, cleared by the router
     - 0
     - 18,829
     - 386,418
     - ``r15_release_1_5.rst``
   * - R15
     - both
     - make signoff from a clean checkout of 4816e0f (release 1.5), 48 of 48 steps: SIGNOFF
       PASS for mrc_chan_g150 and oronsay_mrc_g150 at 52.47 mW, releases 1.3 and 1.4 rebuilt with
       their digests
     - +0.532 (slow, partition), +0.742 (slow, top)
     - 0
     - +0.126 (fast, partition), +0.102 (fast, top)
     - 0 and 6 after repair, cleared by the router
     - 0
     - 8,296 and 18,830
     - 134,483 and 386,424
     - ``r15_release_1_5.rst``
   * - D1
     - both, D2K
     - GDS of both levels, the partition with the grade's port budgets; partition sign-off FAIL
       on the missing D2K testbench only
     - +0.294 (slow, partition), +0.546 (slow, top, flow)
     - 0
     - +0.124 (fast, partition), +0.108 (fast, top, flow)
     - 0
     - 0, and 2 antenna violations at partition pins at the top
     - 8,250 and 20,747
     - 134,723 and 422,398
     - ``d1_d4_d2k.rst``
   * - D2
     - both, D2K
     - GDS of both levels, the partition with D2K's port budgets; sign-off FAIL at both levels
       on the missing D2K testbench, its goals and the record only
     - +0.275 (slow, partition), +0.689 (slow, top)
     - 0
     - +0.136 (fast, partition), +0.109 (fast, top)
     - 0
     - 0
     - 8,424 and 20,799
     - 135,211 and 422,107
     - ``d1_d4_d2k.rst``
   * - D3
     - oronsay_mrc, D2K
     - GDS, D2's partition under the controller of 0c5d7c2; make port-budgets FAIL on rst_n
       (3.598 ns against 3.45 ns)
     - +0.333 (slow, flow)
     - 0
     - +0.110 (fast, flow)
     - 0
     - 0
     - 20,734
     - 423,254
     - ``d1_d4_d2k.rst``
   * - D4
     - both, D2K
     - GDS of both levels, the partition with the budgets of D1 to D3 and the top with reset
       climbs; with the D2K testbench SIGNOFF PASS at both levels (30 and 31 checks), after an
       OPEN run on one gate-level run that the testbench's fix of 6ebd1a2 cleared
     - +0.269 (slow, partition), +0.809 (slow, top)
     - 0
     - +0.120 (fast, partition), +0.103 (fast, top)
     - 0
     - 0
     - 8,338 and 20,612
     - 136,016 and 419,239
     - ``d1_d4_d2k.rst``
   * - R16
     - both, both products
     - make signoff from a clean checkout of 14d96ed (release 1.6), both products side by side,
       every step passed: SIGNOFF PASS for mrc_chan_g150, oronsay_mrc_g150, mrc_chan_d2k and
       oronsay_mrc_d2k; the grade's GDS equal release 1.5's; D2K at 55.42 mW; releases 1.3 to
       1.5 rebuilt with their digests
     - D2K +0.269 (slow, partition), +0.809 (slow, top); the grade's as R15
     - 0
     - D2K +0.120 (fast, partition), +0.103 (fast, top); flat +0.098 (shift, fast)
     - 0
     - 0
     - D2K 8,338 and 20,612
     - D2K 136,016 and 419,239
     - ``r16_release_1_6.rst``
   * - R17
     - both, both products
     - make signoff from a clean checkout of f29f303: D2K's top with the flat hold round (one
       delay cell at scan_en into u_ahb/st_hold[2]), the grade's GDS still release 1.5's,
       flat timing failing under +0.10 ns hold; every step passed (53 and 47); followed by R18
       once the D2K testbench changed
     - D2K +0.269 (slow, partition), +0.809 (slow, top), flat +0.675
     - 0
     - D2K +0.120 (fast, partition), +0.103 (fast, top), flat +0.105
     - 0
     - 0
     - D2K 8,338 and 20,613
     - D2K 136,016 and 419,253
     - ``r18_release_1_6.rst``
   * - R18
     - both, both products
     - make signoff from a clean checkout of c97f769 (release 1.6), both products side by side,
       every step passed (53 and 48): SIGNOFF PASS at all four levels, D2K's scan test in its
       gate simulation, the grade's GDS equal release 1.5's, releases 1.3 to 1.5 rebuilt with
       their digests; D2K's layouts equal R17's
     - D2K +0.269 (slow, partition), +0.809 (slow, top), flat +0.675
     - 0
     - D2K +0.120 (fast, partition), +0.103 (fast, top), flat +0.105
     - 0
     - 0
     - D2K 8,338 and 20,613
     - D2K 136,016 and 419,253
     - ``r18_release_1_6.rst``
   * - P0
     - both, D2K
     - sign-off's power of R18's D2K layouts on the fifteen-frame d2k_workload (at least the
       grade's work): 58.617 mW for the block, 2.72 mW over the bound; the baseline of P1 to P3
     - D2K +0.269 (slow, partition), +0.809 (slow, top)
     - 0
     - D2K +0.120 (fast, partition), +0.103 (fast, top)
     - 0
     - 0
     - as R18
     - as R18
     - ``r19_release_1_7.rst``
   * - P1
     - both, D2K
     - partition placement density 0.75 against 0.62, to GDS at both levels; partition 12.040
       mW, top's own 10.945 mW, block 59.104 mW (+0.487 against P0); the trees grew at both
       levels; not kept
     - D2K +0.398 (slow, partition), +0.621 (slow, top)
     - 0
     - D2K +0.118 (fast, partition), +0.109 (fast, top)
     - 0
     - 0
     - D2K 8,439 and 20,598 at routing
     - D2K 135,801 and 420,912 at routing
     - ``r19_release_1_7.rst``
   * - P2
     - both, D2K
     - the correlator held to a region beside the bank column, to GDS at both levels; partition
       12.600 mW, top's own 10.696 mW, block 61.097 mW (+2.480); the partition's clk_smp tree
       doubled its wire; not kept
     - D2K +0.186 (slow, partition), +0.758 (slow, top)
     - 0
     - D2K +0.139 (fast, partition), +0.103 (fast, top)
     - 0
     - 0
     - D2K 8,748 and 20,507 at routing
     - D2K 139,330 and 418,885 at routing
     - ``r19_release_1_7.rst``
   * - P3
     - both, D2K
     - five idle banks of D2K's top behind clock gates (RTL, D2K only), to GDS at both levels;
       partition as R18, top's own 10.362 mW, block 58.314 mW (-0.303); kept
     - D2K +0.269 (slow, partition), +0.759 (slow, top)
     - 0
     - D2K +0.120 (fast, partition), +0.104 (fast, top)
     - 0
     - 0
     - D2K 8,338 and 20,596
     - D2K 136,016 and 419,631
     - ``r19_release_1_7.rst``
   * - R19
     - both, both products
     - make signoff from a clean checkout of f65e6b5 (release 1.7), both products side by side,
       every step passed (55 and 53, 66 minutes): SIGNOFF PASS at all four levels, D2K 58.314
       mW on the fifteen-frame workload, the grade's GDS equal release 1.5's, releases 1.3 to
       1.6 rebuilt with their digests; D2K's layouts equal P3's
     - D2K +0.269 (slow, partition), +0.759 (slow, top), flat +0.702
     - 0
     - D2K +0.120 (fast, partition), +0.104 (fast, top), flat +0.107
     - 0
     - 0
     - D2K 8,338 and 20,596
     - D2K 136,016 and 419,631
     - ``r19_release_1_7.rst``
   * - P4
     - both, D2K
     - the correlator's window[1] to window[16] as 16 gated slots with the weights following
       each slot's age (RTL, D2K only), 21 spare groups, input buffers within 20 um of their
       pins, to GDS at both levels; partition 12.422 mW, top's own 9.994 mW, block 59.682 mW
       (+1.368 against P3); the correlator's registers fell 1.518 mW and its logic rose 2.096
       mW; not kept
     - D2K +0.059 (slow, partition), +0.612 (slow, top)
     - 0
     - D2K +0.123 (fast, partition), +0.107 (fast, top)
     - 0
     - 0
     - D2K 11,400 at routing, partition
     - not counted
     - ``r19_release_1_7.rst``
   * - R20
     - both, both products
     - make signoff from a clean checkout of f822d77 (the top's per-net layer range through the
       tools hook) on a new machine, every step passed (55 and 53, 45.5 minutes): SIGNOFF PASS
       at all four levels, every GDS and sign-off figure equal to R19's
     - D2K +0.269 (slow, partition), +0.759 (slow, top), flat +0.702
     - 0
     - D2K +0.120 (fast, partition), +0.104 (fast, top), flat +0.107
     - 0
     - 0
     - D2K 8,338 and 20,596
     - D2K 136,016 and 419,631
     - ``r19_release_1_7.rst``
   * - R21
     - both, both products
     - make signoff from a clean checkout of 160d86f (also the partition pins' diodes in their
       pins' columns), every step passed (55 and 53, 52.8 minutes): SIGNOFF PASS at all four
       levels, every GDS equal to R20's and every sign-off figure to R19's; --release at both
       D2K levels and make handoff of both products on its layouts
     - D2K +0.269 (slow, partition), +0.759 (slow, top), flat +0.702
     - 0
     - D2K +0.120 (fast, partition), +0.104 (fast, top), flat +0.107
     - 0
     - 0
     - D2K 8,338 and 20,596
     - D2K 136,016 and 419,631
     - ``r19_release_1_7.rst``
   * - R22
     - both, both products
     - make signoff from a clean checkout of fba91d4 (release 1.8: pairing centre, held-back
       decisions in the grade, valids between clk_qtr edges, status copy through rst_n, the
       abstract's TopMetal1 straps, release 1.6's outlines), every step passed (58 and 55):
       SIGNOFF PASS at all four levels; --release at all four levels and make handoff of both
       products on its layouts
     - grade +0.532 (partition), +0.624 (top), flat +0.550; D2K +0.269, +0.580, flat +0.513
     - 0
     - grade +0.126, +0.108, flat +0.110; D2K +0.120, +0.106, flat +0.106
     - 0 (grade), 4 gcell edges (D2K)
     - 0
     - grade 8,296 and 20,057; D2K 8,338 and 21,963
     - grade 134,483 and 401,198; D2K 136,016 and 438,999
     - ``r22_release_1_8.rst``

Cell counts for the sizing of CORR_LAGS (DR-13), from R2 and R4, with CORR_LAGS = 2:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed
   * - mrc_chan (each of four)
     - 16,000
     - 6,705
     - 7,849
   * - oronsay_mrc, own logic
     - 14,000
     - 16,826
     - 19,218
   * - all levels
     - 78,000
     - 43,646
     - 50,614

The correlator at CORR_LAGS = 1 synthesized 315 cells smaller than at 2, so 2 lies nearer the
plan and is kept. Neither value comes near the planned partition size, so the specification
now states the measured sizes. With the clock gates (R10) the partition synthesizes to 6,406
cells at two lags and 6,169 at one (``make synth-mrc_chan-one-lag``), and places 8,068; the top's
own logic synthesizes to 14,804 and places 22,424.
