Top level, clocks, resets and registers
=======================================

``oronsay_mrc`` holds the four channel partitions ``u_chan0`` to ``u_chan3`` (channel 0 at the
west) and the top units ``u_align`` (mrc_align_ctrl), ``u_weight`` (mrc_weight_engine),
``u_combiner`` (mrc_combiner), ``u_outbuf`` (mrc_output_buffer), ``u_ahb`` (mrc_ahb_regs),
``u_clkgen`` (mrc_clock_gen) and ``u_rstsync`` (mrc_reset_sync). Every sample-clock register at
the top and in the partitions is clocked by one of the three branches of ``u_clkgen`` and reset
by ``rst_smp_n`` from ``u_rstsync``. Only ``u_ahb`` has registers in hclk.

Clock generator
---------------

Two registers clocked by the clk_smp pin divide it. ``half_q`` toggles on every clk_smp edge
while the dividers run, and ``qtr_q`` toggles on the edges at which ``half_q`` was low, so
clk_qtr rises together with every second rising edge of clk_half. Counting from the restart
edge e1 (see below), the two registers take these values after each clk_smp edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - half_q (clk_half)
     - qtr_q (clk_qtr)
   * - e1, e5, e9 ...
     - 1
     - 1
   * - e2, e6 ...
     - 0
     - 1
   * - e3, e7 ...
     - 1
     - 0
   * - e4, e8 ...
     - 0
     - 0

The state after e4 (both low) is the idle state, and the only one in which the dividers can
stop. Each of the three clocks passes a scan bypass mux (mrc_clock_mux) that selects clk_smp
when scan_mode is 1. The clk_smp branch passes an identical mux with clk_smp on both inputs, so
that it starts level with the divided branches. The layout adds the delay that matches the
divider's clock-to-output on that branch. dec_clk is a second branch of the clk_half mux output
and is therefore clk_half at the port, stopping and restarting with it.

The constraints and the clock tree refer to these objects. Generated clocks are defined on the
mux outputs, never on a divider's own output, and only one is defined on each pin.

.. list-table::
   :header-rows: 1

   * - Object
     - Instance or pin
     - Role
   * - clk_smp pin
     - port ``clk_smp``
     - master clock, clocks both divider registers directly
   * - divider registers
     - ``u_clkgen/half_q``, ``u_clkgen/qtr_q`` (synthesis adds a suffix to the register name)
     - sources of clk_half and clk_qtr
   * - clk_smp branch
     - ``u_clkgen/u_mux_smp/u_cell``, output pin ``X``
     - clk_smp for every register after the tree
   * - clk_half branch
     - ``u_clkgen/u_mux_half/u_cell``, output pin ``X``
     - generated clock clk_half, divide by 2 of clk_smp
   * - clk_qtr branch
     - ``u_clkgen/u_mux_qtr/u_cell``, output pin ``X``
     - generated clock clk_qtr, divide by 4 of clk_smp
   * - decoder clock
     - port ``dec_clk``, from ``u_clkgen/u_mux_half/u_cell/X``
     - generated clock dec_clk, divide by 1 of clk_half

Each mux is an sg13g2_mux2_2 with clk0 on ``A0``, clk1 on ``A1`` and scan_mode on ``S``.

Reset sequence
--------------

rst_n is sampled into clk_smp by the synchroniser ``u_rstsync/u_sync_rst``. Its assertion is
synchronous as well as its release, because the request steers the divider registers. The
registers of ``u_rstsync`` are clocked by the clk_smp branch after the tree, so that
``rst_smp_n`` leaves a register on the same branch as the registers it resets. They keep their
own copy of the divider state (``phase_half``, ``phase_qtr``), which takes the same inputs as the
dividers and agrees with them from the first clear on. Reading the dividers themselves there
would be a hold path as long as the clk_smp insertion delay.

Let n be the first clk_smp edge at which rst_n is sampled low. The request is seen from edge
n+2. The dividers run on to the idle state and stop there, and ``rst_smp_n`` falls on the first
edge from n+2 on at which the dividers were idle, which is edge n+5 at the latest. clk_half,
clk_qtr and dec_clk therefore finish their current high phase and stop low, and the sample
logic enters reset while they stand still. From edge n+6 on, while the request lasts, the
dividers and their copy are also cleared outright. In operation this changes nothing, because
they are already idle. It gives them a known state after power-up and after scan shifting,
since a clock source has no asynchronous reset.

Let a1 be the first clk_smp edge at which rst_n is sampled high. ``rst_smp_n`` rises on edge
e0 = a1+2, and the dividers restart on e1 = a1+3, so clk_half and clk_qtr rise together on e1.
The front-end pair registered at the partitions' inputs on e1 holds symbol indices 0 and 1.
``rst_smp_n`` changes only on edges at which the dividers are idle before and after the edge,
so its release meets no edge of clk_half or clk_qtr.

