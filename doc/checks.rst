Scan, reset, antenna and spare checks
=====================================

Two simulations and two layout checks cover what the sign-off command does not: a shift through
every scan chain of a netlist with scan inserted, a four-state simulation of the top from an
unknown start through its resets, the antenna ratios of the nets that cross a partition's edge
in the top's GDS, and the spare cells of both routed levels. The first three are run by make
from ``checks/checks.mk`` and write into ``build/checks/``, the spare report is run from the
``Makefile`` and writes into ``build/reports/``. Each exits with a non-zero status on any miss.
The simulator and its options are set in ``tools/``. Three more checks hold the partition's
port budgets to the routed top, the testbench to the weight hold bit, and rebuilds of releases
1.3 to 1.6 to those releases' masks. Two more are described where their subject is: the
testbench of status reads during rst_n (``make status-reset``, testbench document, Status reads
during rst_n) and the comparison of every TopMetal1 shape of the partition's GDS with its
abstract (``make abstract-straps``, flow document, Views for the top).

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

Release 1.3 made the weight hold bit in metal alone and linked ``spare_g02_flop0`` and
``spare_g03_flop1`` into chain 0 and ``spare_g02_flop1`` into chain 1 of its top. In run R13
the changed top's chains held 909, 909, 907, 909, 909, 908, 907 and 906 registers with 249
spares off the chains, where release 1.2's chains 0 and 1 held 907 and 908 with 252 spares off
them.

On the layouts of release 1.1 the partition's run takes about 3 s and the top's about 10 s.

Four-state simulation after reset
---------------------------------

``checks/reset_xcheck_tb.sv`` starts the top with every register and input unknown and runs
clk_smp (6.667 ns) and hclk (20 ns) from time zero, in ``func`` mode. After three clk_smp cycles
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
a change can not give back the flops that it uses. The weight hold change of release 1.3 left
``spare_g03_flop0`` free beside the status registers, so the farthest register of the changed
top stayed 96.0 um from a free spare flop in run R13, as in the base.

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
   * - ``make spare-report-case``
     - the partition's routed DEF with input A of ``spare_g00_nand`` moved from its tie net to a
       net of its own (``tests/cases/spare_cut_input``), and with group ``spare_g05`` taken out
       (``tests/cases/spare_missing_group``)
     - the report fails on each, on the input and on the missing group, and the target passes

On release 1.3's routed partition the other groups still reached every register
without group 5 (87.3 um), so that case failed on the missing group alone. A spare output joined
to a net of the logic on a level without a list fails as well, and so does a list line on a
spare not in use (both seen once in a run outside make, not kept as cases). Release 1.3 also
held its changed top to the weight hold list with a third case, a copy of the list without its
line on a spare in use, which the report refused.

Port budgets
------------

The partition is laid out against the port budgets of its own constraints, and the top must
deliver every path within them. ``make port-budgets`` measures what the routed top leaves of
each path, at the slow and the fast corner in separate sessions, on the flow's extraction of
both levels. ``flow/mean_arrival.tcl`` first reads the routed partition and writes the mean
clock arrival at its clk_smp and clk_half registers. ``flow/port_budgets.tcl`` then times the
routed top and writes the top's share of the path at every signal pin of every partition,
counted from the mean arrival at the partition's registers, which is the clock arrival at the
partition's clock pin plus that mean. An input's share is its latest arrival at the pin. An
output's share is the period, less the setup uncertainty, less the time that the top's path
leaves after the pin.

``flow/port_budgets.py`` matches every pin to the ``-max`` port delay of
``constraints/mrc_chan.func.sdc`` that covers it and takes the largest share of each port delay
over the four partitions and both corners. ``build/reports/port_budgets/port_budgets.rpt`` lists
each port delay with its budget, the top's share, the margin left and the pin that set it. The
clock and scan pins are not measured, so the scan budgets are not judged here. The scan links
between the levels are timed in ``shift`` by the sign-off command at the top.

A miss is any of the following:

- a share over its budget
- a pin that matches no port delay, or more than one
- a port delay other than a scan port's that no pin was measured against
- a shares file that is missing or empty, or holds a line that can not be read
- a constraints file without a port delay, or a timing session that fails

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result expected
   * - ``make port-budgets``
     - ``build/mrc_chan/final.odb`` and ``build/oronsay_mrc/final.odb`` with their slow and fast
       SPEF
     - pass
   * - ``make port-budgets-case``
     - the shares of the last ``make port-budgets`` against a copy of the partition's
       constraints whose ``wt_weight*`` setup budget is 1.0 ns
       (``tests/cases/port_budget_low``)
     - the check fails with ``port-budgets: FAIL  wt_weight*: the top leaves``, and the target
       passes

Testbench without the weight hold
---------------------------------

``make bench-case-no-weight-hold`` shows that the testbench's weight_hold run sees a design that
ignores CTRL.weight_hold. ``tests/cases/no_weight_hold/make_case.py`` copies
``rtl/mrc_weight_engine.sv`` into ``build/bench/no_weight_hold`` with the commit term
``commit_start && !cfg_weight_hold`` cut to ``commit_start``, and fails unless it finds that term
exactly once. The testbench is compiled with the copy in place of the RTL file and runs
weight_hold (``+seed=16``). The run must fail, and the target passes only when its log holds a
``BENCH FAIL`` line on a word of case hold_commits. The case runs in ``make ci`` and among the
failing cases of ``make signoff``.

