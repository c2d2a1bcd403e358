`timescale 1ns/1ps
module scan_shift_tb;
  import scan_shift_config::*;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  int response;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // scan_out is read on the falling edge, before the next bit goes in
  initial begin
    $readmemb(STIMULUS_FILE, stimulus);
    response = $fopen(RESPONSE_FILE, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    @(negedge clk);
    $fdisplay(response, "%b", scan_out);
    $fclose(response);
    $finish;
  end

endmodule
