R12: release 1.2, make signoff from a clean checkout
====================================================

R12 is ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit f18bba1, with the layout on
four threads (``THREADS`` as the flow sets it). Release 1.2 keeps release 1.1's RTL and
testbench, carries the window between clk_smp and clk_half in the partition's constraints,
balances the two level at the partitions' pins, and adds spare cells at both levels, the last
hold rounds of both flows and a metal-only ECO stage. The run rebuilt both levels from synthesis
to GDS, ran the sign-off command on each and then every own check and failing case.
All 37 steps passed in 42 minutes.

.. code-block:: text

   signoff-mrc_chan     SIGNOFF PASS mrc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-oronsay_mrc  SIGNOFF PASS oronsay_mrc: 31 passed; not applicable: frozen, rebuilt, faults
   mrc_chan     setup_slack_ns=0.43147 hold_slack_ns=0.10433 power_mw=10.173
   oronsay_mrc  setup_slack_ns=1.7858 hold_slack_ns=0.11437 power_mw=49.701
   clock report (slow)  clk_smp 1.936 to 2.309 ns, skew 0.175; clk_half 1.800 to 2.487, skew 0.486
   flat timing (func, fast)  clk_smp hold +0.100 ns; (shift, fast) clk_smp hold +0.100 ns
   clock window (func, slow)  widest 0.182 ns: PASS; (shift, slow) widest 0.231 ns: PASS
   spare report  mrc_chan 20 groups, 280 spares, 7,663 other cells, farthest register 87.3 um
                 oronsay_mrc 46 groups, 644 spares, 18,153 other cells, farthest register 96.0 um
   antenna strict       worst ratio 198.01 against 200 (Ant.b_Metal4)
   make signoff: every step passed or is pending (37 steps)

``runs/img/r12_oronsay_mrc.png`` and ``runs/img/r12_mrc_chan.png`` are the routed layouts, and
``runs/img/r12_spares_oronsay_mrc.png`` and ``runs/img/r12_spares_mrc_chan.png`` mark each
spare group and its 100 um reach over the routed cells.

In the same checkout, ``make handoff`` built every view of both levels and read each back (23
read-back steps passed, the standalone constraints within the tolerance of the sign-off's slack
at every mode and corner), and ``signoff run --release`` gave SIGNOFF PASS at both levels
(below). A second clone of the same commit (``make gds-mrc_chan views-mrc_chan gds-oronsay_mrc``
and ``make gds-digest``) rebuilt both levels on four threads.

Release runs
------------

.. code-block:: text

   signoff run signoff/mrc_chan.toml --release     SIGNOFF PASS mrc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/oronsay_mrc.toml --release  SIGNOFF PASS oronsay_mrc: 31 passed; not applicable: frozen, rebuilt, faults

The top ran without the deck's extra rules, as for a release of over 10,000 cells. CI (``make
ci``) passed on a clean clone of the commit that holds this record: 16 steps.

Runs that led to it
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - What it showed
   * - R12a
     - The window in the partition's constraints (0.30 ns between the clocks) and a top tree
       with no advance, no spares. Partition SIGNOFF PASS with 7,600 cells, setup +0.537 and
       hold +0.096 ns. clk_half and clk_smp reached the pins 0.033 ns apart at the slow corner
       and 0.017 ns at the fast one, clk_half's skew fell from 0.558 to 0.294 ns and flat hold
       rose from +0.047 to +0.096 ns. The top's sign-off read the reset path into the
       partitions at +1.147 ns of setup, since the partition's hold repair had padded rst_n.
   * - R12b
     - Spares and the setup share (0.25 ns) added. The spares went in before legalization and
       pushed the bank channel's registers aside: the partition's hold repair added 259 cells
       against 152 without spares, and it held 7,807 cells other than spares, over 7,750. The
       top's placement stopped with a register 103.4 um from a free spare flop.
   * - R12c
     - Spares settle into free sites with the logic held: hold repair 155 cells, 7,660 other
       cells. Sign-off read the partition's hold at +0.061 ns, at four SRAM data inputs that
       the repair on global routes had left under its margin. 42 top groups could not reach
       every register within 92 um.
   * - R12d, R12e
     - A last hold round by the resizer on the extracted partition added 289 cells with a
       margin of 0.12 ns and 175 with 0.1 ns, because during an incremental route it times on
       global-route estimates. The extraction itself had 15 ends under 0.1 ns.
   * - R12f
     - The last round gives a delay cell to each end under 0.1 ns on the extraction: 15 cells,
       7,675 other cells, sign-off hold +0.094 ns. At the top the clock generator's spare group
       took the site of the diode that scan_mode needs at the reset's bypass mux (antenna ratio
       842 in sign-off), and the trunk's delays gave w = 0.168 ns, so the share plus w (0.318
       ns) no longer fitted the partition's 0.30 ns.
   * - R12g
     - 0.33 ns between the clocks: the partition held 7,760 cells other than spares, over
       7,750, and a top register ended 100.2 um from a free spare flop after legalization.
   * - R12h
     - 0.32 ns, four top groups and three partition groups held back for the farthest
       registers, the clock generator's group 45 um east of its registers. SIGNOFF PASS at
       both levels, recorded in ``runs/signoff.csv``, but the top's hold read +0.093 ns in
       func at the fast corner on a scan link from clk_qtr into clk_half, under R11's +0.108.
   * - R12i
     - The top's last hold round, each mode at the fast corner alone, extracted with the
       technology LEF's via resistance, which the platform's RC settings cut to a tenth and
       sign-off keeps: 24 ends in func and 2 in shift under 0.1 ns got a delay cell. The
       session read that scan link at +0.031 ns where the flow's own extraction had read
       +0.152 ns.

