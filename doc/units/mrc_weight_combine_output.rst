Weight engine, combiner and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These three units of ``oronsay_mrc`` turn marker statistics into channel weights, add the
weighted channels into 6-bit LLRs and hold the LLR blocks for the decoder.
``mrc_weight_engine`` runs on clk_qtr, ``mrc_combiner`` and ``mrc_output_buffer`` on
clk_half. Every register resets asynchronously on rst_n (rst_smp_n at the top).

Weight engine
^^^^^^^^^^^^^

Events from clk_smp
"""""""""""""""""""

The alignment controller sends two kinds of event, each held for at least one whole
clk_qtr cycle: statistics (ws_valid[k] with ws_slot[k], ws_corr and ws_var of channel k)
and commits (wc_valid with wc_slot, wc_lock and wc_accept). An event is taken on the first
clk_qtr edge that samples its valid high, and a valid that stays high for further edges is
not taken again, so two events of one kind must be separated by at least one edge that
samples the valid low. The controller raises and lowers each valid between clk_qtr edges, so
exactly one edge samples it. The statistics are registered without logic on that edge and
loaded into the divider on the next one. A commit and cfg_smooth are captured on the edge that
takes the commit.

Division
""""""""

Each channel has its own serial divider, which computes the raw weight

.. math::

   w_{raw} = \begin{cases}
     0 & C = 0 \\
     4095 & C \ne 0,\ 8C \ge S \\
     \lfloor C \cdot 2^{15} / S \rfloor & \text{otherwise}
   \end{cases}

where C is st_corr (1 to 4,096) and S is st_var (0 to 2\ :sup:`24`). The quotient reaches
4,096 exactly when C·2\ :sup:`15` ≥ 4,096·S, that is when 8C ≥ S, so this one comparison
saturates the result and also covers S = 0. C = 0 takes precedence and gives 0, even with
S = 0. In every other case 8C < S, so the partial remainder stays below S and the twelve
quotient bits follow by restoring division, one bit per clk_qtr cycle, on a 26-bit
subtractor.

.. list-table:: Division examples
   :header-rows: 1

   * - C
     - S
     - w_raw
   * - 1,000
     - 3,000,000
     - 10
   * - 1
     - 8
     - 4,095 (saturated, 8C = S)
   * - 1
     - 9
     - 3,640
   * - 4,096
     - 0
     - 4,095
   * - 0
     - 0
     - 0

The divider loads one clk_qtr edge after the edge that takes the statistics, spends one
cycle on the range check and twelve on the quotient, and writes the staging register of
the event's slot 14 clk_qtr edges after the edge that takes the event. A saturated or zero
result is written after 2 edges.

Staging
"""""""

Each channel has one staging register per frame slot (12 bits and a valid bit). A commit
reads the staging register of wc_slot for every channel, and clears its valid bit, on the edge
after the one that takes it, on which the weights change. A quotient that lands on that edge
is discarded, because the commit has already used the slot without it.

Smoothing filter
""""""""""""""""

The filter state of each channel is 20 bits, a 12.8 fixed-point value, with a valid bit.
On a commit each channel is updated as follows, with t = w_raw·256 and s = cfg_smooth:

.. list-table::
   :header-rows: 1

   * - condition
     - state
     - weight output
   * - not in wc_lock
     - valid cleared
     - 0
   * - in wc_accept and staging valid, state valid
     - state + ((t − state) >>> s)
     - new state >> 8
   * - in wc_accept and staging valid, state not valid
     - t, valid set
     - w_raw
   * - otherwise
     - unchanged
     - state >> 8 if valid, else 0

The shift is arithmetic, so a negative step rounds towards minus infinity. With s = 3 and
raw weights of 1,000, 1,200, 900 and 0 in four frames, the state takes the values 256,000,
262,400, 258,400 and 226,100, and the weight output reads 1,000, 1,025, 1,009 and 883. The
third step is 258,400 = 262,400 + (−32,000 >>> 3), and the fraction 0.375 of the third
state is dropped only at the output.

The weights change on the first clk_qtr edge after the edge that takes the commit and
stay unchanged until the next commit. Each 12-bit output register drives the wt_weight
port of its partition directly.

Weight hold
"""""""""""

