R12-ECO: hold trial of the metal-only change on release 1.2
===========================================================

R12-ECO is a metal-only change of the routed top of release run R12, made by the ECO stage
(``make eco-oronsay_mrc``). Spare delay cells (sg13g2_dlygate4sd3_1) were joined in front of
three register D pins of the top among those with the least hold slack at the fast corner,
each on the nearest free spare. The change keeps the function, so the trial shows the stage and
its sign-off rather than a needed fix.

The base is the build of R12, a ``make signoff`` from a clean checkout of f18bba1 that gave
SIGNOFF PASS at both levels. Its folder was copied whole into the build folder, so the stage
and sign-off read the base, the partition's GDS and views and the partition's own sign-off in
``build/signoff/mrc_chan`` at their default paths. The stage copied the base's DEF to
``build/oronsay_mrc_eco/base.def`` (SHA-256 starting 373c51f0b25478ce).

.. code-block:: text

   make eco-pick-oronsay_mrc
   make eco-oronsay_mrc
   signoff run signoff/oronsay_mrc_eco.toml -j 6 --out build/signoff_eco
   signoff run signoff/oronsay_mrc_eco.toml -j 6 --record --out build/signoff_eco_record

Both make targets were run with ``-o`` on the base's ``final.odb``, ``final.def`` and
``synth.v``, so that make took the copied base as it was.

Choice of ends
--------------

The base holds 46 free spare delay cells at the top. The ends with the least hold slack lie in
mrc_align_ctrl, on the marker registers of channel 0 and a stamp register of channel 2. Two of
the first five have no free spare within the groups' reach of 100 um and are skipped:

.. code-block:: text

   slack    pin                                            net                            spare            distance (um)
      0.101 u_align/g_chan[0].in_var[2]$_DFF_PN0_/D        _0899_                         spare_g06_delay    84.0  chosen
      0.101 u_align/g_chan[0].in_var[15]$_DFF_PN0_/D       _0912_                         spare_g07_delay   103.7  skipped, no free spare within 100 um
      0.103 u_align/g_chan[0].in_var[18]$_DFF_PN0_/D       _0915_                         spare_g07_delay    78.4  chosen
      0.103 u_align/g_chan[0].in_corr[7]$_DFF_PN0_/D       _1021_                         spare_g04_delay   170.5  skipped, no free spare within 100 um
      0.104 u_align/g_chan[2].stamp_accept$_DFF_PN0_/D     u_align/g_chan[2].aged_accept  spare_g28_delay    60.1  chosen

``eco/hold_trial.txt`` is the list that ``make eco-pick-oronsay_mrc`` wrote on this base.

The change
----------

Each insertion cuts the spare's input from its tie net (``spare_gNN_tie3_net``, which keeps
three other spare inputs), joins it to the register's D net and drives the D pin from the
spare's output on a new net. Nine nets were touched and routed again, and the wiring report
lists those nine and no other:

.. code-block:: text

   eco: 19065 nets held, 9 to route
   wiring faults 0, router violations 0, nets with antenna violations 4 (4 in the base, 0 new or touched)
   nets whose wiring differs from the base: 9, 0 beyond the change
   _0899_                                       change             rerouted  Metal1 Metal2 Metal3 Metal4 Via1_XY Via2_YX Via3_XY
   eco_spare_g06_delay                          change             new       Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   spare_g06_tie3_net                           change             rerouted  Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY

The four antenna violations are the router's own count on the base (``hold.antenna.rpt`` of R12
lists the same nets), on nets that the change does not touch. Sign-off's antenna check passes
on both layouts.

The list joins no clock pin, so the clock gate check had nothing to judge here. Its failing case
(``make eco-gate-case-oronsay_mrc``) was run on the same base and was refused as it must be:

.. code-block:: text

   connect spare_g32_flop1/CLK clknet_leaf_1_u_align__00025_ gate none
   join spare_g32_flop1/CLK to clknet_leaf_1_u_align__00025_ (below the clock gate u_align/g_chan[3].u_gate_marker.u_cell, 2 cells up)
   eco: refused, because the list names the wrong clock gate: line 1 names none for clknet_leaf_1_u_align__00025_, which lies below the clock gate u_align/g_chan[3].u_gate_marker.u_cell

Sign-off
--------

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  lvs          11 of 11 items passed
   PASS  levels       1 of 1 items passed
   frozen figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

The frozen check compared the final DEF with ``base.def`` and found no change to the base
layers, fill, ports, pins, pin order or outline, and none on Via4, Metal5, TopVia1, TopMetal1,
TopVia2 or TopMetal2. Equivalence proved all 61 outputs, 3,497 registers and 528 macro inputs
equal to the synthesized netlist. The first run ended in SIGNOFF FAIL on its record check alone,
because ``runs/signoff.csv`` had no row for ``oronsay_mrc_eco``. The second run, with
``--record``, wrote that row and ended in SIGNOFF PASS.

