Top-level floorplan, power grid and placement
=============================================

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
clock generator and the trunk, and one row of halo under the partitions. The strip above the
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
     - 752.64 x 782.46 um
   * - Channel
     - 40 um on the site grid
     - 39.84 um
   * - Core width
     - 4 x 752.64 + 3 x 39.84
     - 3,130.08 um
   * - South margin
     - 6 rows + 1 row of halo
     - 26.46 um
   * - Top's cell area
     - synthesized, registers as scan twins
     - 344,613 um2 (293,853 um2 as synthesized)
   * - Strip
     - (344,613 + 98,977) / 0.54 / 3,130.08 = 262.43 um, rounded up to rows
     - 264.60 um
   * - Core
     - 26.46 + 782.46 + 264.60 high
     - 3,130.08 x 1,073.52 um
   * - Die
     - core with 4.80 um at each side and 3.78 um at the top and bottom
     - 3,139.68 x 1,081.08 um
   * - Utilization
     - top's cell area and SRAMs over the strip, and over the core outside the partitions
     - 53.6%, 44.2%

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
     - 4.80 to 360.48
     - 816.48 to 1,077.30
     - 2,434
   * - weight
     - mrc_weight_engine
     - 638.40 to 1,114.08
     - 816.48 to 1,077.30
     - 4,074
   * - align
     - mrc_align_ctrl
     - 1,114.08 to 2,025.12
     - 816.48 to 1,077.30
     - 6,151
   * - combine
     - mrc_combiner
     - 2,025.12 to 2,197.92
     - 816.48 to 1,077.30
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

Placement
---------

Ports get buffers, then global placement runs twice: once with the regions, and once
timing-driven from there after the strip's regions are released. Electrical repair and tie
cells follow, then detailed placement. Timing is taken at the slow corner (1.08 V, 125 C) with
the 5% derates and the setup uncertainty of the constraints and with ideal clocks. Each step
writes its database and DEF to ``build/oronsay_mrc/`` (``place_global``, ``place_repair`` and
``place``).

The partitions are timed by their slow timing view. The results below were taken before the
partition's sign-off views existed, with an abstract and a timing view written from the
partition's placed database, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - clk_smp
     - 7.5
     - +0.841
     - 0
     - ``scan_in[6]`` to partition 3 (``scan_in[0]``)
   * - clk_half
     - 15
     - +1.758
     - 0
     - ``u_rstsync.rst_smp_q`` to partition 2 (reset)
   * - clk_qtr
     - 30
     - +4.504
     - 0
     - ``u_align/wc_valid`` to ``u_weight/commit_shift[0]``
   * - dec_clk
     - 15
     - +6.308
     - 0
     - ``u_outbuf/dec_valid`` to ``dec_valid``
   * - hclk
     - 20
     - +4.628
     - 0
     - ``u_ahb/phase_addr[4]`` to ``ahb_hrdata[3]``

The weights reach partition 3 with 4.12 ns to spare, and the read start and position reach
partition 0 with 4.97 ns. The top has 19,218 standard cells placed (16,826 synthesized), at 47%
of its rows. A trial global route of this placement, outside the flow and with 30% of every
layer held back, ended with two tracks of overflow.

Not covered here: scan chains at the top, the clock tree and hold repair, and the static IR
drop of the grid. ``dec_clk`` is reported as an unconstrained output endpoint by the timing
setup check.
