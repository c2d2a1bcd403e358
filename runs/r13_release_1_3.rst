R13: release 1.3, the weight hold bit in metal alone
====================================================

R13 is ``make signoff`` on a fresh clone of the release commit c93e06d, with the layout on four threads
and the sign-off command on eight. The run rebuilt release 1.2's base of both levels from the
frozen files, checked that those files and both levels' GDS equal release 1.2's, applied the
change's patch to copies of the RTL and bench, synthesized the changed RTL, made the change on
the routed top by the ECO stage, signed off the partition and the changed top, and ran every
own check of the changed top in its tree (``build/release13``) and every failing case.

All 46 steps passed in 48 minutes (``build/signoff/summary.txt``), and the base check passed
6 minutes in, after both levels were rebuilt. The sign-off runs took 8.5 minutes (partition)
and 16.3 (changed top), the strict antenna deck most of the rest.

.. code-block:: text

   base-check               eco-digest: PASS  0 of 30 digests differ from the base
   eco-oronsay_mrc          wiring faults 0, router violations 0, nets with antenna violations 4 (4 in the base, 0 new or touched)
                            nets whose wiring differs from the base: 34, 0 beyond the change
   signoff-mrc_chan         SIGNOFF PASS mrc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-oronsay_mrc_eco  SIGNOFF PASS oronsay_mrc_eco: 32 passed; not applicable: rebuilt, faults
   mrc_chan         setup_slack_ns=0.43147 hold_slack_ns=0.10433 power_mw=10.173
   oronsay_mrc_eco  setup_slack_ns=1.7858 hold_slack_ns=0.11437 power_mw=49.704 nets_rerouted=34
                    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
   eco-masks                eco-digest: PASS  8 of 30 digests differ from the base: oronsay_mrc Metal1,
                            Metal2, Metal3, Metal4, Via1, Via2, Via3 and whole

The change
----------

CTRL bit 1, weight hold, stops the weight engine taking commits, so the weights in use and the
smoothing state stay as they are while statistics, dividers, acquisition and the data path run
on (interface specification, Registers). The RTL and bench of release 1.3 are release 1.2's with
``eco/weight_hold.patch`` applied: a register with its next state and read-back, one more bit of
the configuration copy, and the term ``commit <= commit_start && !cfg_weight_hold`` in the weight
engine. The connection list ``eco/weight_hold.txt`` makes the same change on the routed top
from 10 spare cells of 5 groups (the specification's The weight hold change gives each cell, leaf,
reset and scan link). ``make spare-report`` on the changed top:

.. code-block:: text

   oronsay_mrc: 46 groups, 644 spare cells, 10 in use, 18,153 other cells, 3.43% spares, farthest register 96.0 um
   in use  spare_g01_inv  spare_g02_aoi  spare_g02_delay  spare_g02_flop0  spare_g02_flop1
           spare_g02_inv  spare_g02_mux  spare_g03_flop1  spare_g09_buf    spare_g12_mux
   left    spare_g01 all but inv, spare_g02 xor, nand, nor, buf, spare_g03 all but flop1,
           spare_g09 all but buf, spare_g12 all but mux, 41 groups whole
   mrc_chan: 20 groups, 280 spare cells, 0 in use, 7,663 other cells, farthest register 87.3 um

.. image:: img/r13_weight_hold_change.png

The picture (``make eco-picture``) shows the change's window of the routed top, 620 x 280 um
beside the bus registers: the 34 touched nets by layer (Metal1 blue, Metal2 red, Metal3 green,
Metal4 amber) over the routed cells, and the spares in use in white. The long Metal3 run to the
east is the copied bit on its way to spare_g12_mux beside the commit register, through
spare_g09_buf.

Frozen, equivalence and timing
------------------------------

The change's configuration ``signoff/oronsay_mrc_eco.toml`` holds the frozen table against the
rebuilt base's DEF: base layers (every cell in its place, fill too), ports, pins, pin order,
outline, and every wire and via of Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The
frozen check passed on all 11 items. The equivalence check proved the changed layout equal to
the synthesized changed RTL, and the RTL check matched it to the changed RTL. The bench, its
coverage (99.2% of lines, 98.5% of branches), the mutants (28 of 30, 19 of 20 in control) and
the gate-level runs passed on the changed RTL and bench.

