R5: channel partition routed and signed off
===========================================

R5 took mrc_chan from the placement of R2 through clock tree synthesis, routing, fill and the
GDS merge, and ran the whole sign-off on it (``signoff run signoff/mrc_chan.toml -j 8``).
The verdict was SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels, goals and
faults not applicable.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS mrc_chan: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The first sign-off run on this layout failed only gatesim, in all 20 runs: assertions of the
top's RTL (the output buffer's fill level and the held read position) ran over the random
power-up state before any reset had acted. Each module's assertions are now enabled from the
first falling edge of its reset. The netlists did not change. Crossings first failed on 335
unlisted clk_smp to clk_half crossings, which are synchronous by design, and passed once the
configuration named the two clocks as related.

After the tree, the SRAMs' A_DIN pins missed hold by up to 0.70 ns at the fast corner. Hold
repair with a 0.1 ns margin added 536 buffers after the tree and 68 at global route. Global
route ended with no overflow after two extra iterations (1,559 tracks on the first pass).

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (placed)
     - R5 (signed off)
   * - setup slack, slow (ns)
     - +0.590
     - +0.492
   * - hold slack, fast (ns)
     - -0.635 (ideal clocks)
     - +0.112
   * - clock insertion, slow (ns)
     - no tree
     - 0.553
   * - clock skew (ns)
     - no tree
     - 0.063
   * - static IR drop
     - not run
     - 0.08% (limit 1.5%)
   * - power on the workload (mW)
     - not run
     - 12.57
   * - placed cells
     - 7,849
     - 8,692
   * - router and DRC violations
     - not run
     - 0 and 0

Both SPEF files of the flow hold one nominal extraction, because the platform has one rules
file; sign-off extracts its own corners. The partition's aspect stays 1.04:1, listed as
pending.

.. image:: img/r5_mrc_chan_final.png
   :width: 400
