Hand-off to chip integration
============================

The chip's top-level owner receives both levels of the design, ``oronsay_mrc`` and its channel
partition ``mrc_chan``, as layout, netlist, parasitics and constraints, together with the top's
clock latency and crossing reports. ``make handoff`` builds every level to its routed layout
and GDS where that is not yet done, and copies the views into ``build/handoff/``, one folder
per level. Every file is named after its level, so the two folders can be merged.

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
     - the sign-off run's extraction of the level (maximum RC at slow, minimum at fast); the
       routing stage's slow and fast files where no sign-off run exists
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - both
     - constraints of the mode, with the level's shared file (``LEVEL.common.sdc``) read in
     - ``constraints/``
   * - ``mrc_chan.lef``
     - partition
     - abstract with pins, Metal1 to Metal5 obstructed and the TopMetal1 supply straps open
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
   * - ``oronsay_mrc_latency.rpt``
     - top
     - insertion delay and skew per clock and at the crossing registers, slow then fast
     - ``make clock-report-oronsay_mrc``
   * - ``oronsay_mrc_crossings.rst``
     - top
     - crossing paths per clock pair in ``func``, slow and fast
     - ``make crossing-report-oronsay_mrc``
   * - ``manifest.txt``
     -
     - the sha256 of every file above, then every view that is not built, with its reason
     - ``make handoff``

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C), and the
SRAMs use their -55 C fast corner. The routing stage's own slow and fast SPEF files hold one
extraction, because the platform's rules file has a single nominal model, so the hand-off takes
the per-corner parasitics that the sign-off run extracted from the same layout. The top's
timing models were written from the routing stage's files, the slow one for the typ corner.

The top's views are written from its routed database, the abstract in one session and each
timing model in a session of its own. Such a session loads only its own corner's cell, SRAM and
partition libraries, because with several corners loaded the divided and forwarded clocks take
the slow corner's latency. The constraints are those of ``func`` with the shared file read in
and without the ``set_driving_cell`` lines, which name the slow library and would add the port
driver to every arc. The top's parasitics come from its SPEF, the slow file for the typ corner,
and the partitions enter through their timing views.

The top routes signals up to TopMetal1 and carries its grid on TopMetal2, so the abstract
obstructs every layer from Metal1 to TopMetal2 over the whole die, and an integrator reaches
the block only at its pins. The signal pins are on Metal2 (south edge) and Metal3 (west and
east edges). VDD and VSS are the TopMetal2 straps, 81 each, which run across the die and end
at its west and east edges. The abstract is not written when a layer lacks its obstruction, a
port lacks a pin or a supply pin lies on another layer.

The timing model has the following limits:

- Every arc is referred to a clock port (clk_smp or hclk), so the decoder port, which is timed
  against dec_clk inside the block, appears as clk_smp arcs.
- The clock ports carry the block's insertion as ``min_clock_tree_path`` and
  ``max_clock_tree_path``, so the model must be read with propagated clocks. With ideal clocks
  the clock-to-output of dec_valid reads 0.763 ns at the slow corner instead of 2.679 ns.
- dec_clk carries no arc, because the model writer traces no generated clock to an output
  port. Its arrival at the pin is given under Results in the top-level layout notes.
- Exceptions with ``-to`` or ``-through`` are left out. The hresetn path into the clk_smp
  registers is therefore checked against one clk_smp period instead of its 18.5 ns bound,
  which is tighter than the constraints.
- scan_en is left free, so the scan ports carry arcs, but with the func clocks. Shift timing at
  the chip level must be taken from the netlist, the SPEF and the shift constraints.

.. list-table:: Clock-to-output of dec_valid in the top's timing model (ns), propagated clocks, 0.1 ns clock slew, 10 fF
   :header-rows: 1

   * - Corner
     - Rise
     - Fall
   * - slow
     - 2.679
     - 2.555
   * - typ
     - 1.722
     - 1.633
   * - fast
     - 1.165
     - 1.107

The abstract reads back in OpenROAD with the kit's technology LEF without a warning, as a
block of 3,139.68 x 1,081.08 um with 208 signal pins, and each timing model reads in OpenSTA
without a warning.

The constraints read the sign-off command's SDC helper (``sdc.tcl``) for ``at_mean_arrival``,
which counts each port budget from the mean clock arrival at the registers of the layout that
is loaded. The integrator's timer must read that file, or replace each ``at_mean_arrival``
by ``-clock`` with the clock's name, which counts the budgets from the clock pin instead.

The manifest can be checked in ``build/handoff`` with
``grep -v '^not built' manifest.txt | sha256sum -c``.

Latency report
--------------

The latency report is the output of ``checks/clock_report.tcl`` on the top's routed layout
with the extracted parasitics, in the ``func`` mode, first at the slow corner and then at the
fast one. Each part gives:

- the layout and parasitics read, and whether the clock tree is built;
- the internal insertion added at each kind of macro clock pin, taken from the partition's
  timing view (``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew);
- per clock (clk_smp, clk_half, clk_qtr, and hclk for information), the number of sinks, the
  earliest and latest insertion from the clock's source pin, the skew and the result against
  the specification's limits of 5.1 ns and 0.6 ns;
- per crossing direction among clk_smp, clk_half and clk_qtr, the number of register pairs
  with a timed path, the skew between launch and capture clock pins and the worst pair.

``doc/timing_checks.rst`` defines the sinks and the skew. A partition's clock pin counts with
its internal insertion, so the report covers the registers inside the four partitions. A
report that shows a missed limit is still handed over, and ``make signoff`` fails on it.

Sign-off run
------------

``make signoff`` builds both levels to GDS, runs the sign-off command on ``mrc_chan`` and then
on ``oronsay_mrc`` (reports in ``build/signoff/LEVEL``), and then the project's own checks and
their failing cases. Every step runs in a make of its own, even when an earlier one failed,
with its log and exit status in ``build/signoff/steps/``. The table of the steps is printed
and written to ``build/signoff/summary.txt``.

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
       ``tm2-spacing``, ``top-floorplan``, ``bench-sim``
   * - Failing cases
     - ``check-case-mrc_chan``, ``scan-sim-case-broken_chain``, ``xcheck-case-no_reset``,
       ``tm2-spacing-case``, ``top-floorplan-case``

A sign-off step passes when the command exits with 0, that is with SIGNOFF PASS or SIGNOFF
OPEN, since the command applies the rows of ``signoff/pending`` that carry a colon itself.
Any other failed step is pending when a row without a colon names it, either by a key equal
to the target or by ``make TARGET`` in its reason. ``make signoff`` exits with a non-zero
status when a step failed that is not pending. A pending row whose step passes is named in
the table, so that it can be removed.
