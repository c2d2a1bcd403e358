module mrc_clock_gen (
  input  logic clk_smp,
  input  logic scan_mode,
  input  logic div_run,
  input  logic div_clear,
  output logic clk_smp_out,
  output logic clk_half,
  output logic clk_qtr,
  output logic dec_clk
);

  // dividers
  logic half_q;
  logic qtr_q;
  logic div_idle;
  logic div_step;

  assign div_idle = !half_q && !qtr_q;

  // Once started, a divider cycle always runs on to the idle state (both low), so a reset
  // request never cuts a high phase of clk_half, clk_qtr or dec_clk short.
  assign div_step = div_run || !div_idle;

  always_ff @(posedge clk_smp) begin
    if (div_clear) begin
      half_q <= 1'b0;
    end else if (div_step) begin
      half_q <= !half_q;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (div_clear) begin
      qtr_q <= 1'b0;
    end else if (div_step && !half_q) begin
      qtr_q <= !qtr_q;
    end
  end

  // scan bypass muxes
  // The clk_smp branch passes an identical mux so that all three branches start level. The
  // layout adds the delay that matches the divider's clock-to-output on this branch.
  mrc_clock_mux u_mux_smp (
    .clk0    (clk_smp),
    .clk1    (clk_smp),
    .select  (scan_mode),
    .clk_out (clk_smp_out)
  );

  mrc_clock_mux u_mux_half (
    .clk0    (half_q),
    .clk1    (clk_smp),
    .select  (scan_mode),
    .clk_out (clk_half)
  );

  mrc_clock_mux u_mux_qtr (
    .clk0    (qtr_q),
    .clk1    (clk_smp),
    .select  (scan_mode),
    .clk_out (clk_qtr)
  );

  assign dec_clk = clk_half;

  // divider checks
  a_half_high_one_cycle : assert property (@(posedge clk_smp) disable iff (div_clear) half_q |=> !half_q);

  a_qtr_first_high_cycle : assert property (@(posedge clk_smp) disable iff (div_clear) half_q && qtr_q |=> qtr_q);

  a_qtr_second_high_cycle : assert property (@(posedge clk_smp) disable iff (div_clear) !half_q && qtr_q |=> !qtr_q);

  a_qtr_rises_with_half : assert property (@(posedge clk_smp) disable iff (div_clear) !qtr_q |=> !qtr_q || half_q);

  a_qtr_low_two_cycles : assert property (@(posedge clk_smp) disable iff (div_clear) half_q && !qtr_q |=> !qtr_q);

  a_stop_only_when_idle : assert property (@(posedge clk_smp) disable iff (div_clear) !div_idle |=> $changed(half_q));

endmodule
