module mrc_align_ctrl import mrc_pkg::*; (
  input  logic                clk_smp,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                cfg_enable,
  input  logic [3:0]          cfg_chan_en,
  input  logic [4*POS_W-1:0]  cfg_delay,
  input  logic [3:0]          cfg_fly_limit,
  input  logic [3:0]          mk_valid,
  input  logic [4*POS_W-1:0]  mk_pos,
  input  logic [51:0]         st_corr,
  input  logic [99:0]         st_var,
  output logic                rd_start,
  output logic [4*POS_W-1:0]  rd_pos,
  output logic                wt_load,
  output logic [3:0]          ws_valid,
  output logic [4*SLOT_W-1:0] ws_slot,
  output logic [51:0]         ws_corr,
  output logic [99:0]         ws_var,
  output logic                wc_valid,
  // the grade's port stays a scalar, as in its released netlists
`ifdef MRC_D2K
  output logic [SLOT_W-1:0]   wc_slot,
`else
  output logic                wc_slot,
`endif
  output logic [3:0]          wc_lock,
  output logic [3:0]          wc_accept,
  output logic [7:0]          lock_state,
  output logic                running,
  output logic [31:0]         frames_read,
  output logic [31:0]         frames_dropped,
  output logic [4*POS_W-1:0]  marker_pos,
  output logic                frame_tick
);

  // checks start at the first reset, because the state is random at power-up
  bit rst_n_seen = 1'b0;

  always @(negedge rst_n) begin
    rst_n_seen <= 1'b1;
  end

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;
  localparam logic [1:0] FLYWHEEL = 2'd3;

  localparam int FRAME = 1056;
  localparam int HALF_FRAME = 528;
  localparam int L_ALIGN = 384;
  localparam int LAT_MAX = 64;

  // field widths
  localparam int KEY_W = POS_W - 1;
  localparam int AGE_W = POS_W + 1;
  localparam int DIST_W = POS_W + 2;
  localparam int OFFSET_W = POS_W + 2;
  localparam int TIME_W = POS_W + 3;
  localparam int CENTRE_W = 11;

  // The decision is due 64 symbols before the read start. It is registered, so its
  // threshold on the timeline is one cycle (two symbols) earlier.
  localparam logic signed [OFFSET_W-1:0] DECIDE_OFFSET = OFFSET_W'(L_ALIGN - LAT_MAX - 2);
  localparam int READ_DELAY = LAT_MAX / 2;

  // phase registers

  logic [POS_W-1:0] sym_now;
  logic             half_phase;
  logic [1:0]       qtr_phase;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      sym_now <= '1;
      half_phase <= 1'b0;
      qtr_phase <= 2'd0;
    end else begin
      sym_now <= sym_now + POS_W'(2);
      half_phase <= ~half_phase;
      qtr_phase <= qtr_phase + 2'd1;
    end
  end

  // configuration

  logic [3:0] fly_limit;
  logic [3:0] chan_on;

  assign fly_limit = (cfg_fly_limit == 4'd0) ? 4'd1 : cfg_fly_limit;
  assign chan_on = cfg_enable ? cfg_chan_en : 4'b0000;

  // timeline and decision state, shared by the channels

  logic                     decide;
  logic [SLOT_W-1:0]        pending_slot;
  logic signed [TIME_W-1:0] timeline;
  logic [3:0]               in_lock;
  logic                     late_keep;

  // number of the pending frame since the timeline was established, for the checks only
  int pending_frame;

  // channel pipelines

  logic [1:0]                 state [4];
  logic                       late [4];
  logic signed [OFFSET_W-1:0] late_offset [4];
  logic                       slot_present [SLOTS][4];
  logic                       slot_accept [SLOTS][4];
  logic [POS_W-1:0]           slot_pos [SLOTS][4];
  logic signed [OFFSET_W-1:0] slot_offset [SLOTS][4];
  logic [DIST_W-1:0]          establish_dist [4];
  logic [POS_W-1:0]           establish_delay [4];
  logic [3:0]                 establish_request;

  // pairing centre
  logic                       centre_open;
  logic signed [CENTRE_W-1:0] centre;
  logic [3:0]                 centre_candidate;
  logic [3:0]                 recentre;
  logic signed [CENTRE_W-1:0] centre_fold [4];

  for (genvar k = 0; k < 4; k++) begin : g_chan

    // input registers
    // The event fields matter only with in_valid, so they load on the partition's mk_valid
    // alone.

    logic             in_valid;
    logic             clk_marker;
    logic [POS_W-1:0] in_pos;
    logic [12:0]      in_corr;
    logic [24:0]      in_var;

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= mk_valid[k];
      end
    end

    mrc_clock_gate u_gate_marker (
      .clk         (clk_smp),
      .enable      (mk_valid[k] || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_marker)
    );

    always_ff @(posedge clk_marker or negedge rst_n) begin
      if (!rst_n) begin
        in_pos <= '0;
        in_corr <= '0;
        in_var <= '0;
      end else begin
        in_pos <= mk_pos[POS_W*k +: POS_W];
        in_corr <= st_corr[13*k +: 13];
        in_var <= st_var[25*k +: 25];
      end
    end

    // lock state machine

    logic [POS_W-1:0] expected;
    logic [KEY_W-1:0] miss_key;
    logic [3:0]       misses;
    logic             key_hit;
    logic             match;
    logic             miss;
    logic [3:0]       misses_next;
    logic             give_up;
    logic             track_start;
    logic             track_step;

    // A miss is declared when the age of the expected marker first reaches 64 symbols. The
    // key holds the bits above bit 0 of expected + 64, which sym_now (always odd) meets at age 64 or 65.
    assign key_hit = sym_now[POS_W-1:1] == miss_key;
    assign match = in_valid && state[k] != SEARCH && in_pos == expected;
    assign miss = state[k] != SEARCH && !match && key_hit;
    assign misses_next = misses + 4'd1;
    assign give_up = misses_next >= fly_limit;

    // the expected marker moves on the first event, a match, or a miss that keeps the lock
    assign track_start = chan_on[k] && state[k] == SEARCH && in_valid;
    assign track_step = chan_on[k] && (match || (miss && state[k][1] && !give_up));

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        state[k] <= SEARCH;
        misses <= '0;
      end else if (!chan_on[k]) begin
        state[k] <= SEARCH;
        misses <= '0;
      end else begin
        case (state[k])
          SEARCH: begin
            if (in_valid) begin
              state[k] <= VERIFY;
            end
          end
          VERIFY: begin
            if (match) begin
              state[k] <= LOCKED;
              misses <= '0;
            end else if (miss) begin
              state[k] <= SEARCH;
            end
          end
          default: begin
            if (match) begin
              state[k] <= LOCKED;
              misses <= '0;
            end else if (miss && give_up) begin
              state[k] <= SEARCH;
              misses <= '0;
            end else if (miss) begin
              state[k] <= FLYWHEEL;
              misses <= misses_next;
            end
          end
        endcase
      end
    end

    // expected marker and its request position
    // Every load follows an event or a key hit, so the gate opens on those and the lock state
    // still selects inside the bank.
    logic             clk_track;
    logic [POS_W-1:0] request_pos;

    mrc_clock_gate u_gate_track (
      .clk         (clk_smp),
      .enable      (in_valid || key_hit || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_track)
    );

    always_ff @(posedge clk_track or negedge rst_n) begin
      if (!rst_n) begin
        expected <= '0;
        miss_key <= '0;
        request_pos <= '0;
      end else begin
        request_pos <= expected;
        if (track_start) begin
          expected <= in_pos + POS_W'(FRAME);
          miss_key <= KEY_W'((in_pos + POS_W'(FRAME + LAT_MAX)) >> 1);
        end else if (track_step) begin
          expected <= expected + POS_W'(FRAME);
          miss_key <= miss_key + KEY_W'(HALF_FRAME);
        end
      end
    end

    assign in_lock[k] = state[k][1];

    // accepted marker statistics, held for the weight engine
    // The gate opens on every marker event, and the match still decides the load. Like every
    // gate here it also opens while rst_n is low, so its bank takes the reset on every edge, as
    // on a free clock.

    logic clk_event;

    mrc_clock_gate u_gate_event (
      .clk         (clk_smp),
      .enable      (in_valid || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_event)
    );

    always_ff @(posedge clk_event or negedge rst_n) begin
      if (!rst_n) begin
        ws_corr[13*k +: 13] <= '0;
        ws_var[25*k +: 25] <= '0;
        marker_pos[POS_W*k +: POS_W] <= '0;
      end else if (chan_on[k] && match) begin
        ws_corr[13*k +: 13] <= in_corr;
        ws_var[25*k +: 25] <= in_var;
        marker_pos[POS_W*k +: POS_W] <= in_pos;
      end
    end

    // marker request: accepted or predicted

    logic request_valid;
    logic request_accept;
    logic request_centre;

    // request_centre marks an accepted marker that may set the pairing centre again
    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        request_valid <= 1'b0;
        request_accept <= 1'b0;
        request_centre <= 1'b0;
      end else begin
        request_valid <= track_step;
        request_accept <= chan_on[k] && match;
        request_centre <= chan_on[k] && match && centre_open;
      end
    end

    // age and distance

    logic [POS_W-1:0]  age_now;
    logic              aged_valid;
    logic              aged_accept;
    logic              aged_centre;
    logic [POS_W-1:0]  aged_pos;
    logic [AGE_W-1:0]  aged_age;
    logic [DIST_W-1:0] distance;

    // aged_age is the age two cycles later, when the timeline is compared
    // From here to the pairing each stage's fields load only behind a valid request.
    logic clk_request;

    assign age_now = sym_now - request_pos;

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        aged_valid <= 1'b0;
      end else begin
        aged_valid <= request_valid;
      end
    end

    mrc_clock_gate u_gate_request (
      .clk         (clk_smp),
      .enable      (request_valid || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_request)
    );

    always_ff @(posedge clk_request or negedge rst_n) begin
      if (!rst_n) begin
        aged_accept <= 1'b0;
        aged_centre <= 1'b0;
        aged_pos <= '0;
        aged_age <= '0;
      end else begin
        aged_accept <= request_accept;
        aged_centre <= request_centre;
        aged_pos <= request_pos;
        aged_age <= {1'b0, age_now} + AGE_W'(4);
      end
    end

    // distance = age + D_k, the timeline value that puts this marker at the frame origin
    assign distance = {1'b0, aged_age} + {2'b00, cfg_delay[POS_W*k +: POS_W]};
    assign establish_request[k] = aged_valid && aged_accept && in_lock[k] && !running;
    assign establish_dist[k] = distance;
    assign establish_delay[k] = cfg_delay[POS_W*k +: POS_W];

    // timeline difference

    logic              stamp_valid;
    logic              clk_aged;
    logic              stamp_accept;
    logic              stamp_centre;
    logic [POS_W-1:0]  stamp_pos;
    logic [AGE_W-1:0]  stamp_age;
    logic [DIST_W-1:0] stamp_dist;

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        stamp_valid <= 1'b0;
      end else begin
        stamp_valid <= aged_valid;
      end
    end

    mrc_clock_gate u_gate_aged (
      .clk         (clk_smp),
      .enable      (aged_valid || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_aged)
    );

    always_ff @(posedge clk_aged or negedge rst_n) begin
      if (!rst_n) begin
        stamp_accept <= 1'b0;
        stamp_centre <= 1'b0;
        stamp_pos <= '0;
        stamp_age <= '0;
        stamp_dist <= '0;
      end else begin
        stamp_accept <= aged_accept;
        stamp_centre <= aged_centre;
        stamp_pos <= aged_pos;
        stamp_age <= aged_age;
        stamp_dist <= distance;
      end
    end

    logic                     pair_valid;
    logic                     pair_accept;
    logic                     pair_centre;
    logic [POS_W-1:0]         pair_pos;
    logic                     pair_shifted;
    logic signed [TIME_W-1:0] pair_frame_dist;
    logic signed [TIME_W-1:0] pair_origin_dist;

    // frame_dist = T_m - D_k and origin_dist = T_m, both from the pending frame's origin
    logic clk_stamp;

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid <= 1'b0;
      end else begin
        pair_valid <= stamp_valid && running;
      end
    end

    mrc_clock_gate u_gate_stamp (
      .clk         (clk_smp),
      .enable      (stamp_valid || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_stamp)
    );

    always_ff @(posedge clk_stamp or negedge rst_n) begin
      if (!rst_n) begin
        pair_accept <= 1'b0;
        pair_centre <= 1'b0;
        pair_pos <= '0;
        pair_shifted <= 1'b0;
        pair_frame_dist <= '0;
        pair_origin_dist <= '0;
      end else begin
        pair_accept <= stamp_accept;
        pair_centre <= stamp_centre;
        pair_pos <= stamp_pos;
        pair_shifted <= decide;
        pair_frame_dist <= timeline - signed'({1'b0, stamp_dist});
        pair_origin_dist <= timeline - signed'({2'b00, stamp_age});
      end
    end

    // pairing to the nearest frame
    // x_centred is x less the pairing centre. A marker that sets the centre again is classed on
    // x itself and folds x into the new centre.

    logic signed [TIME_W:0]     x_centred;
    logic                       x_in_range;
    logic signed [TIME_W:0]     fold_wide;
    logic signed [2:0]          frame_class;
    logic                       class_valid;
    logic signed [TIME_W-1:0]   offset_wide;
    logic signed [OFFSET_W-1:0] offset;
    logic signed [2:0]          frame_rel;
    logic [SLOT_W-1:0]          frame_slot;
    logic                       store;
    logic                       mark_late;

    // The classes reach one frame past the last stored one, because pair_frame_dist counts from
    // the frame that was pending before a decision in this cycle or the one before.
    assign x_in_range = pair_frame_dist >= TIME_W'(D2K ? -2640 : -1584) && pair_frame_dist < TIME_W'(D2K ? 3696 : 2640);
    assign centre_candidate[k] = pair_valid && pair_accept && pair_centre && centre_open && in_lock[k] && x_in_range;
    assign x_centred = recentre[k] ? (TIME_W+1)'(pair_frame_dist) : (TIME_W+1)'(pair_frame_dist) - (TIME_W+1)'(centre);

    always_comb begin
      class_valid = 1'b1;
      frame_class = 3'sd0;
      offset_wide = pair_origin_dist;
      fold_wide = x_centred;
      if (x_centred < (TIME_W+1)'(D2K ? -2640 : -1584)) begin
        class_valid = 1'b0;
      end else if (D2K && x_centred < (TIME_W+1)'(-1584)) begin
        frame_class = -3'sd2;
        offset_wide = pair_origin_dist + TIME_W'(2112);
        fold_wide = x_centred + (TIME_W+1)'(2112);
      end else if (x_centred < (TIME_W+1)'(-528)) begin
        frame_class = -3'sd1;
        offset_wide = pair_origin_dist + TIME_W'(1056);
        fold_wide = x_centred + (TIME_W+1)'(1056);
      end else if (x_centred < (TIME_W+1)'(528)) begin
        frame_class = 3'sd0;
      end else if (x_centred < (TIME_W+1)'(1584)) begin
        frame_class = 3'sd1;
        offset_wide = pair_origin_dist - TIME_W'(1056);
        fold_wide = x_centred - (TIME_W+1)'(1056);
      end else if (x_centred < (TIME_W+1)'(2640)) begin
        frame_class = 3'sd2;
        offset_wide = pair_origin_dist - TIME_W'(2112);
        fold_wide = x_centred - (TIME_W+1)'(2112);
      end else if (D2K && x_centred < (TIME_W+1)'(3696)) begin
        frame_class = 3'sd3;
        offset_wide = pair_origin_dist - TIME_W'(3168);
        fold_wide = x_centred - (TIME_W+1)'(3168);
      end else begin
        class_valid = 1'b0;
      end
    end

    assign centre_fold[k] = fold_wide[CENTRE_W-1:0];

    // frame_rel counts from the frame that is pending after this edge
    assign offset = offset_wide[OFFSET_W-1:0];
    assign frame_rel = frame_class - {2'b00, pair_shifted} - {2'b00, decide};
    assign store = pair_valid && running && class_valid && (frame_rel == 3'sd0 || frame_rel == 3'sd1 || (D2K && frame_rel == 3'sd2));
    assign mark_late = pair_valid && running && class_valid && (frame_rel == -3'sd1 || (D2K && frame_rel == -3'sd2));

    // slot of the marker's frame, f mod SLOTS
    if (SLOTS == 2) begin : g_slot_parity
      assign frame_slot = pending_slot ^ pair_shifted ^ frame_class[0];
    end else begin : g_slot_count
      logic [2:0] class_index;
      logic [3:0] slot_sum;

      // slot_sum = pending_slot - pair_shifted + frame_class + 3, never negative
      assign class_index = frame_class + 3'sd2;
      assign slot_sum = {2'b00, pending_slot} + {1'b0, class_index} + {3'b000, !pair_shifted};
      assign frame_slot = SLOT_W'(slot_sum % 4'd3);
    end

    // frame slots

    logic clear_slot [SLOTS];

    for (genvar s = 0; s < SLOTS; s++) begin : g_clear
      assign clear_slot[s] = decide && (pending_slot == SLOT_W'(s) || !(|in_lock));
    end

    // Positions and offsets load only on a paired marker, so their gate opens on pair_valid and
    // the slot decision stays in the logic.
    logic clk_pair;

    mrc_clock_gate u_gate_pair (
      .clk         (clk_smp),
      .enable      (pair_valid || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_pair)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic slot_store;

      assign slot_store = store && frame_slot == s && !(decide && !(|in_lock));

      always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
          slot_present[s][k] <= 1'b0;
          slot_accept[s][k] <= 1'b0;
        end else if (slot_store) begin
          slot_present[s][k] <= 1'b1;
          slot_accept[s][k] <= pair_accept;
        end else if (clear_slot[s]) begin
          slot_present[s][k] <= 1'b0;
          slot_accept[s][k] <= 1'b0;
        end
      end

      always_ff @(posedge clk_pair or negedge rst_n) begin
        if (!rst_n) begin
          slot_pos[s][k] <= '0;
          slot_offset[s][k] <= '0;
        end else if (slot_store) begin
          slot_pos[s][k] <= pair_pos;
          slot_offset[s][k] <= offset;
        end
      end

      // frame of the entry, for the checks only
      int entry_frame;

      always @(posedge clk_smp) begin
        if (slot_store) begin
          entry_frame <= pending_frame + int'(decide) + int'(frame_rel);
        end
      end

      // The pending slot takes only markers of its own frame, and on the decision edge only those
      // of the frame that reuses it, so the snapshot holds the decided frame alone. A store
      // replaces only an entry of its own frame, or one that the same edge clears.
      slot_store_pending: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) slot_store && pending_slot == SLOT_W'(s) |-> frame_rel == (decide ? 3'(SLOTS - 1) : 3'd0));
      slot_store_same_frame: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) slot_store && slot_present[s][k] && !clear_slot[s] |-> entry_frame == pending_frame + int'(decide) + int'(frame_rel));
      slot_entry_decided: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) decide && pending_slot == SLOT_W'(s) && slot_present[s][k] |-> entry_frame == pending_frame);
    end

    logic late_store;

    assign late_store = mark_late && !(decide && !(|in_lock));

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        late[k] <= 1'b0;
      end else if (late_store) begin
        late[k] <= 1'b1;
      end else if (decide && !late_keep) begin
        late[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk_pair or negedge rst_n) begin
      if (!rst_n) begin
        late_offset[k] <= '0;
      end else if (late_store) begin
        late_offset[k] <= offset;
      end
    end

    // statistics event, held one whole clk_qtr cycle
    // The event is due on the first clk_qtr edge after the store, and its valid rises two edges
    // later, so that only the next clk_qtr edge samples it. Raised on a clk_qtr edge, it would be
    // taken on that same edge in a zero-delay simulation, where clk_qtr comes from a clk_smp
    // register.

    logic stats_pending;
    logic stats_due;
    logic stats_store;
    logic clk_stats_slot;

    assign stats_store = store && pair_accept && !(decide && !(|in_lock));

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        stats_pending <= 1'b0;
        stats_due <= 1'b0;
        ws_valid[k] <= 1'b0;
      end else begin
        if (stats_store) begin
          stats_pending <= 1'b1;
        end else if (stats_pending && qtr_phase == 2'd0) begin
          stats_pending <= 1'b0;
        end
        if (stats_due) begin
          stats_due <= qtr_phase != 2'd2;
        end else begin
          stats_due <= stats_pending && qtr_phase == 2'd0;
        end
        if (ws_valid[k]) begin
          ws_valid[k] <= qtr_phase != 2'd2;
        end else begin
          ws_valid[k] <= stats_due && qtr_phase == 2'd2;
        end
      end
    end

    // A store needs a paired marker, so D2K loads the event's slot on the frame slots' gate.
    if (D2K) begin : g_stats_slot_gated
      assign clk_stats_slot = clk_pair;
    end else begin : g_stats_slot_free
      assign clk_stats_slot = clk_smp;
    end

    always_ff @(posedge clk_stats_slot or negedge rst_n) begin
      if (!rst_n) begin
        ws_slot[SLOT_W*k +: SLOT_W] <= '0;
      end else if (stats_store) begin
        ws_slot[SLOT_W*k +: SLOT_W] <= frame_slot;
      end
    end

    assign lock_state[2*k +: 2] = state[k];

    ws_valid_between_qtr_edges: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) $rose(ws_valid[k]) |-> qtr_phase == 2'd3);
    ws_valid_one_qtr: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) ws_valid[k] && qtr_phase == 2'd2 |=> !ws_valid[k]);
    ws_fields_held: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) ws_valid[k] |-> $stable({ws_slot[SLOT_W*k +: SLOT_W], ws_corr[13*k +: 13], ws_var[25*k +: 25]}));

  end

  // timeline

  logic                       establish;
  logic [1:0]                 establish_index;
  logic [2:0]                 busy;
  logic signed [OFFSET_W-1:0] read_base;
  logic signed [OFFSET_W-1:0] decide_threshold;
  logic signed [TIME_W-1:0]   threshold_wide;

  assign threshold_wide = {decide_threshold[OFFSET_W-1], decide_threshold};

  always_comb begin
    establish_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (establish_request[k]) begin
        establish_index = 2'(k);
      end
    end
  end

  assign establish = |establish_request;

  // slot of the frame after the pending one
  logic [SLOT_W-1:0] slot_after;

  if (SLOTS == 2) begin : g_pending_toggle
    assign slot_after = ~pending_slot;
  end else begin : g_pending_count
    assign slot_after = (pending_slot == SLOT_W'(SLOTS - 1)) ? '0 : pending_slot + 1'b1;
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      timeline <= '0;
      pending_slot <= '0;
      decide <= 1'b0;
      busy <= '0;
    end else begin
      if (establish) begin
        running <= 1'b1;
        timeline <= signed'({1'b0, establish_dist[establish_index]});
        pending_slot <= '0;
      end else if (running && decide) begin
        running <= |in_lock;
        timeline <= timeline + TIME_W'(2) - TIME_W'(FRAME);
        pending_slot <= slot_after;
      end else if (running) begin
        timeline <= timeline + TIME_W'(2);
      end
      decide <= running && !establish && !decide && busy == 3'd0 && timeline >= threshold_wide;
      if (decide) begin
        busy <= 3'd4;
      end else if (busy != 3'd0) begin
        busy <= busy - 3'd1;
      end
    end
  end

  // pairing centre
  // The centre is 0 when the timeline is established, and the establishing channel holds it.
  // Once that channel has been out of lock, the next accepted marker of a channel in lock that
  // is paired sets it again, so that a false lock of the first channel cannot leave the others
  // paired on different frames. The lowest channel wins among markers paired on one cycle.
  logic [1:0] centre_channel;
  logic       centre_lost;
  logic [1:0] recentre_index;
  logic       timeline_stop;
  logic       clk_centre;

  assign centre_open = running && (centre_lost || !in_lock[centre_channel]);
  assign timeline_stop = running && decide && !(|in_lock);

  always_comb begin
    recentre = '0;
    recentre_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (centre_candidate[k]) begin
        recentre = 4'(1 << k);
        recentre_index = 2'(k);
      end
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      centre_lost <= 1'b0;
    end else if (establish || timeline_stop || (|recentre)) begin
      centre_lost <= 1'b0;
    end else if (running && !in_lock[centre_channel]) begin
      centre_lost <= 1'b1;
    end
  end

  mrc_clock_gate u_gate_centre (
    .clk         (clk_smp),
    .enable      (establish || timeline_stop || (|recentre) || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_centre)
  );

  always_ff @(posedge clk_centre or negedge rst_n) begin
    if (!rst_n) begin
      centre <= '0;
      centre_channel <= '0;
    end else if (establish) begin
      centre <= '0;
      centre_channel <= establish_index;
    end else if (timeline_stop) begin
      centre <= '0;
    end else begin
      centre <= centre_fold[recentre_index];
      centre_channel <= recentre_index;
    end
  end

  // decision, first stage: snapshot of the pending slot

  logic                       snap_idle;
  logic [SLOT_W-1:0]          snap_slot;
  logic [3:0]                 snap_present;
  logic [3:0]                 snap_accept;
  logic [3:0]                 snap_candidate;
  logic signed [OFFSET_W-1:0] snap_offset [4];
  logic [POS_W-1:0]           snap_pos [4];

  // entries of the pending slot
  // With three slots a plain index could point past the last one, so D2K selects by compare.
  logic                       pending_present [4];
  logic                       pending_accept [4];
  logic [POS_W-1:0]           pending_pos [4];
  logic signed [OFFSET_W-1:0] pending_offset [4];

  if (SLOTS == 2 ** SLOT_W) begin : g_pending_index
    for (genvar k = 0; k < 4; k++) begin : g_chan
      assign pending_present[k] = slot_present[pending_slot][k];
      assign pending_accept[k] = slot_accept[pending_slot][k];
      assign pending_pos[k] = slot_pos[pending_slot][k];
      assign pending_offset[k] = slot_offset[pending_slot][k];
    end
  end else begin : g_pending_select
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        pending_present[k] = slot_present[0][k];
        pending_accept[k] = slot_accept[0][k];
        pending_pos[k] = slot_pos[0][k];
        pending_offset[k] = slot_offset[0][k];
        for (int s = 1; s < SLOTS; s++) begin
          if (pending_slot == SLOT_W'(s)) begin
            pending_present[k] = slot_present[s][k];
            pending_accept[k] = slot_accept[s][k];
            pending_pos[k] = slot_pos[s][k];
            pending_offset[k] = slot_offset[s][k];
          end
        end
      end
    end
  end

  logic clk_decide;

  mrc_clock_gate u_gate_decide (
    .clk         (clk_smp),
    .enable      (decide || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_decide)
  );

  always_ff @(posedge clk_decide or negedge rst_n) begin
    if (!rst_n) begin
      snap_idle <= 1'b1;
      snap_slot <= '0;
      snap_present <= '0;
      snap_accept <= '0;
      snap_candidate <= '0;
      for (int k = 0; k < 4; k++) begin
        snap_offset[k] <= '0;
        snap_pos[k] <= '0;
      end
    end else begin
      snap_idle <= !(|in_lock);
      snap_slot <= pending_slot;
      for (int k = 0; k < 4; k++) begin
        snap_present[k] <= in_lock[k] && pending_present[k];
        snap_accept[k] <= in_lock[k] && pending_present[k] && pending_accept[k];
        snap_candidate[k] <= in_lock[k] && (pending_present[k] || late[k]);
        snap_pos[k] <= pending_pos[k];
        if (!pending_present[k]) begin
          snap_offset[k] <= late_offset[k];
        end else if (late[k] && late_offset[k] > pending_offset[k]) begin
          snap_offset[k] <= late_offset[k];
        end else begin
          snap_offset[k] <= pending_offset[k];
        end
      end
    end
  end

  // latest offset over the channels

  logic                       pair_max_valid [2];
  logic signed [OFFSET_W-1:0] pair_max [2];
  logic                       latest_valid;
  logic signed [OFFSET_W-1:0] latest;
  logic                       clk_pair_max;
  logic                       clk_latest;

  always_ff @(posedge clk_pair_max or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        pair_max_valid[j] <= 1'b0;
        pair_max[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        pair_max_valid[j] <= snap_candidate[2*j] || snap_candidate[2*j+1];
        if (!snap_candidate[2*j+1]) begin
          pair_max[j] <= snap_offset[2*j];
        end else if (snap_candidate[2*j] && snap_offset[2*j] > snap_offset[2*j+1]) begin
          pair_max[j] <= snap_offset[2*j];
        end else begin
          pair_max[j] <= snap_offset[2*j+1];
        end
      end
    end
  end

  always_ff @(posedge clk_latest or negedge rst_n) begin
    if (!rst_n) begin
      latest_valid <= 1'b0;
      latest <= '0;
    end else begin
      latest_valid <= pair_max_valid[0] || pair_max_valid[1];
      if (!pair_max_valid[1]) begin
        latest <= pair_max[0];
      end else if (pair_max_valid[0] && pair_max[0] > pair_max[1]) begin
        latest <= pair_max[0];
      end else begin
        latest <= pair_max[1];
      end
    end
  end

  // outcome, registered, then applied four cycles after the decision

  logic [3:0] apply_step;
  logic       apply;
  logic       frame_read;
  logic       frame_drop;
  logic       snap_held;
  logic       frame_held;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      apply_step <= '0;
      frame_read <= 1'b0;
      frame_drop <= 1'b0;
    end else begin
      apply_step <= {apply_step[2:0], decide};
      frame_read <= apply_step[2] && !snap_idle && (|snap_present) && latest_valid && latest == read_base && !snap_held;
      frame_drop <= apply_step[2] && !snap_idle && latest_valid && latest != read_base && !snap_held;
    end
  end

  assign apply = apply_step[3];

  // latest offset clocks
  // The snapshot loads only on decide, so pair_max can change only on the edge after it and
  // latest on the edge after that. D2K clocks them on those two edges alone, and the grade keeps
  // the free clock of its released netlists.
  if (D2K) begin : g_latest_gates
    logic pair_max_load;
    logic latest_load;

    assign pair_max_load = apply_step[0];
    assign latest_load = apply_step[1];

    mrc_clock_gate u_gate_pair_max (
      .clk         (clk_smp),
      .enable      (pair_max_load || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_pair_max)
    );

    mrc_clock_gate u_gate_latest (
      .clk         (clk_smp),
      .enable      (latest_load || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_latest)
    );

    // each bank's inputs hold on every edge that its gate stops
    pair_max_inputs_held: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) !pair_max_load |-> $stable({snap_candidate, snap_offset[0], snap_offset[1], snap_offset[2], snap_offset[3]}));
    latest_inputs_held: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) !latest_load |-> $stable({pair_max_valid[0], pair_max_valid[1], pair_max[0], pair_max[1]}));
  end else begin : g_latest_free
    assign clk_pair_max = clk_smp;
    assign clk_latest = clk_smp;
  end

  // held-back decisions
  // A decision is held back when the timeline had reached the threshold at least one cycle
  // before the one that sets the decision register, because of the spacing of decisions or a
  // threshold that a drop has lowered. Its frame is dropped so that no read starts late, and
  // R_run and, unless no channel is in lock, the late flags are kept for the next decision.
  logic decide_held;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      decide_held <= 1'b0;
    end else begin
      decide_held <= timeline >= threshold_wide + TIME_W'(2);
    end
  end

  assign late_keep = decide_held && (|in_lock);

  always_ff @(posedge clk_decide or negedge rst_n) begin
    if (!rst_n) begin
      snap_held <= 1'b0;
    end else begin
      snap_held <= decide_held;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      frame_held <= 1'b0;
    end else begin
      frame_held <= apply_step[2] && !snap_idle && snap_held;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      frame_tick <= 1'b0;
    end else begin
      frame_tick <= apply;
    end
  end

  // read base
  logic base_enable;
  logic clk_base;

  assign base_enable = establish || frame_drop;

  mrc_clock_gate u_gate_base (
    .clk         (clk_smp),
    .enable      (base_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_base)
  );

  always_ff @(posedge clk_base or negedge rst_n) begin
    if (!rst_n) begin
      read_base <= '0;
      decide_threshold <= OFFSET_W'(2 ** (OFFSET_W - 1) - 1);
    end else if (establish) begin
      read_base <= signed'({2'b00, establish_delay[establish_index]});
      decide_threshold <= signed'({2'b00, establish_delay[establish_index]}) + DECIDE_OFFSET;
    end else begin
      read_base <= latest;
      decide_threshold <= latest + DECIDE_OFFSET;
    end
  end

  // dropped frame count
  logic clk_drop;

  mrc_clock_gate u_gate_drop (
    .clk         (clk_smp),
    .enable      (frame_drop || frame_held || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_drop)
  );

  always_ff @(posedge clk_drop or negedge rst_n) begin
    if (!rst_n) begin
      frames_dropped <= '0;
    end else begin
      frames_dropped <= frames_dropped + 32'd1;
    end
  end

  // read frame count and the frame's read and commit fields
  logic clk_read;

  mrc_clock_gate u_gate_read (
    .clk         (clk_smp),
    .enable      (frame_read || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      frames_read <= '0;
      rd_pos <= '0;
      wc_slot <= '0;
      wc_lock <= '0;
      wc_accept <= '0;
    end else begin
      frames_read <= frames_read + 32'd1;
      wc_slot <= snap_slot;
      wc_lock <= snap_present;
      wc_accept <= snap_accept;
      for (int k = 0; k < 4; k++) begin
        rd_pos[POS_W*k +: POS_W] <= snap_present[k] ? snap_pos[k] + POS_W'(1) : POS_W'(0);
      end
    end
  end

  // read start and weight load

  logic [5:0] read_timer;
  logic       read_armed;
  logic       commit_pending;
  logic       commit_due;

  // rd_start rises on the first clk_half rising edge at least 32 cycles after the decision
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      read_timer <= '0;
      read_armed <= 1'b0;
      wt_load <= 1'b0;
      rd_start <= 1'b0;
      commit_pending <= 1'b0;
      commit_due <= 1'b0;
      wc_valid <= 1'b0;
    end else begin
      if (decide) begin
        read_timer <= half_phase ? 6'(READ_DELAY - 1) : 6'(READ_DELAY);
      end else if (read_timer != 6'd0) begin
        read_timer <= read_timer - 6'd1;
      end
      if (frame_read) begin
        read_armed <= 1'b1;
      end else if (read_timer == 6'd0) begin
        read_armed <= 1'b0;
      end
      wt_load <= read_armed && read_timer == 6'd9;
      rd_start <= read_armed && read_timer <= 6'd1;
      if (frame_read) begin
        commit_pending <= 1'b1;
      end else if (commit_pending && qtr_phase == 2'd0) begin
        commit_pending <= 1'b0;
      end
      if (commit_due) begin
        commit_due <= qtr_phase != 2'd2;
      end else begin
        commit_due <= commit_pending && qtr_phase == 2'd0;
      end
      if (wc_valid) begin
        wc_valid <= qtr_phase != 2'd2;
      end else begin
        wc_valid <= commit_due && qtr_phase == 2'd2;
      end
    end
  end

  // frame numbers and read spacing, for the checks only

  bit rd_start_before;
  bit read_seen;
  int read_gap;

  always @(posedge clk_smp) begin
    if (establish) begin
      pending_frame <= 0;
    end else if (running && decide) begin
      pending_frame <= pending_frame + 1;
    end
    rd_start_before <= rd_start;
    if (rd_start && !rd_start_before) begin
      read_gap <= 1;
    end else if (read_gap < FRAME / 2) begin
      read_gap <= read_gap + 1;
    end
    if (!rst_n || establish) begin
      read_seen <= 1'b0;
    end else if (rd_start && !rd_start_before) begin
      read_seen <= 1'b1;
    end
  end

  // Every read starts within 3 symbols after its nominal start, the timeline value of
  // 1056 f + R_run, so no decision of a frame read was held back. Read starts since the timeline
  // was established lie at least a frame (528 cycles) apart.
  read_on_time: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) $rose(rd_start) |-> int'(timeline) - int'(read_base) - (L_ALIGN - FRAME) inside {[0:3]});
  read_spacing: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) $rose(rd_start) && read_seen |-> read_gap >= FRAME / 2);

  // event holding rules: rd_start spans one clk_half cycle, ws_ and wc_ one clk_qtr cycle

  rd_start_on_half_edge: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) $rose(rd_start) |-> half_phase);
  rd_start_two_cycles: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) $rose(rd_start) |=> rd_start);
  rd_start_ends: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) rd_start && $past(rd_start) |=> !rd_start);
  wt_load_one_cycle: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) wt_load |=> !wt_load);
  wt_load_before_read: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) $rose(rd_start) |-> $past(wt_load, 8));
  wc_valid_between_qtr_edges: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) $rose(wc_valid) |-> qtr_phase == 2'd3);
  wc_valid_one_qtr: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) wc_valid && qtr_phase == 2'd2 |=> !wc_valid);
  wc_fields_held: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) wc_valid |-> $stable({wc_slot, wc_lock, wc_accept}));
  centre_in_range: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) centre >= -CENTRE_W'(528) && centre < CENTRE_W'(528));
  rd_pos_held: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) rd_start |-> $stable(rd_pos));

endmodule
