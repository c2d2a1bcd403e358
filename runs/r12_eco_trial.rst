R12-ECO: hold trial of the metal-only change stage
==================================================

R12-ECO is the first use of the ECO stage (``make eco-oronsay_mrc``) on a routed top that holds
spare cells. Spare delay cells (sg13g2_dlygate4sd3_1) were joined in front of three register D
pins of the top among those with the least hold slack at the fast corner, each on the nearest
free spare.
The change keeps the function, so the trial shows the stage and its sign-off rather than a
needed fix. The base is a routed top with the spare groups of the placement stage at both
levels, built ahead of release 1.2 from placement scripts that are not in this branch. Its DEF
is kept as ``build/oronsay_mrc_eco/base.def`` (SHA-256 starting 99b61a9f559c6852), and its
partition's files were given to the stage and to sign-off by ``CHAN_VIEWS``, ``CHAN_GDS`` and
``-D chan_build``, ``chan_views`` and ``chan_signoff``.

.. code-block:: text

   make eco-pick-oronsay_mrc ECO_BASE=BASE/oronsay_mrc CHAN_VIEWS=BASE/mrc_chan/views
   make eco-oronsay_mrc ECO_BASE=BASE/oronsay_mrc CHAN_VIEWS=BASE/mrc_chan/views CHAN_GDS=BASE/mrc_chan/final.gds
   signoff run signoff/oronsay_mrc_eco.toml --only frozen,equiv,slack --out build/signoff_eco_quick -D ...
   signoff run signoff/oronsay_mrc_eco.toml --record --out build/signoff_eco -D ...

Choice of ends
--------------

The base holds 42 free spare delay cells at the top. The three ends with the least hold slack
all lie in mrc_weight_engine, on the divisor registers that load the marker statistics. The
second end has no free spare within the groups' reach of 100 um, so the fourth takes its place:

.. code-block:: text

   slack    pin                                              net                     spare            distance (um)
      0.119 u_weight/g_channel[0].divisor[18]$_DFF_PN0_/D    u_weight/stats_var[18]  spare_g10_delay    37.5  chosen
      0.120 u_weight/g_channel[0].divisor[4]$_DFF_PN0_/D     u_weight/stats_var[4]   spare_g12_delay   122.4  skipped, no free spare within 100 um
      0.120 u_weight/g_channel[2].divisor[19]$_DFF_PN0_/D    u_weight/stats_var[69]  spare_g14_delay    96.9  chosen
      0.120 u_weight/g_channel[2].divisor[20]$_DFF_PN0_/D    u_weight/stats_var[70]  spare_g17_delay    96.2  chosen

``eco/hold_trial.txt`` is the list that ``make eco-pick-oronsay_mrc`` wrote.

The change
----------

Each insertion cuts the spare's input from its tie net (``spare_gNN_tie3_net``, which keeps
three other spare inputs), joins it to the register's D net and drives the D pin from the
spare's output on a new net. Nine nets were touched and routed again, and the wiring report
lists those nine and no other:

.. code-block:: text

   eco: 19071 nets held, 9 to route
   wiring faults 0, router violations 0, antenna violations 0
   nets whose wiring differs from the base: 9, 0 beyond the change
   eco_spare_g10_delay                          change             new       Metal1 Metal2 Metal3 Metal4 Via1_XY ...
   spare_g10_tie3_net                           change             rerouted  Metal1 Metal2 Via1_XY
   u_weight/stats_var[18]                       change             rerouted  Metal1 Metal2 Metal3 Metal4 Via1_XY ...

The global and detailed route of the nine nets took 3.6 s, and the whole stage with its checks,
extraction, timing reports and GDS 32 s on four threads.

Sign-off
--------

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   frozen figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

The frozen check compared the final DEF with ``base.def`` and found no change to the base
layers, fill, ports, pins, pin order or outline, and none on Via4, Metal5, TopVia1, TopMetal1,
TopVia2 or TopMetal2.