.. code-block:: text

   mode, corner   setup top   hold top    (release 1.2 base: setup +1.786, hold +0.114)
   func, slow     +1.786      +0.333
   func, fast     +2.688      +0.114
   shift, slow    +11.428     +0.333
   shift, fast    +15.992     +0.114
   flat timing, both netlists and extractions: func fast hold +0.100, shift fast hold +0.100
   (clk_smp), func slow setup +0.658, the same as release 1.2

``make eco-moved-oronsay_mrc`` times the base and the changed top on the flow's extraction, each
mode and corner in a session of its own, and lists every end whose worst setup or hold slack
moved by more than 0.02 ns, with what its worst path meets of the change:

.. code-block:: text

   run          ends moved  new ends  a rewired net on the path  a joined leaf only  neither
   func, slow           77        15                         48                   7        7
   func, fast           28        15                         12                   0        1
   shift, slow         154        21                         84                  22       27
   shift, fast          54        21                         32                   0        1

   largest moves   setup  ahb_hrdata[1]           +4.929 to +4.578 ns (func, slow), read-back cells
                   setup  u_weight/commit/D       +5.719 to +5.598 ns (func, fast), the commit term's mux
                   setup  u_ahb/cfg_smp[38]/SCD   +38.096 to +37.843 ns (shift, slow), scan link to the new flop
                   hold   u_ahb/cfg_smp[38]/SCD   +0.176 to +0.255 ns (func, fast)
                   hold   u_weight/commit/D       +0.371 to +0.329 ns (func, fast)

The new ends are the spare flops' own pins, and the lists are in
``build/oronsay_mrc_eco/moved/``. The ends whose worst path meets no net of the change moved by 0.02 to 0.03 ns of setup, and
ahb_hrdata[1] and two more by up to 0.11 ns of hold, all with positive slack of at least 0.5
ns. The extraction includes the coupling of neighbouring wires, so a rerouted net beside a path
moves it. That cause was read off the paths' places, not proved end by end.

The three leaves that the list joins move their other sinks little (the same report, from the
clock arrival at every sink before and after):

.. code-block:: text

   leaf                          gate              sinks before  moved (slow)       moved (fast)
   clknet_leaf_10_hclk           none              5             +0.009             +0.004
   clknet_leaf_4_u_ahb__0033_    u_gate_cfg_hold   6             +0.004 to +0.006   +0.002 to +0.004
   clknet_leaf_4_u_ahb__0032_    u_gate_cfg_take   7             +0.004 to +0.005   +0.002 to +0.003

Each leaf gains one sink, the spare flop, and keeps within the fanout limit of 8. The arrivals
are the same in both modes.

Clocks, scan and the rest
-------------------------

``make release-clock-report-oronsay_mrc`` on the changed top with sign-off's extraction:

.. code-block:: text

   slow  clk_smp 1,877 sinks 1.936 to 2.309 ns, skew 0.175   clk_half 597 sinks 1.800 to 2.488, skew 0.486
         clk_qtr 678 sinks 1.970 to 2.289, skew 0.106       hclk 356 sinks 0.817 to 0.952
         crossing registers: worst skew 0.274 ns (clk_half to clk_smp)
   fast  clk_smp 0.816 to 1.003 ns, clk_half 0.752 to 1.135, skew 0.294; crossing skew 0.173 ns
   clock window: widest 0.182 ns (func, slow), 0.083 (func, fast), 0.231 (shift, slow), 0.098 (shift, fast), PASS

clk_smp counts one sink more than in release 1.2 (the sample-side copy) and hclk two (the
register and its hold copy), and every figure is within 1 ps of R12's.

``make release-scan-sim-oronsay_mrc`` shifts every chain of the changed top with the partition's
netlist in the four-state simulator:

.. code-block:: text

   chain lengths: 909 909 907 909 909 908 907 906   (release 1.2: 907 908 907 909 909 908 907 906)
   chain 0: spares joined spare_g03_flop1, spare_g02_flop0;  chain 1: spare_g02_flop1
   registers: 7513 in the netlist, 7264 on chains with 3 spares among them, 249 spare
   scan shift: PASS

