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
clock generator and the trunk, and two rows of halo under the partitions. Over the partitions
three rows are left empty, where the buses into their north pins turn. With one row Metal3
overflowed there once the repair had added its buffers, and with two a track of horizontal
overflow was left above partition 1 once the strip's cells were kept out of the south margin.
The strip above the partitions holds the top's cell area, with every register counted as its
scan twin, and the two SRAMs at the starting utilization of the partitions, 54%. Heights are
whole rows of 3.78 um, widths whole sites of 0.48 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Partition
     - from its LEF
     - 606.24 x 963.90 um
   * - Channel
     - 40 um on the site grid
     - 39.84 um
   * - Core width
     - 4 x 606.24 + 3 x 39.84
     - 2,544.48 um
   * - South margin
     - 6 rows + 2 rows of halo
     - 30.24 um
   * - Top's cell area
     - synthesized, registers as scan twins
     - 327,586 um2 (276,827 um2 as synthesized)
   * - Strip
     - 83 rows, kept from release 1.6, where they came from (327,586 + 98,977) / 0.54 /
       2,544.48 = 310.45 um, rounded up to rows
     - 313.74 um
   * - Core
     - 30.24 + 963.90 + 313.74 high
     - 2,544.48 x 1,307.88 um
   * - Die
     - core with 4.80 um at each side and 3.78 um at the top and bottom
     - 2,554.08 x 1,315.44 um (3.36 mm2)
   * - Utilization
     - top's cell area and SRAMs over the strip, and over the core outside the partitions
     - 53.4%, 43.1% in release 1.6, 55.2%, 44.5% in run R22

The partition is the tall outline of the specification, 1.59:1 with both banks upright, so the
row of four is 586 um narrower and 185 um taller than with the square partition of the first
layouts, and the die is 0.03 mm2 smaller. The strip is 49 um taller, because the same cell area
is spread over a narrower core.

Partitions and channels
-----------------------

Partition k stands at x = 4.80 + k x 646.08 um, on the south margin. Partitions 0 and 2 are
placed R0, partitions 1 and 3 mirrored (MY), so that the clock pins of partitions 0 and 1 face
the channel between them, and those of partitions 2 and 3 the channel between those. The
channels are plain: the rows in them are cut, so they carry wires and no cells.

The channel width is the specification's limit of 40 um taken down to 83 sites, so that every
partition and its pins stay on the Metal2 routing tracks. Routing does not set it. A channel
between a mirrored pair carries clk_smp, clk_half and the reset to two partitions, and the
centre channel carries the branch of the clock trunk to the strip. The clock climbs take two
TopMetal1 tracks, three in the centre channel, beside the channel's TopMetal1 supply pair
(14.4 um).

.. list-table::
   :header-rows: 1

   * - Channel
     - x (um)
     - Carries
   * - 0 to 1
     - 611.04 to 650.88
     - clock trunk to partitions 0 and 1
   * - 1 to 2
     - 1,257.12 to 1,296.96
     - clock branch to the strip, over mrc_clock_gen and the clk_smp pin
   * - 2 to 3
     - 1,903.20 to 1,943.04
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
between them. mrc_ahb_regs lies at the west end by the AHB pins. mrc_weight_engine,
mrc_align_ctrl and mrc_combiner stand side by side from west to east, as one group centred on
the span of partitions 1 and 2, with the combiner toward the output buffer. The SRAMs and their
halo take the upper 122.56 um of the strip from x = 1,704.54 um eastward, so a region that
reaches under them is widened until its free rows hold its unit. mrc_output_buffer has no
region, as its SRAMs hold it at the east end. mrc_clock_gen and mrc_reset_sync share a region
in the south margin, under the centre channel and at the clk_smp pin.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - x (um)
     - y (um)
     - Cells
   * - bus
     - mrc_ahb_regs
     - 4.80 to 252.48
     - 1,009.26 to 1,311.66
     - 1,119
   * - weight
     - mrc_weight_engine
     - 614.88 to 1,015.68
     - 1,009.26 to 1,311.66
     - 3,825
   * - align
     - mrc_align_ctrl
     - 1,015.68 to 1,847.52
     - 1,009.26 to 1,311.66
     - 5,915
   * - combine
     - mrc_combiner
     - 1,847.52 to 2,100.00
     - 1,009.26 to 1,311.66
     - 2,107
   * - clock
     - mrc_clock_gen, mrc_reset_sync
     - 1,247.04 to 1,307.04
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
lines that run side by side for over 50 um (10.00 um among 66 lines).

The TopMetal1 pitch is one twelfth of the partition period (646.08 um, a pitch of 53.84 um), so
that one supply pair falls in every channel. These pairs are the only TopMetal1 that runs from
the south margin to the strip, and they carry the margin's rails to the TopMetal2 straps beside
the partitions.

The straps over a partition's banks meet its core grid only through the top, so every TopMetal1
supply pin shape of every partition must take a via from a TopMetal2 strap of its own net. The
power grid stage finds each shape in the placed partition and stops if one has none. On the
partition's present view every one of the 33 shapes of each partition is joined.

Scan chains
-----------

Right after the floorplan every register of the top is replaced by its scan twin under its own
name (sg13g2_dfrbpq to sg13g2_sdfrbpq), with SCE on ``scan_en``. A first global placement then
gives the places from which the eight chains are stitched. Chain i enters partition i/2 from
``scan_in[i]`` at its pin ``scan_in[i%2]``, as the RTL connects them, leaves the partition's
``scan_out[i%2]`` through a segment of the top's registers and ends at ``scan_out[i]``. The
partitions' scan inputs are thus the same in the layout as in the RTL, so the equivalence checks
compare them like every other macro input.

The top's registers are split by clock branch, found by tracing each register's clock pin back
through buffers and clock gates to a bypass mux of mrc_clock_gen, to the hclk port or to the
clk_smp pin. The sample registers are cut into eight segments from west to east, so that each
lies above the partition whose chain it continues. Within a segment they follow their branch,
clk_qtr, clk_half and then clk_smp, each in a snake over bands of ten rows from south to north.
The 354 hclk registers are split between chains 0 and 1, which end on them behind a lockup latch
(``scan_lockup_hclk_0`` and ``_1``, clocked by the clk_smp branch), so those two chains take
fewer sample registers and every chain holds 435 to 439 of the top's registers. The two divider
registers are clocked at the clk_smp pin ahead of the tree. They stand together in front of the
sample register nearest to them, in a chain that ends on clk_smp, followed by the lockup latch
``scan_lockup_dividers`` on their own clock. A lockup latch is an sg13g2_dllrq_1 with its reset
tied high through a tie cell of its own, marked dont_touch except while the tree moves its
clock pin. A chain never ends on the first stage of a synchronizer. ``build/oronsay_mrc/scan.rpt``
lists each chain's branches, latches and ends. The scan shift simulation reads the placed
netlist with the partition's, passes through the latches, and shifts all eight chains of 906 to
909 registers. The specification gives the reasons under Test clocking.

