Top-level layout
================

The top level ``oronsay_mrc`` holds the four channel partitions as macros in a row along the
south edge, its own logic in a strip above them and the two output buffer SRAMs at the north
edge of the east end. Every size below is computed by ``flow/top_floorplan.tcl`` from the
partition's LEF and the top's synthesized netlist, so the figures follow both as they change.
Every partition, SRAM, port and unit is found by query: a partition by its master and the
front-end port on its ``fe_data[0]``, an SRAM by its master, a unit by its instance name.

The top's units keep their hierarchy through synthesis (mrc_align_ctrl, mrc_weight_engine,
mrc_combiner, mrc_output_buffer and mrc_ahb_regs), so every cell of a unit carries its
instance name. mrc_clock_gen and mrc_reset_sync are flattened, because the constraints name the
clock muxes by their flat names, and are found by the prefixes ``u_clkgen.`` and ``u_rstsync.``.

Die and core
------------

The core width is four partitions and three channels. The south margin holds six rows for the
clock generator and the trunk, and two rows of halo under the partitions. Every partition has
the same two rows of halo above it, where the buses into its north pins turn. With one row,
Metal3 overflowed there by a track once the repair on global routes had added its buffers. The strip above the
partitions holds the top's cell area, with every register counted as its scan twin, and the
two SRAMs at the starting utilization of the partitions, 54%. Heights are whole rows of
3.78 um, widths whole sites of 0.48 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value at the first placement
   * - Partition
     - from its LEF
     - 752.64 x 778.68 um
   * - Channel
     - 40 um on the site grid
     - 39.84 um
   * - Core width
     - 4 x 752.64 + 3 x 39.84
     - 3,130.08 um
   * - South margin
     - 6 rows + 2 rows of halo
     - 30.24 um
   * - Top's cell area
     - synthesized, registers as scan twins
     - 344,613 um2 (293,853 um2 as synthesized)
   * - Strip
     - (344,613 + 98,977) / 0.54 / 3,130.08 = 262.43 um, rounded up to rows
     - 264.60 um
   * - Core
     - 30.24 + 778.68 + 264.60 high
     - 3,130.08 x 1,073.52 um
   * - Die
     - core with 4.80 um at each side and 3.78 um at the top and bottom
     - 3,139.68 x 1,081.08 um
   * - Utilization
     - top's cell area and SRAMs over the strip, and over the core outside the partitions
     - 53.6%, 43.7%

The partition measured at the first placement is smaller than the specification's
743 x 1,190 um because its synthesized cell area was 117,963 um2 with scan registers, against
the planned 280,000 um2. With the planned partition the die grows to about 3,140 x 1,500 um.

Partitions and channels
-----------------------

Partition k stands at x = 4.80 + k x 792.48 um, on the south margin. Partitions 0 and 2 are
placed R0, partitions 1 and 3 mirrored (MY), so that the clock pins of partitions 0 and 1 face
the channel between them, and those of partitions 2 and 3 the channel between those. The
channels are plain: the rows in them are cut, so they carry wires and no cells.

The channel width is the specification's limit of 40 um taken down to 83 sites, so that every
partition and its pins stay on the Metal2 routing tracks. Routing does not set it. A channel
between a mirrored pair carries clk_smp, clk_half and the reset to two partitions, and the
centre channel carries the branch of the clock trunk to the strip. At double width and double
spacing these take at most 24 of the 83 Metal2 and Metal4 tracks, and one TopMetal1 supply pair
(14.4 um) stands in each channel.

.. list-table::
   :header-rows: 1

   * - Channel
     - x (um)
     - Carries
   * - 0 to 1
     - 757.44 to 797.28
     - clock trunk to partitions 0 and 1
   * - 1 to 2
     - 1,549.92 to 1,589.76
     - clock branch to the strip, over mrc_clock_gen and the clk_smp pin
   * - 2 to 3
     - 2,342.40 to 2,382.24
     - clock trunk to partitions 2 and 3

Output buffer SRAMs
-------------------

Both banks of the output buffer lie against the north edge of the core, bank 1 flush with the
east edge and bank 0 west of it, 7.68 um apart (twice the 3.78 um halo, on the site grid). They are placed R0,
which turns their pins south, toward the output buffer's logic and the decoder pins.

Placement regions
-----------------

