Hand-off to chip integration
============================

The chip's top-level owner receives both levels of the design, ``oronsay_mrc`` and its channel
partition ``mrc_chan``, as layout, netlist, parasitics and constraints, together with each
level's clock latency and crossing reports and the top's weight latency report. Every file is
named after its level, so the two level folders can be merged. The rules are in
``flow/handoff.mk``.

``make handoff-level`` hands off both levels of one product's build, the partition and the top,
one folder per level, and then reads every view back (see Read-back below). It fails when a view
does not read. ``make handoff`` runs it once for each product, each in a make of its own: the
150 MHz grade into ``build/handoff/`` and the long-delay derivative D2K into
``build/d2k/handoff/`` (see Long-delay derivative (D2K) below). It fails when either product
fails, and ``make PRODUCT=d2k handoff`` hands off D2K alone. The hand-off is taken after a
``make signoff``, whose extraction and reports it reads.

Release 1.3 (commit c93e06d) handed off its top changed in metal alone with release 1.2's
partition, from a build tree of the changed top. The top's GDS, netlist and parasitics were then
those of the change, and its abstract, timing models, standalone constraints and reports were
made from the changed layout. The run record of release 1.3 (``runs/r13_release_1_3.rst``) gives
that hand-off and its read-back, and ``make release13`` rebuilds the release's layout.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Content
     - Made by
   * - ``LEVEL.gds``
     - both
     - layout with the drawings of the cells and SRAMs, and at the top those of the partition
     - ``make gds-LEVEL``, merged in KLayout from the routed DEF
   * - ``LEVEL.v``
     - both
     - routed netlist with the scan chains and the buffers, hold cells and diodes of the layout
     - the routing stage (``final.v``)
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - both
     - parasitics of the routed layout at each corner
     - the sign-off run's extraction of the level, or the routing stage's file of the corner
       where no sign-off run exists
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - both
     - standalone constraints of the mode, with the port budgets resolved to clocks and reference
       registers (see Standalone constraints)
     - ``checks/handoff_sdc.tcl``, written by the timer from the routed layout
   * - ``mrc_chan.lef``
     - partition
     - abstract with pins and their antenna values, Metal1 to Metal5 obstructed, the TopMetal1
       supply straps open and every other TopMetal1 strap obstructed (see Partition abstract)
     - ``make views-mrc_chan``, ``flow/abstract.tcl``
   * - ``mrc_chan_slow.lib``, ``mrc_chan_typ.lib``, ``mrc_chan_fast.lib``
     - partition
     - timing model of the routed partition, one corner per file, scan_en left free so that it
       serves both modes
     - ``make views-mrc_chan``, ``flow/timing_model.tcl``, a session per corner
   * - ``oronsay_mrc.lef``
     - top
     - abstract with every pin, Metal1 to TopMetal2 obstructed over the whole die and the
       TopMetal2 supply straps as the VDD and VSS pins
     - ``make views-oronsay_mrc``, ``flow/top_views.tcl``
   * - ``oronsay_mrc_slow.lib``, ``oronsay_mrc_typ.lib``, ``oronsay_mrc_fast.lib``
     - top
     - timing model of the routed top in ``func``, with the partitions by their own timing
       views, scan_en left free, one corner per file
     - ``make views-oronsay_mrc``, ``flow/top_views.tcl``, a session per corner
   * - ``oronsay_mrc_slow.dec_clk.txt`` and the typ and fast files
     - top
     - arrivals of dec_clk and of the decoder outputs on the routed layout at 0.1 ns clock slew
       and 10 fF, without OCV derates, from which the dec_clk arc was checked
     - ``flow/top_views.tcl``
   * - ``LEVEL_latency.rpt``
     - both
     - insertion delay and skew per clock and at the crossing registers, slow then fast
     - ``make clock-report-LEVEL``
   * - ``LEVEL_crossings.rst``
     - both
     - crossing paths per clock pair in ``func``, slow and fast, with the exceptions as the timer
       holds them
     - ``make crossing-report-LEVEL``
   * - ``oronsay_mrc_weight_latency.rst``
     - top
     - longest weight latency of the testbench runs in clk_qtr cycles
     - ``make weight-latency-report``
   * - ``readback.txt``
     -
     - result of every read-back step and the slack comparison of the standalone constraints
     - ``make handoff-readback``
   * - ``manifest.txt``
     -
     - the sha256 of every file above, then every view that is not built, with its reason, then
       the sha256 of ``readback.txt``
     - ``make handoff``

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C), and the SRAMs
use their -55 C fast corner. The hand-off takes each corner's parasitics from the sign-off run's
extraction of the same layout. The routing stage's files, which scale one nominal extraction by
corner as sign-off's corners do, stand in only where no sign-off run exists. The sign-off run's
files name the hierarchy with ``|`` and the layout's flat instance names hold ``/``. A timer
that reads them with the routed netlist (``read_verilog``) needs no setting. One that reads the
layout as DEF must take ``|`` as the divider while it reads them.