The divider registers' scan link needed delay cells after the tree in release 1.0, because the
register after them is clocked about 2 ns later at the slow corner. The latch holds their bit
until the falling edge, so the link meets hold without them.

Placement
---------

Ports get buffers, then global placement runs twice: once with the regions, and once
timing-driven from there after the strip's regions are released. During both, soft blockages
keep the global placer out of the south margin beside the clock region, and a partial blockage
holds the strip's lowest eight rows to half the density. Without the first, the timing-driven
placement pushed 127 cells of mrc_combiner through partition 2 into the south margin, 980 um from
the partition pins they read, and two outputs of partition 2 drove up to 463 fF against the
view's limit of 300 fF. Without the second, one gcell edge over partition 2 kept a track of
overflow. Soft blockages bind only the global placer, so trunk and repair buffers are still
legalized under them, and both are removed after placement. Electrical repair and tie
cells follow, then detailed placement. The timing-driven pass keeps none of its own buffering
(``-keep_resize_below_overflow 0``): in release 1.0 it left 3,595 buffers, 2,320 of them still in
the routed layout, on nets with over a nanosecond of setup slack, and the electrical repair now
buffers the long and heavily loaded nets itself. The output-buffer SRAMs' tied pins share tie
cells as in the partition (``flow/ties.tcl``): nearby pins of one value on one edge take one
cell, up to the Liberty's fanout limit of 8, with at least 1 um between pins that share one. Timing is taken at the slow corner (1.08 V, 125 C) with
the 5% derates and the setup uncertainty of the constraints and with ideal clocks. The stage
writes ``place_global``, ``place_repair`` and ``place`` (database and DEF) and the netlist
``place.v``, in which each partition's scan pins are buses.

The spare groups go in once the logic is legal, placed by ``flow/spares.tcl`` as in the
partition, with the settings beside the call in ``flow/top_place.tcl``. 44 of the 50 groups are
planned over the registers of mrc_ahb_regs, mrc_align_ctrl, mrc_weight_engine, mrc_combiner and
mrc_output_buffer to reach every register within 95 um, and one of them by the registers of
mrc_clock_gen and mrc_reset_sync in the south margin, 45 um west of them. The clock region's
rows are full of the trunk's and the balance's cells, and a group planned among them in run R12f
took the site of the antenna diode that scan_mode needs at the reset's bypass mux, so sign-off
read an antenna ratio of 842 there. Every other cell is held while the spares settle, and the
six groups held back then go to the registers left farthest from a free spare flop. Without
them a register ended 100.2 um from one after legalization (run R12g). With four such groups and
the clock generator's group 45 um east of its registers, the dividers' lockup latch, which stands
west of the dividers, ended 102.2 um from a free spare flop once the tree and the repairs had
moved it (run R14f), so the release 1.4 top holds back six groups and puts that group to the
west. Every spare cell keeps
two free sites on either side (``set_placement_padding``). The database does not keep the
padding, so the later stages set it again when they open their checkpoint, and take it off only
for the filler placement, which would otherwise leave those sites empty.

In run R14 the farthest register of the routed top lies 88.3 um from a free spare flop, with 672
spares beside 18,268 other cells. In run R12 the farthest register lay 96.0 um from one, and the routed top held
18,153 cells of its own other than spares after the shift repair (18,442 in R11), with 644
spares. The shift repair added 54 cells against R11's 21, most of them on capture paths from
the clk_smp branch into the clk_qtr branch, which this tree brings closer to the hold margin.

Clock tree
----------

The tree of clk_smp and clk_half is built by script as a trunk, and the tree builder only
fills in the strip and hclk. The clk_smp port first gets a buffer (sg13g2_buf_16) at its pin,
because port buffering leaves clock inputs alone. It drives both divider registers and all
three bypass muxes, so every branch carries its delay alike. Each of the two clocks then leaves
mrc_clock_gen on three sg13g2_buf_16 drivers in the south margin:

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

The climbs up the channels, from the feet of the west and east branches to the partition pins
and from the centre driver to the strip's entry buffer, are held to TopMetal1, whose resistance
per micron is a fortieth of that of Metal2 to Metal5. Each climb to a pair of pins is about 590
um of wire with two partition clock pins at its end, and on the lower layers it gave 0.26 ns of
slew at the pins after global routing, against 0.15 ns on TopMetal1. From placement on, the
flow's estimates take each layer's own resistance and capacitance (``flow/rc.tcl``, see
Routing), so that they follow the layers given to a net. With the wire values alone, the climb
read 0.63 ns at the pins, and the tree was balanced to arrivals 0.27 ns later than routed.

clk_qtr has sinks only in the strip and takes a strip branch alone. The three strip entry
buffers stand 60 um apart (clk_qtr to the west, clk_half to the east), because their roots
crowded Metal3 where they met. hclk gets its own tree and is not balanced with the sample
clocks (0.7 to 1.0 ns of insertion at the slow corner against about 2 ns). In release 1.0 it was
delayed by six cells to the strip's arrival, because shift then took hclk and clk_smp as one
tester clock. The specification now lets their pins differ by up to 0.5 ns in shift and bridges
the chains between them with lockup latches, and its crossings in func are bounded without
clock latency, so the delay served nothing.

The clk_smp branch gets delay cells behind its bypass mux until it leaves mrc_clock_gen level
with clk_half, whose mux follows the divider register. Three cells leave clk_smp 0.01 ns behind
clk_half at the mux outputs. The bypass legs of the clk_half and clk_qtr muxes, which carry
clk_smp in scan, get the same three cells in front of the mux, so that the three branches also
leave level in shift. In release 1.0 the legs had none, and in shift the clk_half and clk_qtr
branches arrived a divider's delay early: 330 of the 1,613 cells of the shift repair padded
paths from them into the clk_smp branch.

Each of the top's 47 clock gates (``mrc_clock_gate``, in mrc_align_ctrl, mrc_weight_engine,
mrc_output_buffer and mrc_ahb_regs) roots the subtree of its bank. The tree builder builds a net
behind a gate only if it is listed, and in one call with the strip nets it left the gated banks
0.6 to 1.2 ns after the free registers. The gates' output nets are therefore built first, and
the strip and hclk trees after them, so that each gate's subtree counts as its insertion and
every gated bank is balanced with the free registers through its gate. The gated and the free
registers of one clock then lie within 0.17 ns of each other at the slow corner.

