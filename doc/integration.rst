Integration notes
=================

Oronsay-MRC is delivered as one hard macro, ``oronsay_mrc``, with its channel partition
``mrc_chan`` placed four times inside it. The chip sees only the top's pins, its abstract and
its timing views. These notes give what the chip's top-level owner needs to place, clock,
reset, test and power the block. The files and how they are made are described in the
hand-off document (Hand-off to chip integration).

Release 1.3 is release 1.2's layout with one register bit added in metal alone, CTRL bit 1
(weight hold). The partition, the top's cells, pins and outline and every layer from Via4 up are
those of release 1.2. Figures below come from run R12 of the runs table, the ``make signoff`` of
release 1.2 from a clean checkout, at the slow corner (1.08 V, 125 C, 5% OCV) unless the fast
corner (1.32 V, -40 C) is named. Where the change moves a figure, the text says so, and the
release 1.3 figure is the one of the changed top's sign-off run and reports.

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

clk_smp (6.667 ns in the 150 MHz grade) enters on the south edge at the centre and clocks all three sample clocks.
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

The cap is 5.1 ns and the skew limit 0.6 ns. The weight hold change joins its three spare flops
to existing leaves, two of hclk and one of clk_smp, which adds two hclk sinks and one clk_smp
sink and moves the other sinks of those leaves a little. No trunk, gate or balance cell changes.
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
block, so the chip needs no relation between the two clocks. hclk may stop between transfers
while neither reset is asserted. The copies then wait, so the sample side keeps its
configuration, and a status read after the stop can be as old as the stop.

Decoder interface
-----------------

dec_clk is clk_half forwarded on its own output, a generated clock of clk_smp divided by 2.
dec_llr, dec_valid and dec_sob launch on the rising edge of dec_clk and dec_ready is sampled
on it, each with 6.667 ns of budget at the pin against dec_clk. The top's Liberty carries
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

Weight hold
-----------

CTRL bit 1 (offset 0x004, reset value 0) freezes the channel weights. While the weight engine
sees the bit set, it takes no commit, so WEIGHT0 to WEIGHT3, the weights in use in the
partitions and every channel's smoothing state stay as they are. Acquisition, alignment and the
data path run on, and the LLRs keep flowing with the held weights. The bit reaches the sample
clocks through the configuration copy like every other CTRL field. After software clears it,
the next commit applies one filter step from the held state, and the weight latency bound
applies again from that commit.

The hold also suspends the rules that act through commits. A channel that leaves lock during a
hold keeps its held weight, so its samples still enter every LLR. Software must therefore set
the bit only while every enabled channel is locked. A reset of the sample logic (rst_n) during
a hold resets the weights to 0, and the copy that follows the end of the reset sets the bit
again. Every later commit is then dropped, so the weights stay 0 and every LLR is 0 until
software clears the bit. A bit set before the first lock has the same effect. hresetn returns
CTRL to 0x000000F1, and commits are taken again once the copy that follows hresetn lands. The
exact outcomes are given in the interface specification (Oronsay-MRC interface specification,
sections Registers and Where requests meet).

Test
----

The block has full scan in 8 chains. Chain k enters on scan_in[k], runs through a partition
(470 or 471 registers) and then through a segment of the top's registers to scan_out[k].
scan_mode = 1 bypasses the dividers, so that clk_half and clk_qtr are clk_smp, and bypasses the
reset synchronizers. scan_en = 1 shifts every chain and opens every clock gate. In the
functional mode scan_mode and scan_en are tied to 0.

The test program shifts each chain by its length in registers. Release 1.3 lengthens chains 0
and 1, because the three spare flops that hold the weight hold bit are linked into them
(spare_g02_flop0 and spare_g03_flop1 into chain 0, spare_g02_flop1 into chain 1):

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Release 1.2
     - 907
     - 908
     - 907
     - 909
     - 909
     - 908
     - 907
     - 906
   * - Release 1.3
     - 909
     - 909
     - 907
     - 909
     - 909
     - 908
     - 907
     - 906

Each new flop sits between two registers of its own clock leaf, so no lockup latch was added.
The new bits lie inside chains 0 and 1 and shift the later bits of those chains, so the
patterns must be generated from release 1.3's netlist.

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
in release 1.2, 49.6 mW in release 1.1 and 62.3 mW in release 1.0. Release 1.3's figure is
that of the changed top's sign-off run. The free spare cells do not switch, and the ten that
release 1.3 uses switch with the bus and commit logic that they join.

Design rules
------------

DRC ran on both levels' GDS with the kit's KLayout deck. The partition was checked with the
deck's extra rules and the top without them, as a release of a die of over 10,000 cells is.
No metal fill was inserted and no density rule was run, so density is left to the chip's fill.
LVS compared every pin of every instance with the layout database at both levels. The stricter
antenna check of the top's GDS, which also counts the nets that cross a partition's edge,
gave a worst ratio of 198.01 against the limit of 200 (rule Ant.b on Metal4). In release 1.3 the
same checks run on the changed top's GDS.

Spare cells and metal-only changes
----------------------------------

The block holds spare cells for a change in metal alone: 50 groups at the top (56 in D2K) and
20 in each partition, each with two scan flops with reset, a mux, an xor, a nand, a nor, an and-or-invert,
an inverter, a buffer and a delay cell. The spares are named ``spare_gNN_*``. A free spare has
every input tied low, and a free spare flop is held in reset with no clock, is on no scan chain
and draws no dynamic power. A change is made on the routed top by the ECO stage, which rewires
Metal1 to Metal4 and their vias only and keeps every cell, all fill and every wire and via from
Via4 up (the specification's Metal-only changes). The chip's own layers above the block are not
affected by such a change.

Release 1.3 uses 10 spare cells of 5 groups at the top: spare_g01, spare_g02 and spare_g03
beside mrc_ahb_regs, spare_g09 halfway to the weight engine and spare_g12 beside its commit
register. Three of them are flops, which are now on chains 0 and 1 and are tested like every
other register. The partition's spares are all still free. 249 spare flops stay off the chains,
tied low and held in reset. Every register of the top still lies within 100 um of a free spare
flop (96.0 um at the farthest, as in release 1.2).

Only these masks differ from release 1.2:

.. list-table::
   :header-rows: 1

   * - Level
     - Masks that differ
     - Masks as in release 1.2
   * - ``oronsay_mrc``
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
     - every base layer, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
   * - ``mrc_chan``
     - none
     - all

``make signoff`` compares each layer of both levels' GDS with release 1.2's digests and fails
when any other mask differs.

Open items
----------

- The IR drop assumes every TopMetal2 strap is fed, as stated above.
- No fill and no density rules, as stated above.
- The sign-off command's clock_skew_ns at the top counts the divider registers at the pin
  (2.201 ns); the figures above leave them out with that reason.
