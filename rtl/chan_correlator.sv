module chan_correlator import mrc_pkg::*; #(
  parameter int CORR_LAGS = 2
) (
  input  logic               clk_smp,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [15:0]        pair_data,
  input  logic [7:0]         threshold,
  output logic               peak_valid,
  output logic [POS_W-1:0]   peak_pos,
  output logic signed [13:0] peak_corr,
  output logic [19:0]        peak_energy
);

  // checks start at the first reset, because the state is random at power-up
  bit rst_n_seen = 1'b0;

  always @(negedge rst_n) begin
    rst_n_seen <= 1'b1;
  end

  localparam logic [31:0] MARKER = 32'h1ACFFC1D;
  localparam int NEGATED_TERMS = 32 - $countones(MARKER);

  // sample window
  logic [15:0] window [0:16];

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot <= 16; slot++) begin
        window[slot] <= '0;
      end
    end else begin
      window[0] <= pair_data;
      for (int slot = 1; slot <= 16; slot++) begin
        window[slot] <= window[slot-1];
      end
    end
  end

  // Tap k holds sample 2i+1-k while pair_data holds pair i. The correlation ending at 2i+1 uses
  // taps 0 to 31, the one ending at 2i uses taps 1 to 32, and marker bit k weights tap k or k+1.
  logic signed [7:0] tap [0:32];

  assign tap[0] = pair_data[15:8];
  assign tap[1] = pair_data[7:0];

  for (genvar slot = 0; slot < 15; slot++) begin : g_tap
    assign tap[2*slot+2] = window[slot][15:8];
    assign tap[2*slot+3] = window[slot][7:0];
  end

  assign tap[32] = window[15][15:8];

  // A marker bit of zero negates its term as ~x + 1. The ones of all negated terms enter as one
  // constant, so a window of zeros sums to zero from reset on.
  logic [7:0]         operand [CORR_LAGS][32];
  logic [11:0]        partial_sum [CORR_LAGS][2];
  logic [11:0]        partial [CORR_LAGS][2];

  if (CORR_LAGS == 2) begin : g_two_operands
    for (genvar lag = 0; lag < 2; lag++) begin : g_lag
      for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_term
        assign operand[lag][bit_index] = tap[bit_index+1-lag] ^ {8{~MARKER[bit_index]}};
      end
    end
  end else begin : g_one_operands
    // tested phase
    // The phase follows every event, so an event found just after a wrap turned the phase away
    // from it turns it back before the next marker of that channel.
    logic       block_started;
    logic [9:0] block_count;
    logic       block_wrap;
    logic       block_event;
    logic       test_parity;
    logic       partial_parity;

    assign block_wrap = block_count == 10'd527;

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        block_started <= 1'b0;
        partial_parity <= 1'b1;
        block_count <= '0;
        block_event <= 1'b0;
        test_parity <= 1'b1;
      end else begin
        block_started <= 1'b1;
        partial_parity <= test_parity;
        if (block_wrap) begin
          block_count <= '0;
        end else if (block_started) begin
          block_count <= block_count + 10'd1;
        end
        block_event <= !block_wrap && (block_event || peak_valid);
        if (peak_valid) begin
          test_parity <= peak_pos[0];
        end else if (block_wrap && !block_event) begin
          test_parity <= !test_parity;
        end
      end
    end

    // With one lag each tap is weighted by marker bit k (odd phase) or k-1 (even phase), so only
    // taps where neighbouring marker bits differ depend on the phase. Taps 0 and 32 share one
    // operand because exactly one of them is in the window.
    assign operand[0][0] = test_parity ? tap[0] ^ {8{~MARKER[0]}} : tap[32] ^ {8{~MARKER[31]}};

    for (genvar tap_index = 1; tap_index < 32; tap_index++) begin : g_term
      logic negate;

      assign negate = test_parity ? ~MARKER[tap_index] : ~MARKER[tap_index-1];
      assign operand[0][tap_index] = tap[tap_index] ^ {8{negate}};
    end
  end

  always_comb begin
    for (int lag = 0; lag < CORR_LAGS; lag++) begin
      partial_sum[lag][0] = 12'(NEGATED_TERMS);
      partial_sum[lag][1] = '0;
      for (int term = 0; term < 16; term++) begin
        partial_sum[lag][0] = partial_sum[lag][0] + {{4{operand[lag][term][7]}}, operand[lag][term]};
        partial_sum[lag][1] = partial_sum[lag][1] + {{4{operand[lag][term+16][7]}}, operand[lag][term+16]};
      end
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      for (int lag = 0; lag < CORR_LAGS; lag++) begin
        partial[lag][0] <= '0;
        partial[lag][1] <= '0;
      end
    end else begin
      for (int lag = 0; lag < CORR_LAGS; lag++) begin
        partial[lag][0] <= partial_sum[lag][0];
        partial[lag][1] <= partial_sum[lag][1];
      end
    end
  end

  // correlation
  logic signed [13:0] corr_now [CORR_LAGS];
  logic signed [13:0] corr_prev [CORR_LAGS];

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      for (int lag = 0; lag < CORR_LAGS; lag++) begin
        corr_now[lag] <= '0;
        corr_prev[lag] <= '0;
      end
    end else begin
      for (int lag = 0; lag < CORR_LAGS; lag++) begin
        corr_now[lag] <= $signed({{2{partial[lag][0][11]}}, partial[lag][0]} + {{2{partial[lag][1][11]}}, partial[lag][1]});
        corr_prev[lag] <= corr_now[lag];
      end
    end
  end

  // energy steps, one cycle behind the correlation
  logic signed [7:0]  enter_even;
  logic signed [7:0]  enter_odd;
  logic signed [7:0]  leave_even;
  logic signed [7:0]  leave_odd;
  logic signed [15:0] step_even;
  logic signed [15:0] step_odd;

  assign enter_even = window[0][7:0];
  assign enter_odd = window[0][15:8];
  assign leave_even = window[16][7:0];
  assign leave_odd = window[16][15:8];

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      step_even <= '0;
      step_odd <= '0;
    end else begin
      step_even <= enter_even * enter_even - leave_even * leave_even;
      step_odd <= enter_odd * enter_odd - leave_odd * leave_odd;
    end
  end

  // running window energy
  logic [19:0] energy_odd;
  logic [19:0] energy_next_even;
  logic [19:0] energy_next_odd;

  assign energy_next_even = energy_odd + {{4{step_even[15]}}, step_even};
  assign energy_next_odd = energy_next_even + {{4{step_odd[15]}}, step_odd};

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      energy_odd <= '0;
    end else begin
      energy_odd <= energy_next_odd;
    end
  end

  // pair index of the peak decision
  // It starts at -4 because the decision for a pair comes four edges after the pair reaches the
  // window.
  localparam int unsigned PAIR_W = POS_W - 1;

  logic [PAIR_W-1:0] pair_index;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= PAIR_W'(2 ** PAIR_W - 4);
    end else begin
      pair_index <= pair_index + PAIR_W'(1);
    end
  end

  // peak decision
  logic              select_load;
  logic              decision_parity;
  logic [12:0]       decision_corr;
  logic [19:0]       decision_energy;
  logic              select_valid;
  logic              select_parity;
  logic [12:0]       select_corr;
  logic [19:0]       select_energy;
  logic [PAIR_W-1:0] select_pair;

  if (CORR_LAGS == 2) begin : g_two_peak
    logic [19:0] energy_even;

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        energy_even <= '0;
      end else begin
        energy_even <= energy_next_even;
      end
    end

    // Lag 0 ends on the even sample 2i and lag 1 on the odd sample 2i+1 of pair i. The three
    // comparisons against the earlier pair come from the previous cycle.
    logic even_ge_odd;
    logic even_ge_next_even;
    logic odd_ge_next_even;
    logic odd_ge_next_odd;
    logic back1_ge_even;
    logic back2_ge_even;
    logic back2_ge_odd;
    logic even_positive;
    logic odd_positive;
    logic peak_even;
    logic peak_odd;

    assign even_ge_odd = corr_prev[0] >= corr_prev[1];
    assign even_ge_next_even = corr_prev[0] >= corr_now[0];
    assign odd_ge_next_even = corr_prev[1] >= corr_now[0];
    assign odd_ge_next_odd = corr_prev[1] >= corr_now[1];
    assign even_positive = corr_prev[0] > 0;
    assign odd_positive = corr_prev[1] > 0;

    assign peak_even = even_positive && !back1_ge_even && !back2_ge_even && even_ge_odd && even_ge_next_even;
    assign peak_odd = odd_positive && !even_ge_odd && !back2_ge_odd && odd_ge_next_even && odd_ge_next_odd;

    assign select_load = peak_even || peak_odd;
    assign decision_parity = peak_odd;
    assign decision_corr = peak_odd ? corr_prev[1][12:0] : corr_prev[0][12:0];
    assign decision_energy = peak_odd ? energy_odd : energy_even;

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        back1_ge_even <= 1'b0;
        back2_ge_even <= 1'b0;
        back2_ge_odd <= 1'b0;
        select_valid <= 1'b0;
      end else begin
        back1_ge_even <= odd_ge_next_even;
        back2_ge_even <= even_ge_next_even;
        back2_ge_odd <= odd_ge_next_odd;
        select_valid <= select_load;
      end
    end

    one_peak_per_pair: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) !(peak_even && peak_odd));
  end else begin : g_one_peak
    logic [19:0] energy_tested;
    logic        corr_parity;
    logic        prev_parity;

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        energy_tested <= '0;
        corr_parity <= 1'b1;
        prev_parity <= 1'b1;
      end else begin
        energy_tested <= corr_parity ? energy_next_odd : energy_next_even;
        corr_parity <= g_one_operands.partial_parity;
        prev_parity <= corr_parity;
      end
    end

    // Neighbours are the tested positions of the adjacent pairs, n-2 and n+2 within a phase.
    logic ge_next;
    logic back_ge;
    logic corr_positive;

    assign ge_next = corr_prev[0] >= corr_now[0];
    assign corr_positive = corr_prev[0] > 0;

    assign select_load = corr_positive && !back_ge && ge_next;
    assign decision_parity = prev_parity;
    assign decision_corr = corr_prev[0][12:0];
    assign decision_energy = energy_tested;

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        back_ge <= 1'b0;
        select_valid <= 1'b0;
      end else begin
        back_ge <= ge_next;
        select_valid <= select_load;
      end
    end
  end

  // The select fields are read only with select_valid, so they load only on the edges that
  // set it.
  logic clk_select;

  mrc_clock_gate u_gate_select (
    .clk         (clk_smp),
    .enable      (select_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_select)
  );

  always_ff @(posedge clk_select or negedge rst_n) begin
    if (!rst_n) begin
      select_parity <= 1'b0;
      select_corr <= '0;
      select_energy <= '0;
      select_pair <= '0;
    end else begin
      select_parity <= decision_parity;
      select_corr <= decision_corr;
      select_energy <= decision_energy;
      select_pair <= pair_index;
    end
  end

  // threshold test
  logic [24:0] corr_square;
  logic [27:0] threshold_energy;
  logic        above_threshold;

  assign corr_square = select_corr * select_corr;
  assign threshold_energy = threshold * select_energy;
  assign above_threshold = {corr_square, 3'b000} > threshold_energy;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= select_valid && above_threshold;
    end
  end

  // The event fields matter only with peak_valid, so they load after a local peak alone.
  logic clk_peak;

  mrc_clock_gate u_gate_peak (
    .clk         (clk_smp),
    .enable      (select_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_peak)
  );

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      peak_pos <= '0;
      peak_corr <= '0;
      peak_energy <= '0;
    end else begin
      peak_pos <= {select_pair, select_parity};
      peak_corr <= $signed({1'b0, select_corr});
      peak_energy <= select_energy;
    end
  end

  // select fields hold what a free clock would have loaded whenever they are read
  select_loaded: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) select_valid |-> select_parity == $past(decision_parity) && select_corr == $past(decision_corr) && select_energy == $past(decision_energy) && select_pair == $past(pair_index));

endmodule
