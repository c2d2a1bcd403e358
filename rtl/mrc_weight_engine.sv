module mrc_weight_engine import mrc_pkg::*; (
  input  logic                clk_qtr,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          cfg_smooth,
  input  logic                cfg_weight_hold,
  input  logic [3:0]          ws_valid,
  input  logic [4*SLOT_W-1:0] ws_slot,
  input  logic [51:0]         ws_corr,
  input  logic [99:0]         ws_var,
  input  logic                wc_valid,
  // the grade's port stays a scalar, as in its released netlists
`ifdef MRC_D2K
  input  logic [SLOT_W-1:0]   wc_slot,
`else
  input  logic                wc_slot,
`endif
  input  logic [3:0]          wc_lock,
  input  logic [3:0]          wc_accept,
  output logic [47:0]         weight
);

  // checks start at the first reset, because the state is random at power-up
  bit rst_n_seen = 1'b0;

  always @(negedge rst_n) begin
    rst_n_seen <= 1'b1;
  end

  localparam int CHANNELS = 4;
  localparam logic [3:0] LAST_STEP = 4'd12;

  // events from clk_smp
  // the sender holds ws_* and wc_* for at least one whole clk_qtr cycle, so
  // each event is taken on the first edge that sees its valid high. The
  // statistics are registered without logic on that edge and used one cycle
  // later, which keeps the crossing paths short.
  logic [3:0]          stats_seen;
  logic [3:0]          stats_start;
  logic [4*SLOT_W-1:0] stats_slot;
  logic [51:0]         stats_corr;
  logic [99:0]         stats_var;
  logic                commit_seen;
  logic                commit_start;

  assign commit_start = wc_valid & ~commit_seen;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      stats_seen <= '0;
      stats_start <= '0;
      stats_slot <= '0;
      stats_corr <= '0;
      stats_var <= '0;
      commit_seen <= 1'b0;
    end else begin
      stats_seen <= ws_valid;
      stats_start <= ws_valid & ~stats_seen;
      stats_slot <= ws_slot;
      stats_corr <= ws_corr;
      stats_var <= ws_var;
      commit_seen <= wc_valid;
    end
  end

  // commit capture
  // While CTRL.weight_hold is set, a commit is dropped on the edge that sees it start, so it is
  // taken whole or not at all and nothing of it reaches the smoothing state.
  logic              commit;
  logic [SLOT_W-1:0] commit_slot;
  logic [3:0]        commit_lock;
  logic [3:0]        commit_accept;
  logic [2:0]        commit_shift;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      commit_slot <= '0;
      commit_lock <= '0;
      commit_accept <= '0;
      commit_shift <= '0;
    end else begin
      commit <= commit_start && !cfg_weight_hold;
      if (commit_start) begin
        commit_slot <= wc_slot;
        commit_lock <= wc_lock;
        commit_accept <= wc_accept;
        commit_shift <= cfg_smooth;
      end
    end
  end

  // smoothing state of every channel moves on the commit
  // Every gate also opens while rst_n is low, so its bank takes the reset on every edge, as on
  // a free clock.
  logic clk_commit;

  mrc_clock_gate u_gate_commit (
    .clk         (clk_qtr),
    .enable      (commit || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_commit)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel

    // serial divider
    // step 0 checks the range: C = 0 gives 0, and 8C >= S means the quotient
    // C * 2^15 / S is at least 4096 (this also covers S = 0), so it saturates.
    // otherwise 8C < S and steps 1 to 12 produce one quotient bit each.
    logic              busy;
    logic [3:0]        step;
    logic [23:0]       remainder;
    logic [24:0]       divisor;
    logic [10:0]       quotient;
    logic [SLOT_W-1:0] target_slot;
    logic [25:0]       operand;
    logic [25:0]       difference;
    logic              fits;
    logic              zero;
    logic              finish;
    logic [11:0]       result;

    assign operand = (step == 4'd0) ? {2'b00, remainder} : {1'b0, remainder, 1'b0};
    assign difference = operand - {1'b0, divisor};
    assign fits = ~difference[25];
    assign zero = (remainder == '0);
    assign finish = busy & ((step == 4'd0) ? (zero | fits) : (step == LAST_STEP));

    always_comb begin
      if (step != 4'd0) begin
        result = {quotient, fits};
      end else if (zero) begin
        result = '0;
      end else begin
        result = '1;
      end
    end

    // The divider's clock runs from the start to the end of a division. The operands load only
    // at the start, on a gate of their own.
    logic divide_enable;
    logic clk_divide;
    logic clk_operand;

    assign divide_enable = stats_start[channel] | busy;

    mrc_clock_gate u_gate_divide (
      .clk         (clk_qtr),
      .enable      (divide_enable || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_divide)
    );

    mrc_clock_gate u_gate_operand (
      .clk         (clk_qtr),
      .enable      (stats_start[channel] || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_operand)
    );

    always_ff @(posedge clk_operand or negedge rst_n) begin
      if (!rst_n) begin
        divisor <= '0;
        target_slot <= '0;
      end else begin
        divisor <= stats_var[25*channel +: 25];
        target_slot <= stats_slot[SLOT_W*channel +: SLOT_W];
      end
    end

    always_ff @(posedge clk_divide or negedge rst_n) begin
      if (!rst_n) begin
        busy <= 1'b0;
        step <= '0;
        remainder <= '0;
        quotient <= '0;
      end else if (stats_start[channel]) begin
        busy <= 1'b1;
        step <= '0;
        remainder <= {8'd0, stats_corr[13*channel +: 13], 3'b000};
      end else if (finish) begin
        busy <= 1'b0;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step != 4'd0) begin
          remainder <= fits ? difference[23:0] : operand[23:0];
          quotient <= {quotient[9:0], fits};
        end
      end
    end

    // staging per frame slot
    // a commit clears the slot it reads. A quotient that lands on the same
    // edge for the same slot is late for that frame and is not kept.
    logic [11:0]      staged_weight [SLOTS];
    logic [SLOTS-1:0] staged_valid;

    always_ff @(posedge clk_qtr or negedge rst_n) begin
      if (!rst_n) begin
        staged_valid <= '0;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (commit && commit_slot == slot) begin
            staged_valid[slot] <= 1'b0;
          end else if (finish && target_slot == slot) begin
            staged_valid[slot] <= 1'b1;
          end
        end
      end
    end

    // A slot's weight can load only while a division for that slot runs, so its gate opens on
    // busy and the slot, and the load itself still waits for finish.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stage
      logic stage_enable;
      logic clk_stage;

      assign stage_enable = busy && target_slot == slot;

      mrc_clock_gate u_gate_stage (
        .clk         (clk_qtr),
        .enable      (stage_enable || !rst_n),
        .test_enable (scan_en),
        .gclk        (clk_stage)
      );

      always_ff @(posedge clk_stage or negedge rst_n) begin
        if (!rst_n) begin
          staged_weight[slot] <= '0;
        end else if (finish && !(commit && commit_slot == slot)) begin
          staged_weight[slot] <= result;
        end
      end
    end

    // smoothing filter, 12.8 fixed point
    logic [19:0]        state;
    logic               state_valid;
    logic [11:0]        new_weight;
    logic               new_valid;
    logic signed [20:0] error;
    logic signed [20:0] correction;
    logic [19:0]        blended;
    logic [19:0]        state_next;
    logic [11:0]        channel_weight;

    // With three slots a plain index could point past the last one, so D2K selects by compare.
    if (SLOTS == 2 ** SLOT_W) begin : g_commit_index
      assign new_weight = staged_weight[commit_slot];
      assign new_valid = staged_valid[commit_slot];
    end else begin : g_commit_select
      always_comb begin
        new_weight = staged_weight[0];
        new_valid = staged_valid[0];
        for (int slot = 1; slot < SLOTS; slot++) begin
          if (commit_slot == SLOT_W'(slot)) begin
            new_weight = staged_weight[slot];
            new_valid = staged_valid[slot];
          end
        end
      end
    end
    assign error = $signed({1'b0, new_weight, 8'd0}) - $signed({1'b0, state});
    assign correction = error >>> commit_shift;
    assign blended = state + correction[19:0];
    assign state_next = state_valid ? blended : {new_weight, 8'd0};

    always_ff @(posedge clk_commit or negedge rst_n) begin
      if (!rst_n) begin
        state <= '0;
        state_valid <= 1'b0;
        channel_weight <= '0;
      end else begin
        if (!commit_lock[channel]) begin
          state_valid <= 1'b0;
          channel_weight <= '0;
        end else if (commit_accept[channel] && new_valid) begin
          state <= state_next;
          state_valid <= 1'b1;
          channel_weight <= state_next[19:8];
        end else if (state_valid) begin
          channel_weight <= state[19:8];
        end else begin
          channel_weight <= '0;
        end
      end
    end

    assign weight[12*channel +: 12] = channel_weight;

    // a marker's statistics arrive once per frame, long after the last division
    assert property (@(posedge clk_qtr) disable iff (rst_n !== 1'b1 || !rst_n_seen) stats_start[channel] |-> !busy);

  end

endmodule
