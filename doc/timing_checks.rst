Timing and layout checks
========================

These checks measure what the sign-off command does not: insertion delay and skew per clock,
crossing paths per clock pair, flat timing across the two levels, TopMetal2 spacing and the
top's floorplan figures. Make runs them from ``checks/timing.mk``, and each exits with a
non-zero status on a miss or on an input that is missing. The layout program that runs the Tcl
checks is set in ``tools/``.

Inputs
------

Each Tcl check reads the latest DEF of its level (``final``, then ``route``, ``cts``, then
``place``) with the cell, SRAM and partition LEF, and the Liberty of one corner. The slow and
fast corners always run in separate sessions. Where ``build/LEVEL/final_CORNER.spef`` exists it
is read, and otherwise the parasitics are estimated from the placement. Every report states
which of the two it used. At the top the partitions are read as macros from
``build/mrc_chan/views`` (``mrc_chan.lef``, ``mrc_chan_slow.lib``, ``mrc_chan_fast.lib``).
Reports go to ``build/LEVEL/reports/``, or below ``REPORT_ROOT`` where make is given one.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fails on
   * - ``clock-report-LEVEL``
     - ``checks/clock_report.tcl``
     - no clock tree, insertion over 5.1 ns or skew over 0.6 ns
   * - ``crossing-report-LEVEL``
     - ``checks/crossing_report.tcl``
     - a negative setup or hold slack on a crossing
   * - ``flat-timing``
     - ``checks/flat_timing.tcl``
     - a missing netlist or SPEF, or a negative slack
   * - ``tm2-spacing``
     - ``checks/tm2_spacing.py``
     - two TopMetal2 lines closer than TM2.bR allows
   * - ``top-floorplan``
     - ``checks/top_floorplan.py``
     - a channel over 40 um, a partition out of the row or of its orientation

Insertion delay and skew
------------------------

The report covers clk_smp, clk_half and clk_qtr against the limits of the specification, and
gives dec_clk and hclk for information. Every register clock pin and every macro clock pin that
a clock reaches is a sink. The insertion of a sink is its clock arrival from the clock's
source pin in the func mode with propagated clocks, so the divided clocks carry the delay of
the clock generator. The minimum is the earliest early arrival and the maximum the latest late
arrival, with the derates of the constraints. Skew is taken on the mean of early and late
arrival, so that the OCV spread of one path is not counted as skew.

At the top a partition's clock pin counts with the insertion inside the partition, which its
timing view gives as ``min_clock_tree_path`` and ``max_clock_tree_path`` on that pin. The
report lists each kind of macro clock pin with the internal insertion that was added, and a
partition's registers widen the skew by the spread between the two values.

Skew at the crossings is measured on every register pair that has a setup or hold path
between clk_smp and clk_half or clk_qtr, in either direction, with up to 16 launch registers
per capture register. Paths from input ports are left out.

A layout has no clock tree while one net drives more than 64 clock pins. The tree builder
leaves a few sinks on each net, and placement leaves hundreds on one. The check then prints
``no clock tree`` and fails.

Crossing paths
--------------

For each ordered pair of clk_smp, clk_half and clk_qtr, and for each pair with hclk, the
report gives the number of timed endpoints and the worst slack of setup and of hold, at the
slow and the fast corner in the func mode. Endpoints reached from input ports are counted
apart. The table is written to ``build/LEVEL/reports/crossings.rst``. The hclk crossings have
no hold check, so their hold columns stay empty.

Flat timing
-----------

The top's routed netlist (``build/oronsay_mrc/final.v``) is linked with the partition's
(``build/mrc_chan/final.v``) under u_chan0 to u_chan3. The top's SPEF is read first, then the
partition's under each instance with ``read_spef -path``. The top's constraints of each mode
are read with propagated clocks. The report gives the worst and total negative slack of setup
and hold per clock for func and shift, each at the slow and the fast corner.

TopMetal2 spacing
-----------------

TopMetal2 (134/0) is read from the top's GDS, or from the special nets of its DEF before a GDS
exists. Lines wider than 5 um are found by an opening of half that width. Any pair of edges
with a run over 50 um side by side, one of which lies on such a line, must be at least 5 um
apart. The closest such pair within 100 um is always reported.

Top floorplan
-------------

The script reads the top's DEF and the LEF sizes of cells, SRAMs and the partition. It reports
the utilization of the top's own rows and the aspect ratio of each partition, which are not
held to a limit here. It fails when the four partitions do not stand at one height within
50 um of the south edge, run other than u_chan0 to u_chan3 from west to east, leave a channel
wider than 40 um, or when u_chan1 and u_chan3 are not mirrored (``FN``) and u_chan0 and
u_chan2 not upright (``N``).

Failing cases
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Result expected
   * - ``tm2-spacing-case``
     - two 10-um straps 4 um apart over 200 um (``tests/cases/tm2_close_straps``)
     - the check fails, and the target passes
   * - ``top-floorplan-case``
     - u_chan0 moved to the west edge of the die, 44.64 um from u_chan1
       (``tests/cases/top_wide_channel``)
     - the check fails, and the target passes

The clock report fails on every placed layout, which has no tree, and flat timing fails while
the routed netlists and SPEF files are missing.