Rebuild of release 1.3
----------------------

Release 1.3 (commit c93e06d) made the weight hold bit on release 1.2's routed top in metal
alone. Its ``make signoff`` rebuilt release 1.2's base from the frozen files and held them and
both levels' GDS digests to release 1.2, made the change from a list of spare connections, held
the changed top's masks to the layers that the change was allowed to alter (Metal1 to Metal4
and Via1 to Via3), listed the timing ends that the change moved, and ran the top's own checks on
the changed top in a build tree of its own. The run record of release 1.3
(``runs/r13_release_1_3.rst``, run R13) gives the results. The present design carries the bit in
its RTL, so those checks are gone from it.

``make release13`` rebuilds the release from its commit with that commit's own make, up to its
base check and mask digests, and compares both levels' GDS digests, whole and by layer group,
with ``release/r13_gds_digest.txt`` (top-level layout document, section Rebuilding release 1.3).
It fails when the commit is not in the clone, when the release's own make fails (its base check
included), and when a digest differs, is missing from either file or can not be read.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result expected
   * - ``make release13``
     - commit c93e06d, made in ``build/release13_rebuild``
     - pass, with all 30 digests equal to those of run R13
   * - ``make release13-digest-case``
     - a copy of ``release/r13_gds_digest.txt`` with the top's Metal3 digest changed
       (``tests/cases/release_digest_changed_layer``), and a rebuild that wrote no digest file
     - the check fails on each, with ``release-digest: FAIL  oronsay_mrc Metal3 differs`` and
       with ``cannot read``, and the target passes

Rebuild of release 1.4
----------------------

``make release14`` rebuilds release 1.4 (commit dcb3dc1) with that commit's own make, through
both levels' GDS and their digests, and compares the digests with ``release/r14_gds_digest.txt``
(top-level layout document, section Rebuilding release 1.4). It fails in the same cases as ``make
release13``.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result expected
   * - ``make release14``
     - commit dcb3dc1, made in ``build/release14_rebuild``
     - pass, with all 30 digests equal to those of run R14
   * - ``make release14-digest-case``
     - a copy of ``release/r14_gds_digest.txt`` with the top's Metal3 digest changed, and a
       rebuild that wrote no digest file
     - the check fails on each, as in ``make release13-digest-case``, and the target passes

Rebuild of release 1.5
----------------------

``make release15`` rebuilds release 1.5 (commit 4816e0f) with that commit's own make, by release
1.4's steps, and compares both levels' digests with ``release/r15_gds_digest.txt`` (top-level
layout document, section Rebuilding release 1.5). It fails in the same cases as ``make
release13``.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result expected
   * - ``make release15``
     - commit 4816e0f, made in ``build/release15_rebuild``
     - pass, with all 30 digests equal to those of run R15
   * - ``make release15-digest-case``
     - a copy of ``release/r15_gds_digest.txt`` with the top's Metal3 digest changed, and a
       rebuild that wrote no digest file
     - the check fails on each, as in ``make release13-digest-case``, and the target passes

Rebuild of release 1.6
----------------------

``make release16`` rebuilds release 1.6 (commit c97f769) with that commit's own make, once for
the grade and once for D2K (``PRODUCT=d2k``), each by release 1.4's steps, and compares the
digests of all four levels with ``release/r16_gds_digest.txt`` (top-level layout document,
section Rebuilding release 1.6). D2K's levels are compared as ``d2k/mrc_chan`` and
``d2k/oronsay_mrc``. It fails in the same cases as ``make release13``, and when either product's
make fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result expected
   * - ``make release16``
     - commit c97f769, both products made in ``build/release16_rebuild``
     - pass, with all 60 digests equal to those of run R18
   * - ``make release16-digest-case``
     - a copy of ``release/r16_gds_digest.txt`` with the Metal3 digest of the grade's top
       changed, a rebuild that wrote no digest file, and the rebuild's two files with the Metal3
       digest of D2K's top changed (``tests/cases/release_digest_product_layer``)
     - the check fails on each, the last with ``release-digest: FAIL  d2k/oronsay_mrc Metal3
       differs``, and the target passes

Work of D2K's workload
----------------------

D2K's workload power is judged on at least the grade's work (testbench document, Workload of
sign-off's power). ``flow/workload_duty.py`` reads a workload run's dump over the window that
sign-off's power reads, which is the whole run in both products, and counts the clk_half cycles
on which each partition's weighted word is valid, the clk_smp cycles on which each delay-buffer
bank reads, the cycles on which some channel's input is not zero and the LLRs delivered. A
duty is a share of the window's cycles of that clock, its length over the clock's period. Every
signal read must be in the dump, and all but dec_ready, which the workload holds high, must
change, or the script fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result expected
   * - ``make PRODUCT=d2k workload-duty``
     - the grade's workload run, simulated from ``design.json``, and D2K's
     - pass while D2K's weighted words are valid, and its least-read bank reads, on at least
       the grade's share of the cycles
   * - ``make PRODUCT=d2k workload-duty-case``
     - the grade's run held to D2K's duties
     - the check fails with ``workload-duty: FAIL  grade does less work than d2k``, and the
       target passes
