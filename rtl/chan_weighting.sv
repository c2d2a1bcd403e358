module chan_weighting (
  input  logic        clk_smp,
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] wt_weight,
  input  logic        wt_load,
  input  logic        rd_valid,
  input  logic [31:0] rd_word,
  output logic        cw_valid,
  output logic [79:0] cw_data
);

  // checks start in the first reset of 8 clk_smp edges or more
  // The state is random at power-up, and only a reset request of four edges or more clears the
  // top's dividers, which a partition reset of 8 edges implies. A shorter pulse from the top's
  // random synchroniser state at power-up would otherwise arm the clk_half checks.
  bit rst_n_seen = 1'b0;
  int unsigned reset_edges = 0;

  always @(posedge clk_smp) begin
    reset_edges <= (rst_n === 1'b1) ? 0 : reset_edges + 1;
    if (reset_edges >= 8) begin
      rst_n_seen <= 1'b1;
    end
  end

  // weight register and its clk_half copy
  // wt_load reaches the gate through a single gate after the port, because it crosses the die
  // and is checked at the gate's clock pin. Both gates also open while rst_n is low, so the
  // registers take their reset on every edge, as on a free clock.
  logic        clk_load;
  logic [11:0] weight_smp;

  mrc_clock_gate u_gate_load (
    .clk         (clk_smp),
    .enable      (wt_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_load)
  );

  always_ff @(posedge clk_load or negedge rst_n) begin
    if (!rst_n) begin
      weight_smp <= '0;
    end else begin
      weight_smp <= wt_weight;
    end
  end

  // The copy's gate stays open while the copy differs from the weight register, so the copy
  // takes every load on the next clk_half edge, as a copy on every edge would.
  logic        copy_enable;
  logic        clk_copy;
  logic [11:0] weight_half;

  assign copy_enable = weight_smp != weight_half;

  mrc_clock_gate u_gate_copy (
    .clk         (clk_half),
    .enable      (copy_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_copy)
  );

  always_ff @(posedge clk_copy or negedge rst_n) begin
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
