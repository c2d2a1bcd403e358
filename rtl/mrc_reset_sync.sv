module mrc_reset_sync (
  input  logic clk_smp,
  input  logic rst_n,
  input  logic hresetn,
  input  logic scan_mode,
  output logic div_run,
  output logic div_clear,
  output logic rst_smp_n,
  output logic rst_copy_n
);

  // rst_n into clk_smp
  // Assertion is synchronous too, because the request steers the divider registers and an
  // asynchronous edge there could leave a divided clock metastable.
  logic rst_released;

  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_rst (
    .clk   (clk_smp),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_released)
  );

  logic rst_request;

  assign rst_request = !rst_released;

  // request age
  // The dividers reach their idle state within four clk_smp edges of a request, so after four
  // edges they are cleared outright. In silicon this changes nothing. It gives the registers a
  // known state after power-up, since a clock source has no asynchronous reset.
  logic [3:0] request_age;

  always_ff @(posedge clk_smp) begin
    request_age <= {request_age[2:0], rst_request};
  end

  assign div_clear = &request_age;

  // divider phase
  // A copy of the divider state on this side of the clock tree. The dividers sit at the root,
  // ahead of the tree, so reading their state here would be a hold path as long as the whole
  // clk_smp insertion delay. Both copies take the same inputs and agree from the first clear on.
  logic phase_half;
  logic phase_qtr;
  logic phase_idle;
  logic phase_step;

  assign phase_idle = !phase_half && !phase_qtr;

  assign phase_step = div_run || !phase_idle;

  always_ff @(posedge clk_smp) begin
    if (div_clear) begin
      phase_half <= 1'b0;
    end else if (phase_step) begin
      phase_half <= !phase_half;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (div_clear) begin
      phase_qtr <= 1'b0;
    end else if (phase_step && !phase_half) begin
      phase_qtr <= !phase_qtr;
    end
  end

  // sample logic reset
  logic rst_smp_q;

  // The reset follows the request only while the dividers stand idle, so it changes only when
  // every divided clock is low and still.
  always_ff @(posedge clk_smp) begin
    if (phase_idle) begin
      rst_smp_q <= !rst_request;
    end
  end

  assign div_run = rst_smp_q && !rst_request;

  assign rst_smp_n = scan_mode ? rst_n : rst_smp_q;

  // hresetn into clk_smp for the copy handshakes
  logic hresetn_smp;

  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_hresetn (
    .clk   (clk_smp),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (hresetn_smp)
  );

  assign rst_copy_n = rst_smp_n && (scan_mode || hresetn_smp);

  // reset checks
  a_reset_held_while_running : assert property (@(posedge clk_smp) disable iff (scan_mode) !phase_idle |=> $stable(rst_smp_q));

  a_clocks_still_at_reset_change : assert property (@(posedge clk_smp) disable iff (scan_mode) phase_idle && rst_smp_q == rst_request |=> phase_idle);

endmodule
