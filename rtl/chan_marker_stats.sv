module chan_marker_stats import mrc_pkg::*; (
  input  logic               clk_smp,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               peak_valid,
  input  logic [POS_W-1:0]   peak_pos,
  input  logic signed [13:0] peak_corr,
  input  logic [19:0]        peak_energy,
  output logic               mk_valid,
  output logic [POS_W-1:0]   mk_pos,
  output logic [12:0]        st_corr,
  output logic [24:0]        st_var
);

  // checks start at the first reset, because the state is random at power-up
  bit rst_n_seen = 1'b0;

  always @(negedge rst_n) begin
    rst_n_seen <= 1'b1;
  end

  // S = 32 E - C^2, exact
  // An event always has C between 1 and 4096, so the sign bit is dropped.
  logic [12:0] corr_magnitude;
  logic [24:0] corr_square;
  logic [24:0] variance;

  assign corr_magnitude = peak_corr[12:0];
  assign corr_square = corr_magnitude * corr_magnitude;
  assign variance = {peak_energy, 5'b00000} - corr_square;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      mk_valid <= 1'b0;
    end else begin
      mk_valid <= peak_valid;
    end
  end

  // event results, gated on the event
  // The gate also opens while rst_n is low, so the bank takes its reset on every edge, as on a
  // free clock, and a reset that is low from power-up acts without a falling edge.
  logic clk_event;

  mrc_clock_gate u_gate_event (
    .clk         (clk_smp),
    .enable      (peak_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_event)
  );

  always_ff @(posedge clk_event or negedge rst_n) begin
    if (!rst_n) begin
      mk_pos <= '0;
      st_corr <= '0;
      st_var <= '0;
    end else begin
      mk_pos <= peak_pos;
      st_corr <= corr_magnitude;
      st_var <= variance;
    end
  end

  event_corr_positive: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) peak_valid |-> peak_corr > 0 && peak_corr <= 4096);

endmodule