In scan_mode, ``rst_smp_n`` and ``rst_copy_n`` are the rst_n pin and the dividers are bypassed.

hresetn is used directly by the hclk registers of ``u_ahb``. It is asserted asynchronously and
released synchronously to hclk, so a transfer whose address phase is in the first hclk cycle
after hresetn rises is taken. ``u_rstsync/u_sync_hresetn`` brings hresetn into clk_smp, with
asynchronous assertion and release on the second clk_smp edge, and ANDs it with ``rst_smp_n``
into ``rst_copy_n``, the reset of the sample-side ends of both copy handshakes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it alone does
   * - rst_n
     - 16 clk_smp cycles and 4 hclk cycles, with both clocks running
     - The dividers stop low after their current high phase, then every clk_smp, clk_half and
       clk_qtr register at the top and in the partitions is reset. The sample-side
       configuration returns to the defaults and both handshakes are cleared. The AHB registers
       keep their values, STATUS.smp_reset reads 1 and the status registers keep their last
       copy. When rst_n ends, the configuration is copied again.
   * - hresetn
     - 4 hclk cycles and 8 clk_smp cycles
     - The AHB registers and the hclk copy of the status return to their reset values and both
       handshakes are cleared on both sides. The sample logic keeps running with the
       configuration it has, and takes the defaults from the copy that follows the end of
       hresetn.

At the minimum length of rst_n, ``rst_smp_n`` stays low for at least 13 clk_smp cycles
(97.5 ns). The hclk side sees the reset within two hclk edges and clears its end of the
configuration handshake on the third, so both ends are idle before the sample side leaves
reset.

Register map
------------

``u_ahb`` is an AHB-Lite slave with no wait states. ahb_hreadyout is always 1 and ahb_hresp
always OKAY (0). A transfer is taken when ahb_hsel, ahb_htrans[1] and ahb_hready are all 1.
The address phase is registered, and a write takes ahb_hwdata at the end of its data phase.
Reads return the addressed word whatever the size. A write whose ahb_hsize is not 2 (word) is
ignored, as are writes to read-only and unmapped addresses. Unmapped reads return 0. Address
bits 1:0 are ignored. ahb_hburst, ahb_hprot and ahb_hmastlock are not used.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D524331
     -
   * - 0x004
     - CTRL
     - RW
     - 0x000000F1
     - 0 enable, 1 weight_hold, 7:4 chan_en[3:0]
   * - 0x008
     - THRESH
     - RW
     - 0x00000080
     - 7:0 threshold T (fraction T/256)
   * - 0x00C
     - FLYWHEEL
     - RW
     - 0x00000003
     - 3:0 miss limit (0 acts as 1)
   * - 0x010
     - SMOOTH
     - RW
     - 0x00000002
     - 2:0 filter shift
   * - 0x014
     - QSHIFT
     - RW
     - 0x0000000A
     - 3:0 quantizer shift
   * - 0x020 to 0x02C
     - DELAY0 to DELAY3
     - RW
     - 0
     - 10:0 coarse delay of the channel in symbols
   * - 0x100
     - STATUS
     - RO
     - see text
     - 0 smp_reset, 1 running, 15:8 lock state with 2 bits per channel (channel 0 in 9:8)
   * - 0x104
     - FRAMES_READ
     - RO
     - 0
     - 31:0 frames read, wrapping
   * - 0x108
     - FRAMES_DROPPED
     - RO
     - 0
     - 31:0 frames dropped, wrapping
   * - 0x10C
     - BLOCKS_DROPPED
     - RO
     - 0
     - 31:0 output blocks dropped, wrapping
   * - 0x110 to 0x11C
     - WEIGHT0 to WEIGHT3
     - RO
     - 0
     - 11:0 weight now in use
   * - 0x120 to 0x12C
     - MARKER0 to MARKER3
     - RO
     - 0
     - 10:0 symbol index of the last symbol of the last accepted marker

Unused bits read 0. STATUS.smp_reset is ``rst_smp_n`` inverted after the synchroniser
``u_ahb/u_sync_smp_reset``. That synchroniser has no reset, so the bit is live through hresetn
and in the first cycle after it. It reads 1 from the second or third hclk edge after the sample
logic enters reset until the second or third hclk edge after it leaves. Every other read-only
field comes from the status copy.

Configuration copy
------------------

The RW registers live in hclk. The sample clocks use a copy of all of them in the clk_smp
registers ``cfg_smp``, which reset to the same defaults and drive the ``cfg_`` outputs. A copy
is a toggle handshake:

1. A request is pending after every write to a RW register, while the sample logic is in
   reset, and after hresetn (the pending flag resets to 1).
