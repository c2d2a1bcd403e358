Constraints and partition flow
==============================

Both levels are constrained in two modes, ``func`` and ``shift``, each in its own SDC file under
``constraints/``. A shared file per level (``NAME.common.sdc``) sets the derates, the port
drivers and loads, and propagates the clocks once the clock tree exists. Port delays are written
against the mean clock arrival at the registers through ``at_mean_arrival``, so the same file
serves synthesis, layout and sign-off.

Clocks
------

All three sample clocks rise together and are timed together at their ratios. None of them has a
false path or a clock group to another.

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - ``func`` period (ns)
     - ``shift`` period (ns)
     - Setup / hold uncertainty (ns)
   * - clk_smp
     - port ``clk_smp``
     - 6.667
     - 40
     - 0.2 / 0.05
   * - clk_half
     - top: output of ``u_clkgen.u_mux_half.u_cell``, divide by 2; partition: port ``clk_half``
     - 13.334
     - 40 (partition only)
     - 0.4 / 0.05
   * - clk_qtr
     - output of ``u_clkgen.u_mux_qtr.u_cell``, divide by 4
     - 26.668
     - none
     - 0.8 / 0.05
   * - dec_clk
     - port ``dec_clk``, generated from clk_half (from clk_smp in ``shift``)
     - 13.334
     - 40
     - 0.4 / 0.05
   * - hclk
     - port ``hclk``
     - 20
     - 40
     - 0.6 / 0.05

The divided clocks are defined on the outputs of the scan bypass muxes and not on the divider
registers, because a generated clock on a register output stops the clock tree builder. In
``shift`` the muxes pass clk_smp, so the top has no divided clocks in that mode. Setup
uncertainty is 3% of each period (1.2 ns in ``shift``).

Every cell and net delay is derated by 5% early and late. Every input is driven by
sg13g2_buf_4, the clock inputs by sg13g2_buf_8, and every output drives 10 fF.

Partition port budgets
----------------------

The partition's budgets are its share of the top's paths. The top's share of a path is what its
routed layout leaves of it at the slow corner. For an input that is the latest arrival at the
partition pin less the mean clock arrival at the partition's registers, and for an output the
clock period less the uncertainty less the time that the top's path still needs after the pin,
counted from the same mean arrival. The top closes against the partition's timing views and not
against these budgets, so its share moves from one layout to the next by up to 0.9 ns. Each
budget is therefore the largest share measured on three routed tops, release 1.3's (run R13,
timed with the grade's constraints) and the grade's first and third (runs R14a and R14c), plus
0.5 ns, rounded up to 0.05 ns. ``make port-budgets`` measures the same shares on the routed top
and fails where one is over its budget. Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Top's share, R13 / R14a / R14c (ns)
     - ``func`` max delay (ns)
     - ``shift`` max delay (ns)
   * - Front end
     - ``fe_data``
     - clk_smp
     - 3.56 / 3.82 / 3.48
     - 4.35 in
     - 20 in
   * - Reset
     - ``rst_n``
     - clk_smp
     - 1.91 / 1.98 / 2.91
     - 3.45 in
     - 20 in
   * - Configuration and read control
     - ``cfg_threshold``, ``rd_start``, ``rd_pos``, ``wt_load``
     - clk_smp
     - 2.45 / 2.76 / 3.10
     - 3.6 in
     - 20 in
   * - Weights
     - ``wt_weight``
     - clk_smp
     - 2.51 / 3.10 / 2.99
     - 3.65 in
     - 20 in
   * - Marker events and statistics
     - ``mk_valid``, ``mk_pos``, ``st_corr``, ``st_var``
     - clk_smp
     - 1.32 / 2.15 / 1.27
     - 2.7 out
     - 20 out
   * - Weighted words
     - ``cw_valid``, ``cw_data``
     - clk_half
     - 5.71 / 5.59 / 5.51
     - 6.25 out
     - 20 out
   * - Scan
     - ``scan_en``, ``scan_in`` / ``scan_out``
     - clk_smp
     - not measured
     - 3.75 in / out
     - 20 in / out

The front end's share is the top's 3.0 ns input delay and the top's port buffer and wire. The
weights leave clk_qtr registers at the top, whose edges are clk_smp edges, so their share counts
from the clk_smp edge. ``rst_n`` is the top's ``rst_smp_n``, the reset synchroniser's register in
the strip, and reaches the four partitions through a buffered tree across the die, 2.7 ns in
R14c. Recovery is checked against it. The weighted words' share holds the combiner's adder ahead
of its register.

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func`` max delay (ns)
     - ``shift`` max delay (ns)
   * - Front end
     - ``fe0_data`` to ``fe3_data``
     - clk_smp
     - 3.0 in
     - 20 in
   * - Decoder
     - ``dec_llr``, ``dec_valid``, ``dec_sob`` / ``dec_ready``
     - dec_clk
     - 6.667 out / in
     - 20 out / in
   * - AHB-Lite
     - ``hresetn``, ``ahb_*``
     - hclk
     - 11.0 in / out
     - 20 in / out
   * - Scan
     - ``scan_in`` / ``scan_out``
     - clk_smp
     - 3.75 in / out
     - 20 in / out
   * - Reset
     - ``rst_n``
     - asynchronous
     - 6.667 bound (see below)
     - 20 in (clk_smp)

