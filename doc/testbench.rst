Top-level testbench
===================

``tb/oronsay_mrc_tb.sv`` checks ``oronsay_mrc`` at its ports only. It drives the four
front-end buses from a case's stimulus, drives dec_ready from the case's ready pattern,
compares every word transferred at the decoder port with the reference model's expected
words, and reads the counters and lock states over AHB-Lite at the end of each case. The
cases are written by the reference model into ``tests/cases/NAME/``. Their files and time
base are described in the reference model document, section Case files.

Each run is selected by a plusarg ``+test=NAME`` and ends with the line ``BENCH PASS``, or
with ``BENCH FAIL`` and the number of errors. Every error is also printed as it is found,
with the time, the case and the first words that differ. ``+seed=N`` seeds the random reset
times, the hclk phase and dec_ready while the sample logic is in reset, and
``+period_ns=T`` sets the clk_smp period (7.5 ns by default). hclk runs at 20 ns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it checks
     - Cases
   * - workload
     - Every word of the sustained workload, the counters and final lock states. Prints
       ``FIGURE llr_per_kcycle`` and ``FIGURE weight_latency_qtr`` (see below).
     - workload
   * - stalls
     - Decoder stalls of 17 cycles, one block, two blocks from empty and 800 cycles. Whole
       blocks only, every word, and the exact BLOCKS_DROPPED.
     - stalls
   * - lock
     - Each channel locking first at a spread of 1,024 symbols, the others joining with one
       dropped frame. Coarse delays that put two channels' markers three frames ahead of
       the pending frame, and frames with channels in lock but no marker.
     - lock_first0 to lock_first3, far_delay
   * - fade
     - The latest channel fading and returning, a dark channel at the start, and a relock
       of the timeline.
     - fade_latest, dark_start, relock
   * - markers
     - False markers, amplitudes of 8 and 80, delays of every value modulo 4, two frame
       slots with a weight of their own, markers just above, at and just below a threshold
       of 176, and statistics of markers stored in a decision cycle.
     - false_markers, amplitudes, parity, two_slots, threshold, decision_edge
   * - reset_smp
     - rst_n alone in mid-traffic, once at a random time and once after each of the four
       clk_smp edges of a clk_qtr cycle, each at the minimum length and followed by an AHB
       write in the first hclk cycle after it ends. The case restarts after every pulse and the
       last run is compared in full.
     - short
   * - reset_copy
     - rst_n in each of 16 clk_smp cycles after a register write, rst_n in each of 32 cycles
       after the end of rst_n, and hresetn in each of 32 cycles after the end of rst_n, so that
       every cycle of a configuration copy is hit by either reset. The case after each sweep is
       compared in full. Then CTRL (channel 3 disabled) or FLYWHEEL (15) is set wrong during
       rst_n and only that register is written with the case's value, in the first hclk cycle
       after rst_n ends and again 12 clk_smp cycles later, while the copy of the end of rst_n is
       in flight. The case must match in full.
     - short
   * - reset_ahb
     - hresetn alone in mid-traffic: the transfer in the first hclk cycle after it reads CTRL,
       every RW register reads its default, traffic continues without a lost or broken block,
       and the counters read correctly once the status copy has been renewed. The case then
       runs again in full.
     - short
   * - reset_both
     - rst_n and hresetn together at their minimum lengths, in both orders, twice in
       mid-traffic and twice at a random time, with random front-end data during reset. The
       configuration is written from the first hclk cycle after hresetn and the case then
       matches in full.
     - short
   * - ahb
     - Accesses while rst_n is low and STATUS.smp_reset, every RW register written and read
       with all ones, all zeros and random data, RO registers unchanged by writes, unmapped
       offsets, byte and halfword writes ignored, narrow reads and address bits 1:0,
       transfers with ahb_hsel, ahb_htrans[1] or ahb_hready low not taken, back-to-back
       transfers, a write during hresetn lost, and transfers in the first cycle after hresetn.
     -

While the configuration copied after hresetn is the default one, the sample logic runs with
the defaults. When a case uses other values, reset_ahb skips the comparison of the words
delivered from hresetn until 200 clk_smp cycles after the case's values have been written
again, and still counts them and checks their block starts.

Port checks
-----------