2. On an hclk edge at which a request is pending, the handshake is idle (``cfg_req`` equals the
   synchronised ``cfg_ack``) and the sample logic is out of reset, the hclk side loads every
   field into the holding register ``cfg_hold``, toggles ``cfg_req`` and clears the pending
   flag. ``cfg_hold`` has no reset and changes only on such an edge.
3. ``cfg_req`` passes ``u_ahb/u_sync_cfg_req``. On the third clk_smp edge after the toggle,
   ``cfg_smp`` loads all of ``cfg_hold`` and ``cfg_ack`` follows ``cfg_req``.
4. ``cfg_ack`` passes ``u_ahb/u_sync_cfg_ack``, and the handshake is idle in hclk from the
   second hclk edge after that.

A write lands on the hclk edge that ends its data phase, and its copy starts on the next edge
if the handshake is idle. With the nominal clocks the sample side has the new values at most
42.5 ns after the write lands. After rst_n ends, the sample logic runs on the default
configuration until the copy lands, which is 8 to 11 clk_smp edges after e0.

The sample side only ever holds a configuration that the hclk registers held on some hclk
edge, and the last value written always reaches it.

The weight engine (clk_qtr) and the combiner (clk_half) take cfg_smooth, cfg_weight_hold and
cfg_qshift from a second copy, ``cfg_div``, which loads them from ``cfg_smp`` only on the clk_smp
edges between clk_half edges (e2, e4 and so on after reset) and resets with it. A field that
``cfg_smp`` takes on edge e reaches ``cfg_div`` on edge e + 1 or e + 2. Taken straight from
``cfg_smp``, a change on a shared edge would reach a divided-clock register one divided cycle
early in a zero-delay simulation, where the divided clocks come from clk_smp registers, and
one divided cycle later in the chip.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write while a copy is in flight
     - The copy in flight carries the values from its start. The write leaves a request
       pending, and a second copy with the new values starts once the first is acknowledged.
   * - A write on the edge that starts a copy
     - The copy carries the values before the write, and a second copy follows.
   * - Writes while rst_n is low
     - Taken with no wait state and held in hclk. The copy that follows the end of rst_n
       carries them.
   * - rst_n during a copy
     - The sample side returns to the defaults at once and its end of the handshake is
       cleared, so the copy in flight is never taken. The hclk side clears ``cfg_req`` while it
       sees the reset. When rst_n ends, a new copy carries the current hclk registers.
   * - hresetn during a copy
     - ``rst_copy_n`` clears the sample-side synchroniser and ``cfg_ack`` at once, so the copy in
       flight is either already taken whole or never taken. The AHB registers return to the
       defaults, and the copy that starts on the first hclk edge after hresetn rises carries
       them.
   * - rst_n and hresetn together
     - The sample side holds the defaults. The copy after both have ended carries the defaults
       and any write made after hresetn.

Status copy
-----------

The read-only registers other than STATUS.smp_reset are read from ``status_regs``, an hclk copy
of the sample-side status, so no read waits for the sample clocks. The sample side starts a
copy on the frame decision pulse from ``u_align`` and, in any case, every 528 clk_smp cycles,
once its handshake is idle. It starts none while ``rst_copy_n`` is low or on the first clk_smp
edge after it rises. It loads lock states, running, the three counters, the four weights
and the four marker positions together into ``st_hold`` (no reset) and toggles ``st_req``.
blocks_dropped and the weights are clk_half and clk_qtr registers, sampled at the ratio. The
hclk side loads ``status_regs`` on the hclk edge after ``u_ahb/u_sync_st_req`` shows the toggle,
and returns ``st_ack`` through ``u_ahb/u_sync_st_ack``. A read therefore returns one whole
snapshot, at most 528 clk_smp cycles and one handshake old.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - rst_n during a status copy
     - The sample-side end is cleared and the hclk side clears ``st_ack`` while it sees the
       reset. ``st_hold`` keeps the last whole copy, so a copy whose toggle was in flight is
       still taken whole. ``status_regs`` keeps the last whole copy, and reads return it with
       STATUS.smp_reset set. A copy of the reset state follows as soon as rst_n ends.
   * - hresetn during a status copy
     - ``status_regs`` returns to 0 and both ends are cleared. The next frame decision or the
       528-cycle timer sends a fresh copy.

Clock gates
-----------

``cfg_hold``, ``cfg_smp``, ``st_hold`` and ``status_regs`` are clocked through clock gates that
their own load conditions open (cfg_start, cfg_take, st_start and st_take), so each loads on
exactly the edges given above. ``cfg_div``'s gate opens on the edges between clk_half edges on
which ``cfg_smp`` differs from it. reg_threshold and each reg_delay[k] have a gate that their
write opens. The other RW registers are narrower than eight bits and keep their enable mux,
as does the address phase register, whose enable is formed from the bus inputs. Every gate
takes scan_en as test enable. ``cfg_smp`` and ``status_regs`` keep their asynchronous resets,
which act while their gates are closed.

