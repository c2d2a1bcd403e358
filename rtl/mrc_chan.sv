module mrc_chan import mrc_pkg::*; #(
  parameter int CORR_LAGS = 2
) (
  input  logic             clk_smp,
  input  logic             clk_half,
  input  logic             rst_n,
  input  logic [15:0]      fe_data,
  input  logic [7:0]       cfg_threshold,
  output logic             mk_valid,
  output logic [POS_W-1:0] mk_pos,
  output logic [12:0]      st_corr,
  output logic [24:0]      st_var,
  input  logic [11:0]      wt_weight,
  input  logic             wt_load,
  input  logic             rd_start,
  input  logic [POS_W-1:0] rd_pos,
  output logic             cw_valid,
  output logic [79:0]      cw_data,
  input  logic             scan_en,
  input  logic [1:0]       scan_in,
  output logic [1:0]       scan_out
);

  // checks start at the first reset, because the state is random at power-up
  bit rst_n_seen = 1'b0;

  always @(negedge rst_n) begin
    rst_n_seen <= 1'b1;
  end

  // chains are stitched in the layout
  assign scan_out = 2'b00;

  // input registers
  // The threshold is registered at the pin because it arrives from the top strip late in the
  // cycle and feeds the marker decision directly.
  logic [15:0] pair_data;
  logic [7:0]  threshold;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      pair_data <= '0;
      threshold <= '0;
    end else begin
      pair_data <= fe_data;
      threshold <= cfg_threshold;
    end
  end

  // marker search
  logic               peak_valid;
  logic [POS_W-1:0]   peak_pos;
  logic signed [13:0] peak_corr;
  logic [19:0]        peak_energy;

  chan_correlator #(
    .CORR_LAGS (CORR_LAGS)
  ) u_correlator (
    .clk_smp     (clk_smp),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pair_data   (pair_data),
    .threshold   (threshold),
    .peak_valid  (peak_valid),
    .peak_pos    (peak_pos),
    .peak_corr   (peak_corr),
    .peak_energy (peak_energy)
  );

  chan_marker_stats u_marker_stats (
    .clk_smp     (clk_smp),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .peak_valid  (peak_valid),
    .peak_pos    (peak_pos),
    .peak_corr   (peak_corr),
    .peak_energy (peak_energy),
    .mk_valid    (mk_valid),
    .mk_pos      (mk_pos),
    .st_corr     (st_corr),
    .st_var      (st_var)
  );

  // delayed read and weighting
  logic        rd_valid;
  logic [31:0] rd_word;

  chan_delay_buffer u_delay_buffer (
    .clk_smp   (clk_smp),
    .clk_half  (clk_half),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pair_data (pair_data),
    .rd_start  (rd_start),
    .rd_pos    (rd_pos),
    .rd_valid  (rd_valid),
    .rd_word   (rd_word)
  );

  chan_weighting u_weighting (
    .clk_smp   (clk_smp),
    .clk_half  (clk_half),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wt_weight (wt_weight),
    .wt_load   (wt_load),
    .rd_valid  (rd_valid),
    .rd_word   (rd_word),
    .cw_valid  (cw_valid),
    .cw_data   (cw_data)
  );

  // The old weight covers the previous block only if the load comes 8 clk_smp cycles before
  // the read starts.
  weight_before_read: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) $rose(rd_start) |-> $past(wt_load, 8));

endmodule