.. list-table:: Before and after the change
   :header-rows: 1

   * - Figure
     - Base
     - R12-ECO
   * - Sign-off setup slack, func, slow / fast (ns)
     - +1.867 / +2.737
     - +1.867 / +2.737
   * - Sign-off hold slack, func, slow / fast (ns)
     - +0.321 / +0.108
     - +0.321 / +0.108
   * - Sign-off setup and hold slack, shift, slow (ns)
     - +11.716, +0.320
     - +11.716, +0.320
   * - Hold slack at the three D pins, fast (ns)
     - +0.119, +0.120, +0.120
     - +0.399, +0.450, +0.459
   * - Setup slack at the three D pins, slow (ns)
     - +28.286, +28.304, +28.303
     - +27.538, +27.419, +27.393
   * - Worst hold slack of clk_qtr, fast, flow's report (ns)
     - +0.117
     - +0.120

The base's sign-off figures come from ``--only slack`` on the base with the same configuration.
The slack at the three pins is the flow's own timing (``ends.rpt``), with the parasitics that
each layout's routing session extracted. The trial leaves the block's worst slack as it was,
because the worst hold end at sign-off is a scan input that it does not touch
(``u_align/snap_offset[2][10]$_DFF_PN0_/SCD``, +0.108 ns). It gives the three ends 0.28 to
0.34 ns of hold at the fast corner for 0.75 to 0.91 ns of setup at the slow one.

Development on release 1.1
--------------------------

The stage was first built on release 1.1's routed top, which has no spares. In a scratch copy
outside the flow, stand-in delay cells and tie cells were put on filler sites next to the worst
hold ends, and the same kind of list was run on it. A session that read the routed DEF instead
of the database extracted other resistances there (hold at the fast corner read +0.084 ns
against +0.111 ns on the unchanged layout), so the stage works on the database, and its timing
reports match the base's own.

Holding the other nets is what keeps the change small. On the trial's base, the same route with
the layers limited to Metal1 to Metal4 but without the hold routed all 1,621 nets that had wire
above Metal4 anew on the lower layers and moved 3,406 more to make way for them, 5,021 nets
beyond the change in all, with one antenna violation, in 106 s of detailed routing. The wiring
comparison failed that layout (``FAIL 5021 nets beyond the change differ from the base``). With
the hold, the 9 nets of the change are the only ones that differ, and the route takes 3.6 s.

Failed or not checked
---------------------

The whole run took 33 minutes on six jobs and ended in SIGNOFF FAIL with 29 checks passed:

.. code-block:: text

   ERROR lvs          11 of 12 items passed
           error inside/mrc_chan: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed
           fail mrc_chan: no run of its own has judged this GDS; see 'signoff help levels'
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL oronsay_mrc_eco (not signed off): 29 passed; failed: lvs, levels; not applicable: rebuilt, faults, record

Both failures come from the partition of the base, not from the change. Its own sign-off on the
spare layout fails only its record check, because the spares raise its cell area from 124,707
to 130,090 um2 against the recorded figure, so nothing vouches for the inside of the partition.
That run also read the partition's files from outside the project folder, so its report holds
no checksum of the partition's GDS, which the top's levels check looks for. For the same reason the power check counted no power inside the
partitions, and its 8.83 mW is the top's own logic only. The record rows that the run wrote
were not kept, so ``runs/signoff.csv`` has no row for ``oronsay_mrc_eco`` yet.

- The base and its partition are not built from this branch's commits. The trial is to be run
  again on the routed top of release 1.2, with the partition signed off in
  ``build/signoff/mrc_chan``, and recorded then.
- Equivalence and the RTL comparison hold scan_en and scan_mode at 0, as for the base. DRC ran
  without the kit's extra rules and density rules, as for the base.
- The ECO is not yet a step of ``make signoff``, because its list names spares that only the
  spare placement makes.