Window at the partition pins
----------------------------

The window is derived in the specification (Divided clock at the partition pins) as the 0.1 ns
share plus w = 0.05 (d_smp + d_half), the derate window of the separate trunk cells from the
clk_smp pin buffer's output. ``make clock-window`` on R12, with sign-off's extraction:

.. code-block:: text

   mode, corner   partition  d_smp  d_half  half-smp      w  smp>half  half>smp
   func, slow     u_chan0    1.534   1.528    -0.006  0.153     0.180     0.162  pass
   func, slow     u_chan3    1.539   1.513    -0.026  0.153     0.159     0.182  pass
   func, fast     u_chan0    0.645   0.634    -0.011  0.064     0.070     0.077  pass
   func, fast     u_chan3    0.647   0.630    -0.017  0.064     0.063     0.083  pass
   shift, slow    widest window 0.231 ns                                          pass
   shift, fast    widest window 0.098 ns                                          pass
   limits: difference within 0.100 ns; 0.1 + w + 0.05 and each window + 0.05 within 0.320 ns

At the slow corner 0.1 + 0.153 + 0.05 = 0.303 ns lies under the partition's 0.32 ns. Flat
timing of both netlists with both extractions, every mode and corner:

.. code-block:: text

   func, slow    clk_smp setup +0.658  hold +0.320
   func, fast    clk_smp setup +2.416  hold +0.100   clk_half hold +0.100   clk_qtr hold +0.101
   shift, slow   clk_smp setup +11.341 hold +0.304
   shift, fast   clk_smp setup +15.656 hold +0.100   hclk hold +0.108

R11's layout, measured the same way at the start of this work, had clk_half 0.229 ns ahead of
clk_smp at the slow corner and 0.086 ns at the fast one, flat hold +0.047 ns and clk_half's skew
at 0.558 ns.

Spare cells
-----------

``make spare-report`` on R12's routed DEFs, from ``build/reports/spares.rst``:

.. code-block:: text

   mrc_chan: 20 groups, 280 spare cells, 7,663 other cells, 3.53% spares, farthest register 87.3 um
   oronsay_mrc: 46 groups, 644 spare cells, 18,153 other cells, 3.43% spares, farthest register 96.0 um
   spare-report: PASS

Each group is 14 cells with every input on one of its four tie cells. The pictures mark each
group and its 100 um reach over the routed cells. The report's failing cases (a spare input cut
from its tie, a missing group) failed as they must (``spare-report-case``).

.. image:: img/r12_spares_oronsay_mrc.png

.. image:: img/r12_spares_mrc_chan.png

ECO trial
---------

The ECO stage's trial on a copy of R12's routed top is recorded in ``r12_eco_trial.rst``
(run R12-ECO): the frozen check, the equivalence check, timing at both corners and modes, the
nets that the router touched beyond the change, and the layer digests of the base and the
changed GDS.

GDS of two builds
-----------------