Each unit of the strip gets a region of the full strip height, sized for its cell area at 60%,
a little over the strip's utilization, so that buffers outside every region still find room
between them. mrc_align_ctrl is centred on the die, mrc_weight_engine lies west of it and
mrc_combiner east of it, toward the output buffer. mrc_output_buffer has no region, as its
SRAMs hold it at the east end. mrc_clock_gen and mrc_reset_sync share a region in the south
margin, under the centre channel and at the clk_smp pin.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - x (um)
     - y (um)
     - Cells
   * - bus
     - mrc_ahb_regs
     - 4.80 to 365.76
     - 820.26 to 1,077.30
     - 2,434
   * - weight
     - mrc_weight_engine
     - 624.48 to 1,107.36
     - 820.26 to 1,077.30
     - 4,074
   * - align
     - mrc_align_ctrl
     - 1,107.36 to 2,031.84
     - 820.26 to 1,077.30
     - 6,151
   * - combine
     - mrc_combiner
     - 2,031.84 to 2,207.04
     - 820.26 to 1,077.30
     - 2,073
   * - clock
     - mrc_clock_gen, mrc_reset_sync
     - 1,539.84 to 1,599.84
     - 3.78 to 26.46
     - 16

The strip's regions guide the first global placement and are released before timing-driven
placement. Buffers on the partition buses belong to no region, and while the regions stood,
the only free rows across the middle of the die were those of the south margin, so the
buffers of a net from mrc_ahb_regs to partition 3 were put there. With the regions kept,
clk_smp missed by 1.62 ns on ``cfg_threshold`` of partition 3. Released, that path has 1.42 ns
to spare. The clock region is kept to the end.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Position
   * - Front end
     - ``fe0_data`` to ``fe3_data``
     - south
     - each bus within 10 um of its own partition's ``fe_data`` pins, channels 0 to 3 west
       to east
   * - Chip clock and reset
     - ``clk_smp``, ``rst_n``
     - south
     - within 10 um of the die's centre line
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``ahb_*``
     - west
     - upper half of the strip
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - west
     - lower half of the strip, below the AHB pins
   * - Decoder
     - ``dec_clk``, ``dec_llr``, ``dec_valid``, ``dec_sob``, ``dec_ready``
     - east
     - strip below the SRAMs

Pins on the south edge are on Metal2, those on the west and east edges on Metal3. Signals route
on Metal1 to TopMetal1, and TopMetal2 carries only the supplies.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails in the top's own rows
     - 0.44
     - rows
   * - TopMetal1
     - upright straps, VDD and VSS in pairs 10 um apart
     - 2.2
     - 66.04
   * - TopMetal2
     - horizontal straps across the whole die, VDD and VSS alternating, pins at the die edge
     - 10
     - 40
   * - Metal5
     - horizontal straps across each output buffer SRAM
     - 2.0
     - 20