From release 1.3, cfg_weight_hold (CTRL bit 1 from the divided clocks' configuration copy
``cfg_div``) is read on the edge that takes a commit, together with cfg_smooth. If it is set, the commit register stays low, so
that commit is dropped whole: the filter state, the weight outputs and the staging valid bits
keep their values. If it is clear, the commit is taken whole as above. Every other part of the
engine ignores the bit, so divisions finish and land in the staging registers as usual. The
first commit after the bit clears therefore reads the newest staged weight of its slot.
``cfg_div`` changes only between clk_half edges, so the edge C that takes a commit reads the bit
as ``cfg_smp`` held it at edge C - 2. The path from ``cfg_div`` to the commit register is timed
as a clk_smp to clk_qtr path, like cfg_smooth, with no exception.

The engine's banks are clocked through clock gates with scan_en as test enable. Each
divider's busy, step, remainder and quotient run on a gate that is open from the start of a
division to its finish (stats_start | busy), and its divisor and target slot on a gate that
only the start opens. A staging register's gate opens while a division for its slot runs
(busy and the slot), and the finish still selects the load. The smoothing state and the
output registers of all four channels share one gate that commit opens. The commit fields
keep their enable mux.

.. list-table:: mrc_weight_engine ports
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk_qtr
     - in
     - 1
     -
     - unit clock
   * - rst_n
     - in
     - 1
     - async
     - reset, low active
   * - cfg_smooth
     - in
     - 3
     - clk_smp
     - filter shift, captured with each commit
   * - cfg_weight_hold
     - in
     - 1
     - clk_smp
     - drop commits while set (release 1.3)
   * - ws_valid
     - in
     - 4
     - clk_smp
     - statistics event per channel
   * - ws_slot
     - in
     - 4
     - clk_smp
     - frame slot per channel
   * - ws_corr
     - in
     - 52
     - clk_smp
     - C per channel, channel k in bits 13k+12:13k
   * - ws_var
     - in
     - 100
     - clk_smp
     - S per channel, channel k in bits 25k+24:25k
   * - wc_valid
     - in
     - 1
     - clk_smp
     - commit event
   * - wc_slot
     - in
     - 1
     - clk_smp
     - frame slot of the commit
   * - wc_lock
     - in
     - 4
     - clk_smp
     - channels in lock for the frame
   * - wc_accept
     - in
     - 4
     - clk_smp
     - channels with accepted statistics for the frame
   * - weight
     - out
     - 48
     - clk_qtr
     - weight per channel, channel k in bits 12k+11:12k

Combiner
^^^^^^^^

The combiner adds lane j of the four channels' cw_data into a 22-bit signed sum, which
cannot overflow because each product lies within ±128·4,095. The quantizer shifts each sum
right by qshift, arithmetically, and clamps the result to −31 and +31, so the code −32 is
never produced. qshift is a clk_half copy of cfg_qshift (reset value 10), which comes from
``cfg_div`` and so changes only between clk_half edges.

.. list-table:: Quantizer examples, qshift = 10
   :header-rows: 1

   * - lane sum
     - LLR
   * - 20,000
     - 19
   * - −20,000
     - −20
   * - 40,000
     - 31 (saturated)
   * - −2,000,000
     - −31 (saturated)

The partitions start their blocks on the same clk_half edge, so the four cw_valid bits are
equal and an assertion checks this. A word counter marks the first word of every run of
cw_valid, and of every 256 words after it within one run, with ob_sob. The sums are
registered on the edge that samples cw_data and the LLRs on the next, so ob_* follow cw_*
by two clk_half cycles. cw_data must come from registers in the partitions, because the
sum is formed in the same cycle as the wire across the die.

