module reset_case (
  input rst_n,
  input hresetn,
  input clk,
  input scan_mode
);

  wire rst_q;
  wire rst_smp_n;
  wire reset_a;
  wire reset_b;
  wire reset_c_n;
  wire reset_c;
  wire copy_n;
  wire reset_copy;
  wire top_q;

  sg13g2_dfrbpq_1 rst_sync (.CLK(clk), .D(rst_n), .RESET_B(rst_n), .Q(rst_q));
  sg13g2_mux2_2 reset_gate (.A0(rst_q), .A1(rst_n), .S(scan_mode), .X(rst_smp_n));
  sg13g2_buf_4 rst_buf_0 (.A(rst_smp_n), .X(reset_a));
  sg13g2_buf_2 rst_buf_1 (.A(reset_a), .X(reset_b));
  sg13g2_inv_2 rst_inv_0 (.A(reset_a), .Y(reset_c_n));
  sg13g2_inv_2 rst_inv_1 (.A(reset_c_n), .Y(reset_c));
  sg13g2_dfrbpq_1 top_flop (.CLK(clk), .D(top_q), .RESET_B(reset_a), .Q(top_q));

  sg13g2_dfrbpq_1 copy_sync (.CLK(clk), .D(hresetn), .RESET_B(hresetn), .Q(copy_n));
  sg13g2_buf_2 copy_buf (.A(copy_n), .X(reset_copy));

  mrc_chan u_chan0 (.rst_n(reset_b));
  mrc_chan u_chan1 (.rst_n(reset_b));
  mrc_chan u_chan2 (.rst_n(reset_c));
  mrc_chan u_chan3 (.rst_n(reset_c));

endmodule
