Oronsay-MRC interface specification
===================================

This is what is seen at the ports and registers of ``oronsay_mrc`` and of its channel
partition ``mrc_chan``, fully enough to verify from. The design itself is described in the
Oronsay-MRC specification. The unit sections at the end give the exact cycle rules and
latencies of each unit.

Top-level ports
---------------

Every input is driven by sg13g2_buf_4 (clk_smp and hclk by sg13g2_buf_8) and every output
drives 10 fF. Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget and use
   * - clk_smp
     - in
     - 1
     -
     - south, centre
     - 6.667 ns sample clock from the chip clock (7.5 ns in release 1.3)
   * - rst_n
     - in
     - 1
     - asynchronous
     - south, centre
     - reset of the sample clocks' logic, active low
   * - fe0_data to fe3_data
     - in
     - 16 each
     - clk_smp
     - south, channels 0 to 3 west to east
     - 3.0 ns input delay. Bits 7:0 hold the earlier sample, bits 15:8 the later, each a
       signed 8-bit value
   * - dec_clk
     - out
     - 1
     -
     - east
     - clk_half forwarded; stops low during rst_n
   * - dec_llr
     - out
     - 24
     - dec_clk
     - east
     - 6.667 ns output delay (7.5 ns in release 1.3). LLR lane 0 (the earliest symbol) in bits 5:0, lane 3 in 23:18,
       each a signed 6-bit value from -31 to +31
   * - dec_valid
     - out
     - 1
     - dec_clk
     - east
     - 6.667 ns output delay (7.5 ns in release 1.3)
   * - dec_sob
     - out
     - 1
     - dec_clk
     - east
     - 6.667 ns output delay (7.5 ns in release 1.3). High with the first word of each 1,024-LLR block
   * - dec_ready
     - in
     - 1
     - dec_clk
     - east
     - 6.667 ns input delay (7.5 ns in release 1.3)
   * - hclk
     - in
     - 1
     -
     - west
     - 20 ns AHB-Lite clock, asynchronous to the sample clocks. It may stop between transfers
       while neither reset is asserted, and a status read after the stop can then be as old as
       the stop
   * - hresetn
     - in
     - 1
     - hclk
     - west
     - AHB-Lite reset, asserted asynchronously and released synchronously to hclk
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0],
       ahb_hburst[2:0], ahb_hprot[3:0], ahb_hmastlock, ahb_hready, ahb_hwdata[31:0]
     - in
     -
     - hclk
     - west
     - 11 ns input delay
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     -
     - hclk
     - west
     - 11 ns output delay
   * - scan_en, scan_mode
     - in
     - 1 each
     -
     - west, below the AHB pins
     - 0 in operation. Both 1 in the shift mode
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - 8 each
     - clk_smp in shift
     - west, below the AHB pins
     - 20 ns each way in shift

Decoder port
------------

The decoder port runs on dec_clk, which is clk_half forwarded. A word is transferred at a
rising edge of dec_clk on which dec_valid and dec_ready are both high. While dec_valid is high
and dec_ready low, dec_llr, dec_sob and dec_valid hold their values. A block is 256 words, the
first marked by dec_sob. With dec_ready held high a block streams without a gap, one word per
dec_clk cycle, and consecutive blocks are 264 cycles apart at the full rate. dec_valid is low
while the sample logic is in reset, and dec_clk stops low before that reset takes effect.

Every block that reaches the port is whole. When the output buffer is full, the block being
written is dropped whole and BLOCKS_DROPPED counts it. The buffer holds 512 words, so from
empty it rides out dec_ready low for two whole blocks (528 cycles) without loss.

Registers
---------