The test program shifts 909 cycles on the two longest chains, two more than in release 1.2. The
shift and capture hold classes (``make release-test-hold-oronsay_mrc``) were reported again on
the changed top: its routed stage before the repair is the base's, with no miss at either
corner, and the final layout holds the base's 80 repair cells by class. ``make release-xcheck-oronsay_mrc`` found no control output
unknown after reset in the changed RTL, and the strict antenna deck gave a worst ratio of
198.01 on the changed GDS, release 1.2's figure.

Masks
-----

``make eco-masks`` compares the changed build's digests with release 1.2's (``eco/r12_gds_digest.txt``):

.. code-block:: text

   mrc_chan     every digest   same             (whole a99c567254cb94d8)
   oronsay_mrc  whole          differs, allowed
   oronsay_mrc  base_layers    same             adcd067dc7215322
   oronsay_mrc  Metal1 to Metal4, Via1 to Via3   differ, allowed
   oronsay_mrc  Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2   same
   eco-digest: PASS  8 of 30 digests differ from the base

``make eco-digest-case`` showed the mask check failing on a Metal5 digest that differs, and the
base check failing on the changed top's digests and on a frozen file that is not release
1.2's.

Hand-off and release runs
-------------------------

In the same checkout, ``make handoff`` built the views of the changed top and the partition in
``build/release13/handoff/`` (GDS, netlist, LEF, Liberty at slow, typ and fast, SPEF at each
corner, standalone constraints of both modes, the latency, crossing and weight latency
reports) and read each back: 23 read-back steps passed, the standalone constraints within the
tolerance of the sign-off's slack at every mode and corner. The handed-off top GDS is the
change's (SHA-256 82d05cb46a59788d...), the partition's is release 1.2's (a99c567254cb94d8...).

.. code-block:: text

   signoff run signoff/mrc_chan.toml --release         SIGNOFF PASS mrc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/oronsay_mrc_eco.toml --release  SIGNOFF PASS oronsay_mrc_eco: 32 passed; not applicable: rebuilt, faults

The top ran without the deck's extra rules, as for a release of over 10,000 cells. CI (``make
ci``, 20 steps) passed on a clean clone of the commit that holds this record.

Runs that led to it
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - What it showed
   * - R13a
     - The first list, with the hold copy in spare_g03_flop0 and its 1 from spare_g03_inv, on the
       rebuilt base: 32 nets rerouted and none beyond, equivalence, RTL, frozen, structure and
       crossing checks passed. The first list named cfg_smp[32]'s output for a scan link, which
       is wired on Metal5, and the stage refused it before any change. The review of the list
       (WH-11) then showed that both flops of spare_g03 in use left ten status registers up to
       113.9 um from a free spare flop.
   * - R13b
     - The hold copy in spare_g02_flop1 on leaf 4 below u_gate_cfg_hold, spare_g03_flop0 free:
       the copy's D lies 19 um from the register that drives it and read 0.135 ns of hold at
       the fast corner on the flow's extraction. spare_g02_delay ahead of it gives 0.390 ns,
       with 34 nets rerouted and none beyond.
   * - R13c
     - A make in the tree of the changed top, before the tree copied its files, followed links
       into the base's folders and rebuilt the base top from the changed RTL's netlist. The
       base check then failed on 13 of the top's 15 digests, and the change could not be made.
       The tree now holds copies and marks them as made. The rebuilt base passed the base check
       again.
   * - R13d
     - The change's sign-off on R13b's layout: 30 checks passed, crossings failed because the
       new crossing entry still named spare_g03_flop0, and the record check failed on the
       changed RTL's synthesized size (15,302 cells against the trial's 14,886) and 830
       excepted ends (827). The entry was renamed and the figures recorded.
   * - R13e
     - ``make signoff`` on a clean clone of commit 0a6cb7c: all 45 steps passed, both levels
       SIGNOFF PASS with the figures above, and ``signoff run --release`` passed at both
       levels. But the digest checks' case called the tree's make after a ``||``, which cut the
       list of made files from it, so that make rebuilt both levels inside the tree from the
       frozen sources over its copies. Every check of the tree had already run, and the base's
       and the change's own folders were untouched (their GDS still hashed as before). The
       hand-off read the tree's netlist, now the base's, against the change's extraction, and
       its read-back failed on 37 unannotated nets. The tree's make is now one command in a
       subshell, and R13 ran again from a clean clone.