The top's views are written from its routed database, the abstract in one session and each
timing model in a session of its own. Such a session loads only its own corner's cell, SRAM and
partition libraries, because with several corners loaded the divided and forwarded clocks take
the slow corner's latency. The constraints are those of ``func`` with the shared file read in
and without the ``set_driving_cell`` lines, which name the slow library and would add the port
driver to every arc. The top's parasitics are the sign-off run's extraction of the corner, and
the routing stage's file of the corner where no sign-off run exists. The partitions enter
through their timing views.

The top routes signals up to TopMetal1 and carries its grid on TopMetal2, so the abstract
obstructs every layer from Metal1 to TopMetal2 over the whole die, and an integrator reaches
the block only at its pins. The signal pins are on Metal2 (south edge) and Metal3 (west and
east edges). VDD and VSS are the TopMetal2 straps, 81 each, which run across the die and end
at its west and east edges. The abstract is not written when a layer lacks its obstruction, a
port lacks a pin or a supply pin lies on another layer.

The timing model has the following limits:

- Every arc is referred to a clock port (clk_smp or hclk). The decoder port, which is timed
  against dec_clk inside the block, appears as clk_smp arcs, and dec_clk itself carries a
  clock-to-output arc from clk_smp (see dec_clk below), so that the chip's timer takes both from
  one reference.
- The clock ports carry the block's insertion as ``min_clock_tree_path`` and
  ``max_clock_tree_path``, and the clock-to-output arcs include it, so the model must be read with
  propagated clocks. With ideal clocks the timer takes the tree path off again.
- The model's arcs are written without OCV derates. The chip applies its own.
- Exceptions with ``-to`` or ``-through`` are left out. The hresetn path into the clk_smp
  registers is therefore checked against one clk_smp period instead of its 18.5 ns bound,
  which is tighter than the constraints.
- scan_en is left free, so the scan ports carry arcs, but with the func clocks. Shift timing at
  the chip level must be taken from the netlist, the SPEF and the shift constraints.

Partition abstract
------------------

The partition's abstract is written by the router from the routed partition and carries the
antenna values of the partition's own wiring on every signal pin, so that a checker at the top
sees each net that crosses the partition edge as a whole. The values follow the LEF antenna
model for a hierarchical block, in OXIDE1.

.. list-table::
   :header-rows: 1

   * - Statement
     - Value for the pin
   * - ``ANTENNAGATEAREA``
     - sum of the gate areas (from the cell and SRAM LEF) of every input on the pin's net inside
       the partition, on the pin's own layer
   * - ``ANTENNADIFFAREA``
     - diffusion of the net's driver and of any diode on it, on the layer that joins it
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``
     - per metal layer, the net's metal on that layer which is joined to the pin through that
       layer and those below, outside the pin shape
   * - ``ANTENNAPARTIALCUTAREA``
     - per cut layer, the cuts so joined
   * - ``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``, ``ANTENNAMAXCUTCAR``
     - the highest cumulative ratio that the partition's wiring alone gives the gates behind the
       pin

