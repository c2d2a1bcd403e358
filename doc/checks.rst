Scan, reset, antenna and spare checks
=====================================

Two simulations and two layout checks cover what the sign-off command does not: a shift through
every scan chain of a netlist with scan inserted, a four-state simulation of the top from an
unknown start through its resets, the antenna ratios of the nets that cross a partition's edge
in the top's GDS, and the spare cells of both routed levels. The first three are run by make
from ``checks/checks.mk`` and write into ``build/checks/``, the spare report is run from the
``Makefile`` and writes into ``build/reports/``. Each exits with a non-zero status on any miss.
The simulator and its options are set in ``tools/``. Release 1.3, made in metal alone on
release 1.2's base, adds checks of the base, of the masks and timing ends that the change moves
and of the testbench's hold runs, and runs the top's own checks on the changed top (Checks of
the metal-only change, below).

Scan shift simulation
---------------------

``checks/scan_shift.py`` reads the netlist, flattens it below the named top and follows each
chain from ``scan_in[i]`` through the scan input (SCD) of each scan register, across buffers,
delay cells, inverters, lockup latches and partition boundaries, until it reaches a scan output
port. Both levels are checked on their routed netlists (``final.v``), which hold the clock
trees, the repair and hold cells (at the top those of the shift repair too), the diodes and the
filler cells. The top's netlist is read together with the partition's, so that its chains run
through the four copies of ``mrc_chan``. The script then writes a wrapper and a stimulus file
for the testbench ``checks/scan_shift_tb.sv`` and shifts in the simulator with the kit's cell
and SRAM models and no timing. The wrapper holds ``scan_en``, ``scan_mode`` and the resets
(``rst_n``, ``hresetn``) at 1, every other input at 0, and drives every input port that reaches
a register clock pin with one shift clock of 40 ns. Hold in shift is therefore not judged here.
It is timed by the sign-off command in the ``shift`` mode.

The stimulus has three parts on each chain: zeros until every chain is flushed, a single one
(injected 7 cycles later on each chain than on the one before), and a random pattern longer than
the longest chain, each chain with its own bits. The shift length is the number of cycles from
the one going in to the one coming out. From the cycle at which a chain is full, every bit at
its scan output is compared with the bit shifted in that many cycles earlier (inverted where the
chain passes an odd number of inversions).

The base layers leave every spare register off the chains. A scan register on no chain is taken
as a spare when the last part of its instance name starts with ``spare_``
(``u_chan2/spare_g01_flop1`` in the top) and its SCE, SCD, CLK, RESET_B and D pins are each
driven by a tie-low cell (``sg13g2_tielo``). A spare flop that a metal-only change puts to use is
linked into a chain of its clock (specification, section Spare cells). It is then traced from
the scan input like any other, counted as a chain register and shifted through.

The report gives each chain's length as its count of registers, with the spares on it by name,
and all of them in chain order on the line ``chain lengths:``. The line ``registers: N in the
netlist, M on chains with J spares among them, S spare`` counts the spares off the chains last.

A miss is any of the following:

- a chain that is cut, loops, fans out to two scan inputs or ends at another chain's output
- a register without a scan input
- a scan register on no chain that is not named as a spare
- a register named as a spare that is on no chain and has one of those five pins not driven by
  a tie-low cell
- a shift length that differs from the chain's register count
- a wrong or unknown bit at a scan output once the chain is full
- a simulator failure, or a response shorter than the stimulus

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Result expected
   * - ``make scan-sim-mrc_chan``
     - ``build/mrc_chan/final.v``
     - pass
   * - ``make scan-sim-oronsay_mrc``
     - ``build/oronsay_mrc/final.v`` with ``build/mrc_chan/final.v``
     - pass
   * - ``make release-scan-sim-oronsay_mrc``
     - the top changed in metal alone (release 1.3), in the tree ``build/release13``, with the
       partition's netlist
     - pass
   * - ``make scan-sim-case-broken_chain``
     - the partition's netlist with the scan inputs of the middle registers of chains 0 and 1
       exchanged (``tests/cases/scan_broken_chain``)
     - the check fails, and the target passes
   * - ``make scan-sim-case-untied_spare``
     - the partition's netlist with two spare registers added, ``spare_case_flop0`` tied low and
       ``spare_case_flop1`` with the scan enable of a chain register on SCE
       (``tests/cases/scan_untied_spare``)
     - the check counts the layout's spares and one more, and fails on ``spare_case_flop1 (SCE)`` alone, and the target
       passes

