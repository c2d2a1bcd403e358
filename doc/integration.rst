Integration notes
=================

Oronsay-MRC is delivered as one hard macro, ``oronsay_mrc``, with its channel partition
``mrc_chan`` placed four times inside it. The chip sees only the top's pins, its abstract and
its timing views. These notes give what the chip's top-level owner needs to place, clock,
reset, test and power the block. The files and how they are made are described in the
hand-off document (Hand-off to chip integration). Every figure below comes from run R11 of
the runs table, a ``make signoff`` from a clean checkout, at the slow corner (1.08 V, 125 C,
5% OCV) unless the fast corner (1.32 V, -40 C) is named.

Outline and pins
----------------

The die is 2,554.08 x 1,315.44 um (3.36 mm2). The four partitions, 606.24 x 963.90 um each,
stand in a row along the south edge with channels of 39.84 um, partitions 1 and 3 mirrored.
The top's own logic and the output-buffer SRAMs lie in a strip above them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - south, centre
     - clk_smp, rst_n
     - Metal2
   * - south, one group per channel, channel 0 at the west
     - fe0_data to fe3_data
     - Metal2
   * - east
     - dec_clk, dec_llr, dec_valid, dec_sob, dec_ready
     - Metal3
   * - west, upper part
     - hclk, hresetn and the AHB-Lite pins
     - Metal3
   * - west, below the AHB pins
     - scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - Metal3

Every input is timed with an sg13g2_buf_4 driver (sg13g2_buf_8 on clk_smp and hclk), and every
output into 10 fF. The block routes signals up to TopMetal1 and its abstract obstructs every
layer over the die. TopMetal2 carries only power.

Clocks
------

clk_smp (7.5 ns) enters on the south edge at the centre and clocks all three sample clocks.
clk_half and clk_qtr are made inside the block by two divider registers clocked by clk_smp at
the pin, so their rising edges follow clk_smp's. The chip's tree balances the block at the
clk_smp pin against the block's own insertion:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - clk_smp
     - 1,876
     - 1.936 to 2.309
     - 0.175
     - 0.816 to 1.003
     - 0.086
   * - clk_half
     - 597
     - 1.800 to 2.487
     - 0.486
     - 0.752 to 1.135
     - 0.294
   * - clk_qtr
     - 678
     - 1.969 to 2.289
     - 0.107
     - 0.835 to 0.981
     - 0.055
   * - hclk
     - 354
     - 0.813 to 0.949
     - 0.048
     - 0.340 to 0.428
     - 0.050

The figures are those of run R12 (release 1.2). The cap is 5.1 ns and the skew limit 0.6 ns.
The partitions' registers and SRAMs count through their clock pins with the insertion of the
partition's timing view, and registers behind clock gates count through their gates. The two
divider registers are left out of the clk_smp figures, because they sit at the pin ahead of the
tree by design. Counted with them, as the sign-off command's clock_skew_ns figure does
(2.201 ns), clk_smp's skew is 2.061 ns. The skew between clk_smp and a divided clock at the
crossing registers is at most 0.273 ns (clk_half to clk_smp). clk_half and clk_smp reach each
partition's pins within 0.026 ns of each other at the slow corner and 0.017 ns at the fast one.
The partition's constraints allow the two a window of 0.32 ns for hold between them (the
specification's Divided clock at the partition pins), which a chip that reuses the partition
elsewhere must deliver too. hclk is not balanced with the sample clocks.

hclk (20 ns) enters on the west edge and is asynchronous to clk_smp. Every crossing between
hclk and the sample clocks goes through two-register synchronizers and handshakes inside the
block, so the chip needs no relation between the two clocks.

Decoder interface
-----------------