The writer names for each area the lowest layer at which the partition's wiring joins it to
the pin. The pins are on Metal2 and Metal3, while the partition often reaches a pin's input
buffer over Metal4 or Metal5. Of the 55 pins with a gate area, 14 join on Metal2, 15 on Metal3,
10 on Metal4 and 16 on Metal5. The router counts a gate from the layer named, but the sign-off
command's antenna checker counts it on every layer and ignores the partial areas and cumulative
ratios. ``flow/abstract.tcl`` therefore moves each gate area to the pin's own layer, so that the
top's repair works to the sign-off's reading, at the price of counting a gate joined over Metal4
or Metal5 from the pin's layer on. The diffusion areas keep the writer's layers, which the
router honours and the sign-off's checker does not (it credits a diffusion on every layer). Two
inputs (``rd_pos[5]``, ``scan_in[0]``) also carry the diffusion of a diode that the partition's
own repair placed. The strict antenna check of the top's GDS judges the flat layout and depends
on neither reading.

``flow/abstract.tcl`` counts every pin's gates and diffusion again from the routed nets. It
joins the net's wire shapes, vias, the pin shape and the pins of the cells on it layer by layer
from Metal1 up, and finds at each layer the gate and diffusion area joined to the pin and the
metal and cut area of the pin's part of the net. The LEF is then read back into the same
session, and ``make views-mrc_chan`` fails when a signal pin has neither a gate nor a diffusion
area, when a gate does not join its pin, or when a value differs from the count by more than
0.5% (and 0.001 um2) at any layer, the gates taken on the pin's layer. The side areas and
cumulative ratios are not counted again, since the kit states no side-area rule and the
cumulative ratio needs the checker's own model of the wire.

dec_clk
-------

The model writer traces no generated clock to an output port, so ``flow/top_views.tcl`` adds the
arc after it has written the view, in the same session and at the same corner. It times the
arrival of dec_clk at its pin from the clk_smp pin on the routed layout, with propagated clocks
and without the OCV derates, over clk_smp slews of 0.02, 0.1, 0.3 and 0.6 ns and dec_clk loads of
5, 10, 50 and 100 fF. It then writes two ``rising_edge`` groups from clk_smp into the dec_clk pin,
the early times in the group with an ``sdf_cond`` and the late times in the other, as the writer
does for its own arcs, so the chip's timer takes the early group for hold and the late one for
setup. Both edges of dec_clk follow a rising edge of clk_smp, because the divider is a register.

.. list-table:: Arrival of dec_clk at its pin from clk_smp (ns), 0.1 ns on clk_smp, 10 fF, no OCV derate
   :header-rows: 1

   * - Corner
     - Rise, early
     - Rise, late
     - Fall, early
     - Fall, late
   * - slow
     - 1.857
     - 1.905
     - 1.916
     - 1.956
   * - typ
     - 1.196
     - 1.234
     - 1.248
     - 1.279
   * - fast
     - 0.817
     - 0.849
     - 0.848
     - 0.877

At the chip, dec_clk is defined as a clock generated at the block's dec_clk pin from the chip
clock that drives clk_smp, divided by 2. Its source should be named at the chip clock's own
source (a port, for example), because OpenSTA did not finish with the block's clk_smp pin as the
source. The decoder outputs leave on clk_smp arcs, but change only on the clk_smp edges on which
dec_clk rises. Timed against dec_clk, they therefore need a multicycle of 2 for setup (and 1 for
hold) from the chip clock to dec_clk, which matches the block's own timing of the port.

The read-back checks each view's arc in a wrapper with that generated clock. Each of the four
arrivals must be within 10 ps of the layout's record, and so must the offset of dec_valid,
dec_sob and dec_llr[0] from dec_clk. All three corners came within 3 ps.

Standalone constraints
----------------------

The project's constraints measure each port budget from the mean clock arrival at the registers
through the sign-off command's SDC procedures (``sdc.tcl``), which lie outside the repository. The handed-off
constraints do without them. ``checks/handoff_sdc.tcl`` reads the routed layout, the sign-off run's
slow extraction and the project's constraints of the mode in the timer that the sign-off command
uses, with the clock tree built and the clocks propagated, and writes the constraints back as the
timer holds them (``write_sdc``, six digits). Every budget then names its clock and the register
whose clock pin lay nearest the mean arrival (``-reference_pin``), and every pattern, loop and
call of those procedures is resolved. The file fails to be written if it still names one.

