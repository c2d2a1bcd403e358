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
fast corners always run in separate sessions. The clock and crossing reports read the sign-off
run's extraction of the corner (``build/signoff/LEVEL/parasitics``) and the platform's cell
Liberty, which the sign-off command and the flow time with. Without a sign-off run they read the
routing stage's extraction of the corner, ``build/LEVEL/final_CORNER.spef``, and without that
they estimate the parasitics from the placement. Every report states what it read. Flat timing
reads the routing stage's files. At the top the partitions are read as macros from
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
     - a missing netlist or SPEF, a negative setup slack, or a hold slack under the
       specification's +0.10 ns, in any clock's group or in the group of recovery and removal
       checks
   * - ``clock-window``
     - ``checks/clock_window.tcl``
     - clk_smp and clk_half over 0.1 ns apart at a partition's pins, or a window between them
       wider than the partition's constraints allow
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

A register behind a clock gate (``mrc_clock_gate``, a cell that the Liberty marks as an
integrated clock gate) is a sink like any other, and its arrival includes the gate. The report
lists each gate's clock pin with its early and late arrival and the number of sinks that it
drives through the buffers and inverters of its subtree.

The sign-off command's ``clock_skew_ns`` counts every clock pin of the level at the pin, the
divider registers among them, which are clocked at the clk_smp pin about 1.5 ns ahead of the
tree. The report computes the same figure and gives it beside the sign-off run's. On the routed
top it reads 1.755 ns at the slow corner against 1.763 ns from sign-off, and 0.259 ns with the
dividers left out and the partitions' internal insertion added.

Skew at the crossings is measured on every register pair that has a setup or hold path
between clk_smp and clk_half or clk_qtr, in either direction, with up to 16 launch registers
per capture register. Paths from input ports are left out.

A layout has no clock tree while one net drives more than 64 clock pins. The tree builder
leaves a few sinks on each net, and placement leaves hundreds on one. The check then prints
``no clock tree`` and fails.

Crossing paths
--------------

For each ordered pair of clk_smp, clk_half and clk_qtr, and for each pair with hclk, the
report gives the number of timed endpoints, the number of register pairs (distinct launch
registers and capture pins, counted over up to 256 paths an endpoint) and the worst slack of
setup and of hold, at the slow and the fast corner in the func mode, with the constraints' 5%
OCV derates. Endpoints reached from input ports are counted apart. The table is written to
``build/LEVEL/reports/crossings.rst``. The hclk crossings have no hold check, so their hold
columns stay empty.

The timer writes the constraints back as it holds them (``crossings.CORNER.constraints.sdc``),
and the report reads the exceptions from that file, not from the project's. A false path or
clock group that can cover a path between registers of two sample clocks is a miss. Each
multicycle path among them is listed with the RTL enable and the assertion that the comment above
its line in the constraints names (``enable NAME``, ``assertion NAME``), and the assertion must
exist in ``rtl/`` or ``tb/``. A multicycle without one is a miss. Exceptions from ports or to and
from hclk are listed apart. ``make crossing-report-case`` adds a false setup path and a bare
multicycle from clk_smp to clk_half to the partition's constraints
(``tests/cases/crossing_false_path``), and the report fails on both.

Flat timing
-----------

The top's routed netlist (``build/oronsay_mrc/final.v``) is linked with the partition's
(``build/mrc_chan/final.v``) under u_chan0 to u_chan3, with the hierarchy kept, because the
partition's SPEF names nets at its ports. The top's SPEF is read first, then the
partition's under each instance with ``read_spef -path``. The top's constraints of each mode
are read with propagated clocks. The report gives the worst and total negative slack of setup
and hold per clock for func and shift, each at the slow and the fast corner.

Clock window
------------

The top's routed layout is read with its partitions as timing views, at each corner and in each
mode in a session of its own. The two clocks part at the output of the clk_smp pin buffer
(``clk_smp_pin/X``). For each partition the script reads the nominal arrival of clk_smp and
clk_half (in shift, clk_smp through the bypass leg) at its two pins with the derates set to 1,
and the early and late arrivals with the constraints' derates. It reports the separate delays
d_smp and d_half from the parting point, their difference, the derate window w = 0.05 (d_smp +
d_half), and the window of a hold check each way, the late arrival of the capturing clock less
the early arrival of the launching one less the common part's own spread. The hold uncertainty
between the two clocks is read from the partition's constraints of the same mode. A partition
fails when the difference exceeds 0.1 ns, when 0.1 ns + w + 50 ps exceeds that uncertainty, or
when a measured window plus 50 ps does.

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
   * - ``flat-timing-case``
     - the shift constraints with the hold uncertainty within each clock raised from 0.05 to
       0.11 ns (``tests/cases/flat_hold_margin``), which leaves the least hold at the fast corner
       positive and under +0.10 ns
     - the check fails at the fast corner in shift, and the target passes
   * - ``crossing-report-case``
     - a false setup path and a multicycle without an enable from clk_smp to clk_half
       (``tests/cases/crossing_false_path``)
     - the report fails, and the target passes
   * - ``top-floorplan-case``
     - u_chan0 moved to the west edge of the die, 44.64 um from u_chan1
       (``tests/cases/top_wide_channel``)
     - the check fails, and the target passes
   * - ``clock-window-case``
     - the partition's constraints with the hold uncertainty between the clocks set back to the
       plain 50 ps (``tests/cases/window_plain_uncertainty``)
     - the check fails at every corner and mode, and the target passes

The clock report fails on every placed layout, which has no tree, and flat timing fails while
the routed netlists and SPEF files are missing.

Results
-------

Measured on the routed top after the shift hold repair, and on the routed partition, in the
func mode unless a mode is named. The clock and crossing figures are from the sign-off run's
parasitics and the platform's Liberty, the others from the routing stage's files.

.. list-table::
   :header-rows: 1

   * - Target
     - Slow corner
     - Fast corner
   * - ``clock-report-oronsay_mrc``
     - clk_smp 1.520 to 1.976 ns, skew 0.259 ns; clk_half 1.523 to 1.876 ns, skew 0.183 ns;
       clk_qtr 1.685 to 1.922 ns, skew 0.057 ns; dec_clk pin skew 0.254 ns; crossing skew at
       most 0.213 ns
     - clk_smp 0.649 to 0.853 ns, skew 0.115 ns; clk_half 0.655 to 0.794 ns, skew 0.066 ns;
       clk_qtr 0.702 to 0.802 ns, skew 0.026 ns; dec_clk pin skew 0.116 ns; crossing skew at
       most 0.085 ns
   * - ``clock-report-mrc_chan``
     - clk_smp 0.499 to 0.618 ns, skew 0.063 ns; clk_half 0.502 to 0.604 ns, skew 0.047 ns
     - clk_smp 0.218 to 0.271 ns, skew 0.028 ns; clk_half 0.221 to 0.271 ns, skew 0.026 ns
   * - ``crossing-report-oronsay_mrc``
     - worst setup 1.741 ns (clk_qtr to clk_smp), worst hold 0.465 ns (clk_smp to clk_qtr)
     - worst setup 2.880 ns (clk_half to clk_smp), worst hold 0.163 ns (clk_smp to clk_qtr)
   * - ``crossing-report-mrc_chan``
     - worst setup 1.087 ns, worst hold 0.449 ns
     - worst setup 2.221 ns, worst hold 0.157 ns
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