The branches are then balanced at the slow corner. A partition branch arrives at its pins'
arrival plus the mean of the two clocks' insertion that the partition's timing view gives as
max_clock_tree_path at the slew seen at the pin. A strip branch arrives at the mean over its
registers. Every strip branch more than 0.1 ns ahead of the latest, and every partition branch
more than 0.05 ns ahead, gets a delay cell in front of its driver, and the branches are timed
again, until all lie within those bounds. ``build/oronsay_mrc/cts.tree.rpt``
records the branches before and after. The trunk cells are then fixed and kept from repair.

The two clocks reach a partition's pins over separate trunk cells from the pin buffer on, so
with the 5% derates a late clk_half can meet an early clk_smp across the derate window of those
cells. Releases 1.0 and 1.1 balanced the partitions' clk_half branches to arrive earlier, by
13.5% of the pins' arrival in release 1.1, a figure fitted between flat hold and clk_half's
spread. Since release 1.2 the partition's constraints carry the window that the top may deliver
(specification, Divided clock at the partition pins), so the tree balances the two clocks
level at the partitions' pins. A partition's branches count the pin's arrival plus the mean of
the two clocks' insertion in its timing view, and are held to 0.05 ns of the latest branch,
half the share, so that the two stay within the share at the fast corner as well. ``make
clock-window`` measures the result at both corners and in both modes.

The port buffer of ``dec_clk`` is hung on the clk_half tree net within 800 um of the port that
leaves the most room in a window of 0.6 ns each way (the skew limit) around the mean clk_half
register arrival. The stage measures the window from the clock arrivals itself, because a timer
takes no data check at a port on which a clock is defined, and constraints placed there matched
no path at sign-off.

The constraints are read again once the tree stands, so that the port budgets count from the
mean clock arrival. Repair then runs at the slow and the fast corner in one session on the
functional mode alone, with ``scan_en`` held low (its own tree comes from the electrical repair
with ``-case_ports``), because the shift repair times the scan links and the capture cycle at
the tester clock on the routed layout. The setup margin is 0.05 ns and the hold margin 0.12 ns,
for the SRAMs' 0.33 ns hold time at the fast corner and for the 0.016 ns that extraction took
from a 0.1 ns margin. Hold repair may use the delay cells sg13g2_dlygate4sd1_1 to sd3_1, which
stay barred for every other step: one of them holds as much as seven or eight sg13g2_buf_1,
which release 1.0's repair strung in front of each SRAM data input. Results are taken afterwards
in a session for each corner, because a session with both mixes the latencies of divided and
forwarded clocks.

Routing
-------

The partition's abstract gives every signal pin the gate and diffusion area behind it, with the
partition's own metal on the pin's net (see the hand-off notes, Partition abstract). The antenna
checker therefore sees a net that crosses a partition edge whole, and the stage stops before
global routing when a pin of the abstract lacks both values. Signals route on Metal1 to
TopMetal1. The global router holds back 30% of Metal1, 50% of Metal2, 20% of Metal3 and 10% of
the layers above. With 30% on Metal3, the strip's south edge overflowed by a track after repair.

After the first global route, timing is repaired on the global routes at both corners, the
incremental route closes the edits, and the design is routed again whole so that the new nets
take their own tracks. Antennas are repaired, fillers (no decap) placed, and the detailed router
runs. The repair places a diode (sg13g2_antennanp) only on a net that its check finds over the
limit, those that cross a partition edge included, and the detailed router mends the rest with
jumpers to a higher layer. ``route.odb``, ``route.def`` and ``route.v`` are written ahead of
extraction.

Extraction runs the platform's rules file once and writes the nominal parasitics
(``route_nominal.spef``). Each corner's file (``route_slow.spef``, ``route_typ.spef`` and
``route_fast.spef``) scales their capacitance, by 1.12 at slow and 0.88 at fast, as the sign-off
corners do. ``flow/rc.tcl`` sets the resistance of the wires and vias for the estimates and the
extraction alike: each layer's from the kit's extraction rules at its minimum width, and each cut
at the technology LEF's value (20 ohms on Via1 to Via4). The platform's own settings put a tenth
of that on every via, so that the flow's timing ran ahead of sign-off's on paths with many vias.

One diode remains, on the ``scan_mode`` input. That port has no driver in the block, and its
TopMetal1 wire to the select pins of the three clock muxes reaches a cumulative ratio of 977
against 200 without the diode. No net that crosses a partition edge needs one.

``make congestion-oronsay_mrc`` draws ``route.congestion.png`` from the guides of the last
global route. Each gcell of 7.2 um is coloured by the busiest of its edges as a share of the
tracks that the router's reserve leaves free, from black through blue, green and yellow to red
at the free tracks, and white beyond. The partitions show only the nets that cross them on
TopMetal1. The busiest place is the strip's south edge, where the partition buses turn into the
north pins.

Hold repair in shift
--------------------

The routing stage repairs the functional mode alone. In shift and capture the dividers are
bypassed, scan_en is free and hclk and clk_smp pulse from one tester, and the routed layout
misses hold on a few ends at the fast corner. ``make test-hold-oronsay_mrc``
(``flow/test_hold_classes.tcl``) classes every end under the repair's margin on the routed
layout, before the repair, at each corner by the clocks and trees between its two ends, and
follows each cell that the repair adds to the ends that it feeds.

``flow/top_hold.tcl`` (``make hold-oronsay_mrc``, run by ``make route-oronsay_mrc``) is an ECO
on the routed database. It reads ``route.odb``, the shift constraints and the slow and fast
SPEF in a session of its own, takes the fillers out and repairs hold with a margin of
0.05 ns on the incremental global route. The routed cells are locked while the new ones are
legalized, the wires of every net whose pins changed are removed, and fillers go back in before
the incremental global route is closed and the detailed router runs. The stage then writes
``final.odb``, ``final.def``, ``final.v`` and the SPEF of every corner.

.. list-table:: Worst hold slack in shift (ns), routed and extracted
   :header-rows: 1

   * - Layout
     - Slow clk_smp
     - Slow hclk
     - Fast clk_smp
     - Fast hclk
   * - first routing, no shift repair
     - +0.038
     - +0.028
     - -0.020 (8 ends)
     - -0.030 (2 ends)
   * - square partitions, before the shift repair
     - +0.113
     - +0.156
     - +0.004
     - +0.018
   * - square partitions, after the shift repair (548 cells)
     - +0.270
     - +0.336
     - +0.084
     - +0.098
   * - tall partitions, before the shift repair
     - -0.046 (1 end)
     - +0.072
     - -0.054 (1 end)
     - -0.013 (102 ends)
   * - tall partitions, after the shift repair (1,613 cells)
     - +0.261
     - +0.349
     - +0.104
     - +0.107