.. list-table:: mrc_combiner ports
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk_half
     - in
     - 1
     -
     - unit clock
   * - rst_n
     - in
     - 1
     - async
     - reset, low active
   * - cfg_qshift
     - in
     - 4
     - clk_smp
     - quantizer shift
   * - cw_valid
     - in
     - 4
     - clk_half
     - word valid per channel
   * - cw_data
     - in
     - 320
     - clk_half
     - four 20-bit products per channel, channel k in bits 80k+79:80k, lane 0 lowest
   * - ob_valid
     - out
     - 1
     - clk_half
     - LLR word valid
   * - ob_sob
     - out
     - 1
     - clk_half
     - first word of a block
   * - ob_data
     - out
     - 24
     - clk_half
     - four LLRs, lane 0 in bits 5:0

Output buffer
^^^^^^^^^^^^^

Ring and banks
""""""""""""""

The buffer stores words of 25 bits (the four LLRs in bits 23:0 and the block start in
bit 24) in a ring of 512 words over two single-port 256x32 SRAMs. Word indices count
modulo 1,024, and word i lives in bank i mod 2 (``u_bank0`` even, ``u_bank1`` odd) at
address (i div 2) mod 256. Four indices describe the ring:

.. list-table::
   :header-rows: 1

   * - index
     - meaning
   * - write_index
     - next index to give to an accepted word
   * - readable_end
     - one past the last word whose write has been issued to the SRAMs
   * - read_index
     - next word to read from the SRAMs
   * - transfer_index
     - next word to transfer to the decoder

The words held are write_index − transfer_index. They include every accepted word that has
not been transferred, wherever it is: in the hold register, the SRAMs, the read pipeline,
the read queue or the port register.

