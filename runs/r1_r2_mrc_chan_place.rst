R1 and R2: channel partition placement
======================================

R1 placed mrc_chan from its first synthesis on the derived floorplan (core 743.04 x 774.90
um, 53.9% starting utilization, bank 0 flipped MX along the south edge, bank 1 above it with
a 60 um channel, a 40.21 um gap on the east side). clk_smp missed by 1.058 ns on one endpoint:

.. code-block:: text

   Startpoint: cfg_threshold[3] (input port clocked by clk_smp)
   Endpoint: u_correlator/peak_valid
   clk_smp    max  wns   -1.058 ns  tns     -1.058 ns  failing 1

The threshold entered the marker decision (8 C^2 > T E) straight from the port, after the
5.0 ns input budget that the top's wire across the die needs. The value changes only at a
configuration copy, so it was registered at the partition's pins like the samples. No
multicycle path was used.

R2 is the same floorplan with that register:

.. code-block:: text

   clk_half   max  wns    1.079 ns  tns      0.000 ns  failing 0
   clk_smp    max  wns    0.590 ns  tns      0.000 ns  failing 0
   clk_half   min  wns   -0.635 ns  tns    -21.178 ns  failing 81

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - clk_smp setup WNS (ns)
     - -1.058
     - +0.590
   * - clk_half setup WNS (ns)
     - +1.100
     - +1.079
   * - worst register-to-register clk_smp path (ns)
     - -0.352
     - +0.858
   * - instances
     - 7,952
     - 7,849

The worst clk_smp path of R2 is now the weight input (6.0 ns budget) into the weight register.
The hold misses are the SRAMs' A_DIN pins with ideal clocks. They are left for hold repair
after the clock tree and were not checked further. The floorplan check passed 27 of 27 items,
scan gave two chains of 470 and 471 flops, and the placed netlist was proved equal to the RTL.
Clock tree, routing and sign-off were not run.

.. image:: img/r2_mrc_chan_place.png
   :width: 400
