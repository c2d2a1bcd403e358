Channel datapath
~~~~~~~~~~~~~~~~

The channel datapath of ``mrc_chan`` delays each channel's samples in a ring of 2,048
symbols and weights the block that the top asks for. ``chan_delay_buffer`` packs the
samples on clk_smp, writes them into two two-port SRAMs on clk_half and reads four aligned
symbols per clk_half cycle. ``chan_weighting`` multiplies them by the channel weight and
drives the products to the combiner. ``mrc_chan`` registers fe_data at the pins into
pair_data, which feeds both the correlator and the delay buffer.

Packing and bank interleave
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Symbols 4w to 4w+3 form word w, with symbol 4w in bits 7:0. Word w is written into bank
w mod 2 (``u_bank0`` holds the even words, ``u_bank1`` the odd ones) at address
(w div 2) mod 256, so the two banks form one ring of 512 words. Port A of each SRAM writes
and port B reads, both on clk_half.

Two pairs make a word. ``low_pair`` takes pair_data on the clk_smp edges between clk_half
edges, ``high_pair`` takes it on the clk_smp edges that coincide with clk_half edges, and
``pack_word`` takes {high_pair, low_pair} on the edges between. Word w therefore sits in
pack_word from clk_smp edge e(2w+4) and is written on the clk_half edge e(2w+5), where e1 is
the first clk_smp edge after reset and the pair with symbols 0 and 1 is registered on e1.
The write counter starts at word 510, so the first two writes after reset put zeros into
words 510 and 511.

Every clk_smp register that clk_half samples (pack_word, the read request and the weight
register) changes only on the clk_smp edges between clk_half edges. Such a value is held for
a whole clk_half cycle and gives 7.5 ns of hold margin in silicon. It also keeps the RTL
free of a simulation race: clk_half comes from a register of clk_smp, so in a zero-delay
simulation a clk_half register on a shared edge sees the value launched on that same edge,
one clk_half cycle earlier than the hardware would.

Read and alignment
^^^^^^^^^^^^^^^^^^

rd_start rises on a clk_smp edge that coincides with a clk_half edge and stays high for
exactly two clk_smp cycles. rd_pos is held from the rise of rd_start until one cycle after
its fall. The partition registers both in clk_smp (``start_smp``, ``pos_smp``), so the
request changes between clk_half edges. pos_smp is read only while start_smp is high, so it
loads only on the two edges that sample rd_start high, and takes the same rd_pos on both. The
clk_half edge one clk_half cycle after the rise of rd_start, called H0 below, takes the
request. It is also the edge that would sample rd_start directly.

From H1 on, one word is fetched per cycle for 256 cycles. For output word j the read offset
is q = p + 4j, with p = rd_pos, and output word j needs words w0 = q div 4 and w0 + 1, which
sit in opposite banks at these addresses:

.. list-table::
   :header-rows: 1

   * - bank
     - address
   * - 0 (even words)
     - (w0 div 2) + (w0 mod 2), modulo 256
   * - 1 (odd words)
     - w0 div 2

From one output word to the next only the address of the bank that holds w0 + 1 moves, so
only that bank is read (``even_read``, ``odd_read``). The first cycle of a read, where
rd_count is 0, reads both banks. The SRAM outputs go straight into registers because the
clock to output time is 5.32 ns at the slow corner. ``next_q`` takes word w0 + 1 from the bank
that was read, and ``first_q`` takes word w0, from its bank in the first cycle and from
next_q in every later one. Both load only in cycles that follow a read, on a gate that
issue_valid opens, so the output of a bank that was not read is never taken. The next stage
joins the two words into a 7-byte window (word w0 in the low bytes) and selects the four
bytes that start at byte q mod 4. Lane 0 of rd_word is symbol q.

The read must stay behind the writes. rd_pos must lie between 16 and 2,000 symbols behind
the last symbol registered at the pins on the clk_smp edge where rd_start rises. The
alignment rules keep it between about 380 and 1,440.

Weight register and its copy
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``weight_smp`` (12 bits, unsigned) takes wt_weight on the clk_smp edge that samples wt_load
high. ``weight_half`` copies it on the next clk_half edge, and the multipliers read only the
copy, so no multiplier path crosses clocks. Lane k of cw_data is the signed product of
sample k and weight_half. It is exact in 20 bits, because 128 x 4,095 = 524,160 is below
2^19.

The top raises wt_load on a clk_half edge exactly 8 clk_smp cycles before rd_start rises.
weight_smp then changes 7 clk_smp cycles before that rise, between clk_half edges, and
weight_half changes on edge H-4. With reads 264 clk_half cycles apart, the last product of
the previous block is taken on H-5 and the first of the new block on H4. weight_half may
therefore change on any clk_half edge from H-5 to H3, and the load leaves one clk_half cycle
of margin towards the previous block and seven towards the new one.