The read-back times each file in a clean timer session with the routed netlist, its Liberty and
the handed-off SPEF of each corner, without those procedures. Its worst setup and hold slack must
match those of the project's own constraints, timed in the writing timer on the same layout and
extraction at that corner, within 10 ps at slow and 25 ps at typ and fast. So must the worst
setup and hold slack from each input port and to each output port, so that a budget moved at one
port is seen where the level's worst path lies elsewhere. The slow corner is
where the reference registers are chosen. At typ and fast the project's constraints choose
their register again, and at the top the slow corner's register on clk_smp lies 19 ps from the
fast corner's mean, which moves the scan inputs' worst setup by as much. The sign-off run's
figures are listed beside them, and they differ wherever the constraints changed after that run.

.. list-table:: Worst slack of the standalone constraints against the project's (ns), routed layout of the last sign-off run
   :header-rows: 1

   * - Level, mode
     - Slow setup, hold
     - Typ setup, hold
     - Fast setup, hold
   * - mrc_chan, func
     - 0.4924 (+0.0000), 0.3419 (+0.0000)
     - 0.7848 (-0.0015), 0.1939 (+0.0000)
     - 0.9600 (-0.0020), 0.1116 (+0.0000)
   * - mrc_chan, shift
     - 16.4588 (+0.0000), 0.3419 (+0.0000)
     - 17.3420 (-0.0015), 0.1939 (+0.0000)
     - 17.8603 (-0.0019), 0.1116 (+0.0000)
   * - oronsay_mrc, func
     - 1.5438 (+0.0000), 0.3001 (+0.0000)
     - 2.3459 (+0.0125), 0.1761 (+0.0000)
     - 2.7999 (+0.0190), 0.1027 (+0.0000)
   * - oronsay_mrc, shift
     - 10.2806 (+0.0000), 0.3001 (+0.0000)
     - 13.6046 (-0.0031), 0.1761 (+0.0000)
     - 15.5368 (-0.0109), 0.1027 (+0.0000)

The top's shift setup reads 10.28 ns where the sign-off run read 13.53 ns, because the shift
constraints now time scan_en, which that run held at 1. The table is release 1.2's. Every
hand-off's read-back writes the same comparison for its own layout to ``readback.txt``.

Read-back
---------

``make handoff-readback`` reads each handed-off view once with the program that would use it, one
make step each, and fails after all have run if one failed. A step fails on an error in its log
or on a warning about the parasitics.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Checked
   * - GDS
     - KLayout (``checks/handoff_gds.py``)
     - one top cell of the level's name, no cell referenced without a drawing, an outline that
       holds the abstract's size (the kit's SRAM layouts bring a few empty cells, which are only
       counted)
   * - LEF and netlist
     - the router (``checks/handoff_views.tcl``)
     - the abstract after the technology, cell and macro LEF, as a block with pins, then the
       netlist linked against those views and the slow Liberty, with as many ports as the
       abstract has signal pins
   * - Partition antenna values
     - the router (``flow/abstract_readback.tcl``)
     - every signal pin of ``mrc_chan.lef`` carries a gate or a diffusion area
   * - Liberty
     - OpenSTA (``checks/handoff_liberty.tcl``)
     - the cell of the level, and at the top the dec_clk arc as above
   * - SPEF and SDC
     - OpenSTA (``checks/handoff_readback.tcl``)
     - every mode at every corner, with the slack comparison above; a driver without parasitics
       passes only where it drives no load (the read data of the partition's write-only SRAM
       ports, 64 pins, and 46 such drivers at the top)

``make handoff-readback-case`` moves the partition's weight-input budget 0.1 ns later in a
copy of its func constraints (``tests/cases/handoff_shifted_budget``), and the read-back fails on
it with the setup slack 0.100 ns below the reference at each of the 12 weight inputs, in both
products. ``make abstract-readback-case`` removes
every antenna statement of the first input pin with a gate area (``cfg_threshold[0]``) from a
copy of the partition's abstract (``tests/cases/abstract_no_antenna``), and the antenna
read-back fails on it, naming that pin.

The manifest can be checked in ``build/handoff`` with
``grep -v '^not built' manifest.txt | sha256sum -c``.

Latency report
--------------

The latency report is the output of ``checks/clock_report.tcl`` on the level's routed layout
with the sign-off run's parasitics, in the ``func`` mode, first at the slow corner and then at
the fast one. Each part gives:

- the layout and parasitics read, and whether the clock tree is built;
- the internal insertion added at each kind of macro clock pin, taken from the partition's
  timing view (``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew);
