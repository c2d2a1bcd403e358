R8: channel partition on the tall outline
=========================================

R8 took mrc_chan from the wide outline of R5 (743.04 x 771.12 um, 1.04:1, banks lying in MX
and R0, one above the other) to the tall outline of the specification: a 596.64 x 956.34 um
core (1.603:1) at 53.8% starting utilization, both banks upright side by side on the west edge
with a 60-um channel between their pin edges, ``fe_`` pins at the channel's foot, the clock pins
on the east edge at the height of the centre of the logic and the top's interface on the north
edge. The netlist is the one with the clock gates (3bf4f51, 6,406 cells). The flow of the run is
commit c2f50c0, and the layout was built twice from it with identical DEFs.

.. code-block:: text

   core 596.64 x 956.34 um (1243 sites, 253 rows), 570591 um2, aspect 1.603
   die 606.24 x 963.90 um, 584355 um2, 1263 tracks wide
   utilization 0.538
   bank grid: u_delay_buffer/u_bank0.u_macro in R90, pins east, first VSS strap 15.47 um and a VDD strap 113.47 um from its west edge
   bank grid: u_delay_buffer/u_bank1.u_macro in MXR90, pins west, first VSS strap 9.50 um and a VDD strap 23.50 um from its west edge
   bank grid: u_delay_buffer/u_bank1.u_macro VDD! 40 of 40 bars joined

The first tall layout (banks in R90 and R270, bank straps made supply pins and joined to the
core grid only through the top) routed with three router markers at bank 0's pin edge and 13
antenna faults, and its first sign-off failed grid, ir and lvs:

.. code-block:: text

   fail connected/VDD: 2000 pins and shapes are cut off: FILLER_187_0/VDD, ...
   error drop/VDD: VDD is not in one piece; see the check grid
   fail opens: 2 opens: VDD is in 3 pieces, the smallest with u_delay_buffer/u_bank0.u_macro/VDD! ...

Sign-off's grid check walks the net from one node and takes every part that it does not reach
as open, however many pins that part has, so the bank grids have to join the core grid inside
the partition. Two Metal5 bridges, one of each net, now run across both banks and the channel
near their top, each in a gap between two bars of the other net and between two rails, and the
flow's own grid check no longer counts a part with a pin as fed. The router's markers were knots
of tie-off wires between bank pins 0.51 um apart. Neighbouring pins tied to the same value now
share one tie cell (144 pins), and the nets of any marker left are routed again with another
seed. The closed route then cured the antenna faults. The bank channel was 10 tracks over the
adjusted capacity on 9 gcell edges at global route, because bank 1 in R270 runs its pins in the
reverse order and every shared data and address bit ran along the channel. The vertical
layers' reserve went from 65% and 15% (Metal2, Metal4) to 55% and 10%. That layout passed every
check but the figure record.

The design review then asked for bank 1 in MXR90, so that each of its pins lies at the height
of the same pin of bank 0, for the bank straps to be placed from the pin edge in each
orientation, and for the channel's straps to be set by the offset and not left to the grid
builder's repair. With those, global routing ends with no overflow, the first detailed route
closes, and the partition holds 8,068 cells instead of 8,271. The bank straps are 28 um apart,
so that no VDD strap straddles the end of a VDDARRAY! bar (at 30 um one did, and the builder
left its vias out). The sign-off of this layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mrc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Before and after, at the slow corner unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (wide outline)
     - R8 (tall outline)
   * - core (um), aspect
     - 743.04 x 771.12, 1.038
     - 596.64 x 956.34, 1.603
   * - die area (um2)
     - 586,066
     - 584,355
   * - starting utilization
     - 53.9%
     - 53.8%
   * - banks
     - MX and R0, stacked
     - R90 and MXR90, side by side
   * - synthesized cells
     - 6,703
     - 6,406 (with 3 clock gates)
   * - placed cells, cell area (um2)
     - 8,692, 132,613
     - 8,068, 128,606
   * - wire length (um)
     - 338,844
     - 283,086
   * - setup slack (ns)
     - +0.492
     - +0.532
   * - hold slack, fast (ns)
     - +0.112
     - +0.073
   * - clock insertion, skew (ns)
     - 0.553, 0.063
     - 0.597, 0.064
   * - static IR drop (limit 1.5%)
     - 0.08%
     - 0.11%
   * - power on the workload (mW)
     - 12.57
     - 12.05
   * - global route overflow, router and DRC violations
     - 0, 0, 0
     - 0, 0, 0

The clock gates sit at the top of their subtrees: ``u_gate_event`` is reached at 0.12 ns and
its 49 registers at 0.69 to 0.70 ns, inside clk_smp's 0.58 to 0.72 ns, and the worst enable
slack at a gate's clock pin is +1.307 ns, from ``rst_n``. The project's own checks passed on
this layout: ``make check-mrc_chan`` (32 items), ``check-case-mrc_chan`` (the old outline fails
on its aspect of 1.043, the turned bank on its orientation), ``scan-sim-mrc_chan`` (chains of 470
and 471), ``clock-report-mrc_chan`` (skew 0.058 and 0.157 ns at the slow corner),
``crossing-report-mrc_chan`` (120 clk_smp to clk_half pairs, worst setup +1.427 ns, hold +0.085
ns at the fast corner) and ``equiv-mrc_chan`` (equivalent).

Hold at the fast corner fell from +0.112 to +0.073 ns with the taller clock tree. Its margin
against the flow's 0.1-ns hold target is thin but positive at sign-off. The clock report's
column of sinks behind each gate reads 0 although the gates drive 49, 12 and 12 registers,
which ``cts.gates.rpt`` counts; the insertion and skew rows do include the gated registers.
Two Metal5 bridges cross the rows of the channel, where the specification keeps Metal5 free of
power. The top's views of the partition were written from this layout.

.. image:: img/r8_mrc_chan.png
   :width: 300