The partitions bring their grids up to TopMetal1 supply pins. Their macro grid only places vias
from these pins to the TopMetal2 straps that cross them. The SRAMs' Metal5 straps join their
upright Metal4 supply pins to the TopMetal1 straps, which run over the SRAMs. VDDARRAY! is
joined to VDD.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by side for over 50 um
(the kit's rule TM2.bR). The straps run the whole die width, so the rule holds along every pair.
With VDD and VSS alternating at half the pitch, two straps are 40 / 2 - 10 = 10 um apart. The
straps cover 50% of TopMetal2, inside the layer's density window of 25 to 70%, so TopMetal2
needs no fill. The first strap (VSS) lies on the core's bottom edge and the first VDD strap
starts 20 um above it, so that both cross the TopMetal1 straps of the south margin below the
partitions. The power grid stage measures the drawn straps and records the closest pair of wide
lines that run side by side for over 50 um (10.00 um among 54 lines).

The TopMetal1 pitch is one twelfth of the partition period (792.48 um), so that one supply pair
falls in every channel. These pairs are the only TopMetal1 that runs from the south margin to the
strip, and they carry the margin's rails to the TopMetal2 straps beside the partitions.

Scan chains
-----------

Right after the floorplan every register of the top is replaced by its scan twin under its own
name (sg13g2_dfrbpq to sg13g2_sdfrbpq), with SCE on ``scan_en``. A first global placement then
gives the places from which the eight chains are stitched. Chain i runs from ``scan_in[i]``
through a segment of the top's registers into partition i/2 at its pin ``scan_in[i%2]``, and
leaves that partition's ``scan_out[i%2]`` for ``scan_out[i]``.

The top's 3,497 registers are cut into eight segments of 437 or 438 from west to east, so that
each segment lies above the partition that its chain enters. Within a segment the hclk
registers come first, then the sample-clock registers in a snake over bands of ten rows from
north to south, so that a chain changes clock at most once and its last link is short. A
segment never ends on the first stage of a synchronizer or on a divider register of
mrc_clock_gen. ``build/oronsay_mrc/scan.rpt`` lists each segment's ends. The scan shift
simulation reads the placed netlist with the partition's and shifts all eight chains of 907 to
909 registers.

The divider registers are clocked at the clk_smp pin, about 1.5 ns ahead of every register
behind the tree. The scan link out of a divider is therefore padded with delay cells after the
tree until it meets hold at both corners.

Placement
---------

Ports get buffers, then global placement runs twice: once with the regions, and once
timing-driven from there after the strip's regions are released. Electrical repair and tie
cells follow, then detailed placement. Timing is taken at the slow corner (1.08 V, 125 C) with
the 5% derates and the setup uncertainty of the constraints and with ideal clocks. The stage
writes ``place_global``, ``place_repair`` and ``place`` (database and DEF) and the netlist
``place.v``, in which each partition's scan pins are buses.

Clock tree
----------

The tree of clk_smp and clk_half is built by script as a trunk, and the tree builder only
fills in the strip and hclk. Each of the two clocks leaves mrc_clock_gen on three
sg13g2_buf_16 drivers in the south margin:

.. list-table::
   :header-rows: 1

   * - Branch
     - Route
     - Sinks
   * - west
     - along the south margin to a buffer at the foot of the channel between partitions 0 and
       1, then up that channel
     - clock pins of partitions 0 and 1
   * - east
     - the same to the channel between partitions 2 and 3
     - clock pins of partitions 2 and 3
   * - strip
     - up the centre channel to a buffer in the strip's first row, whose net gets a tree
     - registers and SRAMs of the strip, mrc_reset_sync

clk_qtr has sinks only in the strip and takes a strip branch alone. The three strip entry
buffers stand 60 um apart (clk_qtr to the west, clk_half to the east), because their roots
crowded Metal3 where they met. hclk gets its own tree behind a buffer at its pin, and is
balanced with the sample clocks as a branch of its own. In shift, hclk and clk_smp are one
tester clock, and with its own short tree (0.5 ns against 1.9 ns) the bus registers missed hold
by 0.9 ns into the sample-clock registers they feed.

The clk_smp branch gets delay cells behind its bypass mux until it leaves mrc_clock_gen level
with clk_half, whose mux follows the divider register. Three cells leave clk_smp 0.02 ns behind
clk_half at the mux outputs.

The branches are then balanced at the slow corner. A partition branch arrives at its pins'
arrival plus the insertion that the partition's timing view gives as max_clock_tree_path at the
slew seen at the pin. A strip branch arrives at the mean over its registers. Every branch that
is more than 0.1 ns ahead of the latest gets a delay cell in front of its driver, and the
branches are timed again, until all lie within 0.1 ns. ``build/oronsay_mrc/cts.tree.rpt``
records the branches before and after. The trunk cells are then fixed and kept from repair.

The port buffer of ``dec_clk`` is hung on the clk_half tree net within 800 um of the port that
leaves the most slack to both ends of the port's window (the constraints hold the pin to within
0.6 ns of the mean clk_half register arrival on the same edge).

The constraints are read again once the tree stands, so that the port budgets count from the
mean clock arrival. Repair then runs at the slow and the fast corner in one session with
``scan_en`` left free, so that the shift paths get hold repair, with a setup margin of 0.05 ns
and a hold margin of 0.1 ns for the SRAMs. Results are taken afterwards in a session for each
corner, because a session with both mixes the latencies of divided and forwarded clocks.

Routing
-------

Before global routing, a diode (sg13g2_antennanp) is placed beside each input pin of a
partition and beside each gate that a partition output drives, because the partition's
abstract carries no antenna values for the gates behind its pins. Clock nets are left out.
Signals route on Metal1 to TopMetal1. The global router holds back 30% of Metal1, 50% of
Metal2, 20% of Metal3 and 10% of the layers above. With 30% on Metal3, the strip's south edge
overflowed by a track after repair.

