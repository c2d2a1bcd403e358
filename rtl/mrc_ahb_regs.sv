module mrc_ahb_regs import mrc_pkg::*; (
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [2:0]         ahb_hburst,
  input  logic [3:0]         ahb_hprot,
  input  logic               ahb_hmastlock,
  input  logic               ahb_hready,
  input  logic [31:0]        ahb_hwdata,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  input  logic               clk_smp,
  input  logic               rst_smp_n,
  input  logic               rst_copy_n,
  input  logic               scan_en,
  output logic               cfg_enable,
  output logic [3:0]         cfg_chan_en,
  output logic [7:0]         cfg_threshold,
  output logic [3:0]         cfg_fly_limit,
  output logic [2:0]         cfg_smooth,
  output logic               cfg_weight_hold,
  output logic [3:0]         cfg_qshift,
  output logic [4*POS_W-1:0] cfg_delay,
  input  logic               frame_tick,
  input  logic [7:0]         lock_state,
  input  logic               running,
  input  logic [31:0]        frames_read,
  input  logic [31:0]        frames_dropped,
  input  logic [31:0]        blocks_dropped,
  input  logic [47:0]        weight,
  input  logic [4*POS_W-1:0] marker_pos
);

  // checks start at the first reset, because the state is random at power-up
  bit hresetn_seen = 1'b0;

  always @(negedge hresetn) begin
    hresetn_seen <= 1'b1;
  end

  bit rst_copy_n_seen = 1'b0;

  always @(negedge rst_copy_n) begin
    rst_copy_n_seen <= 1'b1;
  end

  // configuration fields, packed as enable, chan_en, threshold, fly_limit, smooth, qshift, delay, weight_hold
  localparam int CFG_BITS = 25 + 4 * POS_W;
  localparam logic [CFG_BITS-1:0] CFG_DEFAULT = {1'b0, (4 * POS_W)'(0), 4'd10, 3'd2, 4'd3, 8'h80, 4'hF, 1'b1};

  // status packed as lock_state, running, frames_read, frames_dropped, blocks_dropped, weight, marker_pos
  localparam int STATUS_BITS = 153 + 4 * POS_W;
  localparam int MARKER_LSB = 153;
  localparam int STATUS_TIMEOUT = 527;

  // bus outputs
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase
  logic       transfer;
  logic       write_phase;
  logic       read_phase;
  logic [9:0] phase_addr;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
    end else if (ahb_hready) begin
      write_phase <= transfer && ahb_hwrite && ahb_hsize == 3'd2;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
    end else if (ahb_hready) begin
      read_phase <= transfer && !ahb_hwrite;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_addr <= '0;
    end else if (ahb_hready && transfer) begin
      phase_addr <= ahb_haddr[11:2];
    end
  end

  // register writes
  logic       write_ctrl;
  logic       write_thresh;
  logic       write_flywheel;
  logic       write_smooth;
  logic       write_qshift;
  logic [3:0] write_delay;
  logic       config_write;

  assign write_ctrl = write_phase && phase_addr == 10'h001;
  assign write_thresh = write_phase && phase_addr == 10'h002;
  assign write_flywheel = write_phase && phase_addr == 10'h003;
  assign write_smooth = write_phase && phase_addr == 10'h004;
  assign write_qshift = write_phase && phase_addr == 10'h005;

  for (genvar k = 0; k < 4; k++) begin : g_delay_write
    assign write_delay[k] = write_phase && phase_addr == 10'h008 + 10'(k);
  end

  assign config_write = write_ctrl || write_thresh || write_flywheel || write_smooth || write_qshift || |write_delay;

  logic             reg_enable;
  logic             reg_weight_hold;
  logic [3:0]       reg_chan_en;
  logic [7:0]       reg_threshold;
  logic [3:0]       reg_fly_limit;
  logic [2:0]       reg_smooth;
  logic [3:0]       reg_qshift;
  logic [POS_W-1:0] reg_delay [4];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_enable <= 1'b1;
    end else if (write_ctrl) begin
      reg_enable <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_weight_hold <= 1'b0;
    end else if (write_ctrl) begin
      reg_weight_hold <= ahb_hwdata[1];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_chan_en <= 4'hF;
    end else if (write_ctrl) begin
      reg_chan_en <= ahb_hwdata[7:4];
    end
  end

  // A gate of a bank with a reset also opens while that reset is low, so the bank takes its
  // reset on every edge, as on a free clock, and a reset that is low from power-up acts
  // without a falling edge.
  logic clk_thresh;

  mrc_clock_gate u_gate_thresh (
    .clk         (hclk),
    .enable      (write_thresh || !hresetn),
    .test_enable (scan_en),
    .gclk        (clk_thresh)
  );

  always_ff @(posedge clk_thresh or negedge hresetn) begin
    if (!hresetn) begin
      reg_threshold <= 8'h80;
    end else begin
      reg_threshold <= ahb_hwdata[7:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_fly_limit <= 4'd3;
    end else if (write_flywheel) begin
      reg_fly_limit <= ahb_hwdata[3:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_smooth <= 3'd2;
    end else if (write_smooth) begin
      reg_smooth <= ahb_hwdata[2:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_qshift <= 4'd10;
    end else if (write_qshift) begin
      reg_qshift <= ahb_hwdata[3:0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_delay_reg
    logic clk_delay;

    mrc_clock_gate u_gate_delay (
      .clk         (hclk),
      .enable      (write_delay[k] || !hresetn),
      .test_enable (scan_en),
      .gclk        (clk_delay)
    );

    always_ff @(posedge clk_delay or negedge hresetn) begin
      if (!hresetn) begin
        reg_delay[k] <= '0;
      end else begin
        reg_delay[k] <= ahb_hwdata[POS_W-1:0];
      end
    end
  end

  logic [CFG_BITS-1:0] config_regs;

  assign config_regs = {reg_weight_hold, reg_delay[3], reg_delay[2], reg_delay[1], reg_delay[0], reg_qshift, reg_smooth, reg_fly_limit, reg_threshold, reg_chan_en, reg_enable};

  // sample logic reset seen in hclk
  // This synchroniser has no reset, so STATUS.smp_reset stays true to the sample side through
  // hresetn and in the first cycle after it.
  logic smp_released;

  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_smp_reset (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_smp_n),
    .q     (smp_released)
  );

  // configuration copy, hclk side
  logic                cfg_req;
  logic                cfg_ack;
  logic                cfg_ack_hclk;
  logic                cfg_pending;
  logic                cfg_start;
  logic [CFG_BITS-1:0] cfg_hold;

  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_cfg_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_ack),
    .q     (cfg_ack_hclk)
  );

  assign cfg_start = cfg_pending && smp_released && cfg_req == cfg_ack_hclk;

  // A write in the cycle that starts a copy keeps the request pending, so a second copy
  // carries it.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_pending <= 1'b1;
    end else if (config_write || !smp_released) begin
      cfg_pending <= 1'b1;
    end else if (cfg_start) begin
      cfg_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_req <= 1'b0;
    end else if (!smp_released) begin
      cfg_req <= 1'b0;
    end else if (cfg_start) begin
      cfg_req <= !cfg_req;
    end
  end

  // Holding register has no reset: it changes only when a copy starts and is stable for the
  // whole handshake, which is what the sample side relies on.
  logic clk_cfg_hold;

  mrc_clock_gate u_gate_cfg_hold (
    .clk         (hclk),
    .enable      (cfg_start),
    .test_enable (scan_en),
    .gclk        (clk_cfg_hold)
  );

  always_ff @(posedge clk_cfg_hold) begin
    cfg_hold <= config_regs;
  end

  // configuration copy, sample side
  logic                cfg_req_smp;
  logic                cfg_take;
  logic [CFG_BITS-1:0] cfg_smp;

  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_cfg_req (
    .clk   (clk_smp),
    .rst_n (rst_copy_n),
    .d     (cfg_req),
    .q     (cfg_req_smp)
  );

  assign cfg_take = cfg_req_smp != cfg_ack;

  always_ff @(posedge clk_smp or negedge rst_copy_n) begin
    if (!rst_copy_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_smp;
    end
  end

  logic clk_cfg_take;

  mrc_clock_gate u_gate_cfg_take (
    .clk         (clk_smp),
    .enable      (cfg_take || !rst_smp_n),
    .test_enable (scan_en),
    .gclk        (clk_cfg_take)
  );

  always_ff @(posedge clk_cfg_take or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      cfg_smp <= CFG_DEFAULT;
    end else begin
      cfg_smp <= cfg_hold;
    end
  end

  assign cfg_enable = cfg_smp[0];
  assign cfg_chan_en = cfg_smp[4:1];
  assign cfg_threshold = cfg_smp[12:5];
  assign cfg_fly_limit = cfg_smp[16:13];
  assign cfg_delay = cfg_smp[24 +: 4 * POS_W];

  // copy for the divided clocks
  // The weight engine (clk_qtr) and the combiner (clk_half) take their fields from a second copy
  // that loads only on the clk_smp edges between clk_half edges. A change on a shared edge would
  // be taken one divided cycle early in a zero-delay simulation, where the divided clocks come
  // from clk_smp registers.
  logic       half_phase;
  logic [7:0] cfg_div_next;
  logic [7:0] cfg_div;
  logic       clk_cfg_div;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      half_phase <= 1'b0;
    end else begin
      half_phase <= !half_phase;
    end
  end

  assign cfg_div_next = {cfg_smp[CFG_BITS-1], cfg_smp[23:20], cfg_smp[19:17]};

  mrc_clock_gate u_gate_cfg_div (
    .clk         (clk_smp),
    .enable      ((half_phase && cfg_div != cfg_div_next) || !rst_smp_n),
    .test_enable (scan_en),
    .gclk        (clk_cfg_div)
  );

  always_ff @(posedge clk_cfg_div or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      cfg_div <= {CFG_DEFAULT[CFG_BITS-1], CFG_DEFAULT[23:20], CFG_DEFAULT[19:17]};
    end else begin
      cfg_div <= cfg_div_next;
    end
  end

  assign cfg_smooth = cfg_div[2:0];
  assign cfg_qshift = cfg_div[6:3];
  assign cfg_weight_hold = cfg_div[7];

  // status copy, sample side
  logic                   st_req;
  logic                   st_ack;
  logic                   st_ack_smp;
  logic                   st_pending;
  logic                   st_start;
  logic [9:0]             st_timer;
  logic                   st_timeout;
  logic [STATUS_BITS-1:0] st_now;
  logic [STATUS_BITS-1:0] st_hold;

  assign st_now = {marker_pos, weight, blocks_dropped, frames_dropped, frames_read, running, lock_state};

  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_st_ack (
    .clk   (clk_smp),
    .rst_n (rst_copy_n),
    .d     (st_ack),
    .q     (st_ack_smp)
  );

  // No copy starts while rst_copy_n is low or on the first edge after it, so st_hold keeps the
  // last whole copy through a reset of the sample logic and the hclk side can still take it.
  logic st_run;

  always_ff @(posedge clk_smp or negedge rst_copy_n) begin
    if (!rst_copy_n) begin
      st_run <= 1'b0;
    end else begin
      st_run <= 1'b1;
    end
  end

  assign st_start = st_run && st_pending && st_req == st_ack_smp;

  assign st_timeout = st_timer == 10'(STATUS_TIMEOUT);

  always_ff @(posedge clk_smp or negedge rst_copy_n) begin
    if (!rst_copy_n) begin
      st_timer <= '0;
    end else if (st_timeout) begin
      st_timer <= '0;
    end else begin
      st_timer <= st_timer + 10'd1;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_copy_n) begin
    if (!rst_copy_n) begin
      st_pending <= 1'b1;
    end else if (frame_tick || st_timeout) begin
      st_pending <= 1'b1;
    end else if (st_start) begin
      st_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_copy_n) begin
    if (!rst_copy_n) begin
      st_req <= 1'b0;
    end else if (st_start) begin
      st_req <= !st_req;
    end
  end

  logic clk_st_hold;

  mrc_clock_gate u_gate_st_hold (
    .clk         (clk_smp),
    .enable      (st_start),
    .test_enable (scan_en),
    .gclk        (clk_st_hold)
  );

  always_ff @(posedge clk_st_hold) begin
    st_hold <= st_now;
  end

  // status copy, hclk side
  logic                   st_req_hclk;
  logic                   st_take;
  logic [STATUS_BITS-1:0] status_regs;

  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_st_req (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (st_req),
    .q     (st_req_hclk)
  );

  assign st_take = smp_released && st_req_hclk != st_ack;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      st_ack <= 1'b0;
    end else if (!smp_released) begin
      st_ack <= 1'b0;
    end else begin
      st_ack <= st_req_hclk;
    end
  end

  // Status keeps the last copy while the sample logic is in reset.
  logic clk_st_take;

  mrc_clock_gate u_gate_st_take (
    .clk         (hclk),
    .enable      (st_take || !hresetn),
    .test_enable (scan_en),
    .gclk        (clk_st_take)
  );

  always_ff @(posedge clk_st_take or negedge hresetn) begin
    if (!hresetn) begin
      status_regs <= '0;
    end else begin
      status_regs <= st_hold;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (phase_addr)
      10'h000: read_value = mrc_pkg::ID_VALUE;
      10'h001: read_value = {24'd0, reg_chan_en, 2'd0, reg_weight_hold, reg_enable};
      10'h002: read_value = {24'd0, reg_threshold};
      10'h003: read_value = {28'd0, reg_fly_limit};
      10'h004: read_value = {29'd0, reg_smooth};
      10'h005: read_value = {28'd0, reg_qshift};
      10'h008: read_value = 32'(reg_delay[0]);
      10'h009: read_value = 32'(reg_delay[1]);
      10'h00A: read_value = 32'(reg_delay[2]);
      10'h00B: read_value = 32'(reg_delay[3]);
      10'h040: read_value = {16'd0, status_regs[7:0], 6'd0, status_regs[8], !smp_released};
      10'h041: read_value = status_regs[40:9];
      10'h042: read_value = status_regs[72:41];
      10'h043: read_value = status_regs[104:73];
      10'h044: read_value = {20'd0, status_regs[116:105]};
      10'h045: read_value = {20'd0, status_regs[128:117]};
      10'h046: read_value = {20'd0, status_regs[140:129]};
      10'h047: read_value = {20'd0, status_regs[152:141]};
      10'h048: read_value = 32'(status_regs[MARKER_LSB +: POS_W]);
      10'h049: read_value = 32'(status_regs[MARKER_LSB + POS_W +: POS_W]);
      10'h04A: read_value = 32'(status_regs[MARKER_LSB + 2 * POS_W +: POS_W]);
      10'h04B: read_value = 32'(status_regs[MARKER_LSB + 3 * POS_W +: POS_W]);
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_phase ? read_value : 32'd0;

  // holding registers stay still while their handshake is busy
  a_cfg_hold_stable : assert property (@(posedge hclk) disable iff (hresetn !== 1'b1 || !hresetn_seen) cfg_req != cfg_ack_hclk |=> $stable(cfg_hold));

  a_cfg_div_between_half_edges : assert property (@(posedge clk_smp) disable iff (rst_smp_n !== 1'b1 || !rst_copy_n_seen) !half_phase |=> $stable(cfg_div));

  a_st_hold_stable : assert property (@(posedge clk_smp) disable iff (!rst_copy_n_seen) !(st_start && rst_copy_n === 1'b1) |=> st_hold === $past(st_hold));

endmodule