In release 1.0 the repair added 1,613 cells for 255 ends under the margin at the fast corner,
by class as below (run R10's layout, release 1.0's constraints). The capture paths between hclk
and the sample clocks took most of them, although the tester never pulses both clocks in one
capture cycle. The bypass legs, which had no matched delay, took most of the rest.

.. list-table:: Shift and capture hold, fast corner, release 1.0 (run R10)
   :header-rows: 1

   * - Class
     - Ends under 0.05 ns
     - Worst slack (ns)
     - Cells added
   * - capture, hclk against the sample clocks
     - 197
     - -0.013
     - 1,164
   * - capture, clk_half or clk_qtr branch to clk_smp branch
     - 41
     - +0.022
     - 245
   * - scan link, clk_half or clk_qtr branch to clk_smp branch
     - 13
     - +0.001
     - 57
   * - capture at a port (rst_n into its synchronizer)
     - 3
     - -0.054
     - 24
   * - scan link, partition to top
     - 1
     - +0.032
     - 5
   * - other scan links and paths, and cells that serve several classes
     - 0
     -
     - 118

Each class is now mended where it arises. Capture is constrained as the tester applies it, so
the hold checks at D pins between hclk and clk_smp go. The bypass legs carry the clk_smp
branch's matched delay. The chains follow the clock branches and meet hclk and the dividers
through lockup latches. The hclk tree is no longer delayed to the strip. What remains at the
fast corner are the rst_n port into the first stage of its synchronizer and the hresetn
removal checks at the synchronizer of its clk_smp copy, which now carry the 0.5 ns of pin skew,
and the repair pads capture paths that meet its margin narrowly toward 0.1 ns. The results of
the release build are in the run record of release 1.1.

Last hold round
~~~~~~~~~~~~~~~

The repairs of the routing and hold stages run with both corners in one session, where the
divided clocks' latencies mix. Up to release 1.3 they also timed on vias with a tenth of the
resistance that the technology LEF states and that sign-off extracts with. In run R12h sign-off
read the top's hold at +0.093 ns in func at the fast corner, on a scan link from the clk_qtr
branch into a gated subtree of the clk_half branch, where the flow had read +0.152 ns.
``flow/top_last_hold.tcl`` therefore runs once for each mode, with the fast corner alone. It
extracts the routed top at the fast corner, gives each end still under 0.11 ns a delay cell
(sg13g2_dlygate4sd1_1) in front of its pin, legalizes the new cells with every routed cell held,
routes the touched nets again and writes the final database, DEF, netlist and SPEF with that
extraction. ``last_hold.func.rpt`` and ``last_hold.shift.rpt`` list the ends. In R12 it added 24
cells in func and 2 in shift, and sign-off's hold at the top rose to +0.114 ns. Its margin was
0.1 ns up to release 1.7. At an SRAM's pins the session can read above sign-off: on a grade top
of release 1.8's RTL it had left u_outbuf/u_bank0's A_MEN at +0.100 ns, where sign-off read
+0.099 ns, so the margin is 0.11 ns.

The top's sessions read the partitions through their timing views, so a port's budget counts
from the clock arrival of the top's own registers. Flat timing takes the reference register
among every register of the clock, the partitions' included. In D2K's run R16 it read +0.098 ns
in shift at the fast corner from scan_en into the scan enable of ``u_ahb/st_hold[2]``, where
the top's sign-off read +0.125 ns on that path. After the last hold round,
``flow/top_flat_hold.tcl`` therefore times the routed block flat at the fast corner in each
mode, from the partitions' netlists and extractions as the flat timing check reads them, and
lists each end of the top's own cells under 0.1 ns in ``flat_hold.func.rpt`` and
``flat_hold.shift.rpt``. One more session of ``flow/top_last_hold.tcl`` gives each of them a
delay cell in the same way, and ``flat_hold.rpt`` lists what it mended. With no such end the
layout is left as it is. An end inside a partition is listed and left, because the partition's
layout is fixed at the top, and a port of the top as the end stops the stage.

Last diodes
~~~~~~~~~~~

The last session of the routing target, ``flow/top_diodes.tcl``, places antenna diodes
(sg13g2_antennanp) where the router's repair does not. The scan input of
``u_align/marker_pos[27]``, which the strict antenna deck read over 220 on run R15's top, is
listed in the script. A partition pin that the router's antenna check reads over its ratio is
taken from that check's report, because the repair puts no diode on a net that leads into a
block (section Long-delay derivative (D2K)). ``DIODE_PINS`` adds instance and pin pairs to the
list, so that a layout on which no partition pin needs a diode can still be sent through that
path. A diode for a partition pin on Metal2 at the partition's lower or upper edge takes the
first free site, in the six rows beyond that edge, where the pin's track crosses the diode's
pin, so that one straight Metal2 wire can join the two. Any other diode is placed at its pin.
Each is legalized with every routed cell held, and only the nets that gained one are routed
again.

A diode protects a partition's own wire only where it joins the partition pin below Metal3,
since that wire is etched on Metal2 before any higher metal of the top reaches it. Each net is
first routed freely. The stage then follows the net's wire from the diode's pin, one layer more
at a time from Metal1 upward, to the lowest metal on which the diode and the partition pin join
(``flow/top_diode_join.tcl``). A net whose diode joins on Metal3 or above, or not at all, is held
to Metal1 and Metal2 and routed again. The whole net is held, because the router takes one
layer range for a net and none for the stretch between two of its pins, and it reaches a diode
beside a pin from whichever layer its route to that pin arrives on. The stage stops when a
partition pin's diode still joins above Metal2, or when the router leaves a violation.
``diodes.rpt`` gives each diode, the layer on which it joins and whether its net was held. The
scan input's diode joins on Metal2 on the grade's top and on Metal3 on D2K's, and is not judged
by this rule.

On D2K's top of run R18 no partition pin needs a diode. That top was sent through the stage
once with five partition pins forced into the list by ``DIODE_PINS``, three of them those that
needed a diode in runs D1 and D2. The two pins whose nets come from the strip joined on Metal2
when routed freely. The three front-end pins, whose nets come from the south-edge ports, joined
on Metal3, were held and then joined on Metal2. The router left no violation, its antenna check
found none, and the timing after the diodes moved by at most 0.008 ns (setup in shift). The trial
ran in a copy of the build folder, whose flat hold round read the build's own final netlist and
so left out the delay cell at ``u_ahb/st_hold[2]``.

