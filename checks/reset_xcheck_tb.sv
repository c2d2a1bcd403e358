`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real SMP_PERIOD = 6.667;
  localparam real HCLK_PERIOD = 20.0;
  localparam int RST_N_CYCLES = 16;
  localparam int HRESETN_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;
  localparam int REPORT_LIMIT = 5;

  // inputs start unknown
  logic        clk_smp = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic [15:0] fe0_data;
  logic [15:0] fe1_data;
  logic [15:0] fe2_data;
  logic [15:0] fe3_data;
  logic        dec_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;

  logic        dec_clk;
  logic [23:0] dec_llr;
  logic        dec_valid;
  logic        dec_sob;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

  oronsay_mrc dut (
    .clk_smp       (clk_smp),
    .rst_n         (rst_n),
    .fe0_data      (fe0_data),
    .fe1_data      (fe1_data),
    .fe2_data      (fe2_data),
    .fe3_data      (fe3_data),
    .dec_clk       (dec_clk),
    .dec_llr       (dec_llr),
    .dec_valid     (dec_valid),
    .dec_sob       (dec_sob),
    .dec_ready     (dec_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  // hclk starts 3.1 ns late so that its edges drift against clk_smp's
  always #(SMP_PERIOD / 2) clk_smp = !clk_smp;

  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // output checks
  logic sample_armed = 1'b0;
  logic bus_armed = 1'b0;
  int   misses = 0;
  int   checks = 0;

  // narrower outputs are widened with zeros, so only their own bits can be unknown
  task automatic check_output(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      misses++;
      if (misses <= REPORT_LIMIT) begin
        $display("MISS %0.2f ns: %s = %h", $realtime, name, value);
      end
    end
  endtask

  task automatic check_outputs();
    if (sample_armed || bus_armed) begin
      checks++;
    end
    if (sample_armed) begin
      check_output("dec_clk", dec_clk);
      check_output("dec_valid", dec_valid);
      check_output("dec_sob", dec_sob);
      check_output("dec_llr", dec_llr);
    end
    if (bus_armed) begin
      check_output("ahb_hreadyout", ahb_hreadyout);
      check_output("ahb_hresp", ahb_hresp);
      check_output("ahb_hrdata", ahb_hrdata);
    end
    if (sample_armed && bus_armed) begin
      check_output("scan_out", scan_out);
    end
  endtask

  // outputs are read 1 ns after each rising edge, once every update of that edge has settled
  always @(posedge clk_smp) begin
    #1;
    check_outputs();
  end

  always @(posedge hclk) begin
    #1;
    check_outputs();
  end

  // stimulus
  task automatic idle_inputs();
    fe0_data = '0;
    fe1_data = '0;
    fe2_data = '0;
    fe3_data = '0;
    dec_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hready = 1'b1;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  endtask

  logic [11:0] read_addresses [$] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02C,
    12'h100, 12'h104, 12'h108, 12'h10C, 12'h110, 12'h114, 12'h118, 12'h11C,
    12'h120, 12'h124, 12'h128, 12'h12C, 12'h200, 12'hFFC
  };

  // back-to-back reads, each data phase one hclk cycle after its address phase
  task automatic read_burst();
    logic [11:0] data_phase_address;
    logic        data_phase = 1'b0;
    foreach (read_addresses[index]) begin
      @(posedge hclk);
      #1;
      if (data_phase && data_phase_address == 12'h000 && ahb_hrdata !== mrc_pkg::ID_VALUE) begin
        misses++;
        $display("MISS %0.2f ns: ID read %h", $realtime, ahb_hrdata);
      end
      ahb_hsel = 1'b1;
      ahb_haddr = read_addresses[index];
      ahb_htrans = 2'b10;
      data_phase = 1'b1;
      data_phase_address = read_addresses[index];
    end
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
  endtask

  initial begin
    repeat (3) @(posedge clk_smp);
    #1;

    // both resets at their minimum lengths, with the clocks running
    idle_inputs();
    fork
      begin
        @(negedge clk_smp);
        rst_n = 1'b0;
        repeat (RST_N_CYCLES) @(posedge clk_smp);
        @(negedge clk_smp);
        rst_n = 1'b1;
        sample_armed = 1'b1;
      end
      begin
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        repeat (HRESETN_CYCLES) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        bus_armed = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk_smp);
    read_burst();
    repeat (40) @(posedge hclk);

    $display("xcheck: %0d output samples, %0d unknown", checks, misses);
    if (misses != 0) begin
      $error("xcheck: FAIL");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