The weight hold change of release 1.3 (``eco/weight_hold.txt``) links ``spare_g02_flop0`` and
``spare_g03_flop1`` into chain 0 and ``spare_g02_flop1`` into chain 1 of the top. The other six
chains keep their length.

.. list-table::
   :header-rows: 1

   * - Top
     - Chain 0
     - Chain 1
     - Chains 2 to 7
     - Spares off the chains
   * - base
     - 907
     - 908
     - 907, 909, 909, 908, 907, 906
     - 252
   * - changed by ``eco/weight_hold.txt``
     - 909
     - 909
     - 907, 909, 909, 908, 907, 906
     - 249

On the layouts of release 1.1 the partition's run takes about 3 s and the top's about 10 s.

Four-state simulation after reset
---------------------------------

``checks/reset_xcheck_tb.sv`` starts the top with every register and input unknown and runs
clk_smp (7.5 ns) and hclk (20 ns) from time zero, in ``func`` mode. After three clk_smp cycles
the inputs are set idle (front-end samples 0, ``dec_ready`` high, no AHB transfer, scan inputs
0), and both resets are applied for exactly their minimum lengths from the reset table of the
specification: rst_n for 16 clk_smp cycles and hresetn for 4 hclk cycles, the latter asserted
and released 1 ns after an hclk rising edge. Then 600 clk_smp cycles of idle inputs follow,
which include a status copy into hclk, and a burst of 24 back-to-back word reads covering every
register and two unmapped addresses. The read of ID must return 0x4D524331.

