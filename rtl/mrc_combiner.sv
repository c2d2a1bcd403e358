module mrc_combiner (
  input  logic         clk_half,
  input  logic         rst_n,
  input  logic [3:0]   cfg_qshift,
  input  logic [3:0]   cw_valid,
  input  logic [319:0] cw_data,
  output logic         ob_valid,
  output logic         ob_sob,
  output logic [23:0]  ob_data
);

  // checks start at the first reset, because the state is random at power-up
  bit rst_n_seen = 1'b0;

  always @(negedge rst_n) begin
    rst_n_seen <= 1'b1;
  end

  localparam int CHANNELS = 4;
  localparam int LANES = 4;
  localparam int PRODUCT_WIDTH = 20;
  localparam int SUM_WIDTH = 22;
  localparam logic signed [SUM_WIDTH-1:0] LLR_MAX = 31;
  localparam logic signed [SUM_WIDTH-1:0] LLR_MIN = -31;

  // block framing
  // every partition starts its block on the same clk_half edge, so the four
  // valid bits agree and any one of them frames the block.
  logic       word_valid;
  logic [7:0] word_position;

  assign word_valid = |cw_valid;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      word_position <= '0;
    end else if (word_valid) begin
      word_position <= word_position + 8'd1;
    end else begin
      word_position <= '0;
    end
  end

  // lane sums
  logic                        sum_valid;
  logic                        sum_first;
  logic signed [SUM_WIDTH-1:0] lane_sum [LANES];
  logic signed [SUM_WIDTH-1:0] lane_total [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total[lane] = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        lane_total[lane] = lane_total[lane] + SUM_WIDTH'($signed(cw_data[80*channel + PRODUCT_WIDTH*lane +: PRODUCT_WIDTH]));
      end
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_sum[lane] <= '0;
      end
    end else begin
      sum_valid <= word_valid;
      sum_first <= word_valid & (word_position == 8'd0);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_sum[lane] <= lane_total[lane];
      end
    end
  end

  // quantizer
  logic [3:0]                  qshift;
  logic signed [SUM_WIDTH-1:0] lane_scaled [LANES];
  logic [5:0]                  lane_llr [LANES];

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      qshift <= 4'd10;
    end else begin
      qshift <= cfg_qshift;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_scaled[lane] = lane_sum[lane] >>> qshift;
      if (lane_scaled[lane] > LLR_MAX) begin
        lane_llr[lane] = 6'd31;
      end else if (lane_scaled[lane] < LLR_MIN) begin
        lane_llr[lane] = 6'b100001;
      end else begin
        lane_llr[lane] = lane_scaled[lane][5:0];
      end
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      ob_valid <= 1'b0;
      ob_sob <= 1'b0;
      ob_data <= '0;
    end else begin
      ob_valid <= sum_valid;
      ob_sob <= sum_first;
      for (int lane = 0; lane < LANES; lane++) begin
        ob_data[6*lane +: 6] <= lane_llr[lane];
      end
    end
  end

  assert property (@(posedge clk_half) disable iff (rst_n !== 1'b1 || !rst_n_seen) cw_valid == 4'b0000 || cw_valid == 4'b1111);

endmodule