Attempt P4 of release 1.7, a partition that was not kept, needed diodes at four front-end pins.
Placed at their pins and legalized, the diodes stood a few sites beside the pins' tracks, all
four joined on Metal3, and held to Metal1 and Metal2 they still did, since the router made the
step aside on Metal3. With the column placement three joined on Metal2 when routed freely. The
fourth, ``u_chan0/fe_data[7]``, found its first free site four rows below the edge, where other
nets' wires took the track between the diode and the pin, and held it joined on Metal4, so the
stage stopped there as it must. The rows are searched for a free site only, not for a free
track.

.. list-table:: Partition pins forced through the last-diode stage, D2K's top
   :header-rows: 1

   * - Pin
     - Net from
     - Free route joins on
     - Net held
     - Joins on
   * - ``u_chan1/fe_data[6]``
     - south-edge port
     - Metal3
     - yes
     - Metal2
   * - ``u_chan2/fe_data[7]``
     - south-edge port
     - Metal3
     - yes
     - Metal2
   * - ``u_chan1/fe_data[12]``
     - south-edge port
     - Metal3
     - yes
     - Metal2
   * - ``u_chan3/cfg_threshold[3]``
     - strip
     - Metal2
     - no
     - Metal2
   * - ``u_chan0/wt_weight[5]``
     - strip
     - Metal2
     - no
     - Metal2

The hold rounds have read the layout before the diodes, and the diode stage then routes nets
again. ``flow/top_diode_timing.tcl`` therefore times the final database in both modes (the func
and shift constraints) at the slow and the fast corner, a session each, with the extraction
that the diode stage writes and the partitions' timing views, as the last hold round reads the
top. Every end must meet the specification's targets at both corners, setup at least 0 and hold
at least +0.10 ns, which is also the hold rounds' margin. A miss, or a check that times no path,
fails the routing target and removes the stage's list of sums, so that the next make runs the
stage again while the database is kept for a look. ``diodes.timing.MODE.CORNER.rpt`` gives the
worst slack of each clock and the ends under the target. Paths inside the partitions are not
timed here, and the flat timing check covers them on the final layout. On the grade's top the
read gives at least +0.660 ns of setup (clk_smp, func, slow) and +0.103 ns of hold (fast, in
both modes).

.. list-table:: Worst slack after the diodes (ns), D2K's top rebuilt with this flow
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.692 (clk_smp)
     - +0.236 (clk_half)
   * - func
     - fast
     - +1.824 (clk_smp)
     - +0.107 (clk_smp)
   * - shift
     - slow
     - +11.059 (clk_smp)
     - +0.236 (clk_smp)
   * - shift
     - fast
     - +15.768 (clk_smp)
     - +0.107 (clk_smp)

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result expected
   * - ``make diode-timing-case``
     - the final top under the func constraints with clk_smp's setup uncertainty raised from 0.2
       to 1.0 ns and every clock's hold uncertainty from 0.05 to 0.11 ns
       (``tests/cases/diode_timing_margin``)
     - the read fails at the slow corner on clk_smp's setup (-0.108 ns, 14 ends) and at the
       fast corner on hold under +0.10 ns though positive (+0.047 ns), and the target passes
   * - ``make diode-join-case``
     - the final top with a diode beside ``fe_data[7]`` of u_chan2, its net drawn again on
       Metal2 alone, and one beside ``fe_data[6]`` of u_chan1, drawn over Metal3
       (``tests/cases/diode_join_high``)
     - the check finds the first joined on Metal2 and fails on the second with ``diode: a diode
       joins a partition pin above Metal2``, and the target passes

Both cases run on the product's routed top, in ``make signoff`` and in the derivative's part of
``make ci``.

The GDS (``make gds-oronsay_mrc``) is merged from the routed DEF, the kit's cell and SRAM GDS
and the partition's routed GDS, and waits for the latter. The partition's LEF is passed with
its full path, because the GDS reader looks for a relative LEF path beside the DEF, and without
the partition's outline it mirrors u_chan1 and u_chan3 about their origin instead of their
centre. ``make picture-oronsay_mrc`` draws ``final.png``.

Release 1.3's metal-only change
-------------------------------

Release 1.3 (commit c93e06d) added the weight hold bit, CTRL bit 1, to release 1.2's routed top
in metal alone, as the specification's section Metal-only changes describes. Its RTL and
testbench were release 1.2's with a patch applied to copies, and the ECO stage of that commit
made the change on the routed top from a committed list of spare connections. In run R13 the
list joined 10 spare cells of 5 groups (three spare flops for the register, its hclk hold copy
and its clk_smp copy, with the logic around them) and linked the three flops into chains 0 and
1. The stage rerouted 34 nets, all on Metal1 to Metal4, and no other, and added, moved or
resized no cell. The change was signed off by a configuration of its own, whose frozen table
compared the base layers, the ports and every wire and via from Via4 upward with the base's DEF,
and the top's own checks ran on the changed top in a build tree of its own. The hold trial
R12-ECO came first and inserted spare delay cells on release 1.2's routed top without a change
of function.

The run record of release 1.3 (``runs/r13_release_1_3.rst``) gives the list, the checks and
their results, and this document at that commit describes the stage, its list and its checks.
The present design carries the bit in its committed RTL and testbench and lays its top out
from them, so it has no ECO stage, patch or list. ``make release13`` rebuilds release 1.3 from its commit
(below).

Rebuilding release 1.3
----------------------

Release 1.3 is rebuilt from its release commit c93e06d with that commit's own Makefile, scripts
and frozen files, because the RTL, constraints and flow of later commits differ from them.
``make release13`` (``flow/releases.mk``) empties ``build/release13_rebuild``, extracts the
commit there into ``src`` with ``git archive`` and runs the commit's make in ``src``. Its build
folder is its own ``src/build``, so the rebuild reads no file of this checkout's build folder or
of an earlier rebuild. Every variable that the calling make defines or was given is taken out of
the environment of that make, because the release's makefiles take many settings from the
environment. The target fails with a plain message when the commit is not in the clone, as in a
shallow clone, and then a full clone is needed.