dec_clk has no register behind it, so its port delays count from the dec_clk pin.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` (and ``scan_mode`` at the top)
     - ``func``
     - Scan shift and the clock bypass are off in functional operation.
   * - ``set_case_analysis 1`` on ``scan_en`` (and ``scan_mode`` at the top)
     - ``shift``
     - Chains shift, clock gates are held open and the dividers are bypassed.
   * - ``set_max_delay 6.667 -from rst_n`` and ``set_false_path -hold -from rst_n``
     - ``func``
     - ``rst_n`` is asynchronous and enters only through a two-register synchroniser.
   * - ``set_max_delay 6.667 -ignore_clock_latency`` between hclk and clk_smp both ways, with
       ``set_false_path -hold``
     - ``func``
     - Configuration and status cross only through synchronisers and handshakes that hold the
       data.
   * - ``set_max_delay 17.667 -ignore_clock_latency -from hresetn -to clk_smp``
     - ``func``
     - ``hresetn`` clears the clk_smp copy of the bus reset directly, and its release is
       synchronised. The bound is the port's 11-ns budget plus one clk_smp period.

There is no multicycle path. During layout the flow lifts the case analysis on ``scan_en``, so
that the shift paths are timed and repaired for hold together with the functional ones.

Partition flow
--------------

Each stage reads the checkpoint of the stage before it and writes its own database and DEF into
``build/NAME/``. A stage is redone only when the content of one of its inputs changes. The
settings of the partition, arranged by stage, are in ``flow/mrc_chan.tcl``, and ``tools/``
names the programs that run each step.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``make synth-mrc_chan``
     - ``tools/synth.tcl``
     - ``synth.v``, ``synth.rpt``
   * - ``make floorplan-mrc_chan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``, ``floorplan.def``, ``floorplan.rpt``
   * - ``make scan-mrc_chan``
     - ``flow/scan.tcl``
     - ``scan.odb``, ``scan.def``, ``scan.rpt``
   * - ``make pdn-mrc_chan``
     - ``flow/pdn.tcl``
     - ``pdn.odb``, ``pdn.def``
   * - ``make place-mrc_chan``
     - ``flow/place.tcl``, ``flow/ties.tcl``, ``flow/spares.tcl``
     - ``place.odb``, ``place.def``, ``place.v``, ``place.timing.rpt``
   * - ``make cts-mrc_chan``
     - ``flow/cts.tcl``
     - ``cts.odb``, ``cts.def``, ``cts.timing.rpt``, ``cts.clock.rpt``
   * - ``make route-mrc_chan``
     - ``flow/route.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final_slow.spef``, ``final_fast.spef``,
       ``route.timing.rpt``, ``route.summary.rpt``
   * - ``make gds-mrc_chan``
     - ``flow/gds.py``
     - ``final.gds``
   * - ``make picture-mrc_chan``
     - ``flow/picture.tcl``
     - ``final.png``
   * - ``make check-mrc_chan``
     - ``flow/check_floorplan.py``
     - pass or fail of the floorplan and scan targets
   * - ``make views-mrc_chan``
     - ``flow/abstract.tcl``, ``flow/timing_model.tcl``
     - ``views/mrc_chan.lef``, ``views/mrc_chan_CORNER.lib``
   * - ``make equiv-mrc_chan``
     - ``tools/``
     - pass or fail of the equivalence of ``place.v`` and the RTL

Floorplan
~~~~~~~~~

The core area follows from the synthesized cell area, with every register counted at the area
of its scan twin, and from the two SRAMs of 702.83 x 136.97 um:

  core area = (cell area + 2 x 96,267 um2) / 0.54

The core width gives 1.6:1 for that area and is rounded up to whole sites (0.48 um), and the
height follows from the area, rounded up to whole rows (3.78 um). A level may keep an earlier
release's core instead (``core_size``): release 1.5 keeps release 1.4's 596.64 x 956.34 um,
which its cells fill to 54.03%, where the formula would add two sites for the new clock gates. The die adds 4.80 um on each
side and 3.78 um at the top and bottom, so it is 20 tracks wider than the core. The die width
must be a whole number of 0.48-um tracks, because partitions 1 and 3 are placed mirrored at the
top, and the floorplan stops if it is not. ``floorplan.rpt`` records these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area, without and with scan registers
     - 101,049 and 114,708 um2
   * - Core area
     - 568,966 um2 by the formula, 570,591 um2 after rounding
   * - Core
     - 596.64 x 956.34 um (1,243 sites, 253 rows), aspect 1.603
   * - Die
     - 606.24 x 963.90 um (1,263 tracks wide), 584,355 um2
   * - Starting utilization
     - 53.8%

Both banks stand upright on the west edge, flush with the core's south edge. They are found as
the instances of the SRAM master and ordered by name. Bank 0 (even words) is placed in R90 at
the core's south-west corner, so its pins face east, and bank 1 (odd words) in MXR90 60 um
further east, which maps the view's (x, y) to (y, x), so its pins face west and each pin lies
at the height of the same pin of bank 0. The channel between the two pin edges holds the packing
register, the SRAM input and output registers and the read alignment. Each bank has a 4-um halo,
and the rows under the banks and their halos are removed, which leaves 52 um of rows in the
channel, 262.70 um of the core beside the bank column and 253.51 um above it.

The ``fe_`` pins lie on the south edge at the foot of the channel. The clock pins and
``rst_n`` lie on the east edge within 20 um of the height of the centre of the logic, which
fills the core beside the bank column and the full width above it (y = 570.52 um). Every other
port lies on the north edge. Pins use Metal2 on the north and south edges and Metal3 on the east
edge, and signals route on Metal1 to Metal5.

Scan
~~~~

After the floorplan every register is replaced by its scan twin under its own name
(sg13g2_dfrbpq_1 by sg13g2_sdfrbpq_1, and so on), with SCE on ``scan_en``. A first placement
then gives the chain order. Registers are ordered by clock (clk_smp first) and, within a clock,
in a snake over bands of ten rows, and the order is cut into two chains of equal length
(``scan_in[1:0]`` to ``scan_out[1:0]``). A chain never ends on the first stage of a
synchroniser, since that register would then drive a port. The chains hold 470 and 471
registers, and only the second changes clock, once. The clock gates are no registers and keep
their clock, and the chains pass through the registers behind them like any other.

Power grid
~~~~~~~~~~

The rows have Metal1 rails (0.44 um), which TopMetal1 straps (2.2 um wide, 75.6 um pitch,
running north-south) feed through via stacks. ``VDDARRAY!`` is joined to VDD. The grid builder
keeps these core straps off the banks, so they stop at the banks' top edge. The channel's rows
end at both halos, so the straps' offset is derived from the banks' places: it puts a VSS strap
(x = 152.87 um) and a VDD strap (x = 190.67 um) half a pitch apart in the middle of the
channel's 52 um of rows, and every row segment there reaches both nets.

An upright bank's Metal4 supply bars run east-west, across the rows, and so does Metal5, so
only TopMetal1 straps can cross them. Each bank orientation has a grid of its own of upright
TopMetal1 straps (2.2 um wide, a VSS and a VDD strap every 28 um), joined to every bar that
they cross by Metal4 to TopMetal1 via stacks. The VDD! bars cover only the 47 um next to the pin
edge and the VDDARRAY! bars the rest. The offset of each grid is worked out from the side that
the bank's pins face, so that a VDD strap is centred 23.5 um from the pin edge, wholly over
VDD!, and two more lie over VDDARRAY!, with the VSS straps between them. The power grid stage
checks every Metal4 bar of every bank's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins for a via of
its own net and stops if one has none (112 bars in each bank).

The bank straps end with the banks, and sign-off's grid, drop and LVS checks take a supply net
only as one piece, so two Metal5 bridges, one of each net and 2.0 um wide, run across both
banks and the channel near their top (VSS at y = 686.07 um, VDD at y = 693.63 um) and join the
bank straps to the channel's core straps. Each lies in a gap between two
bars of the other net and between two rails, clear of the other net's via stacks. Apart from
these two bridges Metal5 carries no power, so it stays free for signals over the rows and the
banks. Every TopMetal1 strap, over the rows and over the banks, is a supply pin of the
partition, so that the top's TopMetal2 feeds the banks directly as well.

Placement
~~~~~~~~~

Ports get buffers, the cells are placed timing-driven at a target density of 0.62, slew,
capacitance and tie fan-out are repaired, and the cells are legalized. Timing is then reported
per clock at the slow corner (1.08 V, 125 C) with the derates and uncertainty of the
constraints and ideal clocks.

The timing-driven placement repairs as it goes and keeps what it adds (410 buffers and 200
inverters). Most of these build the trees of nets with more than 8 loads, the library's fanout
limit. Of the 653 cells that placement adds to nets, 540 lie in such trees, and ``scan_en`` and
``rst_n``, which each reach all 941 registers, take 192 and 180. When placement keeps none
(``-keep_resize_below_overflow 0``), the electrical repair builds the same trees from more cells,
and the setup repair after the tree rebuffers the paths that were left short. In three routed
layouts of run R11a that differed only there, placement without its repair gave 7,492 cells, and 7,415 with the
synthesized buffers also removed before placement, against 7,422 with it. The placement's own
repair is therefore kept.

Of the 368 signal pins of each bank, 252 are tied off (186 low, 66 high): the BIST inputs, port B's
write data and mask, A_DLY and B_DLY. The two BIST clock pins are tied low as well. The tie fan-out
repair gives each pin a tie cell of its own, and ``flow/ties.tcl`` then shares them out. Along each
edge of a macro, signal pins tied to the same value are taken in order into groups. A pin joins the
first group whose first pin lies within 20 um (``tie_share_reach``), whose last pin lies at least
1.0 um away (``tie_pin_spacing``) and which is below the fanout limit of the tie cell's output in
the Liberty (the library's ``default_max_fanout`` of 8). Otherwise it starts a group of its own.
Each group keeps the tie cell of its middle pin, and the other tie cells are removed. The kept tie
cells and their nets are marked dont_touch, because the repairs at the clock tree and on the global
routes would otherwise give every pin of a macro its own tie cell again (the layout tool warns that
it left them). The procedure finds the macros and tie cells by query, so the top's flow can use it
too.

.. list-table::
   :header-rows: 1

   * - Tie cell
     - Pins held
     - Tie cells
   * - sg13g2_tielo
     - 7, 5, 4, 3, 2 and 1
     - 4, 62, 2, 6, 4 and 4
   * - sg13g2_tiehi
     - 3, 2 and 1
     - 40, 4 and 4

Most low groups hold five pins and most high groups three. The 504 tied signal pins of the two
banks share 122 tie cells. A_DLY and B_DLY keep one each, since no pin of their value lies within
reach, and so do the BIST clock pins, which the procedure leaves out. That makes 130 tie cells in
all.

The spacing keeps adjacent pins, which stand 0.51 um apart, on different tie cells. Where two of
them shared one, the router joined them on Metal2 at the bank edge and left a notch of 0.02 um,
which the kit's rule M2.b (0.21 um) flags and the router's own check passed. The first layout with
shared tie cells had four such markers at bank 0, and the one with the spacing has none.

The spare groups of the specification (section Spare cells) go in once the logic is legal,
from ``flow/spares.tcl`` with the settings ``spare_groups`` (20), ``spare_reserve`` (3),
``spare_units`` and ``spare_reach`` (95 um) of ``flow/mrc_chan.tcl``. Seventeen groups are
planned: they are shared among the correlator, the statistics, the weighting and the delay
buffer by their placed registers and stand at the centres of each unit's register clusters. The
clusters are found by k-means, started from the register nearest the unit's centroid and then
each time from the register farthest from the centres chosen, so no seed is drawn. Each centre
then moves to the register nearest it, which lies on a row and never over a bank. The number
shared among the units is the largest that leaves room for the groups that bring the last
registers within reach, each at the register that reaches the most of them. A group's 14 cells
are set in three rows around its centre, and its four tie cells take 7, 7, 7 and 4 of its 25
inputs. Every other cell is then held (LOCKED) while the legalizer finds the spares' sites, so
no register moves. The three groups held back then go one at a time to the register farthest
from every free spare flop, and the stage stops if a register is still over 100 um from one.

In run R12b the spares went in before legalization, which pushed the bank channel's registers
aside: the hold repair added 259 cells against 152 without spares, and the partition held 7,807
cells other than spares. Settled into free sites (run R12c) the repair added 155 and the
partition held 7,660. In run R12 the farthest register lies 87.3 um from a free spare flop and
the partition holds 7,663 cells other than spares (7,542 in R11).

Cells of the synthesized netlist, per unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - chan_correlator
     - 3,639
     - 58,558
   * - chan_marker_stats
     - 401
     - 6,134
   * - chan_delay_buffer (with its two SRAMs)
     - 650
     - 207,132
   * - chan_weighting
     - 1,675
     - 20,445
   * - mrc_chan, input register and glue
     - 41
     - 1,285
   * - Total
     - 6,406
     - 293,554

After placement the partition of R11a held 7,186 instances in 313,044 um2 (55% of the core). Timing is
read in the functional mode (``scan_en`` at 0). These figures are estimates, since the clock tree
and the hold repair are still to come.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing endpoints
   * - clk_smp
     - 0.806
     - 0
     - 0
   * - clk_half
     - 1.639
     - 0
     - 0

With ideal clocks the SRAM data inputs miss hold by up to 0.660 ns (92 endpoints) at the slow
corner, which is left to the hold repair after the clock tree.

Clock tree
~~~~~~~~~~

Both clocks get a tree of their own from their ports, with at most 8 sinks on a leaf net
(the library's fanout limit) and a skew bound of 0.2 ns, which leaves 0.1 ns of the partition's
0.3-ns skew share for routing and derates. The constraints are then read again with the tree
in place, so that the port delays count from the registers' mean clock arrival. Setup and hold
are repaired at the slow and the fast corner together, in one session. The partition's clocks
both enter at ports, so no divided clock mixes the two corners' latencies there.

Each clock gate is a sink of the tree above it, and its output net gets a subtree of its own,
which the tree builder balances against the free sinks. The gate's clock pin therefore sees the
clock earlier than its bank by the subtree's insertion, and its enable is checked against that
pin. ``cts.gates.rpt`` lists each gate with its clock arrival, its sinks and their arrival, the
slack of its enable at the slow corner and the source of its test enable, followed by the
enable paths (``report_checks -to`` the gates' GATE pins). The stage stops if a gate's SCE pin
is not driven from ``scan_en`` through buffers or an even number of inverters, because shift
must pass every edge.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Gate clock pin (ns)
     - Sinks
     - Sinks' arrival (ns)
     - Enable slack (ns)
   * - ``u_marker_stats/u_gate_event``
     - clk_smp
     - 0.120
     - 49
     - 0.692 to 0.700
     - 1.307
   * - ``u_weighting/u_gate_load``
     - clk_smp
     - 0.346
     - 12
     - 0.703 to 0.704
     - 1.443
   * - ``u_weighting/u_gate_copy``
     - clk_half
     - 0.240
     - 12
     - 0.597 to 0.603
     - 1.438

At the slow corner with estimated wires, clk_smp reaches its registers between 0.58 and 0.72 ns,
and clk_half reaches the SRAM clock pins at 0.35 ns and its registers by 0.60 ns. The gated
registers of clk_smp lie inside the spread of its free ones, and the clk_half copy of the weight
is the latest sink of clk_half. The worst enable path of each gate starts at
``rst_n``, since a reset opens every gate.

Since release 1.5 the tree aims at a slew of 0.17 ns at the registers at the slow corner
(``tree_max_slew``), in place of the tree builder's stock aim from the libraries (84 ps).
Sign-off allows 150 ps at the typical corner, and on run R14 the tree's worst register came 1.2
times its aim at the slow corner and 1.73 times faster at the typical corner in sign-off, so the
aim keeps a fifth of the limit in hand; run R15 read 91 ps at the typical
corner. The tree keeps its fanout of 8 and takes smaller cells (mostly sg13g2_buf_2 and
inverters at the leaves), and its buffers and clock wire fell from 1.94 to 1.28 mW in the
workload (the Oronsay-MRC specification, Power of the 150 MHz grade). Both hold repairs keep
0.14 ns: with 0.12 ns and this tree, sign-off read +0.100 ns on scan_en in shift and +0.104 ns on
the reset's removal checks (run R15d), since it takes another register as the ports' reference.

Hold is repaired to a margin of 0.1 ns, which covers the difference between the flow's parasitics
and sign-off's own extraction. The SRAMs' data inputs (``A_DIN``) are the worst case once the tree
is built, and in release 1.0 sign-off's worst hold slack lay at one of them (+0.073 ns at the fast
corner), so the margin stays. Hold repair may use the kit's delay cells (sg13g2_dlygate4sd1_1,
sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd3_1), which the other repairs and the tree leave alone. A
delay cell in front of an SRAM data input stands for a chain of about three buffers, and on one
placement the hold cells in front of ``A_DIN`` went from 102 buffers to 30 cells. In the last layout
of run R11a the repair added 127 hold cells after the tree, 60 of them delay cells, and 53 more on
the global routes, 51 of them in front of output ports, because the output delays count from the
mean clock arrival and the tree reaches some output registers early. In R11 it added 115 after the
tree and 2 on the global routes.

Routing
~~~~~~~

Signals route on Metal1 to Metal5. The global router keeps 55% of the Metal2 tracks, 50% of
Metal3, 30% of Metal1, 10% of Metal4 and 15% of Metal5 in reserve, which leaves the detailed
router room at the pins. The vertical layers keep less than the horizontal ones because the bank
channel carries nets lengthwise to the logic above the banks. With bank 1 in R270, whose pins run
in the reverse order, and the earlier 65% and 15%, the middle of the channel ended 10 tracks
over the adjusted capacity on 9 gcell edges.
Global routing must end without overflow, or the stage stops. Timing is repaired once more on the
global routes at both corners, antenna violations are mended with diodes (sg13g2_antennanp) and
jumpers to 10% below the limits, and the rows are filled with sg13g2_fill cells before detailed
routing. No decap cell is used, because the kit's decap cells break the Metal1 spacing rule M1.b
next to some wires.

With bank 1 in R270 the router left a marker or two at the banks' pin edges in every run. The
stage therefore routes the nets of each marker again from nothing with another seed, for up to
six rounds, and reports how many rounds it took. With bank 1 in MXR90 the first pass closes.
The router cures antennas only on a closed route.

The repair on global routes can leave a few ends under the hold margin once the layout is
extracted: in run R12c sign-off read +0.061 ns at the fast corner at four SRAM data inputs, with
the window between the two clocks in the constraints. The stage therefore extracts the routed
layout, gives every end still under 0.1 ns at either corner an sg13g2_dlygate4sd1_1 in front of
its pin, legalizes the new cells with every routed cell held, and routes only the touched nets
again (15 cells in run R12f). The resizer's own hold repair is not used for this round, because
during an incremental route it times on global-route estimates: with a margin of 0.1 ns it added
175 cells where the extraction had 15 ends under the margin.

The database and DEF are written before extraction, which drops the router's patches. The final report reads the
extracted parasitics at both corners. The extraction rules hold one nominal model, so
``final_slow.spef`` and ``final_fast.spef`` hold the same extraction and the corners differ by
their libraries.

``flow/gds.py`` streams the routed DEF in KLayout with the platform's layer map and replaces
each cell's LEF view by its drawing from the kit's standard cell and SRAM GDS. Pins are drawn
on datatype 2 and their labels on datatype 25 of each metal, as the kit's decks read them, so
no pin needs to be copied. ``flow/picture.tcl`` draws ``final.png`` from the DEF in OpenROAD.

Results of run R11, the release 1.1 build, at the slow corner unless noted, in the functional
mode, from the sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without fillers
     - 7,542 (6,492 in the synthesized netlist)
   * - Cell area, without SRAMs and fillers
     - 124,707 um2 (56% of the core with the SRAMs)
   * - Global route overflow
     - 0
   * - Router violations, antenna violations
     - 0, 0
   * - Setup slack
     - 0.536 ns
   * - Hold slack, fast corner
     - 0.090 ns
   * - Insertion, clk_smp and clk_half (ns)
     - 0.59 to 0.73 and 0.38 to 0.61 (fast: 0.25 to 0.32 and 0.16 to 0.26)
   * - Skew of the registers' arrival, clk_smp and clk_half (ns)
     - 0.071 and 0.183 (fast: 0.038 and 0.075)
   * - Static IR drop
     - 0.18% (limit 1.5%)

No setup or hold path fails at either corner, so TNS is 0 throughout. The insertion and skew
rows come from ``make clock-report-mrc_chan`` and count the SRAM clock pins, which clk_half
reaches first. Insertion is about a third of the partition's 1.8-ns share.

The cells that the flow adds to the synthesized netlist are counted by their names and masters
in the routed DEF. Release 1.0 gave each tied bank pin its own tie cell from the clock tree on
and repaired hold with buffers alone. The die, the port buffers and the hold margin are as they
were.

.. list-table::
   :header-rows: 1

   * - Cells
     - Added by
     - Release 1.0 (R10)
     - Release 1.1 (R11)
   * - Tie cells on the banks' pins
     - tie fan-out repair, ``flow/ties.tcl``
     - 508
     - 130
   * - Hold cells
     - hold repair after the tree and on global routes
     - 375
     - 117 (86 delay cells)
   * - Buffers and inverters of nets over the fanout limit and of late nets
     - timing-driven placement, setup repair
     - 594
     - 585
   * - Fanout and slew buffers
     - electrical repair
     - 60
     - 71
   * - Port buffers
     - ``buffer_ports``
     - 186
     - 186
   * - Clock tree cells
     - tree builder
     - 147
     - 164
   * - Rebuilt logic
     - setup repair
     - 25
     - 29
   * - Antenna diodes
     - antenna repair
     - 2
     - 3
   * - Synthesized cells removed
     - placement and repair
     - 231
     - 233
   * - Cells in the routed partition
     -
     - 8,068
     - 7,542

The flow's changes were first routed on release 1.0's RTL (run R11a, one layout a change), and
each layout was read by sign-off's slack, slew, capacitance, fanout, antenna and routing checks,
which passed on every one. The kit's DRC deck found the four M2.b notches in the third layout.
The second shares its tie cells and was not run through the deck. The last row is run R11, the
same flow on release 1.1's RTL with its new clock gates, signed off in full.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
     - DRC
   * - Release 1.0
     - 8,068
     - +0.532
     - +0.073
     - clean
   * - Tie cells shared within 20 um
     - 7,676
     - +0.569
     - +0.091
     - not run
   * - Delay cells in hold repair
     - 7,422
     - +0.549
     - +0.098
     - 4 markers of M2.b
   * - Adjacent pins on separate tie cells
     - 7,496
     - +0.552
     - +0.084
     - clean
   * - Release 1.1 RTL (R11)
     - 7,542
     - +0.536
     - +0.090
     - clean

In the last layout of R11a the worst hold slack lay at an input port (``rd_pos[9]`` to its
register), the SRAM data inputs had more, and the hold cell count moved with the tree by some
60 cells between these layouts, mostly at the output ports. The worst slew at an SRAM address
pin was 0.304 ns of its 0.595-ns limit, and the workload's power 12.03 mW (12.05 mW in release
1.0). R11's power, with release 1.1's gates, is 10.18 mW.

Flow checks
-----------

The partition's flow stops with an error, and make with a non-zero exit, on each of the faults
below. All of them are checked before global placement, and the last three again after
legalization.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Stages
   * - A constraint names an object that does not exist
     - every warning while the SDC is read is an error (``read_constraints``)
     - floorplan, scan, power grid, placement
   * - An endpoint or port without a constraint
     - ``check_setup`` for unconstrained endpoints, ports without delay, unclocked registers,
       loops and generated clocks, in the functional mode with the scan ports constrained
     - placement
   * - A macro that is not fixed, lies outside the core or off the manufacturing grid, stands in
       an orientation other than the banks' (R90 or MXR90), or overlaps another macro or its halo
     - ``check_macros``, and ``check_placement`` for the cells
     - floorplan, placement
   * - A die that is not a whole number of 0.48-um tracks wide
     - the outline's own check
     - floorplan
   * - A bank supply bar that no strap of its net reaches
     - every Metal4 bar of every bank's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins needs a via of its
       net to Metal5 on it
     - power grid
   * - A supply pin on no supply net, or a supply net that is not one connected grid with its pins
     - ``check_supplies``: a count of open VDD and VSS pins of every instance (the SRAMs' ``VDD!``,
       ``VDDARRAY!`` and ``VSS!`` included), then ``check_power_grid`` on VDD and VSS
     - power grid, placement, clock tree, routing
   * - A clock gate whose test enable does not come from ``scan_en``
     - the trace of each gate's SCE pin through buffers and inverters
     - clock tree

``check_setup`` writes its findings to ``place.check_setup.rpt``, which is empty on a clean run.
The cells are still off their rows before placement, so the grid is checked there as built and
the connection of every cell to the rails only after legalization.

Each check was seen to fail on a faulty copy of the placed flow's inputs:

.. list-table::
   :header-rows: 1

   * - Faulty input
     - Message
   * - ``get_ports fe_samples*`` in place of ``fe_data*``
     - ``2 warnings in the constraints``, ``port 'fe_samples*' not found``
   * - no output delay on ``scan_out``
     - ``constraint check failed``, with 2 unconstrained endpoints
   * - bank 1 moved 100 um down onto bank 0
     - ``illegal macros``, each bank overlapping the other
   * - ``VDDARRAY!`` of bank 0 and ``VSS`` of one NAND gate disconnected
     - ``unconnected supply pins``, 2 listed
   * - bank straps at a 60-um pitch from 50 um, so that no VDD strap crosses either bank's VDD!
       section
     - ``bank supply bars without a via to the grid``, with ``VDD! 8 of 40 bars joined`` in each
       bank; the grid check alone passed, since the middle VDD! bars kept each pin connected
   * - the bank straps without the two Metal5 bridges
     - ``check_power_grid`` finds VDD and VSS each in three parts (the core and each bank)

Views for the top
-----------------

``make views-mrc_chan`` writes the partition's views for the top into ``build/mrc_chan/views/``
from the routed database (``VIEW_STAGE``, by default ``final``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``mrc_chan.lef``
     - abstract: signal pins on Metal2 and Metal3, supply pins (the TopMetal1 straps),
       obstructions over the whole block on Metal1 to Metal5 and on every TopMetal1 strap that
       is no supply pin
   * - ``mrc_chan_slow.lib``, ``mrc_chan_typ.lib``, ``mrc_chan_fast.lib``
     - timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``mrc_chan.sdc``
     - the functional constraints that the models are written from

TopMetal1 carries no obstruction over the whole block, so that the top can place its TopMetal2
vias on the straps. The writer gives some straps as no pin (in D2K the VDD strap at x = 502.97 to
505.17 um beside the bank column), and each of those is written as an obstruction of its own, so
that the top's router lays no wire across it. ``make abstract-straps`` compares every TopMetal1
shape of the partition's GDS with the abstract.
Each timing model is written in a session of its own with only that corner's libraries loaded,
because with several corners loaded every model gets the slow corner's clock-to-output. The
SRAMs' fast view is the one at -55 C, since the kit has none at -40 C. The models are written
from the functional constraints without their ``set_driving_cell`` lines, since a driving cell
would be counted into every arc and the top applies its own drivers. ``scan_en`` is left free,
so the models hold the shift arcs too. The models of the routed partition rest on its clock
tree and extracted wires. Written from an earlier stage (``VIEW_STAGE=place``), they rest on
ideal clocks and estimated wires and are estimates.

Equivalence
-----------

``make equiv-mrc_chan`` proves the last netlist of the partition flow (``place.v``, with its
scan chains) equal to the RTL and exits with 0 only on a proof. ``scan_en`` is held at 0, the
``scan_out`` ports are taken off both designs, and the SRAMs are compared at their pins.
Registers are matched freely rather than one to one, because synthesis drops register bits that
nothing reads (bit 13 of the correlator's peak register). An undecided proof fails like a
difference. The inner stages of synthesis guide the search, and the proof of the placed netlist
takes about 6 s. ``tools/`` names the program and holds the job file's writer.

Floorplan check
---------------

``flow/check_floorplan.py`` reads the placed DEF, the partition's settings, the floorplan
record and the SRAM's LEF. It first holds the settings to the targets (54% starting
utilization, 1.6:1, the 60-um channel, banks in R90 and MXR90, two chains, Metal1 to Metal5), then
the layout to the settings:

* the aspect of the core and of the die, each within 1.5:1 to 1.7:1, and a die width of whole
  0.48-um tracks;
* the starting utilization of the record within the rounding of the outline of 54% (0.54 times
  one site over the width plus one row over the height, about 0.3 points), and the record's core
  equal to the layout's;
* bank 0 in R90 and bank 1 in MXR90, both flush with the core's south edge, bank 0 with its west
  edge, and 60 um between their pin edges. Each pin of the LEF is placed by the bank's
  orientation: the pins of bank 0 must face east and those of bank 1 west, and each pin of bank 1
  must lie at the height of the same pin of bank 0;
* the halos, with no cell or row inside them;
* the side and layer of every pin: ``fe_`` on Metal2 on the south edge within the channel, the
  clock pins and ``rst_n`` on Metal3 on the east edge within 20 um of the height of the centre
  of the logic, and the rest on Metal2 on the north edge;
* the chains from ``scan_in`` to ``scan_out`` through every scan register. A spare register
  (named ``spare_``) whose scan input is on a tie cell is left off, and any other register off
  the chains fails.

It exits with 1 on any miss. ``make check-case-mrc_chan`` writes two faulty copies and passes
only if the check fails on each, on the rule that each breaks:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Failing items
   * - ``tests/cases/floorplan_old_outline``
     - the wide outline of the first placements, a 743.04 x 774.90 um core at 53.9%, with the
       rows stretched and the edge pins moved out to its edges
     - ``aspect of the core 1.043 and of the die 1.040``, and the clock pins off the centre of
       the logic, which moves to y = 416 um
   * - ``tests/cases/floorplan_unflipped_bank``
     - bank 0 turned from R90 to R270 in its place, so that its pins face the core's west edge
     - ``bank 0 ... orientation E, expected W``, ``bank pins face west and west`` and the pin
       heights of the two banks

A record whose starting utilization reads 52.0% fails on that item alone (seen once in a run
outside make, not kept as a case), and so does a placed DEF in which one spare flop is renamed into
``u_weighting``, on the chain item with 941 of 942 scan registers chained.

Long-delay derivative (D2K)
---------------------------

The derivative D2K (Oronsay-MRC specification, Long-delay derivative (D2K)) is built from the
same sources and by the same recipes as the grade, into ``build/d2k/``, with
``make PRODUCT=d2k TARGET``. ``flow/d2k.mk`` sets what differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Grade
     - D2K
   * - build folder
     - ``build/``
     - ``build/d2k/``
   * - defines for synthesis and the equivalence reference
     - none
     - ``MRC_D2K``
   * - delay buffer banks
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - RM_IHPSG13_2P_512x32_c2_bm_bist
   * - partition settings
     - ``flow/mrc_chan.tcl``
     - ``flow/mrc_chan_d2k.tcl``
   * - design files
     - ``design.json``, ``designs/mrc_chan.json``
     - ``designs/oronsay_mrc_d2k.json``, ``designs/mrc_chan_d2k.json``
   * - sign-off configurations
     - ``signoff/oronsay_mrc_g150.toml``, ``signoff/mrc_chan_g150.toml``
     - ``signoff/oronsay_mrc_d2k.toml``, ``signoff/mrc_chan_d2k.toml``
   * - partition's functional constraints (``SDC_mrc_chan_func``)
     - ``constraints/mrc_chan.func.sdc``
     - ``constraints/mrc_chan_d2k.func.sdc``
   * - weight latency report (``LATENCY_RUNS``, ``LATENCY_CASES``)
     - the grade's testbench, its cases workload, two_slots, fade_latest and relock
     - the D2K testbench, eight d2k cases (Hand-off to chip integration, section Long-delay derivative (D2K))

Both products keep the module and instance names, so the constraints and the stage scripts
serve both. Synthesis is given the module (``mrc_chan``), and the layout stages the level
(``mrc_chan_d2k``), whose settings source the grade's and change only the bank master, the core
and the bank bridges. The grade's commands expand as before, apart from the top's flat hold
round, which both products run and which finds no end to mend in the grade.

Outline
~~~~~~~

The outline rule of the grade holds with the larger banks, 685.49 x 219.77 um (150,650 um2 each):

  core area = (cell area + 2 x 150,650 um2) / 0.54

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area, without and with scan registers
     - 102,817 and 116,577 um2 (6,696 cells synthesized)
   * - Core area
     - 773,847 um2 by the formula, 775,574 um2 after rounding
   * - Width for 1.6:1
     - 695.45 um, rounded up to 695.52 um (1,449 sites)
   * - Height
     - 1,112.62 um, rounded up to 1,115.10 um (295 rows), aspect 1.603
   * - Die
     - 705.12 x 1,122.66 um (1,469 tracks wide), 791,610 um2 against the goal of 820,000 um2
   * - Starting utilization
     - 53.9%

``flow/mrc_chan_d2k.tcl`` keeps this core (``core_size``). The banks stand in R90 and MXR90 as
in the grade, so the bank column is 2 x 219.77 + 60 = 499.54 um wide and 685.49 um tall. That
leaves 195.98 um of the core beside the column and 429.61 um of the full width above it, and
the clock pins sit at y = 731.15 um.

Bank grids
~~~~~~~~~~

The 512x32 bank has the 256x32 bank's supply bars in kind and order: VDD! bars in the 47.05 um
next to the pin edge, VDDARRAY! bars over the rest of the width, and full-width VSS! bars between
them, 17.68 um apart along the bank's length. The grade's strap pitch and offsets therefore
serve, and the wider bank takes more straps (14 VDD and 16 VSS straps made pins), with every one
of the 112 bars of each bank joined. The length is 17.34 um shorter, so the bridges move down.
With the core's south edge at y = 3.78 um, the last two VDD! bars lie at y = 661.03 to 665.45 um
and 678.71 to 683.13 um, and the last VSS! bar at 669.87 to 674.29 um. The VSS bridge (y =
674.73 um) lies between those two VDD! bars and between the rails at 672.84 and 676.62 um, and
the VDD bridge (y = 682.29 um) above the last VSS! bar, between the rails at 680.40 and 684.18
um.

Port budgets
~~~~~~~~~~~~

The derivative's partition is hardened against budgets taken from the derivative's own tops.
The first D2K top (run D1) was laid out on partition views made with the grade's budgets. D2's
partition was routed with the budgets that D1's top gave, and D3's top was laid out on D2's
partition. A D2K
budget is the largest share that ``make PRODUCT=d2k port-budgets`` measured on those three tops
plus 0.5 ns, rounded up to 0.05 ns, where that is more than the grade's budget. Elsewhere the
grade's budget stands, because a share moves by up to 0.9 ns between layouts and three layouts
of the derivative do not lower a budget that three layouts of the grade set. The reset's shares
of D1 to D3 came from the tree that repair built through the strip, which reached the west
partitions through 20 repeaters. From D4 on the top gives the partitions' reset climbs of its
own (top-level layout document, section Long-delay derivative (D2K)), its share is 1.56 ns, and
the grade's 3.45 ns stands for it. This is an exception to the rule, which on D1 to D3 gives
4.10 ns, and it rests on D4's top alone, which leaves 1.89 ns of the budget. ``constraints/mrc_chan_d2k.func.sdc`` sources the grade's
constraints and sets the three larger budgets. The partition of D4 is routed with them, and D4's
top leaves at least 0.555 ns of every budget.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Top's share, D1 / D2 / D3 / D4 (ns)
     - Grade's budget (ns)
     - D2K budget (ns)
   * - Front end
     - ``fe_data``
     - 3.608 / 3.355 / 3.411 / 3.355
     - 4.35 in
     - 4.35 in
   * - Reset
     - ``rst_n``
     - 2.735 / 3.134 / 3.598 / 1.558
     - 3.45 in
     - 3.45 in
   * - Configuration and read control
     - ``cfg_threshold``, ``rd_start``, ``rd_pos``, ``wt_load``
     - 3.259 / 3.246 / 3.235 / 3.245
     - 3.6 in
     - 3.8 in
   * - Weights
     - ``wt_weight``
     - 3.256 / 3.509 / 3.387 / 3.355
     - 3.65 in
     - 4.05 in
   * - Marker events and statistics
     - ``mk_valid``, ``mk_pos``, ``st_corr``, ``st_var``
     - 1.228 / 1.148 / 1.209 / 1.212
     - 2.7 out
     - 2.7 out
   * - Weighted words
     - ``cw_valid``, ``cw_data``
     - 6.021 / 5.808 / 6.106 / 5.640
     - 6.25 out
     - 6.65 out

Results
~~~~~~~

The derivative's partition of run D4, routed with the budgets above and read by sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without fillers
     - 8,338 (6,696 in the synthesized netlist)
   * - Cell area, without SRAMs and fillers
     - 136,016 um2 (56.3% of the core with the SRAMs)
   * - Router and antenna violations, DRC, LVS
     - 0, 0, clean, clean
   * - Setup slack, slow
     - +0.269 ns
   * - Hold slack, fast
     - +0.120 ns
   * - Clock skew, clock slew at the registers (typical)
     - 0.193 ns, 90 ps
   * - Workload power (typical corner), static IR drop
     - 11.31 mW, 0.13% on VDD and 0.09% on VSS (limit 1.5%)

The derivative's testbench passes on the partition's RTL and netlists with 100% of lines and
branches covered and 27 of 30 and 17 of 20 mutants caught, and the partition signs off
(SIGNOFF PASS, 30 checks).
