R6: top level routed and signed off
===================================

R6 took oronsay_mrc from placement on the partition's flow-built views through scan, clock
tree synthesis, routing, a shift-mode hold ECO and the GDS merge with the partition's GDS, and
ran the whole sign-off (``signoff run signoff/oronsay_mrc.toml -j 8 --record``). The fourth
sign-off run gave SIGNOFF PASS with 30 checks, frozen, rebuilt, faults and record not
applicable. The levels check found the partition's run of R5 at PASS.

.. code-block:: text

   slow  clk_smp   insertion  1.565 to  1.924 ns, skew  0.359 ns, 1876 sinks
   slow  clk_half  insertion  1.448 to  1.844 ns, skew  0.396 ns, 597 sinks
   slow  clk_qtr   insertion  1.603 to  1.887 ns, skew  0.284 ns, 678 sinks
         clk_smp   setup wns    1.532 ns  tns      0.000 ns  failing 0
         clk_half  hold  wns    0.270 ns  tns      0.000 ns  failing 0

The first three sign-off runs failed on causes in the flow and the constraints:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and fix
   * - lvs
     - u_chan1 and u_chan3 misplaced in the GDS
     - the partition's LEF was given by a relative path, so the GDS merge mirrored the two
       MY partitions about their origin; the merge now takes the full path
   * - electrical, clocks
     - clk_smp drove 2 registers and logic with no buffer
     - a pin buffer (sg13g2_buf_16) now feeds the clock generator; insertion rose about 0.1 ns
   * - exceptions
     - 4 multicycle paths matched no path
     - the timer makes no data check at a port that carries a generated clock, so the dec_clk
       window constraints were removed; the window is measured in the clock tree stage
       (0.417 to 0.46 ns of room) and counted in the clk_half skew of the clock report
   * - equiv, rtl
     - 8 partition scan_in pins differed from the RTL
     - chains now run from scan_in through the partition, then the top's segment, to scan_out
   * - crossings
     - 273 unlisted, then 2 (a chain ending on an hclk register)
     - synchronizer, qualified and reset entries with reasons, and hclk registers first in
       their chains
   * - structure
     - 2 constant outputs, 32 unread inputs
     - the AHB slave never waits and always answers OKAY, and 32 AHB inputs carry no
       information it uses; listed with reasons

Shift-mode hold at the fast corner missed by up to 0.030 ns after routing, because hold was
repaired in func only. A scripted ECO on the routed database, in a session with the shift
constraints, added 548 cells and ended at +0.084 ns, with 0 router violations and 0 antenna
faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (placed, stand-in views)
     - R6 (signed off)
   * - setup slack, slow (ns)
     - +0.841
     - +1.544
   * - hold slack, fast (ns)
     - -0.62 (ideal clocks)
     - +0.103
   * - clock insertion, slow (ns)
     - no tree
     - 1.924
   * - static IR drop
     - not run
     - 0.09% (limit 1.5%)
   * - placed cells (top's own)
     - 19,218
     - 22,855
   * - router and DRC violations
     - not run
     - 0 and 0

Not run or not judged here: the DRC deck ran without its extra rules (``extra_rules =
false``, as at a release for a design over 10,000 cells) and without the density rules, since
no metal fill is inserted. The IR drop is fed at every top strap, because no bump or pad
positions are given, so it is optimistic. The sign-off command's clock_skew_ns figure reads
1.763 ns, because it counts the two divider registers, which are clocked at the pin ahead of
the tree by design. The project's clock report leaves them out and gives 0.203 ns.

.. image:: img/r6_oronsay_mrc_final.png
   :width: 600