The release's make runs these of its own targets in order, as its sign-off did:
``route-mrc_chan gds-mrc_chan views-mrc_chan route-oronsay_mrc gds-oronsay_mrc base-check
eco-sources eco-synth eco-oronsay_mrc eco-masks``. They rebuild the release 1.2 base of both
levels, check that its frozen files and GDS equal release 1.2's, make the weight hold change in
metal alone and digest the partition's GDS and the changed top's GDS, whole and by layer group,
into ``build/release13/reports/gds_digest.txt`` of the extracted tree. The views of the partition
must be made before the top, which reads its LEF and Liberty. The whole log is kept in
``build/release13_rebuild/make.log``, and its last 40 lines are printed when the make fails.

``flow/release_digest.py`` then compares those 30 digests with ``release/r13_gds_digest.txt``,
which holds the digests of release run R13. It prints one line for each level and layer group
and passes only when every digest is equal. A digest that differs, a group missing from either
file, an unparsed line or a file that can not be read is a failure.

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - Whole digest of R13 begins
   * - ``mrc_chan``
     - the partition, unchanged since release 1.2
     - ``a99c567254cb94d8``
   * - ``oronsay_mrc``
     - the changed top, as handed off
     - ``82d05cb46a59788d``

``release/r13_gds_digest.txt`` was generated by ``make release13`` with the release commit's
``flow/gds_digest.py``, and was taken only after the base check passed and both whole digests
matched those of R13. It must not be written again from another rebuild. ``make
release13-digest-case`` must see the check fail on a copy of that file in which the top's Metal3
digest differs (``tests/cases/release_digest_changed_layer``) and on a rebuild that wrote no
digests.

Rebuilding release 1.4
----------------------

``make release14`` rebuilds release 1.4 from its release commit dcb3dc1 in the same way and by
the same rules, in ``build/release14_rebuild``. At that commit the release is the plain flow of
both levels, so the commit's make runs the build steps of its sign-off and then its digests:
``route-mrc_chan gds-mrc_chan views-mrc_chan route-oronsay_mrc gds-oronsay_mrc gds-digest``.
The last writes the partition's and the top's GDS digests, whole and by layer group, into
``build/reports/gds_digest.txt`` of the extracted tree, and ``flow/release_digest.py`` compares
those 30 digests with ``release/r14_gds_digest.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - Whole digest of R14 begins
   * - ``mrc_chan``
     - the partition, as handed off
     - ``3605f103de4cf517``
   * - ``oronsay_mrc``
     - the top, as handed off
     - ``505b7730ed17c588``

``release/r14_gds_digest.txt`` holds the digests of the GDS that release run R14 built in its
clean checkout of the release commit. It was generated from those two files by ``make
release14-digests R14_TREE=DIR``, where ``DIR`` is that checkout. The target runs the release
commit's own ``flow/gds_digest.py`` in ``DIR`` and refuses a folder that is not a clean checkout
of dcb3dc1. ``make release14-digest-case`` runs the failing case of release 1.3 on this file.

Rebuilding release 1.5
----------------------

``make release15`` rebuilds release 1.5 from its release commit 4816e0f in the same way, in
``build/release15_rebuild``. Release 1.5 keeps release 1.4's flow, and the top's diode stage is
part of the commit's routing target, so its make runs release 1.4's steps: ``route-mrc_chan
gds-mrc_chan views-mrc_chan route-oronsay_mrc gds-oronsay_mrc gds-digest``. The digests are
written into ``build/reports/gds_digest.txt`` of the extracted tree and compared with
``release/r15_gds_digest.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - Whole digest of R15 begins
   * - ``mrc_chan``
     - the partition, as handed off
     - ``834f2bec8e1cd129``
   * - ``oronsay_mrc``
     - the top, as handed off
     - ``9b3d617f4b45457b``

``release/r15_gds_digest.txt`` holds the digests of the GDS that release run R15 built in its
clean checkout of 4816e0f, generated by ``make release15-digests R15_TREE=DIR``. One rule in
``flow/releases.mk`` makes the digests of releases 1.4 to 1.6, each with its own release
commit's ``flow/gds_digest.py``, and refuses a folder that is not a clean checkout of that
commit. It reads the folder's status without git's optional locks, so that the kept checkout's
index is not written. ``make release15-digest-case`` runs the failing case of release 1.3 on
this file.

Rebuilding release 1.6
----------------------

Release 1.6 (commit c97f769) has two products, and ``make release16`` rebuilds both in
``build/release16_rebuild`` by the same rules. The commit's make runs once for each product,
``PRODUCT=g150`` and then ``PRODUCT=d2k``, each with release 1.4's steps: ``route-mrc_chan
gds-mrc_chan views-mrc_chan route-oronsay_mrc gds-oronsay_mrc gds-digest``. Both runs work in
the one extracted tree, the grade in its ``build/`` and D2K in ``build/d2k/``, and their logs are
``make-g150.log`` and ``make-d2k.log`` of the rebuild folder. A failed make of the grade stops
the target before D2K is built.

Each product's make writes its digests into ``reports/gds_digest.txt`` of its own build folder,
with the level names ``mrc_chan`` and ``oronsay_mrc``. ``flow/release_digest.py`` reads the
derivative's file as ``--built d2k=PATH``, which puts its levels under ``d2k/mrc_chan`` and
``d2k/oronsay_mrc``, and compares all 60 digests with ``release/r16_gds_digest.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - Whole digest of R18 begins
   * - ``mrc_chan``
     - the grade's partition, release 1.5's
     - ``834f2bec8e1cd129``
   * - ``oronsay_mrc``
     - the grade's top, release 1.5's
     - ``9b3d617f4b45457b``
   * - ``d2k/mrc_chan``
     - D2K's partition, as handed off
     - ``17bacb3e007d42bc``
   * - ``d2k/oronsay_mrc``
     - D2K's top, as handed off
     - ``2cb89925272a871c``

``release/r16_gds_digest.txt`` holds the digests of the four GDS that release run R18 built with
``make signoff`` in its clean checkout of c97f769, generated by ``make release16-digests
R16_TREE=DIR``. The first cut of release 1.6 (run R16 on commit 14d96ed) is not the release.
The grade's 30 digests equal release 1.5's. ``make release16-digest-case`` runs the failing case
of release 1.3 on this file, and a third input in which D2K's top alone differs on Metal3,
written as the two files that a rebuild gives (``tests/cases/release_digest_product_layer``).

Views for chip integration
--------------------------

``make views-oronsay_mrc`` runs ``flow/top_views.tcl`` on ``final.odb``: once for the abstract
``views/oronsay_mrc.lef`` and once per corner for ``views/oronsay_mrc_slow.lib``, ``_typ.lib``
and ``_fast.lib``. Each timing session loads one corner's cell, SRAM and partition libraries,
reads ``views/oronsay_mrc.sdc`` (the ``func`` constraints without the driving cells) and the
top's SPEF, and writes the model. The hand-off notes give the layers of the abstract and the
limits of the models. The views are rebuilt with the routed database and its SPEF, and the
partition's views reach them through that database.

