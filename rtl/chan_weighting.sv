module chan_weighting (
  input  logic        clk_smp,
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic [11:0] wt_weight,
  input  logic        wt_load,
  input  logic        rd_valid,
  input  logic [31:0] rd_word,
  output logic        cw_valid,
  output logic [79:0] cw_data
);

  // checks start at the first reset, because the state is random at power-up
  bit rst_n_seen = 1'b0;

  always @(negedge rst_n) begin
    rst_n_seen <= 1'b1;
  end

  // weight register and its clk_half copy
  logic [11:0] weight_smp;
  logic [11:0] weight_half;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      weight_smp <= '0;
    end else if (wt_load) begin
      weight_smp <= wt_weight;
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      weight_half <= '0;
    end else begin
      weight_half <= weight_smp;
    end
  end

  // lane products
  logic signed [12:0] weight_signed;
  logic [79:0]        products;

  assign weight_signed = $signed({1'b0, weight_half});

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [7:0]  sample;
    logic signed [20:0] product;

    assign sample = $signed(rd_word[8*lane +: 8]);
    assign product = sample * weight_signed;
    assign products[20*lane +: 20] = product[19:0];
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_data <= '0;
    end else begin
      cw_valid <= rd_valid;
      cw_data <= products;
    end
  end

  // weight switch checks
  logic half_phase;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      half_phase <= 1'b0;
    end else begin
      half_phase <= ~half_phase;
    end
  end

  weight_smp_held: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) !$stable(weight_smp) |-> !half_phase);

  wt_load_single: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) wt_load |=> !wt_load);

  weight_steady_in_block: assert property (@(posedge clk_half) disable iff (rst_n !== 1'b1 || !rst_n_seen) rd_valid && $past(rd_valid) |-> $stable(weight_half));

endmodule