The registers are on the AHB-Lite slave at byte offsets within a 4-KB region. The slave
never inserts a wait state (ahb_hreadyout is always 1) and always answers OKAY. A transfer is
taken when ahb_hsel, ahb_htrans[1] and ahb_hready are high. Only word accesses write: a write
with ahb_hsize other than 2 is ignored. A read returns the whole word. Reads of unmapped
offsets return 0, and writes to read-only or unmapped offsets are ignored.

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
     - bit 0 enable, bit 1 weight hold, bits 7:4 channel enables (channel 0 in bit 4)
   * - 0x008
     - THRESH
     - RW
     - 0x00000080
     - bits 7:0 marker threshold T (fraction T/256)
   * - 0x00C
     - FLYWHEEL
     - RW
     - 0x00000003
     - bits 3:0 missed markers that end lock (0 acts as 1)
   * - 0x010
     - SMOOTH
     - RW
     - 0x00000002
     - bits 2:0 weight filter shift
   * - 0x014
     - QSHIFT
     - RW
     - 0x0000000A
     - bits 3:0 quantizer shift
   * - 0x020, 0x024, 0x028, 0x02C
     - DELAY0 to DELAY3
     - RW
     - 0
     - bits 10:0 coarse delay of the channel in symbols
   * - 0x100
     - STATUS
     - RO
     -
     - bit 0 sample clocks in reset (live), bit 1 frame timeline running, bits 15:8 lock
       state per channel (2 bits each, channel 0 in 9:8: 0 search, 1 verify, 2 locked,
       3 flywheel)
   * - 0x104
     - FRAMES_READ
     - RO
     - 0
     - frames read into blocks, wraps at 2^32
   * - 0x108
     - FRAMES_DROPPED
     - RO
     - 0
     - frames dropped at a change of the read offset or at a held-back decision
   * - 0x10C
     - BLOCKS_DROPPED
     - RO
     - 0
     - blocks dropped because the output buffer was full
   * - 0x110 to 0x11C
     - WEIGHT0 to WEIGHT3
     - RO
     - 0
     - bits 11:0 the channel's weight now in use
   * - 0x120 to 0x12C
     - MARKER0 to MARKER3
     - RO
     - 0
     - bits 10:0 symbol index of the channel's last accepted marker's last symbol

The RW registers are held in hclk. Their values reach the sample clocks by a copy that moves
the whole configuration at once. A copy follows every write to a RW register, the end of
rst_n and the end of hresetn. A write that arrives while a copy is in flight does not change
that copy and starts another once it ends, so the last value written always reaches the
sample clocks. Either reset clears the copy on both sides. All read-only registers except
STATUS bit 0 are read from a copy that the sample clocks send once per frame, so a read never
waits for them.

CTRL bit 1 (weight hold, from release 1.3) freezes the channel weights. While the weight
engine sees it set, it takes no commit, so WEIGHT0 to WEIGHT3, the weights in use in the
partitions and every channel's smoothing state stay as they are. Marker statistics, the
dividers, acquisition, alignment and the data path run on, and each new division still replaces
the staged weight of its slot. The bit reaches the weight engine through the configuration copy
like every other CTRL bit. The engine reads it on the clk_qtr edge that takes a commit, the
edge that also captures the filter shift, and either takes that commit whole or drops it
whole. Once the cleared bit has been copied, the next commit applies one filter step from the
held state with the newest staged weight of its slot, within the weight latency bound.

The hold also suspends the rules that act through commits. A channel that leaves lock during a
hold keeps its held weight, and its samples still enter every LLR. A channel that regains lock
resumes from its held filter state. Software should set the bit only while every enabled
channel is locked.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An AHB write while a configuration copy is in flight
     - The copy in flight carries the older value. A second copy follows it with the new one.
   * - An AHB access while rst_n is low
     - Taken with no wait state. Writes land in hclk and are copied when rst_n ends. Status
       reads return the last whole copy taken before rst_n, with STATUS bit 0 set, until the
       copy that follows rst_n.
   * - An AHB transfer in the first hclk cycle after hresetn rises
     - Taken.
   * - A commit near a change of the copied weight hold bit
     - The engine takes a commit on one clk_qtr edge C and reads the hold bit as the sample
       side's copy held it at clk_smp edge C - 2. The engine's own copy of the bit changes only
       between clk_half edges, so a commit is taken whole or dropped whole, never in part.
   * - A CTRL write that sets weight hold while a copy is in flight, or on the edge that starts
       one
     - The bit reaches the engine with the second copy. Commits until it lands are taken.
   * - hresetn while weight hold is set
     - CTRL returns to 0x000000F1. The sample side keeps its copy, so commits stay dropped
       until the copy that follows hresetn lands with the bit clear.
   * - rst_n while weight hold is set
     - The engine and its weights reset to 0, and the sample side reads the bit as 0 until the
       copy that follows the end of rst_n lands with it set again, 8 to 11 clk_smp edges after
       e0 (Top level, clocks, resets and registers, Configuration copy). No marker can be
       locked that early, so no commit falls between. The channels then lock again, but every
       commit is dropped, so the weights stay 0 and every LLR is 0 until software clears the
       bit. The same holds for a bit set before the first lock.
   * - Two marker events of one channel in one expected window
     - Only an event at exactly the expected position matches. The other is ignored.
   * - Markers of two channels on one clk_smp cycle
     - Independent. Each channel has its own lock state machine.
   * - A marker that pairs with a frame already decided
     - Discarded. Its channel gets weight zero in that frame and takes part from the next.
   * - The output buffer full when a word arrives
     - That word's block is dropped whole and counted. Words already delivered are never part
       of a dropped block.
   * - A write and a read of one output-buffer word or bank
     - They never share a cycle: writes and reads alternate cycles. A word written can be
       read from the next read cycle on.
   * - A write and a read of one delay-buffer word
     - Cannot meet, because a read lags the write side by at least about 380 symbols.
   * - Functional traffic after scan_mode returns to 0
     - rst_n must first be held for its minimum length, because shift leaves the dividers,
       the alignment state and the delay-buffer banks in no functional state. Shift also
       leaves scan data in the bus side's registers, so hresetn must be pulsed or every RW
       register written again before the channels are enabled.