Results
-------

Figures are taken with the partition's views written from its routed database, which carry its
clock insertion as max_clock_tree_path arcs. The partitions are timed by these views, so the
top's slack leaves out paths inside them, which the flat timing check covers. The clock tree and
the final rows come from a session for each corner, the global route and routed rows from the
routing stage's session with both corners.

Release 1.1's layout (run R11), placed with ideal clocks and final after the shift repair, one
corner a session:

.. list-table:: Worst setup and hold slack (ns) per clock in func, run R11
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
     - +0.942 / -
     - +2.920 / -
     - +3.315 / -
     - +6.381 / -
     - +4.734 / -
   * - final
     - slow
     - +1.903 / +0.326
     - +2.639 / +0.310
     - +2.866 / +0.344
     - +6.338 / +0.366
     - +5.115 / +0.402
   * - final
     - fast
     - +2.863 / +0.111
     - +5.195 / +0.117
     - +5.041 / +0.120
     - +6.755 / +0.117
     - +6.570 / +0.125

Placement without the placer's own buffering leaves clk_smp at +0.942 ns with ideal clocks,
against +2.005 ns in release 1.0; the setup repair after the tree closes the difference. Release
1.0's layout by stage (run R10):

.. list-table:: Worst setup and hold slack (ns) per clock in func, no failing end at any stage, run R10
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
     - +2.005 / -
     - +3.381 / -
     - +3.833 / -
     - +6.285 / -
     - +3.586 / -
   * - clock tree, repaired
     - slow
     - +1.856 / +0.280
     - +2.374 / +0.236
     - +3.383 / +0.332
     - +6.320 / +0.322
     - +3.100 / +0.323
   * - clock tree, repaired
     - fast
     - +2.815 / +0.084
     - +5.052 / +0.100
     - +5.228 / +0.101
     - +6.751 / +0.102
     - +3.852 / +0.100
   * - global route, repaired
     - slow
     - +1.914 / +0.299
     - +2.609 / +0.239
     - +3.342 / +0.321
     - +6.329 / +0.322
     - +2.691 / +0.320
   * - global route, repaired
     - fast
     - +2.852 / +0.099
     - +5.170 / +0.103
     - +5.228 / +0.101
     - +6.752 / +0.102
     - +3.700 / +0.101
   * - routed, extracted
     - slow
     - +2.106 / +0.298
     - +2.733 / +0.214
     - +3.400 / +0.312
     - +6.330 / +0.330
     - +2.692 / +0.328
   * - routed, extracted
     - fast
     - +2.913 / +0.097
     - +5.223 / +0.098
     - +5.254 / +0.096
     - +6.753 / +0.105
     - +3.700 / +0.100
   * - shift repair, extracted
     - slow
     - +1.572 / +0.307
     - +2.721 / +0.261
     - +3.389 / +0.313
     - +6.330 / +0.330
     - +2.155 / +0.349
   * - shift repair, extracted
     - fast
     - +2.712 / +0.102
     - +5.219 / +0.104
     - +5.250 / +0.096
     - +6.753 / +0.105
     - +3.473 / +0.107

.. list-table:: Insertion delay from the clock pins and skew (ns), after the shift repair
   :header-rows: 1

   * - Clock
     - Slow insertion
     - Slow skew
     - Fast insertion
     - Fast skew
   * - clk_smp
     - 1.817 to 2.301
     - 0.484
     - 0.768 to 1.009
     - 0.241
   * - clk_half
     - 1.858 to 2.254
     - 0.396
     - 0.796 to 1.021
     - 0.225
   * - clk_qtr
     - 1.885 to 2.304
     - 0.418
     - 0.809 to 0.995
     - 0.186
   * - hclk
     - 1.893 to 2.298
     - 0.405
     - 0.819 to 1.001
     - 0.182
   * - dec_clk at the pin
     - 2.060 to 2.339
     -
     - 0.883 to 1.012
     -

These are the flow's own figures, with skew taken between the earliest early and the latest late
arrival. Partition clock pins count with the insertion of their views at the pin's slew. The
divider registers, which are the sources of clk_half and clk_qtr, are no sinks of the tree and
are left out. The clock report gives the skew on mean arrivals, as the specification's limit is
judged: 0.225 ns for clk_smp and 0.323 ns for clk_half at the slow corner, 0.094 and 0.188 ns at
the fast corner.

.. list-table:: Clock pins of the partitions, after the shift repair
   :header-rows: 1

   * - Clock
     - Corner
     - Late arrival (ns)
     - Spread (ns)
     - Slew (ns)
   * - clk_smp
     - slow
     - 1.824 to 1.838
     - 0.014
     - 0.085
   * - clk_half
     - slow
     - 1.673 to 1.681
     - 0.008
     - 0.089
   * - clk_smp
     - fast
     - 0.778 to 0.782
     - 0.004
     - 0.039
   * - clk_half
     - fast
     - 0.716 to 0.719
     - 0.003
     - 0.042

.. list-table:: Routed layout
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (fillers aside)
     - 19,904 after routing (383,154 um2), 21,533 after the shift repair
   * - Antenna diodes
     - 1 (``scan_mode``)
   * - Global route overflow, first and after repair
     - 0 and 0
   * - Router violations, after routing and after the shift repair
     - 0 and 0
   * - Antenna violations
     - 0

In shift, the repaired layout meets setup and hold at both corners. The sign-off command passes
at the top on release 1.0's layout, which held 909 more diodes beside the partitions' pins, with
its DRC on the kit's main rules and without the density rules, and flat timing across both
levels passes in both modes at both corners (worst hold +0.034 ns, clk_half at the fast corner).
The timing setup check lists 32 AHB inputs that the RTL does not read (unused ``ahb_hwdata``,
``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``) as unconstrained once
repair has removed their port buffers.

Long-delay derivative (D2K)
---------------------------

``make PRODUCT=d2k`` builds the derivative's top with the same scripts, which take every size
from the D2K partition's LEF and the top's netlist. Its own top settings, in
``flow/oronsay_mrc_d2k.tcl``, are sourced by the stages that read them after their own.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Partition
     - from its LEF
     - 705.12 x 1,122.66 um
   * - Core width
     - 4 x 705.12 + 3 x 39.84
     - 2,940.00 um
   * - Top's cell area
     - synthesized, registers as scan twins
     - 360,627 um2 (305,353 um2 as synthesized)
   * - Strip
     - 77 rows, kept from release 1.6, where they came from (360,627 + 98,977) / 0.54 /
       2,940.00 = 289.50 um, rounded up to rows
     - 291.06 um
   * - Core
     - 30.24 + 1,122.66 + 291.06 high
     - 2,940.00 x 1,443.96 um
   * - Die
     - core with 4.80 um at each side and 3.78 um at the top and bottom
     - 2,949.60 x 1,451.52 um (4.28 mm2, against the goal of 4.40 mm2)
   * - Utilization
     - top's cell area and SRAMs over the strip
     - 53.7% in release 1.6, 55.1% in run R22