dec_clk is clk_half forwarded on its own output, a generated clock of clk_smp divided by 2.
dec_llr, dec_valid and dec_sob launch on the rising edge of dec_clk and dec_ready is sampled
on it, each with 7.5 ns of budget at the pin against dec_clk. The top's Liberty carries
dec_clk as a rising-edge arc from clk_smp, with early and late figures at each corner, and
the decoder port's arcs are clk_smp arcs on the same reference. At the chip, dec_clk is
defined as a generated clock of the chip's clock divided by 2 at the block's dec_clk pin.
The decoder outputs change only on the clk_smp edges on which dec_clk rises, so timed against
dec_clk they take a multicycle of 2 for setup and 1 for hold from the chip clock, which matches
the block's own timing of the port (Hand-off to chip integration, section dec_clk).
dec_clk stops low while rst_n is low and restarts in phase with clk_smp after the release.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Behaviour
   * - rst_n (south edge)
     - 16 clk_smp cycles and 4 hclk cycles, with both clocks running
     - Asserted asynchronously and released through synchronizers inside the block. Resets
       the sample logic, stops dec_clk low and leaves the AHB registers as they are.
   * - hresetn (west edge)
     - 4 hclk cycles and 8 clk_smp cycles
     - AHB-Lite's reset, released synchronously to hclk by the chip. Resets the AHB registers
       and the copy handshakes on both sides. A transfer in the first hclk cycle after the
       release is taken.

No port accepts a transfer while the logic behind it is in reset, and no AHB access waits for
the sample clocks, so the bus never hangs while rst_n is low.

Test
----

The block has full scan in 8 chains. Chain k enters on scan_in[k], runs through a partition
(470 or 471 registers) and then through 435 to 439 of the top's registers to scan_out[k], so
each chain holds 906 to 909 registers. scan_mode = 1 bypasses the dividers, so that clk_half and
clk_qtr are clk_smp, and bypasses the reset synchronizers. scan_en = 1 shifts every chain and
opens every clock gate. In the functional mode scan_mode and scan_en are tied to 0.

The tester clock has a 40 ns period (25 MHz) on clk_smp and hclk, each high for the first half
of the cycle. In shift both pulse on every cycle. In capture only one of them pulses in a
cycle, never both, so the ATPG tool needs one capture procedure for each clock. The chip's test
clocking must bring the two clock edges to these pins within 0.5 ns of each other. Every scan
port, scan_en included, has half the period each way. Chains 0 and 1 end on the bus registers,
so scan_out[0] and scan_out[1] are timed against hclk and the other six against clk_smp. The
lockup latches in the chains are described in the specification, under Test clocking.

Power
-----

The supply pins are TopMetal2 straps of VDD and VSS across the die, 10 um wide at a 40 um pitch,
which keep 10 um apart (the kit's rule TM2.bR asks for 5 um). The static IR drop was computed with
every TopMetal2 strap fed, since the chip's bump or pad positions are not known here, which
is optimistic. It was 0.08% of the supply at the top and 0.17% in a partition, against the
block's 1.5% share at each level of the 3% per rail. The chip's grid must feed every strap,
and its own drop comes on top. The workload draws 49.7 mW at the typical corner (1.20 V, 25 C)
in release 1.2, 49.6 mW in release 1.1 and 62.3 mW in release 1.0. The spare cells do not
switch.

Design rules
------------

DRC ran on both levels' GDS with the kit's KLayout deck. The partition was checked with the
deck's extra rules and the top without them, as a release of a die of over 10,000 cells is.
No metal fill was inserted and no density rule was run, so density is left to the chip's fill.
LVS compared every pin of every instance with the layout database at both levels. The stricter
antenna check of the top's GDS, which also counts the nets that cross a partition's edge,
gave a worst ratio of 198.68 against the limit of 200 (rule Ant.b on Metal3).

Spare cells and metal-only changes
----------------------------------

The block holds spare cells for a change in metal alone: 46 groups at the top and 20 in each
partition, each with two scan flops with reset, a mux, an xor, a nand, a nor, an and-or-invert,
an inverter, a buffer and a delay cell, every input tied low and every spare flop held in reset
with no clock. Every register lies within 100 um of a group with a free flop. The spares are
named ``spare_gNN_*``, are on no scan chain and draw no dynamic power. A change is made on the
routed top by the ECO stage, which rewires Metal1 to Metal4 and their vias only and keeps
every cell, all fill and every wire and via from Via4 up (the specification's Metal-only
changes). The chip's own layers above the block are not affected by such a change.

Open items
----------

- The IR drop assumes every TopMetal2 strap is fed, as stated above.
- No fill and no density rules, as stated above.
- The sign-off command's clock_skew_ns at the top counts the divider registers at the pin
  (2.201 ns); the figures above leave them out with that reason.