Channel partition ports
-----------------------

The partition ``mrc_chan`` is placed four times. Its ports are grouped by prefix.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - clk_smp, clk_half
     - in
     - 1 each
     -
     - the sample clock and its half-rate clock, rising edges aligned
   * - rst_n
     - in
     - 1
     -
     - the sample logic's reset from the top, released synchronously to clk_smp while
       clk_half is stopped
   * - fe_data
     - in
     - 16
     - clk_smp
     - front-end samples, registered at the pins
   * - cfg_threshold
     - in
     - 8
     - clk_smp
     - marker threshold T
   * - mk_valid, mk_pos[10:0]
     - out
     - 1, 11
     - clk_smp
     - marker event (one-cycle pulse) and the symbol index of the marker's last symbol
   * - st_corr[12:0], st_var[24:0]
     - out
     - 13, 25
     - clk_smp
     - C and S of the event, valid with mk_valid and held
   * - wt_weight[11:0], wt_load
     - in
     - 12, 1
     - clk_qtr register at the top, clk_smp enable
     - the weight for the next block, loaded on the clk_smp edge with wt_load high
   * - rd_start, rd_pos[10:0]
     - in
     - 1, 11
     - clk_smp, held for a whole clk_half cycle
     - read start and the first symbol of the block
   * - cw_valid, cw_data[79:0]
     - out
     - 1, 80
     - clk_half
     - weighted samples, four signed 20-bit lanes, lane 0 (the earliest symbol) in bits 19:0
   * - scan_en, scan_in[1:0], scan_out[1:0]
     - in, in, out
     - 1, 2, 2
     -
     - scan

Derivative D2K
--------------

The long-delay derivative D2K (specification, Long-delay derivative (D2K)) has the grade's
ports, registers and unit rules with these differences, and none other:

.. list-table::
   :header-rows: 1

   * - Item
     - Grade
     - D2K
   * - partition ports mk_pos, rd_pos
     - mk_pos[10:0], rd_pos[10:0]
     - mk_pos[11:0], rd_pos[11:0]
   * - symbol index, write index, positions, age(m)
     - modulo 2,048
     - modulo 4,096
   * - ID
     - 0x4D524331
     - 0x4D524332
   * - DELAY0 to DELAY3
     - bits 10:0 coarse delay in symbols
     - bits 11:0 coarse delay in symbols
   * - MARKER0 to MARKER3
     - bits 10:0 symbol index
     - bits 11:0 symbol index
   * - spread of the channels' delays for correct pairing
     - at most 1,024 symbols
     - at most 2,048 symbols
   * - rd_pos behind the write index of the edge that samples rd_start
     - 16 to 2,000 symbols
     - 16 to 4,000 symbols
   * - frame slots; ws_slot per channel and wc_slot
     - 2 (slot f mod 2); 1 bit
     - 3 (slot f mod 3); 2 bits, values 0 to 2
   * - stored frames; late frames
     - p and p + 1; p - 1
     - p, p + 1 and p + 2; p - 1 and p - 2
   * - pairing classes formed (from the pending frame before a decision on the same cycle)
     - x - c between -1,584 and +2,640
     - x - c between -2,640 and +3,696
   * - a marker that pairs with a frame already decided
     - discarded; the channel takes part from the next frame
     - p - 1 or p - 2: late flag set, its offset joins the next decision, which drops a frame
       when it raises the read offset; older frames: discarded
   * - controller cfg_delay and marker_pos; correlator peak position; configuration and status
       copies
     - 44, 44, 11 bits; as released
     - 48, 48, 12 bits; 4 bits wider each
   * - delay buffer bank wrapper
     - mrc_sram_2p around RM_IHPSG13_2P_256x32_c2_bm_bist
     - mrc_sram_2p around RM_IHPSG13_2P_512x32_c2_bm_bist, same instance names

A marker that pairs with the pending frame or the two after it is stored in slot f mod 3. A
marker of frame p - 1 or p - 2 sets its channel's late flag with its r_k; where a channel has
two such markers before one decision, the later one's r_k stands. All other timing of events,
reads, loads and commits is the grade's.

Unit sections
-------------

.. include:: units/chan_correlator.rst

.. include:: units/chan_datapath.rst

.. include:: units/mrc_align_ctrl.rst

.. include:: units/mrc_weight_combine_output.rst

.. include:: units/mrc_top_clocking_regs.rst