The channels lie at x = 709.92 to 749.76, 1,454.88 to 1,494.72 and 2,199.84 to 2,239.68 um. The
strip is 2,940 um long against the grade's 2,544 um, and with the grade's 48 spare groups a
register of u_align stood 95.9 um from a free spare flop, over the 95-um plan. The derivative
therefore plans 56 groups (``spare_groups``), and the farthest register stood 85.3 um from one
in D1 and 89.9 um in D4.

The partition's abstract carries the ratio of its own wire behind each pin. On D2K's partitions
an input (``fe_data[6]`` of u_chan1 and ``fe_data[7]`` of u_chan2 in run D1, ``fe_data[12]`` of
u_chan1 in run D2) runs about 114 um on Metal2 to its hold cell inside, which reads 210 to 219
against the limit of 200 before the top adds any metal, and the router's repair places no diode
on a net that leads into a block. The last-diode stage therefore runs the router's antenna check
and puts a diode beside every partition pin that it names, and holds a net to Metal1 and Metal2
where its diode does not join the partition's wire below Metal3 (section Last diodes). The
grade's top has no such pin, and neither has the derivative's top of runs D4 and R18.

The clock trunk is the grade's, from the same script: its south-margin runs reach the channels
between partitions 0 and 1 and between 2 and 3, and the climbs reach the clock pins at the
partitions' logic centre, 765 um above the core's south edge.

The partitions' reset takes a trunk of its own (``reset_climbs`` in the derivative's settings).
Left to repair, the reset ran from the clock generator up the centre channel to the strip, west
along the strip and back, and down the channel to the west partitions' pins through 20
repeaters, 3.598 ns after the partitions' clock on run D3, over their 3.45 ns budget. The clock
tree stage now traces each partition's rst_n back through the buffers and inverters that repair
put in front of it to the reset's last gate, the scan bypass mux of mrc_reset_sync in the south
margin, and gives the four pins a driver beside it, a buffer at the foot of each clock channel
and a climb on TopMetal1 beside the clocks' (``flow/top_reset_climbs.tcl``). Every pin must reach
the output net of that gate through an even number of inverters. A pin that traces back to
another net, or through an odd number, stops the stage, because the climbs carry one reset and
joining a second one to them would merge two resets. Only the cells on the traced paths that
drive nothing once the pins have moved are removed, and ``cts.tree.rpt`` names them (seven
buffers on D2K's top). On run D4 every partition's reset arrives 1.56 ns after its clock.

``make PRODUCT=d2k reset-climbs-case`` runs the climbs on a small top of four partitions
(``tests/cases/reset_second_net``), whose rst_n pins come from one mux through two buffers to two
of them and through the first buffer and two inverters to the other two, while a register shares
the first buffer's output. The climbs must remove the second buffer and both inverters and keep
the first buffer. With u_chan2's pin moved to a buffer of the hresetn synchronizer's output, the
same run must stop on ``reset climbs: u_chan2/rst_n is reset from copy_n and u_chan0/rst_n from
rst_smp_n``. The climbs of release 1.6 traced u_chan0's pin alone and walked back from every old
net through any driver left without loads. On this top they joined u_chan2 to the first reset and
removed the second reset's buffer, and stopped only at the synchronizer's register, which has no
input A.

Figures of the routed top of run D4, at the slow corner unless noted, with sign-off's own
extraction for the clock reports. The partition pins are reached 1.47 to 1.48 ns after the
clk_smp pin, the latest partition register 2.38 ns after it through the partition's timing view
(0.91 ns inside), the top's own registers within 2.39 ns and the dec_clk pin within 2.49 ns,
against the cap of 5.1 ns. The skew on mean arrivals is at most 0.365 ns (clk_half) against 0.6
ns, and at crossing registers at most 0.276 ns. ``make PRODUCT=d2k clock-window`` puts the two
clocks at most 0.012 ns apart at the pins in ``func`` and 0.031 ns in ``shift``, and the widest
window at 0.170 ns in ``func`` and 0.191 ns in ``shift`` (0.070 and 0.077 ns at the fast corner),
within the partition's 0.33 ns with the 50 ps. d_smp + d_half is 2.56 ns, under the 3.6 ns up to
which the partition's 0.33 ns holds (plan, section Long-delay derivative (D2K)).

The weight path to the farthest partition (``make PRODUCT=d2k weight-path``, flat) runs from
``u_weight/g_channel[3].channel_weight[6]`` through two repeaters to the weight register of
u_chan3. It arrives 6.38 ns after the clk_qtr edge, 2.15 ns of it from the register's output to
the partition's pin, and holds +1.838 ns. The load enable to the weighting's clock gate holds
+3.104 ns in u_chan0 and at least +3.66 ns in the others.

.. list-table:: Worst setup and hold slack (ns) per clock in func, routed D2K top of run D4
   :header-rows: 1

   * - Corner
     - clk_smp
     - clk_half
     - clk_qtr
     - dec_clk
     - hclk
   * - slow
     - +0.692 / +0.284
     - +2.446 / +0.236
     - +1.484 / +0.405
     - +5.547 / +0.407
     - +4.281 / +0.340
   * - fast
     - +1.824 / +0.107
     - +4.713 / +0.116
     - +4.133 / +0.115
     - +5.994 / +0.124
     - +5.673 / +0.120

Sign-off reads +0.809 ns of setup and +0.103 ns of hold on the same layout, 55.42 mW in
release 1.6's ten-frame workload at the typical corner (58.62 mW in release 1.7's, against the
grade's bound of 55.9 mW) and a static drop of 0.09% on VDD
and 0.08% on VSS. Flat timing of the
whole block (``make PRODUCT=d2k flat-timing``) read setup at +0.672 ns (slow) and hold at
+0.098 ns (fast, ``shift``, scan_en into ``u_ahb/st_hold[2]``) on D4, under the +0.10 ns target.
With the flat hold round (Last hold round, above), which put one delay cell at that end, it reads
+0.675 ns and +0.105 ns (hclk, both modes) in runs R17 and R18, and sign-off's figures above are
unchanged.
