Correlator and marker statistics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``chan_correlator`` searches each channel's samples for the attached sync marker
0x1ACFFC1D and reports every marker event with its position, correlation C and window
energy E. ``chan_marker_stats`` turns each event into the statistics that leave the
partition on the ports mk_valid, mk_pos, st_corr and st_var. Both run on clk_smp
and reset with rst_n.

Below, e1 is the first clk_smp edge after reset, and the pin register of ``mrc_chan`` takes
pair i (symbols 2i and 2i+1) on edge e(i+1). The pin register resets to zero, so the window
starts from zeros and samples before index 0 count as zero.

Event rule
^^^^^^^^^^

For a window that ends on symbol n, C(n) and E(n) are defined in the specification
(section "Correlator"). E is a running sum: each symbol adds its own square and subtracts
the square of the symbol 32 positions earlier. A position is a candidate when

* C(n) > 0, and
* 8 C(n)^2 > T E(n), with T = threshold (cfg_threshold, 0 to 255).

A candidate is an event when C(n) > C(n-1), C(n) > C(n-2), C(n) >= C(n+1) and
C(n) >= C(n+2). With CORR_LAGS = 2 both positions of every pair are tested. Within a pair at
most one position can satisfy the peak rule, so the squares and the product T E are formed
once per pair, for the peak position only.

With CORR_LAGS = 1 each pair is tested at one position, whose parity is the tested phase. The
rule then compares C(n) with the tested positions of the pairs before and after it:
C(n) > C(n') and C(n) >= C(n''). These are n-2 and n+2 while the phase is steady, and n±1
or n±3 across a phase change.

Tested phase with one lag
^^^^^^^^^^^^^^^^^^^^^^^^^

Pair i is tested at the phase that is held just before edge e(i+2). The phase is 1 (odd
positions) after reset and changes in two ways:

* On edge e(528m+1), for every m >= 1, the phase is inverted unless mk_valid rose on one of
  the edges e(528(m-1)+2) to e(528m+1). The first pair tested after this edge is pair 528m.
* An event at position n sets the phase to n mod 2 on the edge on which its mk_valid rises.
  This takes priority over the inversion.

The second rule is needed because an event is reported five cycles after its pair is tested.
A marker found in the last pairs before edge e(528m+1) is reported after that edge, so the
phase would otherwise turn away from it for the next frame, and the marker would be found
only in every third frame and never verified. Setting the phase from the event turns it back
by pair 528m+5 at the latest, in time for the next marker of that channel.

Statistics
^^^^^^^^^^

For each event the partition reports st_corr = C and st_var = S = 32 E - C^2. These are the
amplitude A = C/32 and the noise variance s2 = E/32 - A^2, scaled by 32 and 1,024 so that
they stay exact integers. C lies between 1 and 4,096 at an event and S between 0 and 2^24.
mk_pos is the symbol index n of the marker's last symbol, modulo 2,048. The three outputs
change only on the edge where mk_valid rises and hold until the next event. Their 49
registers are clocked through a clock gate (u_gate_event) that peak_valid opens. The
correlator's own event fields (peak_pos, peak_corr and peak_energy, 45 registers) load only
after a local peak, on a gate that select_valid opens (u_gate_peak). That covers every event
without waiting for the threshold test's multipliers. The select fields before them
(select_parity, select_corr, select_energy and select_pair, 44 registers) are read only with
select_valid, by the threshold test and by u_gate_peak's bank. They load on a gate
(u_gate_select) that opens on the edges that set select_valid, so its enable is the peak rule
itself (select_load). In run R14's workload activity they took the clock on every edge and
loaded a new value on 61% (select_energy, select_corr) to 98% (select_pair) of them, while
select_valid was set on 23%.

Pipeline and latency
^^^^^^^^^^^^^^^^^^^^

Every stage is one clk_smp cycle. The table follows pair i, whose two positions need C of
pair i+1 for the peak rule.

.. list-table::
   :header-rows: 1

   * - clk_smp edge
     - registers loaded
   * - e(i+1)
     - pair_data (pin register in ``mrc_chan``)
   * - e(i+2)
     - window slot 0 takes pair i, partial sums of C over 16 terms each
   * - e(i+3)
     - C of each lag (corr_now), energy steps of the two entering and two leaving samples
   * - e(i+4)
     - E of the tested positions, C of pair i moves to corr_prev
   * - e(i+5)
     - peak decision, C, E and position of the peak position (select_*)
   * - e(i+6)
     - threshold test, peak_valid, peak_pos, peak_corr, peak_energy, with T as cfg_threshold
       stood at the partition's pins before edge e(i+5)
   * - e(i+7)
     - S, mk_valid, mk_pos, st_corr, st_var

Sample n+2 of an event at n lies in pair i+1, which the pin register takes on e(i+2). The
event latency is therefore

   LAT_MK = 5 clk_smp cycles,

from the edge that registers the pair holding sample n+2 to the edge on which mk_valid rises.
It is the same for both values of CORR_LAGS. mk_valid is high for one cycle per event, and
two events are at least three positions apart, so events may follow on consecutive cycles.

Ports
^^^^^

.. list-table:: chan_correlator #(CORR_LAGS)
   :header-rows: 1

   * - port
     - direction
     - width
     - use
   * - clk_smp, rst_n
     - in
     - 1, 1
     - sample clock and reset (asserted low)
   * - pair_data
     - in
     - 16
     - pin register output, the earlier sample in bits 7:0
   * - threshold
     - in
     - 8
     - T of the candidate rule
   * - peak_valid
     - out
     - 1
     - one-cycle pulse per event, one cycle before mk_valid
   * - peak_pos
     - out
     - 11
     - position n of the event
   * - peak_corr
     - out
     - 14, signed
     - C(n), between 1 and 4,096 at an event
   * - peak_energy
     - out
     - 20
     - E(n)

.. list-table:: chan_marker_stats
   :header-rows: 1

   * - port
     - direction
     - width
     - use
   * - clk_smp, rst_n
     - in
     - 1, 1
     - sample clock and reset (asserted low)
   * - peak_valid, peak_pos, peak_corr, peak_energy
     - in
     - 1, 11, 14, 20
     - event from the correlator
   * - mk_valid
     - out
     - 1
     - one-cycle pulse per event
   * - mk_pos
     - out
     - 11
     - position of the marker's last symbol, held
   * - st_corr
     - out
     - 13
     - C, held
   * - st_var
     - out
     - 25
     - S = 32 E - C^2, held

Assertions
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - assertion
     - rule
   * - one_peak_per_pair
     - with CORR_LAGS = 2, the two positions of a pair never both pass the peak rule
   * - event_corr_positive
     - peak_corr lies between 1 and 4,096 whenever peak_valid is high
   * - select_loaded
     - whenever select_valid is high, the select fields hold the values that a free clock
       would have loaded on the edge before

Derivative D2K
^^^^^^^^^^^^^^

In D2K the symbol index counts modulo 4,096 (specification, Long-delay derivative (D2K)), so
every position in the correlator and the marker statistics is one bit wider. The event rule,
the statistics and the pipeline are unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - grade
     - D2K
   * - mk_pos, modulus
     - 11 bits, modulo 2,048
     - 12 bits, modulo 4,096
   * - peak_pos
     - 11 bits
     - 12 bits
   * - pair_index, select_pair
     - 10 bits, pair_index resets to 1,020
     - 11 bits, pair_index resets to 2,044
   * - event fields of the correlator, select fields, outputs of chan_marker_stats
     - 45, 44 and 49 registers
     - 46, 45 and 50 registers
