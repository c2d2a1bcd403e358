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
     - no clock tree, insertion over 5.1 ns or skew over 0.6 ns, the dec_clk pin included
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
gives hclk for information. dec_clk is judged at its pin: its arrival there counts among the
clk_half sinks for the skew limit, because the decoder port is timed against the pin. Every register clock pin and every macro clock pin that
a clock reaches is a sink, except those of the divider registers in mrc_clock_gen. These are
the sources of clk_half and clk_qtr and are clocked at the clk_smp pin, about 1.5 ns ahead of
the tree, by design. The divided clocks already carry their delay, so they are no sinks of
clk_smp. They are found as the registers in the fan-in of each divided clock's source pin, and
the report names them. The insertion of a sink is its clock arrival from the clock's
source pin in the func mode with propagated clocks, so the divided clocks carry the delay of
the clock generator. The minimum is the earliest early arrival and the maximum the latest late
arrival, with the derates of the constraints. Skew is taken on the mean of early and late
arrival, so that the OCV spread of one path is not counted as skew.

At the top a partition's clock pin counts with the insertion inside the partition, which its
timing view gives as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on that pin.
Each table is read at the rising slew that the pin sees (the fastest slew for the minimum, the
slowest for the maximum), with linear interpolation between the table's points. The report
lists every macro clock pin with its slew and the internal insertion that was added, and a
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
(``build/mrc_chan/final.v``) under u_chan0 to u_chan3, with the hierarchy kept, because the
partition's SPEF names nets at its ports. The top's SPEF is read first, then the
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

The script reads the top's placed DEF (``place.def``), in which no fillers count as cells, and
the LEF sizes of cells, SRAMs and the partition. It reports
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

Results
-------

Measured on the routed top after the shift hold repair, and on the routed partition, in the
func mode unless a mode is named.

.. list-table::
   :header-rows: 1

   * - Target
     - Slow corner
     - Fast corner
   * - ``clock-report-oronsay_mrc``
     - clk_smp 1.475 to 1.924 ns, skew 0.203 ns; clk_half 1.448 to 1.844 ns, skew 0.190 ns;
       clk_qtr 1.603 to 1.887 ns, skew 0.058 ns; dec_clk pin skew 0.248 ns; crossing skew at
       most 0.188 ns
     - clk_smp 0.639 to 0.837 ns, skew 0.084 ns; clk_half 0.630 to 0.786 ns, skew 0.062 ns;
       clk_qtr 0.682 to 0.808 ns, skew 0.024 ns; dec_clk pin skew 0.109 ns; crossing skew at
       most 0.066 ns
   * - ``clock-report-mrc_chan``
     - clk_smp 0.449 to 0.610 ns, skew 0.069 ns; clk_half 0.447 to 0.582 ns, skew 0.049 ns
     - clk_smp 0.197 to 0.266 ns, skew 0.027 ns; clk_half 0.193 to 0.260 ns, skew 0.026 ns
   * - ``crossing-report-oronsay_mrc``
     - worst setup 1.751 ns (clk_qtr to clk_smp), worst hold 0.443 ns (clk_smp to clk_half
       and clk_qtr)
     - worst setup 2.806 ns (clk_qtr to clk_smp), worst hold 0.150 ns (clk_half to clk_qtr)
   * - ``crossing-report-mrc_chan``
     - worst setup 1.068 ns, worst hold 0.403 ns
     - worst setup 2.209 ns, worst hold 0.144 ns
   * - ``flat-timing``, func
     - setup 0.486 ns (clk_smp), hold 0.193 ns (clk_half)
     - setup 2.653 ns (clk_smp), hold 0.041 ns (clk_half)
   * - ``flat-timing``, shift
     - setup 15.156 ns (hclk), hold 0.270 ns (clk_smp)
     - setup 17.307 ns (hclk), hold 0.082 ns (clk_smp)
   * - ``tm2-spacing``
     - closest wide pair 10.00 um apart among 54 lines, from the merged GDS
     -
   * - ``top-floorplan``
     - channels 39.84 um, partitions 1.03:1, top rows 48.9% used
     -

Every check passed. The single clk_half to hclk and hclk to clk_qtr endpoints in the crossing
report are the scan links where a chain changes clock. They are timed here because the timer
keeps the SCD checks with ``scan_en`` held at 0. Before the fix of the clock report, clk_smp
read a skew of 2.05 ns at the top, because the divider registers counted as sinks and each
partition pin was widened by the whole range of its view's tables.
