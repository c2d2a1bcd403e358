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
     - 7.5
     - 40
     - 0.225 / 0.05
   * - clk_half
     - top: output of ``u_clkgen.u_mux_half.u_cell``, divide by 2; partition: port ``clk_half``
     - 15
     - 40 (partition only)
     - 0.45 / 0.05
   * - clk_qtr
     - output of ``u_clkgen.u_mux_qtr.u_cell``, divide by 4
     - 30
     - none
     - 0.9 / 0.05
   * - dec_clk
     - port ``dec_clk``, generated from clk_half (from clk_smp in ``shift``)
     - 15
     - 40
     - 0.45 / 0.05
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

The partition's budgets are its share of the top's paths. Inputs from the top strip cross up to
the width of the die, so they leave the partition 2.3 ns of the 7.5-ns clk_smp period after
uncertainty. The weights leave clk_qtr registers at the top, whose edges are clk_smp edges, and
about 5.5 ns of the period is the wire across the die. With 0.5 ns for the launching register,
the input delay is 6.0 ns, which leaves 1.3 ns after uncertainty for the port buffer, the enable
mux and the setup of the weight register. The weighted words get half of the clk_half period on
each side. Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func`` max delay (ns)
     - ``shift`` max delay (ns)
   * - Front end
     - ``fe_data``
     - clk_smp
     - 3.5 in
     - 20 in
   * - Reset
     - ``rst_n``
     - clk_smp
     - 4.0 in
     - 20 in
   * - Configuration and read control
     - ``cfg_threshold``, ``rd_start``, ``rd_pos``, ``wt_load``
     - clk_smp
     - 5.0 in
     - 20 in
   * - Weights
     - ``wt_weight``
     - clk_smp
     - 6.0 in
     - 20 in
   * - Marker events and statistics
     - ``mk_valid``, ``mk_pos``, ``st_corr``, ``st_var``
     - clk_smp
     - 5.0 out
     - 20 out
   * - Weighted words
     - ``cw_valid``, ``cw_data``
     - clk_half
     - 7.5 out
     - 20 out
   * - Scan
     - ``scan_en``, ``scan_in`` / ``scan_out``
     - clk_smp
     - 3.75 in / out
     - 20 in / out

The front-end budget is the top's 3.0 ns plus 0.5 ns for the top's port buffer and the short
wire to the partition pins. ``rst_n`` is the top's ``rst_smp_n``, a clk_smp register in the
clock generator, and recovery is checked against it.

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
     - 7.5 out / in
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
     - 7.5 bound (see below)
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
   * - ``set_max_delay 7.5 -from rst_n`` and ``set_false_path -hold -from rst_n``
     - ``func``
     - ``rst_n`` is asynchronous and enters only through a two-register synchroniser.
   * - ``set_max_delay 7.5 -ignore_clock_latency`` between hclk and clk_smp both ways, with
       ``set_false_path -hold``
     - ``func``
     - Configuration and status cross only through synchronisers and handshakes that hold the
       data.
   * - ``set_max_delay 18.5 -ignore_clock_latency -from hresetn -to clk_smp``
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
     - ``flow/place.tcl``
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

The core width is the larger of the width that gives 1.6:1 and the SRAM width plus the 40-um
gap, and the height follows from the area. Widths are rounded up to whole sites (0.48 um) and
heights to whole rows (3.78 um). The die adds 4.80 um on each side and 3.78 um at the top and
bottom.