Both weight registers are clocked through clock gates with scan_en as test enable.
weight_smp's gate (u_gate_load) takes wt_load from the port through a single OR with the
reset, because every gate of a bank with a reset also opens while rst_n is low. weight_half's
gate (u_gate_copy) is open while weight_half differs from weight_smp, so the copy loads on
the first clk_half edge after each load and then holds, exactly as a copy on every edge
would. rd_word and cw_data are busy in 256 of every 264 clk_half cycles and keep their plain
clock. The packing registers load on every other clk_smp edge, low_pair and pack_word on a
gate that half_phase opens (u_gate_pack) and high_pair on one that its inverse opens
(u_gate_high). first_q and next_q run on u_gate_fetch, which issue_valid opens. pos_smp runs
on u_gate_start, which rd_start opens from the port through one OR with the reset, as wt_load
opens u_gate_load. In run R14's workload activity pos_smp took the clock on every edge and
loaded a new value on 0.1% of them.

Read latency
^^^^^^^^^^^^

cw_valid rises exactly LAT_RD = 4 clk_half cycles after H0, which is 5 clk_half cycles after
the clk_half edge on which rd_start rises, and stays high for 256 cycles.

.. list-table::
   :header-rows: 1

   * - clk_half edge
     - registers loaded
   * - H0
     - rd_active, rd_ptr (word w0), rd_offset
   * - H1
     - SRAM read of word w0 + 1 (and of w0 in the first cycle), issue_valid
   * - H2
     - first_q, next_q, fetch_valid
   * - H3
     - rd_word, rd_valid
   * - H4
     - cw_data, cw_valid

Assertions
^^^^^^^^^^

The RTL checks the clock crossings of the datapath. ``half_phase`` is a local clk_smp
register that resets to 0 and toggles on every edge, so it equals the level of clk_half
after each clk_smp edge.

.. list-table::
   :header-rows: 1

   * - assertion
     - rule
   * - phase_matches_clock
     - half_phase equals clk_half
   * - pack_word_held, start_smp_held, weight_smp_held
     - the register changes only on a clk_smp edge between clk_half edges
   * - rd_start_aligned, rd_start_held
     - rd_start rises with clk_half and is high for exactly two clk_smp cycles
   * - rd_pos_held
     - rd_pos is stable while rd_start is high and one cycle after
   * - pos_smp_loaded
     - while start_smp is high, pos_smp equals rd_pos of the edge before, as a register on the
       free clock would
   * - wt_load_single
     - wt_load is never high in two cycles in a row
   * - weight_before_read
     - wt_load was high 8 clk_smp cycles before each rise of rd_start
   * - weight_steady_in_block
     - weight_half is stable while rd_valid stays high

Partition ports
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - use
   * - clk_smp, clk_half
     - in
     - 1
     -
     - sample clock and its half-rate clock
   * - rst_n
     - in
     - 1
     - released on clk_smp
     - reset of all partition registers
   * - fe_data
     - in
     - 16
     - clk_smp
     - two samples, the earlier in bits 7:0
   * - cfg_threshold
     - in
     - 8
     - clk_smp
     - marker threshold T
   * - mk_valid, mk_pos
     - out
     - 1, 11
     - clk_smp
     - marker event and the index of its last symbol
   * - st_corr, st_var
     - out
     - 13, 25
     - clk_smp
     - C and S of the event
   * - wt_weight
     - in
     - 12
     - clk_qtr at the top
     - weight of the next block
   * - wt_load
     - in
     - 1
     - clk_smp
     - weight_smp load enable
   * - rd_start, rd_pos
     - in
     - 1, 11
     - clk_smp
     - read request and its first symbol
   * - cw_valid, cw_data
     - out
     - 1, 80
     - clk_half
     - four signed 20-bit products, lane 0 in bits 19:0
   * - scan_en, scan_in
     - in
     - 1, 2
     -
     - scan enable of the chains and the clock gates, chain inputs
   * - scan_out
     - out
     - 2
     -
     - chain outputs, tied low in the RTL

Derivative D2K
^^^^^^^^^^^^^^

D2K aligns delays that spread over up to 2,048 symbols, so its ring is twice the grade's
(specification, Long-delay derivative (D2K)). Each bank is an RM_IHPSG13_2P_512x32_c2_bm_bist
behind ``mrc_sram_2p``, whose macro the product's define selects, under the same instance names ``u_bank0`` and ``u_bank1``. Word w
is written into bank w mod 2 at address (w div 2) mod 512. Packing, the one-bank-per-step
read, the alignment, the weight load and the read latency are those of the grade.

.. list-table::
   :header-rows: 1

   * - item
     - grade
     - D2K
   * - ring
     - 512 words, 2,048 symbols
     - 1,024 words, 4,096 symbols
   * - rd_pos, pos_smp
     - 11 bits
     - 12 bits
   * - wr_word, rd_ptr
     - 9 bits
     - 10 bits
   * - bank address, even bank address modulus
     - 8 bits, modulo 256
     - 9 bits, modulo 512
   * - write counter after reset, words written with zeros
     - 510; words 510 and 511
     - 1,022; words 1,022 and 1,023
   * - rd_pos behind the last symbol registered on the edge where rd_start rises
     - 16 to 2,000 symbols
     - 16 to 4,000 symbols
   * - read lag that the alignment rules keep
     - about 380 to 1,440 symbols
     - about 380 to 2,466 symbols
   * - SRAM clock to output, slow corner
     - 5.25 to 5.40 ns
     - 6.56 to 6.86 ns