Write and read cycles
"""""""""""""""""""""

Each cycle is either a write cycle or a read cycle for both banks. A word from the combiner
is registered at the input. If the hold register is empty, the cycle is a read cycle and
the accepted input word moves into hold. If hold is full, the cycle is a write cycle: hold
and the input word (indices i and i + 1, so one in each bank) are written together. Write
cycles therefore never follow each other, both sides move one word per cycle on average,
and a write and a read never use one bank in one cycle. Every cycle without a write is a
read cycle, which reads word read_index and the word after it from opposite banks when they
are readable and the read credit allows.

All SRAM inputs come from the bank registers, which are loaded on the edge before the
SRAM edge. A word becomes readable (readable_end passes it) when its write is loaded into
the bank registers. Any read issued after that reaches the SRAM at least one edge after the
write, so a read never meets the write of the same word. A write never meets an unread
word either: word i is accepted only while fewer than 512 words are held, so word i − 512,
which shares its slot, has already been transferred and therefore read.

The SRAM data is valid 5.32 ns after the read edge at the slow corner and goes into plain
registers on the next edge. It then enters a six-word read queue, which feeds the port
register. Reads stop while seven words are issued and not transferred (read_index −
transfer_index), which is the fewest that sustains one word per cycle through this
pipeline.

The bank write data loads only in write cycles, through a clock gate that write_cycle opens.
Each queue entry has a gate that only its own pushes open, and block_start and
blocks_dropped have gates that a block's first word and a drop open. The gates take scan_en
as test enable. The hold word and readable_end load in every other cycle of a block and
keep their plain clock.

Admission and drops
"""""""""""""""""""

Blocks are written provisionally. A word registered at the input on edge n is accepted if,
after the transfers on edges up to and including n, fewer than 512 words are held. A word
that finds 512 held drops its block:

* that word and the rest of its block are discarded, up to the next word with ob_sob;
* write_index returns to the index of the block's first word, so the block's accepted words
  are abandoned and will be overwritten;
* readable_end returns to the same index, and a block word still in hold is not written;
* blocks_dropped counts one.

If the first word of a block finds the ring full, the whole block is discarded and a word
of the previous block in hold is still written. The next block is admitted word by word
under the same rule, so it may be dropped as well. Earlier blocks are never affected.

The reader never sees a word of a block that is later dropped. A drop needs 512 words held,
of which at most 255 belong to the dropping block and at most seven have been read but not
transferred, so more than 250 words before the block's first word have not been read. Once
any word of a block has been read, every earlier block is out of the SRAMs and the block
can no longer fill the ring.

Decoder port
""""""""""""

dec_valid, dec_sob and dec_llr are registers. A word is transferred on a clk_half rising
edge with dec_valid and dec_ready both high. When the port is empty or transfers, it loads
the next word from the read queue. dec_valid is 0 in reset and until the first word
arrives, and it never falls between two words of a block while dec_ready is high and the
block is being received, so a block that meets no stall streams in 256 consecutive cycles.

The buffer behaves exactly like a first-in first-out queue of 512 words in which a word
registered at the input on edge n can reach the port register on edge n + 7 at the
earliest, and reaches it as soon as the word before it has been transferred. With an empty
buffer and dec_ready high, the word with ob_sob registered by the combiner on clk_half
edge m appears with dec_sob on edge m + LAT_OUT, where LAT_OUT = 8 clk_half cycles.

Stalls
""""""

Blocks arrive in runs of 256 words every 264 cycles, so any 528 cycles bring exactly 512
words. If dec_ready goes low while the buffer holds no word, the input register included,
and stays low for 528 cycles, the first word of the third block is registered on the edge
that completes the first transfer and is accepted, and nothing is lost. If one word of the
first block is already in the input register when dec_ready falls, the same 528-cycle stall
drops the third block. A stall of 700 cycles from empty drops exactly the third block, and
the fourth block is admitted whole because the reader has by then freed more than 90 words
and keeps pace with the writer.

.. list-table:: mrc_output_buffer ports
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk_half
     - in
     - 1
     -
     - unit clock
   * - rst_n
     - in
     - 1
     - async
     - reset, low active
   * - ob_valid
     - in
     - 1
     - clk_half
     - LLR word valid from the combiner
   * - ob_sob
     - in
     - 1
     - clk_half
     - first word of a block
   * - ob_data
     - in
     - 24
     - clk_half
     - four LLRs
   * - dec_valid
     - out
     - 1
     - clk_half
     - word valid at the decoder port
   * - dec_sob
     - out
     - 1
     - clk_half
     - first word of a block
   * - dec_llr
     - out
     - 24
     - clk_half
     - four LLRs, lane 0 in bits 5:0
   * - dec_ready
     - in
     - 1
     - clk_half
     - decoder ready
   * - blocks_dropped
     - out
     - 32
     - clk_half
     - blocks dropped since reset, wraps

Derivative D2K
^^^^^^^^^^^^^^

In D2K the alignment controller holds three frames in flight (specification, Long-delay
derivative (D2K)), so the weight engine keeps three staging registers per channel, one for each
slot 0 to 2. A commit reads the staging register of wc_slot, selected by compare, so the value
3, which the controller never sends, would read slot 0. The events, the divider, the smoothing
filter, the weight hold and the latency are those of the grade, and so are the combiner and the
output buffer.

A frame that is dropped or held back sends no commit, so its staged weights keep their valid
bits until the slot comes round again three frames later. By the commit that then reads the
slot, every channel with an accepted marker of the new frame has replaced its weight, because
the division ends before that frame's decision, and the other channels are not in wc_accept.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade
     - D2K
   * - ws_slot, stats_slot
     - 1 bit per channel
     - 2 bits per channel
   * - wc_slot, commit_slot, target_slot
     - 1 bit
     - 2 bits
   * - staging registers per channel
     - 2 of 12 bits and a valid bit
     - 3 of 12 bits and a valid bit, each behind its own gate (u_gate_stage)