From the first synthesis (CORR_LAGS = 2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area, without and with scan registers
     - 104,421 and 117,963 um2
   * - Core area
     - 574,993 um2 by the formula, 575,782 um2 after rounding
   * - Width for 1.6:1, least width
     - 599.48 um, 742.83 um
   * - Core
     - 743.04 x 774.90 um (1,548 sites, 205 rows), aspect 1.04
   * - Die
     - 752.64 x 782.46 um
   * - Starting utilization
     - 53.9%
   * - Gap beside the SRAMs
     - 40.21 um

The cell area is far below the 280,000 um2 of the plan, so the width is held by the SRAMs and
the gap, and the aspect ratio falls to 1.04:1.

SRAM bank 0 is placed at the south-west corner of the core, flipped (MX) so that its pins face
north. Bank 1 is placed unflipped above it, so that its pins face south, with 60 um between the
two pin edges. Both are flush with the west edge, which leaves the gap on the east side. Each
SRAM has a 4-um halo, and the rows under the SRAMs and their halos are removed. The ``fe_``
pins lie on the south edge in the gap, the clock pins and ``rst_n`` on the east edge at the
middle of the logic region above bank 1 (within 20 um of y = 558 um), and every other port on
the north edge. Pins use Metal2 on the north and south edges and Metal3 on the east edge, and
signals route on Metal1 to Metal5.

Scan
~~~~

After the floorplan every register is replaced by its scan twin under its own name
(sg13g2_dfrbpq_1 by sg13g2_sdfrbpq_1, and so on), with SCE on ``scan_en``. A first placement
then gives the chain order. Registers are ordered by clock (clk_smp first) and, within a clock,
in a snake over bands of ten rows, and the order is cut into two chains of equal length
(``scan_in[1:0]`` to ``scan_out[1:0]``). A chain never ends on the first stage of a
synchroniser, since that register would then drive a port. The first synthesis gives chains of
466 and 467 registers, and only the second changes clock, once.

Power grid
~~~~~~~~~~

The rows have Metal1 rails (0.44 um), which TopMetal1 straps (2.2 um wide, 75.6 um pitch,
running north-south) feed through via stacks. The TopMetal1 straps are the partition's supply
pins. Over each SRAM, horizontal Metal5 straps (2.0 um, 20 um pitch) cross the SRAM's upright
Metal4 supply bars and join the TopMetal1 straps above. ``VDDARRAY!`` is joined to VDD. Metal5
carries no straps over the rows, so it stays free for signals there.

Placement
~~~~~~~~~

Ports get buffers, the cells are placed timing-driven at a target density of 0.62, slew,
capacitance and tie fan-out are repaired, and the cells are legalized. Timing is then reported
per clock at the slow corner (1.08 V, 125 C) with the derates and uncertainty of the
constraints and ideal clocks.

Cells of the first synthesis, per unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - chan_correlator
     - 3,851
     - 60,724
   * - chan_marker_stats
     - 506
     - 7,150
   * - chan_delay_buffer (with its two SRAMs)
     - 653
     - 207,069
   * - chan_weighting
     - 1,728
     - 20,865
   * - mrc_chan, input register and glue
     - 55
     - 1,116
   * - Total
     - 6,793
     - 296,924

After placement the partition holds 7,849 instances in 317,574 um2 (55% of the core). Timing is
read in the functional mode (``scan_en`` at 0). These figures are estimates, since the clock tree
and the hold repair are still to come.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing endpoints
     - Worst endpoint
   * - clk_smp
     - 0.590
     - 0
     - 0
     - ``u_weighting/weight_smp[7]`` from ``wt_weight[7]``
   * - clk_half
     - 1.079
     - 0
     - 0
     - recovery of ``u_delay_buffer/odd_q[28]`` from ``rst_n``

The worst clk_smp path between registers ends at ``u_correlator/partial[0][0][11]`` with 0.858 ns,
and the threshold, now registered at the pin, has 1.685 ns from ``cfg_threshold``. The worst
clk_half data path (``u_delay_buffer/start_smp`` to ``rd_ptr[0]``) has 3.542 ns. With ideal
clocks the SRAM data inputs miss hold by up to 0.635 ns (81 endpoints) at the slow corner, which
is left to the hold repair after the clock tree.

Clock tree
~~~~~~~~~~

Both clocks get a tree of their own from their ports, with at most 8 sinks on a leaf net
(the library's fanout limit) and a skew bound of 0.2 ns, which leaves 0.1 ns of the partition's
0.3-ns skew share for routing and derates. The constraints are then read again with the tree
in place, so that the port delays count from the registers' mean clock arrival. Setup and hold
are repaired at the slow and the fast corner together, in one session. The partition's clocks
both enter at ports, so no divided clock mixes the two corners' latencies there.

Hold is repaired to a margin of 0.1 ns, which covers the difference between the flow's
parasitics and sign-off's own extraction. The SRAMs' data inputs (``A_DIN``) are the worst
case, since they miss hold by up to 0.70 ns at the slow corner once the tree is built. The
repair adds 536 hold buffers after the tree and 68 more on the global routes.

Routing
~~~~~~~

Signals route on Metal1 to Metal5. The global router keeps 65% of the Metal2 tracks, 50% of
Metal3, 30% of Metal1 and 15% of Metal4 and Metal5 in reserve, which leaves the detailed router
room at the pins. Global routing must end without overflow, or the stage stops. Timing is
repaired once more on the global routes at both corners, antenna violations are mended with
diodes (sg13g2_antennanp) and jumpers to 10% below the limits, and the rows are filled with
sg13g2_fill cells before detailed routing. No decap cell is used, because the kit's decap cells
break the Metal1 spacing rule M1.b next to some wires. The database and DEF are written before
extraction, which drops the router's patches. The final report reads the extracted parasitics
at both corners. The extraction rules hold one nominal model, so ``final_slow.spef`` and
``final_fast.spef`` hold the same extraction and the corners differ by their libraries.

``flow/gds.py`` streams the routed DEF in KLayout with the platform's layer map and replaces
each cell's LEF view by its drawing from the kit's standard cell and SRAM GDS. Pins are drawn
on datatype 2 and their labels on datatype 25 of each metal, as the kit's decks read them, so
no pin needs to be copied. ``flow/picture.tcl`` draws ``final.png`` from the DEF in OpenROAD.

Results at the slow corner unless noted, in the functional mode, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without fillers
     - 8,692 (6,703 in the synthesized netlist)
   * - Cell area, without SRAMs and fillers
     - 132,613 um2 (57% of the core with the SRAMs)
   * - Global route overflow
     - 0
   * - Router violations, antenna violations
     - 0, 0
   * - Setup WNS, clk_smp and clk_half (ns)
     - 0.451 and 1.075 (fast: 0.937 and 2.211)
   * - Hold WNS, clk_smp and clk_half (ns)
     - 0.316 and 0.314 (fast: 0.099 and 0.110)
   * - Insertion, clk_smp and clk_half (ns)
     - 0.45 to 0.61 and 0.45 to 0.58 (fast: 0.20 to 0.27 and 0.19 to 0.26)
   * - Skew of the registers' mean arrival, clk_smp and clk_half (ns)
     - 0.069 and 0.049 (fast: 0.027 and 0.026)

No setup or hold path fails at either corner, so TNS is 0 throughout. Sign-off's own
extraction reads 0.492 ns of setup slack at the slow corner (``wt_weight[9]`` to the weight
register) and 0.112 ns of hold slack at the fast corner (``rd_ptr[6]`` to an SRAM's
``B_ADDR[5]``). Insertion is about a
third of the partition's 1.8-ns share. The insertion and skew rows come from ``make
clock-report-mrc_chan``, and ``build/mrc_chan/cts.clock.rpt`` and ``route.clock.rpt`` give the
same figures with derates.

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
   * - A macro that is not fixed, lies outside the core or off the manufacturing grid, is turned
       by 90 degrees, or overlaps another macro or its halo
     - ``check_macros``, and ``check_placement`` for the cells
     - floorplan, placement
   * - A supply pin on no supply net, or a supply net that is not one connected grid with its pins
     - ``check_supplies``: a count of open VDD and VSS pins of every instance (the SRAMs' ``VDD!``,
       ``VDDARRAY!`` and ``VSS!`` included), then ``check_power_grid`` on VDD and VSS
     - power grid, placement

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
       obstructions over the whole block on Metal1 to Metal5
   * - ``mrc_chan_slow.lib``, ``mrc_chan_typ.lib``, ``mrc_chan_fast.lib``
     - timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``mrc_chan.sdc``
     - the functional constraints that the models are written from

TopMetal1 carries no obstruction, so that the top can place its TopMetal2 vias on the straps.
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

``flow/check_floorplan.py`` reads the placed DEF, the partition's settings and the floorplan
record. It first holds the settings to the targets (54% starting utilization, 1.6:1, 40-um gap,
60-um channel, two chains, Metal1 to Metal5), then the layout to the settings: the starting
utilization, the aspect ratio or the width held by the SRAMs, both banks' orientation, edge and
channel, the gap, the halos with no cell or row inside them, the side and layer of every pin, and
the chains from ``scan_in`` to ``scan_out`` through every scan register. It exits with 1 on any
miss. ``make check-case-mrc_chan`` writes a copy of the placed DEF with bank 0 unflipped
(``tests/cases/floorplan_unflipped_bank/make_case.py``) and passes only if the check fails on
it.