- per clock (clk_smp, clk_half, clk_qtr, and hclk for information), the number of sinks, the
  earliest and latest insertion from the clock's source pin, the skew and the result against
  the specification's limits of 5.1 ns and 0.6 ns;
- the clock gates, each with the arrival at its clock pin and the number of sinks behind it,
  which count among the clock's sinks through the gate;
- per crossing direction among clk_smp, clk_half and clk_qtr, the number of register pairs
  with a timed path, the skew between launch and capture clock pins and the worst pair;
- the skew with the divider registers counted at the pin and every clock pin at the pin, beside
  the sign-off run's ``clock_skew_ns``.

The timing and layout checks document (section Insertion delay and skew) defines the sinks and
the skew. A partition's clock pin counts with its internal insertion, so the report covers the
registers inside the four partitions. A report that shows a missed limit is still handed over,
and ``make signoff`` fails on it.

Long-delay derivative (D2K)
---------------------------

D2K is handed off from its own build tree, ``build/d2k/``, into ``build/d2k/handoff/``. It keeps
the grade's module names, so its files carry the same names as the grade's (``mrc_chan.gds``,
``oronsay_mrc_slow.lib`` and so on), and the two products' folders must never be merged. The
files, their makers and the 23 read-back steps are those of the grade, with these differences:

.. list-table::
   :header-rows: 1

   * - View
     - D2K
   * - SRAMs
     - the partition's banks are RM_IHPSG13_2P_512x32_c2_bm_bist, whose LEF and Liberty the
       read-back of both levels loads
   * - ``mrc_chan.func.sdc``
     - written from ``constraints/mrc_chan_d2k.func.sdc`` (``SDC_mrc_chan_func`` in
       ``flow/d2k.mk``), which sources the grade's functional constraints and sets D2K's port
       budgets, 3.8 ns on the read control, 4.05 ns on the weights and 6.65 ns on the weighted
       words. The shift constraints and the top's are the grade's files.
   * - ``LEVEL_latency.rpt``, ``LEVEL_crossings.rst``
     - timed with the same constraints as the standalone files, and on D2K's sign-off extraction
   * - ``oronsay_mrc_weight_latency.rst``
     - the D2K testbench (``oronsay_mrc_d2k_tb``) in the runs workload, markers, fade and lock,
       with the cases d2k_workload, d2k_slots_full, d2k_fade_latest and d2k_relock, which stand
       for the grade's four, and d2k_fade_2048, d2k_relock_2048, d2k_late_join_2048 and
       d2k_delay_max, in which a channel lies 2,048 symbols or more behind

A driver without parasitics that drives no load is counted as floating and passes. In D2K's
partition these are the 64 read-data pins of the banks' write-only ports and the outputs of the
200 spare cells, 264 in all. At the top they are the outputs of the 560 spare cells, 14 read-data
pins of the output buffer's SRAMs and 31 unread partition outputs, 605 in all.

Up to the first cut of release 1.6 (run R16) the read-back compared only the worst setup and
hold slack of each mode and corner. In D2K's partition the worst setup path is the clock gate
enable of the weighting unit (0.269 ns at the slow corner), while the weight inputs keep 1.40
ns, so ``make PRODUCT=d2k handoff-readback-case`` passed its read-back and failed as a case.
With each port's slack compared as well, the case's read-back fails at the 12 weight inputs,
0.100 ns under the reference. In run R18's hand-off of both products the largest difference of a
port slack between the standalone constraints and the project's was 9.7 ps (D2K's top in shift
at fast, on fe0_data[0]), within the 25 ps allowed there. ``make PRODUCT=d2k
abstract-readback-case`` fails its antenna read-back as it must, on ``cfg_threshold[0]``.