These checks run in every run from the first end of rst_n on.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - Restart
     - dec_clk rises first on the fourth clk_smp edge after rst_n is sampled high (e1).
   * - dec_clk phases
     - Every high phase lasts exactly one clk_smp period and every low phase at least one.
   * - Stall
     - dec_valid, dec_sob and dec_llr hold while dec_valid is high and dec_ready low.
   * - Block start
     - dec_sob is high on exactly every 256th word transferred since the end of rst_n.
   * - Reset at the decoder port
     - dec_valid falls between dec_clk edges only while rst_n is low, and only at least one
       clk_smp period after dec_clk fell. dec_clk does not rise again before rst_n ends, and
       dec_valid and dec_clk are low when it ends.
   * - Divider stop
     - The number of dec_clk rising edges from a restart to the end of the next rst_n is
       even, because the dividers stop only in their idle state.
   * - Unknown values
     - dec_valid, dec_sob and dec_clk are never unknown, nor dec_llr while dec_valid is high.
   * - AHB-Lite
     - ahb_hreadyout is 1 and ahb_hresp is 0 on every hclk edge, and read data has no unknown
       bits.
   * - Extra words
     - No word is transferred beyond the case's expected words.
   * - Watchdog
     - Every run stops with an error if a case takes more than three times its stimulus plus
       20,000 clk_smp cycles, plus 200 us.

While a case of the runs workload, stalls, lock, fade and markers starts, the bench polls
STATUS from the end of rst_n until it shows running. No frame is decided before the
timeline runs, so only the 528-cycle timer starts a status copy, and two changes of bits
15:1 must lie at least 488 clk_smp cycles apart. The margin covers the handshake and the
time between two reads.

Figures
-------

``FIGURE llr_per_kcycle`` is 1,024,000 divided by the clk_half cycles from the transfer of a
block's first word to the transfer of its last, inclusive, for the slowest complete block with
dec_ready high throughout. One word in every cycle gives 4,000. The run fails below 4,000.

``FIGURE weight_latency_qtr`` is the longest weight latency of the run, in clk_qtr cycles
rounded up. It is measured from the ports. The load edge of a block is 37 clk_smp edges before
the dec_clk edge that shows its first word, for every block that no stall precedes, so that
its first word meets an empty output buffer. These 37 edges are the weight load 7 edges before the rise of rd_start, 2 edges
to the clk_half edge that takes it, LAT_RD of 4, LAT_CMB of 2 and LAT_OUT of 8 clk_half
cycles. The marker edges come from the stimulus. The bench finds each enabled channel's marker
ends by the correlator's candidate and peak rules at the case's threshold, assigns each to the
frame nearest to its position less the channel's coarse delay, and carries a missed marker on
by one frame for up to two frames. A block's latency is counted from the pins' edge of the
latest marker of the latest frame that ends before its load edge. The run fails when the figure
exceeds 64 or differs from the model's value (params.hex word 14) by more than one.

Running
-------

The bench is run from the project's root, because the cases are read by the relative path
``tests/cases``. The sign-off command builds it in Verilator with the file lists and plusargs
of ``design.json`` and runs every plusargs entry. For a run by hand in Verilator, the SRAM
macros take the kit's functional models and the two cells in the clock wrappers the kit's cell
models:

.. code-block:: sh

   S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   C=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   verilator --binary --timing -DFUNCTIONAL --top-module oronsay_mrc_tb -Mdir build/tb \
     rtl/*.sv tb/oronsay_mrc_tb.sv \
     $S/RM_IHPSG13_1P_256x32_c2_bm_bist.v $S/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
     $S/RM_IHPSG13_1P_core_behavioral_bm_bist.v $S/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     $C/sg13g2_stdcell.v $C/sg13g2_udp.v
   build/tb/Voronsay_mrc_tb +test=workload +period_ns=7.5

The same sources run in the four-state simulator named in the tools document, which starts
every register unknown and so also checks that no control output is unknown after reset.

rst_n is high for the first 12 clk_smp cycles and then falls, so that the power-up reset has a
falling edge. A simulator that starts every register at zero would otherwise give the reset of
the sample logic no edge, and registers on clk_half and clk_qtr, which are stopped during
reset, would keep their initial values through the first case.
