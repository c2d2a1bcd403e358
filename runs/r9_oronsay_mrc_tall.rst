R9: top level on the tall partitions
====================================

R9 took oronsay_mrc from the synthesis of the clock-gated RTL (commit 3bf4f51) through the
floorplan, scan, power grid, placement, clock tree, routing, the shift hold ECO and the GDS
merge, on the tall partition of the specification (606.24 x 963.90 um). The partition's views
and GDS were those of its signed-off layout of R8, on the same RTL. Every stage
reads the partition's size and pins from its LEF, so the floorplan script changed only in the
strip's regions and the rows above the partitions. The die is 2,554.08 x 1,315.44 um (3.36 mm2), with a strip of 313.74 um at
53.4% over the row of partitions. The layout is that of commit e71d41a of the flow.

.. code-block:: text

   slow  clk_smp   insertion  1.817 to  2.301 ns, skew  0.484 ns, 1876 sinks
   slow  clk_smp   partition pins late  1.824 to  1.838 ns, spread  0.014 ns, early from  1.582 ns, slew up to 0.085 ns, 4 pins
   slow  clk_half  partition pins late  1.673 to  1.681 ns, spread  0.008 ns, early from  1.462 ns, slew up to 0.089 ns, 4 pins
   fast  clk_smp   partition pins late  0.778 to  0.782 ns, spread  0.004 ns, early from  0.669 ns, slew up to 0.039 ns, 4 pins
   global route overflow: 0 gcell edges, 0 after repair
   router violations 0, antenna violations 0
   worst ratio 198.68 against 200 (Ant.b_Metal3)

The first layouts on the new outline failed in six places. Each was fixed at its cause:

.. list-table::
   :header-rows: 1

   * - Class
     - Figure before
     - Cause and fix
   * - placement regions
     - the combiner's region 103% full (GPL-0301)
     - the narrower strip put the region under the output buffer SRAMs; a region is now widened
       until its free rows hold its unit
   * - clock tree, gated banks
     - gated banks 0.6 to 1.2 ns after the free registers, skew 1.19 ns (clk_smp, slow)
     - the tree builder balanced the strip and the 47 gated nets in one call; the gates'
       subtrees are now built first, and the gated and free registers meet within 0.17 ns
   * - clock tree, climbs
     - 0.63 ns of slew at the partition pins by the estimates, 0.26 ns after global routing
     - the climbs were free to take Metal2 to Metal5; they are held to TopMetal1 and the
       estimates read the extraction rules, which gives 0.09 ns routed and arrivals within
       0.03 ns of routed at the tree stage
   * - flat timing, hold
     - clk_smp to clk_half into the partitions' SRAMs, -0.033 ns (slow, 25 ends) and -0.028 ns
       (fast, 48 ends)
     - the derates open a window of a tenth of the pin arrival between the two clocks' separate
       trunk cells; clk_half now reaches the partitions that much ahead of clk_smp
   * - electrical
     - 7 pins over their slew limit (2.996 ns against 2.507) and partition outputs loaded with up
       to 463 fF (limit 300 fF)
     - the timing-driven placement had pushed 127 cells of mrc_combiner through partition 2 into
       the south margin; soft blockages keep the global placer out of the margin
   * - global route
     - 1 to 2 gcell edges over by a track at the strip's south edge
     - the cells kept out of the margin crowded the rows where the partition buses turn; three
       empty rows over the partitions and half density in the strip's lowest eight rows
       removed it

The strict antenna check failed once, on a GDS streamed from an intermediate partition database,
with 16 gates inside the partition up to a ratio of 435.8 (Ant.b_Metal4). None lay in the top's
own wiring. On the final layout with the partition's routed GDS it passes, with a worst ratio
of 198.68 at a gate of the top's own strip and 194.00 inside the partitions, and no gate over a
limit. The same check gave 199.74 on the R6 layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (square partitions)
     - R9 (tall partitions)
   * - partition (um)
     - 752.64 x 778.68
     - 606.24 x 963.90
   * - die (um)
     - 3,139.68 x 1,081.08 (3.39 mm2)
     - 2,554.08 x 1,315.44 (3.36 mm2)
   * - top's cells after the shift repair
     - 22,855
     - 22,424
   * - setup slack, sign-off (ns)
     - +1.544
     - +1.874
   * - hold slack, sign-off (ns)
     - +0.103
     - +0.102
   * - power, sign-off workload (mW)
     - 73.09
     - 62.26
   * - static IR drop
     - 0.09%
     - 0.08% (limit 1.5%)
   * - insertion, slow, latest sink (ns)
     - 1.924
     - 2.304
   * - skew on mean arrivals, slow (ns)
     - 0.203 (clk_smp)
     - 0.225 (clk_smp), 0.323 (clk_half)
   * - slew at the partition clock pins, slow (ns)
     - 0.30
     - 0.089
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - shift hold repair (cells)
     - 548
     - 1,613
   * - strict antenna, worst ratio
     - 199.74
     - 198.68
   * - flat timing, worst hold (ns)
     - not run on R6
     - +0.034 (func, fast)

The whole sign-off (``signoff run signoff/oronsay_mrc.toml -j 4 --record``) gave SIGNOFF PASS
with 30 checks passed and frozen, rebuilt, faults and record not applicable, in 21 minutes:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 752 s
   PASS  slack        48 of 48 items passed, 862 s
   PASS  drc          3 of 3 items passed, 971 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... die_area_um2=3.3597e+06 ... power_mw=62.256 period_ns=7.5 setup_slack_ns=1.8735 hold_slack_ns=0.10234
   SIGNOFF PASS oronsay_mrc: 30 passed; not applicable: frozen, rebuilt, faults, record

Two earlier whole runs ended in errors on lvs, drc, power, ir and levels, although the partition's
own sign-off had passed. That run had been given the partition's folder by an absolute path,
which its report does not record among its inputs, so nothing tied it to the GDS that the top
reads. The partition's sign-off was therefore run again unchanged on the same GDS, with the
folder given relative to the project (``-D chan_build=../../var/cache/oronsay/chan/mrc_chan``),
and passed with 30 checks. The top's run names that folder and that report in the same way.
The sign-off command's clock_skew_ns reads 2.116 ns because it counts the two divider
registers, which are clocked at the pin ahead of the tree by design, as in R6.

The project's own checks on this layout: top-floorplan and its failing case, tm2-spacing (on the
GDS) and its failing case, scan-sim-oronsay_mrc (eight chains of 907 to 909 registers),
flat-timing in both modes at both corners, and antenna-strict with its failing case, all as
expected.

Not run or not judged here: the DRC deck ran without its extra rules and without the density
rules, as in R6. The IR drop is fed at every top strap. clk_half reaches the partitions 0.16 ns
ahead of clk_smp at the slow corner, more than the 0.1 ns that the specification budgets between
a divided clock and clk_smp, while the skew stays 0.28 ns inside its limit. The scan shift
simulation read the partition's placed netlist, not its routed one.

.. image:: img/r9_oronsay_mrc.png
   :width: 600