Crossings
---------

Every signal between hclk and the sample clocks passes an mrc_sync or is held data qualified
by one.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Through
   * - rst_n pin
     - clk_smp
     - ``u_rstsync/u_sync_rst``
   * - hresetn pin
     - clk_smp
     - ``u_rstsync/u_sync_hresetn`` (reset synchroniser)
   * - ``rst_smp_n``
     - hclk
     - ``u_ahb/u_sync_smp_reset``
   * - ``cfg_req``, ``cfg_ack``
     - clk_smp, hclk
     - ``u_ahb/u_sync_cfg_req``, ``u_ahb/u_sync_cfg_ack``
   * - ``st_req``, ``st_ack``
     - hclk, clk_smp
     - ``u_ahb/u_sync_st_req``, ``u_ahb/u_sync_st_ack``
   * - ``cfg_hold``
     - ``cfg_smp`` (clk_smp)
     - held data, loaded when the output of ``u_sync_cfg_req`` differs from ``cfg_ack``
   * - ``st_hold``
     - ``status_regs`` (hclk)
     - held data, loaded when the output of ``u_sync_st_req`` differs from ``st_ack``. It loads
       only when a copy starts, which is never while rst_n is low, so it is stable whenever the
       hclk side can take it

The holding registers are stable for at least two cycles of the receiving clock before they are
loaded, so the data paths are bounded at one clk_smp period. The paths from ``u_rstsync`` to the
divider registers run from the clk_smp branch after the tree back to the clk_smp pin, and have
the period less the clk_smp insertion delay.

RTL assertions check that clk_half is high for exactly one clk_smp cycle and clk_qtr for two,
that clk_qtr rises only with clk_half, that the dividers stop only when idle, that
``rst_smp_n`` changes only while the dividers are idle, that each holding register is
stable while its handshake is busy, ``st_hold`` also while rst_n is low, and that ``cfg_div``
changes only between clk_half edges.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - clk_smp
     - in
     - 1
     -
     - sample clock, 7.5 ns
   * - rst_n
     - in
     - 1
     - asynchronous
     - reset of the sample logic, active low
   * - fe0_data to fe3_data
     - in
     - 16 each
     - clk_smp
     - two signed 8-bit samples per cycle, the earlier in bits 7:0
   * - dec_clk
     - out
     - 1
     -
     - clk_half forwarded
   * - dec_llr
     - out
     - 24
     - dec_clk
     - four signed 6-bit LLRs, lane 0 in bits 5:0
   * - dec_valid, dec_sob
     - out
     - 1 each
     - dec_clk
     - word valid, first word of a block
   * - dec_ready
     - in
     - 1
     - dec_clk
     - the decoder takes a word on a rising edge with dec_valid and dec_ready high
   * - hclk, hresetn
     - in
     - 1 each
     -
     - AHB-Lite clock and reset
   * - ahb_hsel, ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hready
     - in
     -
     - hclk
     - transfer control
   * - ahb_haddr
     - in
     - 12
     - hclk
     - byte address
   * - ahb_hburst[2:0], ahb_hprot[3:0], ahb_hmastlock
     - in
     -
     - hclk
     - not used
   * - ahb_hwdata, ahb_hrdata
     - in, out
     - 32 each
     - hclk
     - write and read data
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1 each
     - hclk
     - always 1 and OKAY
   * - scan_en, scan_mode
     - in
     - 1 each
     -
     - scan shift enable, scan mode (divider bypass, reset from the pin)
   * - scan_in, scan_out
     - in, out
     - 8 each
     -
     - scan chains, bits 2k and 2k+1 for partition k; stitched in the layout

Derivative D2K
--------------

D2K widens every symbol position by one bit and stores three frames in the alignment
controller (specification, Long-delay derivative (D2K)). Clocks, resets, both copy handshakes,
the register offsets and every other field are those of the grade.

.. list-table::
   :header-rows: 1

   * - item
     - grade
     - D2K
   * - ID
     - 0x4D524331
     - 0x4D524332
   * - DELAY0 to DELAY3, MARKER0 to MARKER3
     - bits 10:0
     - bits 11:0
   * - mk_pos, rd_pos, marker_pos and cfg_delay at the top
     - 4 x 11 bits
     - 4 x 12 bits
   * - ws_slot, wc_slot
     - 4 x 1 bit, 1 bit
     - 4 x 2 bits, 2 bits
   * - ``cfg_hold`` and ``cfg_smp``
     - 69 bits
     - 73 bits
   * - ``st_hold`` and ``status_regs``
     - 197 bits
     - 201 bits