.. list-table:: Worst slack of D2K's standalone constraints against the project's (ns), ``make PRODUCT=d2k handoff`` on commit 8d96d69
   :header-rows: 1

   * - Level, mode
     - Slow setup, hold
     - Typ setup, hold
     - Fast setup, hold
   * - mrc_chan, func
     - 0.2689 (+0.0000), 0.4113 (+0.0000)
     - 1.1130 (+0.0028), 0.2162 (-0.0025)
     - 1.5908 (+0.0061), 0.1147 (-0.0055)
   * - mrc_chan, shift
     - 16.2519 (+0.0000), 0.4113 (+0.0000)
     - 17.0960 (+0.0028), 0.2162 (-0.0025)
     - 17.5738 (+0.0061), 0.1147 (-0.0055)
   * - oronsay_mrc, func
     - 0.8087 (+0.0000), 0.2288 (+0.0000)
     - 1.5312 (+0.0040), 0.1676 (+0.0000)
     - 1.9115 (+0.0050), 0.1017 (-0.0014)
   * - oronsay_mrc, shift
     - 11.1393 (+0.0000), 0.2288 (+0.0000)
     - 14.1163 (+0.0032), 0.1675 (+0.0000)
     - 15.8625 (+0.0097), 0.1017 (-0.0014)

Every one of the 23 read-back steps passed. The project's figures equal those of D2K's sign-off
run at every mode and corner. The weight latency report gives 47 clk_qtr cycles (185 or 186
clk_smp edges) in every block of the eight cases, against the limit of 64, and both levels'
latency reports pass.

Sign-off run
------------

``make signoff`` builds both levels of the 150 MHz grade to GDS, with the partition's views
ahead of the top, and runs the sign-off command on each: ``signoff/mrc_chan_g150.toml`` with
its reports in ``build/signoff/mrc_chan`` and ``signoff/oronsay_mrc_g150.toml`` with its
reports in ``build/signoff/oronsay_mrc``. The project's own checks and their failing cases
follow. Every step runs in a make of its own, even when an earlier one failed, with its log and
exit status in ``build/signoff/steps/``, and no failed step stops the run. The table of the
steps is printed and written to ``build/signoff/summary.txt``. The steps are those of
``SIGNOFF_BUILD``, ``SIGNOFF_RUNS``, ``SIGNOFF_CHECKS`` and ``SIGNOFF_CASES`` in the
``Makefile``.

.. list-table::
   :header-rows: 1

   * - Steps
     - Targets
   * - Build
     - ``route-mrc_chan``, ``gds-mrc_chan``, ``views-mrc_chan``, ``route-oronsay_mrc``,
       ``gds-oronsay_mrc``
   * - Sign-off command
     - ``signoff-mrc_chan``, ``signoff-oronsay_mrc``
   * - Own checks
     - ``check-mrc_chan``, ``scan-sim-mrc_chan``, ``scan-sim-oronsay_mrc``,
       ``xcheck-oronsay_mrc``, ``clock-report-mrc_chan``, ``clock-report-oronsay_mrc``,
       ``crossing-report-mrc_chan``, ``crossing-report-oronsay_mrc``, ``flat-timing``,
       ``clock-window``, ``tm2-spacing``, ``top-floorplan``, ``antenna-strict``, ``bench-sim``,
       ``test-hold-oronsay_mrc``, ``breakdown``, ``spare-report``, ``port-budgets``,
       ``correlation``, ``correlation-extraction``, ``release13``, ``release14``, ``release15``,
       ``release16``
   * - Failing cases
     - ``check-case-mrc_chan``, ``scan-sim-case-broken_chain``, ``scan-sim-case-untied_spare``,
       ``xcheck-case-no_reset``, ``tm2-spacing-case``, ``top-floorplan-case``,
       ``antenna-strict-case``, ``breakdown-case``, ``abstract-readback-case``,
       ``spare-report-case``, ``clock-window-case``, ``bench-case-no-weight-hold``,
       ``port-budgets-case``, ``correlation-case``, ``release13-digest-case``,
       ``release14-digest-case``, ``release15-digest-case``, ``release16-digest-case``

``release13`` to ``release16`` rebuild releases 1.3 to 1.6 from their commits, each in a folder
of its own, and read no file of the grade's build. ``release16`` builds both products of its
commit. ``make handoff`` is not a step of ``make signoff`` and runs after it.

A sign-off step passes when the command exits with 0, that is with SIGNOFF PASS or SIGNOFF
OPEN, since the command applies the rows of ``signoff/pending`` that carry a colon itself.
Any other failed step is pending when a row without a colon names it, either by a key equal
to the target or by ``make TARGET`` in its reason. ``make signoff`` exits with a non-zero
status when a step failed that is not pending. A pending row whose step passes is named in
the table, so that it can be removed.