After the first global route, timing is repaired on the global routes at both corners, the
incremental route closes the edits, and the design is routed again whole so that the new nets
take their own tracks. Antennas are repaired, fillers (no decap) placed, and the detailed router
runs. ``final.odb``, ``final.def`` and ``final.v`` are written ahead of extraction.
Extraction uses the platform's one rules file, so the slow and the fast SPEF hold the same
parasitics and the corners differ by their libraries.

The GDS (``make gds-oronsay_mrc``) is merged from the routed DEF, the kit's cell and SRAM GDS
and the partition's routed GDS, and waits for the latter. ``make picture-oronsay_mrc`` draws
``final.png``.

Results
-------

Figures are taken with the partition's views written from its routed database, which carry its
clock insertion as max_clock_tree_path arcs. The partitions are timed by these views, so the
top's slack leaves out paths inside them.

.. list-table:: Worst setup and hold slack (ns) per clock in func, no failing end at any stage
   :header-rows: 1

   * - Stage
     - Corner
     - clk_smp
     - clk_half
     - clk_qtr
     - dec_clk
     - hclk
   * - placed, ideal clocks
     - slow
     - +0.874 / -
     - +0.150 / -
     - +2.378 / -
     - +5.980 / -
     - +4.568 / -
   * - clock tree, repaired
     - slow
     - +0.976 / +0.344
     - +0.244 / +0.257
     - +1.542 / +0.426
     - +5.670 / +0.717
     - +1.291 / +0.346
   * - clock tree, repaired
     - fast
     - +2.312 / +0.107
     - +0.230 / +0.100
     - +2.316 / +0.102
     - +6.468 / +0.271
     - +2.625 / +0.101
   * - global route
     - slow
     - +1.007 / +0.245
     - +0.317 / +0.076
     - +1.513 / +0.436
     - +5.851 / +0.660
     - +1.402 / +0.325
   * - global route
     - fast
     - +2.481 / +0.038
     - +0.227 / +0.016
     - +2.270 / +0.142
     - +6.546 / +0.248
     - +2.707 / +0.091
   * - routed, extracted
     - slow
     - +1.268 / +0.391
     - +0.259 / +0.246
     - +1.486 / +0.437
     - +5.781 / +0.646
     - +1.426 / +0.349
   * - routed, extracted
     - fast
     - +2.787 / +0.130
     - +0.226 / +0.091
     - +2.266 / +0.145
     - +6.521 / +0.242
     - +2.752 / +0.104

The clk_half group holds the check of the ``dec_clk`` pin against its window, which sets its
worst setup slack.

.. list-table:: Insertion delay from the clock pins and skew (ns), routed and extracted
   :header-rows: 1

   * - Clock
     - Slow insertion
     - Slow skew
     - Fast insertion
     - Fast skew
   * - clk_smp
     - 1.470 to 1.838
     - 0.367
     - 0.643 to 0.804
     - 0.160
   * - clk_half
     - 1.460 to 1.771
     - 0.311
     - 0.643 to 0.792
     - 0.149
   * - clk_qtr
     - 1.511 to 1.780
     - 0.270
     - 0.648 to 0.776
     - 0.128
   * - hclk
     - 1.591 to 1.818
     - 0.227
     - 0.686 to 0.790
     - 0.104

Partition clock pins count with the insertion of their views at the pin's slew. The divider
registers, which are the sources of clk_half and clk_qtr, are no sinks of the tree and are left
out.

.. list-table:: Routed layout
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (fillers aside)
     - 22,991, 398,760 um2
   * - Diodes at the partitions' pins
     - 880
   * - Global route overflow, first and after repair
     - 0 and 0
   * - Router violations
     - 0
   * - Antenna violations
     - 0

In shift, the routed layout meets setup at both corners and hold at the slow corner. At the
fast corner 8 clk_smp ends miss hold by up to 0.020 ns and 2 hclk ends by up to 0.030 ns, since
the flow repairs hold in func alone.

Not covered here: the merged GDS, which waits for the partition's routed GDS, and the static IR
drop of the grid. The timing setup check
lists 32 AHB inputs that the RTL does not read (unused ``ahb_hwdata``, ``ahb_haddr[1:0]``,
``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``) as unconstrained once repair has removed their
port buffers.