Every output is read 1 ns after each rising edge of clk_smp and of hclk. From the release of
rst_n, ``dec_clk``, ``dec_valid``, ``dec_sob`` and ``dec_llr`` must never be unknown or
floating. From the release of hresetn, ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` must
never be, nor ``scan_out`` once both have been released. ``dec_llr`` is held to this rule
whether or not ``dec_valid`` is asserted, because its register is reset.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Result expected
   * - ``make xcheck-oronsay_mrc``
     - RTL, files as listed in ``design.json``
     - pass
   * - ``make xcheck-synth-oronsay_mrc``
     - ``build/oronsay_mrc/synth.v`` with the RTL of ``mrc_chan`` in place of the black boxes
     - pass
   * - ``make xcheck-case-no_reset``
     - RTL with the reset of ``dec_valid`` removed from ``mrc_output_buffer``
       (``tests/cases/xcheck_no_reset``)
     - the check fails, and the target passes

The netlist run uses the partition's RTL because the top's synthesized netlist holds
``mrc_chan`` only as a black box. Its port names and bus widths are those of the RTL, so the two
are bound without an adapter. The top's placed netlist and the partition's placed netlist are
not run through this check.

Antenna check of the top
------------------------

The sign-off command checks antennas on the top's database, where a partition is only its
abstract. The wires inside the partition are not seen, and its pins carry antenna values only
where the abstract was written from a routed partition. The kit's own
antenna deck reads the GDS, but it takes a net as protected once any diffusion joins it on any
layer, and the drain of the net's driver counts as that diffusion. A wire into a gate that meets
its driver only through a higher metal therefore passes there, although the gate sees the whole
lower wire while that metal is etched.

``checks/antenna_strict.py`` runs a stricter copy of the kit's deck on the top's GDS. The copy is
written at run time into the work folder from the deck of the installed PDK, by these edits:

- no net is taken as protected as a whole;
- each layer's ratio is dropped only where a diffusion of more than 0.16 um2 is joined to the
  gate through that layer and the layers below it;
- the deck finds its rule values in the kit's folder.

Each edit must match the kit's deck exactly once, or the check fails. The deck reports only the
gates over its limits, so it is given a copy of the rule values with each cumulative limit
halved, and the ratios between half the limit and the limit show the worst ratio of a clean
layout. Each gate is then judged against the kit's own limit (200 for the metal ratios, 20 for
the via ratios).

Because the copy ignores a diode until the layer that joins it, its ratio is an upper bound. A
gate up to 10% over a limit (a metal ratio up to 220) stands and is listed. The check fails on a
gate above that, on a report item whose rule or ratio it cannot read, on a deck that ends with an
error, leaves its log short of the last rule or runs past two hours, and on a missing layout.
``antenna_strict.rpt`` records the worst ratio of each rule, the worst of all, and every gate
over a limit.

.. list-table::
   :header-rows: 1

   * - Target
     - Layout
     - Result expected
   * - ``make antenna-strict``
     - ``build/oronsay_mrc/final.gds`` (``ANTENNA_GDS`` names another)
     - pass
   * - ``make antenna-strict-case``
     - an inverter whose input is a Metal2 wire of 400 x 0.5 um that meets its driver only over
       Metal3 (``tests/cases/antenna_long_wire``), a ratio of 828 by the strict copy and no
       item by the kit's deck
     - the check fails with the gate over the Metal2 limit, and the target passes

The whole top takes about a quarter of an hour on four threads.

Spare report
------------

``flow/spare_report.py`` reads a level's routed DEF, the cell LEF for pin directions and sizes,
the slow Liberty for the cells that hold a flop or a latch, and the level's placement settings
for the number of planned groups (``spare_groups`` in ``flow/mrc_chan.tcl`` and in
``flow/top_place.tcl``). A group ``spare_gNN`` must hold the cells of the specification's table
(section Spare cells) under the names ``spare_gNN_flop0``, ``_flop1``, ``_mux``, ``_xor``,
``_nand``, ``_nor``, ``_aoi``, ``_inv``, ``_buf``, ``_delay`` and ``_tie0`` to ``_tie3``.

A spare other than a tie cell is in use when one of its outputs drives a net with at least one
load. A spare flop is free while it is not in use and every input, its clock included, is on a
tie cell of its group. A register is a flop or a latch that is not a spare, or a spare flop in
use. Distances are straight lines between cell centres.

A level changed in metal alone is read with the change's connection list, given as ``--eco
LIST`` after that level's ``--level``. A spare is named by the list when it is the instance of a
pin on a ``connect`` or ``disconnect`` line, or the spare of an ``insert`` line. Any other line
fails the report. A level without a list must have every spare free.

A miss is any of the following:

- a planned group that is missing, a cell missing from a group or of another master, or a group
  beyond the planned number
- a spare input that is unconnected
- an input of a spare not in use on a net that no tie cell of its group drives
- on a level without a connection list, a spare output that reaches any pin
- on a changed level, a spare in use that the list does not name, or a spare named by the list
  that is not in use
- a tie cell that drives a pin outside its group, or more than 8 pins
- on a level without a connection list, a register more than 100 um from every free spare flop,
  with its distance and name

A spare in use may keep inputs on its ties, such as the second input of a mux that must stay
low. On a changed level the farthest register from a free spare flop is reported on a line
``spare-report: NOTE`` and not judged, because the 100 um reach is a rule of the base layers and
a change can not give back the flops that it uses. The weight hold change of release 1.3
(``eco/weight_hold.txt``) leaves ``spare_g03_flop0`` free beside the status registers, so the
farthest register of the changed top stays 96.0 um from a free spare flop, as in the base.

``build/reports/spares.rst`` lists, for each level, every group with its place (the mean of its
cell centres), cells, tie cells, spares in use, tied inputs, free flops, the registers nearest
to it and the farthest of them, and then the count of spares, of spares in use and of other
cells, the spares' share and the farthest register of the level. A changed level also has a
table of the spares in use (cell, group, master, output net, loads and the lines of the list
that name it) and, for each group with a spare in use, the cells that it has left free.

.. list-table::
   :header-rows: 1

   * - Target
     - Layout
     - Result expected
   * - ``make spare-report``
     - ``build/mrc_chan/final.def`` and ``build/oronsay_mrc/final.def``
     - pass
   * - ``make release-spare-report``
     - the partition's routed DEF and the top changed by the weight hold list, in the tree
       ``build/release13`` (the same as ``make spare-report
       SPARE_TOP=build/oronsay_mrc_eco/final.def SPARE_ECO=eco/weight_hold.txt``)
     - pass, with 10 spares in use
   * - ``make spare-report-case``
     - the partition's routed DEF with input A of ``spare_g00_nand`` moved from its tie net to a
       net of its own (``tests/cases/spare_cut_input``), and with group ``spare_g05`` taken out
       (``tests/cases/spare_missing_group``), and the changed top with a copy of the weight hold
       list without its one line on ``spare_g01_inv``, which drives the hold copy's RESET_B
       (``tests/cases/spare_unlisted_use``)
     - the report fails on each, on the input, on the missing group and on ``spare_g01_inv`` in
       use, and the target passes

The last case needs the changed top (``make eco-oronsay_mrc``). On the routed partition the
other groups still reach every register without group 5 (87.3 um), so that case fails on the
missing group alone. A spare output joined to a net of the logic on a level without a list fails
as well, and so does a list line on a spare not in use (both seen once in a run outside make,
not kept as cases).

Checks of the metal-only change
-------------------------------

Release 1.3 is release 1.2's base with the weight hold bit made on it in metal alone. ``make
signoff`` rebuilds the base from the frozen files, so these checks hold the rebuilt base to
release 1.2, the change to the masks that it may alter, and the top's own checks to the changed
layout. The digest checks are run from ``flow/release.mk``, the moved-end report from
``flow/eco.mk`` and the testbench case from ``tools/bench.mk``.

Base check
~~~~~~~~~~

``make base-check`` first checks the sums of the 51 frozen files that the base's stages read
(RTL, constraints, layout scripts and the synthesis script) against ``eco/base_files.sha256``,
their sums at release 1.2 (commit f18bba1), with ``sha256sum --strict -c``. It then writes the
digests of both levels' rebuilt GDS (``make gds-digest``, into ``build/reports/gds_digest.txt``)
and compares each with ``eco/r12_gds_digest.txt``, those of run R12, in
``flow/eco_digest.py``. Each level has 15 digests: the whole file, the base layers (every layer
other than the metals and vias) and each metal and via layer from Metal1 to TopMetal2. A
layer's digest covers its shapes through the hierarchy, so a cell that moves or changes alters
only the layers that it draws on. ``build/reports/base_digest.rpt`` lists every digest as same
or differs.

The check fails on a frozen file that is missing or whose sum differs, on any digest of either
level that differs from release 1.2's, whole or by layer, on a level or layer that only one of
the two digest files holds, and on a digest file that holds no digest or a line that it can not
read. A failed base check stops ``make signoff``, because no change may be made on another
base.

Mask check
~~~~~~~~~~

``make eco-masks`` writes the digests of the GDS in the tree of the changed top
(``build/release13``, the changed top and the partition's copy) and compares them with release
1.2's, with the top's Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 and its whole file
allowed to differ. ``build/release13/reports/eco_masks.rpt`` marks each digest as same, differs
and allowed, or differs, and the last line counts the digests that differ. The check fails on
any other digest that differs: a base layer, Via4 or a layer above it at the top, or any layer of
the partition. An allowed layer that is unchanged passes.

``make eco-digest-case`` holds both digest checks to their failures:

.. list-table::
   :header-rows: 1

   * - Case
     - Result expected
   * - the changed top's digests with its Metal5 digest replaced
       (``tests/cases/eco_digest_held_layer``), read as the mask check reads them
     - ``eco-digest: FAIL  oronsay_mrc Metal5 differs from the base``
   * - the changed top's digests read as the base check reads them, with no layer allowed to
       differ
     - ``eco-digest: FAIL  oronsay_mrc Metal1 differs from the base``
   * - a copy of ``eco/base_files.sha256`` with the first digit of its first sum changed
     - ``sha256sum`` reports that file as ``FAILED``

Each check fails, and the target passes. The case needs the tree of the changed top and runs
among the failing cases of ``make signoff``.

Moved ends
~~~~~~~~~~

``make eco-moved-oronsay_mrc`` times the base top and the changed top on the flow's extraction,
in ``func`` and ``shift`` at the slow and the fast corner, one session each, and takes the
worst setup and hold slack of every timed end. It lists every end whose slack the change moves
by more than 0.02 ns (``ECO_MOVED_LIMIT``), and every new end, in
``build/oronsay_mrc_eco/moved/moved.MODE.CORNER.rpt``, with its slack before and after and
what its worst path meets of the change: a joined leaf at its launch or capture clock pin, a
rewired net on its data path, or none of the change's nets. An end of the last kind is moved by
something that the list does not explain and must be traced.

The report judges no slack, because the change's sign-off run does. It fails only when a timing
session fails or a file that it reads is missing, and it has no failing case.

Testbench without the hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-case-no-weight-hold`` compiles the changed testbench (the bench files of
``build/eco_src/design.json``) with the frozen RTL, which is release 1.2's and has no weight
hold, and runs weight_hold (``+seed=16``). The run must fail, and the target passes only when
the log holds a ``BENCH FAIL`` line on a word of case hold_commits, so it shows that the
weight_hold run sees a design that ignores the bit. The case runs in CI with ``make ci`` and is
not a step of ``make signoff``.

Checks on the changed top
~~~~~~~~~~~~~~~~~~~~~~~~~

``make release-tree`` builds the tree ``build/release13``: copies of the base top's stage files,
the change's final files (``final.odb``, ``final.def``, ``final.v``, both SPEF files and
``final.gds``), the changed RTL's netlist as ``synth.v``, and the partition's routed files and
views. Its ``signoff`` folder links to the change's and the partition's sign-off runs. The files
are copies, so that nothing made in the tree can write into the base or the change. ``make
release-NAME`` runs ``make NAME`` in the tree with the changed RTL and testbench copies
(``build/eco_src``), the weight hold list as the connection list of the top, and every copied
file taken as made, so that no layout stage of either level runs there. Each check then judges
the changed top as it judges the base, with the same misses.

.. list-table::
   :header-rows: 1

   * - Target
     - What it reads in the tree
   * - ``make release-scan-sim-oronsay_mrc``
     - the changed top's routed netlist with the partition's, with chains of 909, 909, 907, 909,
       909, 908, 907 and 906 registers and 249 spares off the chains
   * - ``make release-xcheck-oronsay_mrc``
     - the changed RTL
   * - ``make release-clock-report-oronsay_mrc``, ``make release-crossing-report-oronsay_mrc``
     - the changed layout with the change's sign-off extraction
   * - ``make release-flat-timing``, ``make release-clock-window``
     - the changed top with the partition's routed layout
   * - ``make release-tm2-spacing``, ``make release-antenna-strict``
     - the changed top's layout and GDS
   * - ``make release-bench-sim``
     - every run of the changed ``design.json`` on the changed RTL, weight_hold and
       weight_hold_reset among them
   * - ``make release-test-hold-oronsay_mrc``
     - the base's routed layout before the shift repair (the copied ``route.odb``) and the
       changed ``final.odb``, with the shift constraints
   * - ``make release-breakdown``
     - the changed top's cells and the change's sign-off run
   * - ``make release-spare-report``
     - the changed top with ``eco/weight_hold.txt`` (Spare report, above)

Every target must pass. The tree has no failing case of its own. The failing cases of these
checks run on the base build, and the tree changes only the files that the checks read. CI runs
the changed RTL without the tree (``make eco-xcheck``, ``make eco-bench-sim`` and the sign-off
command's function checks on ``signoff/oronsay_mrc_eco.toml``).