.. list-table:: Before and after the change (sign-off figures)
   :header-rows: 1

   * - Figure
     - R12
     - R12-ECO
   * - Setup slack, func, slow / fast (ns)
     - +1.786 / +2.688
     - +1.786 / +2.688
   * - Hold slack, func, slow / fast (ns)
     - +0.333 / +0.114
     - +0.333 / +0.114
   * - Setup slack, shift, slow / fast (ns)
     - +11.428 / +15.992
     - +11.428 / +15.992
   * - Hold slack, shift, slow / fast (ns)
     - +0.333 / +0.114
     - +0.333 / +0.114
   * - Hold slack at the three D pins, fast (ns)
     - +0.101, +0.103, +0.104
     - +0.392, +0.451, +0.425
   * - Setup slack at the three D pins, slow (ns)
     - +6.220, +6.218, +6.389
     - +5.442, +5.281, +5.534
   * - Wire length (um), vias
     - 1,410,559, 150,046
     - 1,411,020, 150,091
   * - Power, workload (mW)
     - 49.70
     - 49.70

The slack at the three pins is the flow's own timing (``ends.rpt``), with the parasitics that
each layout's routing session extracted. The block's worst ends lie elsewhere (hold on an
address input of the output buffer's SRAM, setup from scan_in[6] into the partition), so the
change leaves the sign-off slack as it was. It gives the three ends 0.29 to 0.35 ns of hold at
the fast corner for 0.78 to 0.94 ns of setup at the slow one.

Layers of the GDS
-----------------

``flow/gds_digest.py`` compared the two GDS files by layer group. Only Metal1 to Metal4 and
Via1 to Via3 differ:

.. list-table::
   :header-rows: 1

   * - Group
     - Shapes in R12
     - Shapes in R12-ECO
     - Digest
   * - base layers
     - 12,175
     - 12,175
     - same
   * - Metal1, Via1
     - 40,161, 332
     - 40,157, 332
     - changed
   * - Metal2, Via2
     - 143,214, 295
     - 143,214, 295
     - changed
   * - Metal3, Via3
     - 79,337, 439
     - 79,358, 439
     - changed
   * - Metal4
     - 14,686
     - 14,711
     - changed
   * - Via4, Metal5
     - 99, 13,307
     - 99, 13,307
     - same
   * - TopVia1, TopMetal1
     - 21, 561
     - 21, 561
     - same
   * - TopVia2, TopMetal2
     - 15, 469
     - 15, 469
     - same

The base's digests match those of R12's own ``make gds-digest``. The via counts stay the same
because the digest counts a via cell's shapes once, however often it is placed.

Run time
--------

The pick took 2 s. The stage took 36 s on four threads, of which the global route of the nine
nets took 0.4 s and their detailed route 3.5 s, with checks, extraction, timing reports and GDS
making up the rest. The layer digests took 60 s, and the two sign-off runs 18 and 16 minutes on
six jobs.

Development on run R12f
-----------------------

The stage was first run on the routed build of R12f. Its own layout check failed on that base
for any list, because the router's antenna check reads four violations on the base itself (one
of them scan_mode on TopMetal1 at the reset's bypass mux, whose diode site a spare group had
taken). A change held to Metal1 to Metal4 can not mend those. The stage now reads the base's
violations before the change and fails only on a violation of a touched net or of a net that met
the rules in the base. With the base's list emptied in a scratch copy of the stage, a changed layout
of R12f failed on all four as new ones. On R12f the trial's list (three other ends) then routed
9 nets and none beyond them, and sign-off passed frozen, equivalence, slack and DRC. It failed
antenna on the base's scan_mode, and lvs and levels because the partition had been signed off
from another folder.

Holding the other nets is what keeps the change small. On an earlier routed top with spares,
the same route with the layers limited to Metal1 to Metal4 but without the hold routed all 1,621
nets that had wire above Metal4 anew on the lower layers and moved 3,406 more to make way for
them, 5,021 nets beyond the change in all, with one antenna violation, in 106 s of detailed
routing. The wiring comparison failed that layout (``FAIL 5021 nets beyond the change differ
from the base``).

Not checked
-----------

- Equivalence and the RTL comparison hold scan_en and scan_mode at 0, as for the base. DRC ran
  without the kit's extra rules and density rules, as for the base.
- The partition is taken as signed off by its own run and is a black box in the top's DRC and
  LVS, as for the base.
- No trial joins a clock or a spare flop, so the scan shift simulation on a changed netlist
  and the clock reports of a moved leaf (design review SC-4 and SC-6) have not been run.
- The ECO is not a step of ``make signoff``, because its list follows the spares and slack of
  one routed base.