``flow/gds_digest.py`` gives the SHA-256 of each GDS file and a digest of each layer group over
the hierarchy: the base layers together (every layer other than the metals and vias, with every
cell's placement) and each metal and via layer. The digests of R12 and of the second build were
equal in every line. First 16 hex digits:

.. code-block:: text

   mrc_chan     whole        a99c567254cb94d8
   mrc_chan     base layers  8bad09941fd302de
   mrc_chan     Metal1       658fd4d0b085fa74
   mrc_chan     Via1         551fb561e9a78585
   mrc_chan     Metal2       77477b6d78308964
   mrc_chan     Via2         65e5637f0ff62d8e
   mrc_chan     Metal3       38aaa2deeb7b42ca
   mrc_chan     Via3         b541672b9f48b109
   mrc_chan     Metal4       66aa9c00a7b0fd46
   mrc_chan     Via4         faf97100f03ce84d
   mrc_chan     Metal5       6ed7df5d15390406
   mrc_chan     TopVia1      2c0222aba535dbce
   mrc_chan     TopMetal1    8392a3fa4b62ed82
   mrc_chan     TopVia2      none
   mrc_chan     TopMetal2    none
   oronsay_mrc  whole        2907880677af1916
   oronsay_mrc  base layers  adcd067dc7215322
   oronsay_mrc  Metal1       cebb0381bc33ef53
   oronsay_mrc  Via1         620b0e0c5e0ece1b
   oronsay_mrc  Metal2       d9a48fdeecb12569
   oronsay_mrc  Via2         3c4bccdd91434c15
   oronsay_mrc  Metal3       a5052594ac773c1c
   oronsay_mrc  Via3         d7892b1822e65cfc
   oronsay_mrc  Metal4       9273e9c76138ba93
   oronsay_mrc  Via4         7f9e5b2617fbe4fe
   oronsay_mrc  Metal5       d9f0fbc9e988ff6e
   oronsay_mrc  TopVia1      2fffbeff04c54e43
   oronsay_mrc  TopMetal1    30cfb536dc65bb18
   oronsay_mrc  TopVia2      a6402d1a15ccd351
   oronsay_mrc  TopMetal2    cd9a714eb6d89dc1

Targets against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - R11
     - R12
   * - Spare cells, share of the level's cells
     - about 2%
     - none
     - 3.53% and 3.43%, set by the reach
   * - Farthest register from a free spare flop
     - at most 100 um
     - none
     - 87.3 and 96.0 um
   * - Cells other than spares
     - at most 7,750 and 18,800
     - 7,542 and 18,442
     - 7,663 and 18,153
   * - clk_half skew, slow
     - at most 0.50 ns
     - 0.558 ns
     - 0.486 ns
   * - clk_half and clk_smp at the partition pins
     - within 0.1 ns, both corners
     - 0.229 and 0.086 ns apart
     - 0.026 and 0.017 ns at most
   * - Hold, partition and top, fast
     - no lower than R11
     - +0.090 and +0.108 ns
     - +0.104 and +0.114 ns
   * - Flat hold
     - no lower than R11
     - +0.047 ns
     - +0.100 ns
   * - Setup, slow
     - at least +0.40 and +1.50 ns
     - +0.536 and +2.065 ns
     - +0.431 and +1.786 ns
   * - Workload power
     - at most 50.1 mW
     - 49.60 mW
     - 49.70 mW
   * - Strict antenna ratio
     - 200 (220 may stand)
     - 196.94
     - 198.01
   * - Static IR drop
     - 1.5% per level
     - 0.18% and 0.08%
     - 0.17% and 0.08%

Design review
-------------

Before the layout work, the changed plan was read against the requirements alone by a reader
who had no part in it. The twelve cases SC-1 to SC-12 are in the design review document with
their fixes and the runs that cover them. Two were serious: a spare flop joined to the nearest
clock leaf would most often land behind a clock gate (the ECO stage now refuses a clock join
whose gate does not match the list), and the partition's spares can only be used through a
stage on the routed partition, which has not been tried. The planned counts of 11 and 26
groups could not reach every register within 100 um, and the window's setup side was missing
from the partition's constraints.

What failed or was not checked
------------------------------

- The partition's setup slack fell from +0.536 to +0.431 ns, because the window's setup share
  now stands in its constraints. The top's shift repair added 54 cells against R11's 21.
- The spares are over the 2% asked for; the reach binds (SC-3).
- No spare flop was joined to a clock, reset or scan chain in any trial, and no stage ran on
  the routed partition.
- The flow's own extractions keep the platform's via resistance, a tenth of the technology
  LEF's, outside the top's last hold round.
