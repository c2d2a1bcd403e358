R3 and R4: top-level placement
==============================

Both runs placed oronsay_mrc with partition views written by hand from the placed partition
of R1 (outline 752.64 x 782.46 um, timing view at the slow corner), since the flow's own views
did not exist yet. Die 3,139.68 x 1,081.08 um, channels 39.84 um, top strip 264.6 um.

R3 kept the placement fences of the top's units for the whole placement. clk_smp missed by
1.62 ns: repair buffers cannot enter a fence, and the only free rows across the die were in
the south margin, so a net from u_ahb to u_chan3 detoured down there and back. R4 uses the
fences for a first global placement only and releases them before the timing-driven one. The
clock generator keeps its fence.

.. list-table::
   :header-rows: 1

   * - Clock
     - R4 setup WNS (ns)
     - Worst path
   * - clk_smp
     - +0.841
     - scan_in[6] to u_chan3/scan_in[0]
   * - clk_half
     - +1.758
     - u_rstsync.rst_smp_q to u_chan2 (reset)
   * - clk_qtr
     - +4.504
     - u_align/wc_valid to u_weight/commit_shift[0]
   * - dec_clk
     - +6.308
     - u_outbuf/dec_valid to dec_valid
   * - hclk
     - +4.628
     - u_ahb/phase_addr[4] to ahb_hrdata[3]

R3's figures other than the clk_smp miss were not kept. Hold with ideal clocks was -0.62 ns.
A trial global route outside the flow with 30% of each layer reserved ended with 2 tracks of
overflow. The top was placed again on the flow's own views in a later run.
