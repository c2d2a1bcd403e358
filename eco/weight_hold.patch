diff --git a/design.json b/design.json
index 058ca33..54fef68 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,9 @@
       "+test=reset_copy +seed=12",
       "+test=reset_ahb +seed=13",
       "+test=reset_both +seed=14",
-      "+test=ahb +seed=15"
+      "+test=ahb +seed=15",
+      "+test=weight_hold +seed=16",
+      "+test=weight_hold_reset +seed=17"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/rtl/mrc_ahb_regs.sv b/rtl/mrc_ahb_regs.sv
index 5aa9c8e..22b76dd 100644
--- a/rtl/mrc_ahb_regs.sv
+++ b/rtl/mrc_ahb_regs.sv
@@ -23,6 +23,7 @@ module mrc_ahb_regs (
   output logic [7:0]  cfg_threshold,
   output logic [3:0]  cfg_fly_limit,
   output logic [2:0]  cfg_smooth,
+  output logic        cfg_weight_hold,
   output logic [3:0]  cfg_qshift,
   output logic [43:0] cfg_delay,
   input  logic        frame_tick,
@@ -50,9 +51,9 @@ module mrc_ahb_regs (
 
   localparam logic [31:0] ID_VALUE = 32'h4D52_4331;
 
-  // configuration fields, packed as enable, chan_en, threshold, fly_limit, smooth, qshift, delay
-  localparam int CFG_BITS = 68;
-  localparam logic [CFG_BITS-1:0] CFG_DEFAULT = {44'd0, 4'd10, 3'd2, 4'd3, 8'h80, 4'hF, 1'b1};
+  // configuration fields, packed as enable, chan_en, threshold, fly_limit, smooth, qshift, delay, weight_hold
+  localparam int CFG_BITS = 69;
+  localparam logic [CFG_BITS-1:0] CFG_DEFAULT = {1'b0, 44'd0, 4'd10, 3'd2, 4'd3, 8'h80, 4'hF, 1'b1};
 
   localparam int STATUS_BITS = 197;
   localparam int STATUS_TIMEOUT = 527;
@@ -115,6 +116,7 @@ module mrc_ahb_regs (
   assign config_write = write_ctrl || write_thresh || write_flywheel || write_smooth || write_qshift || |write_delay;
 
   logic        reg_enable;
+  logic        reg_weight_hold;
   logic [3:0]  reg_chan_en;
   logic [7:0]  reg_threshold;
   logic [3:0]  reg_fly_limit;
@@ -130,6 +132,14 @@ module mrc_ahb_regs (
     end
   end
 
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      reg_weight_hold <= 1'b0;
+    end else if (write_ctrl) begin
+      reg_weight_hold <= ahb_hwdata[1];
+    end
+  end
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       reg_chan_en <= 4'hF;
@@ -203,7 +213,7 @@ module mrc_ahb_regs (
 
   logic [CFG_BITS-1:0] config_regs;
 
-  assign config_regs = {reg_delay[3], reg_delay[2], reg_delay[1], reg_delay[0], reg_qshift, reg_smooth, reg_fly_limit, reg_threshold, reg_chan_en, reg_enable};
+  assign config_regs = {reg_weight_hold, reg_delay[3], reg_delay[2], reg_delay[1], reg_delay[0], reg_qshift, reg_smooth, reg_fly_limit, reg_threshold, reg_chan_en, reg_enable};
 
   // sample logic reset seen in hclk
   // This synchroniser has no reset, so STATUS.smp_reset stays true to the sample side through
@@ -326,6 +336,7 @@ module mrc_ahb_regs (
   assign cfg_smooth = cfg_smp[19:17];
   assign cfg_qshift = cfg_smp[23:20];
   assign cfg_delay = cfg_smp[67:24];
+  assign cfg_weight_hold = cfg_smp[68];
 
   // status copy, sample side
   logic                   st_req;
@@ -447,7 +458,7 @@ module mrc_ahb_regs (
     read_value = 32'd0;
     case (phase_addr)
       10'h000: read_value = ID_VALUE;
-      10'h001: read_value = {24'd0, reg_chan_en, 3'd0, reg_enable};
+      10'h001: read_value = {24'd0, reg_chan_en, 2'd0, reg_weight_hold, reg_enable};
       10'h002: read_value = {24'd0, reg_threshold};
       10'h003: read_value = {28'd0, reg_fly_limit};
       10'h004: read_value = {29'd0, reg_smooth};
diff --git a/rtl/mrc_weight_engine.sv b/rtl/mrc_weight_engine.sv
index e8969f3..a107534 100644
--- a/rtl/mrc_weight_engine.sv
+++ b/rtl/mrc_weight_engine.sv
@@ -3,6 +3,7 @@ module mrc_weight_engine (
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic [2:0]  cfg_smooth,
+  input  logic        cfg_weight_hold,
   input  logic [3:0]  ws_valid,
   input  logic [3:0]  ws_slot,
   input  logic [51:0] ws_corr,
@@ -58,6 +59,8 @@ module mrc_weight_engine (
   end
 
   // commit capture
+  // While CTRL.weight_hold is set, a commit is dropped on the edge that sees it start, so it is
+  // taken whole or not at all and nothing of it reaches the smoothing state.
   logic       commit;
   logic       commit_slot;
   logic [3:0] commit_lock;
@@ -72,7 +75,7 @@ module mrc_weight_engine (
       commit_accept <= '0;
       commit_shift <= '0;
     end else begin
-      commit <= commit_start;
+      commit <= commit_start && !cfg_weight_hold;
       if (commit_start) begin
         commit_slot <= wc_slot;
         commit_lock <= wc_lock;
diff --git a/rtl/oronsay_mrc.sv b/rtl/oronsay_mrc.sv
index 8dc7b64..ea9bf49 100644
--- a/rtl/oronsay_mrc.sv
+++ b/rtl/oronsay_mrc.sv
@@ -71,6 +71,7 @@ module oronsay_mrc (
   logic [7:0]  cfg_threshold;
   logic [3:0]  cfg_fly_limit;
   logic [2:0]  cfg_smooth;
+  logic        cfg_weight_hold;
   logic [3:0]  cfg_qshift;
   logic [43:0] cfg_delay;
 
@@ -222,19 +223,20 @@ module oronsay_mrc (
 
   // weights
   mrc_weight_engine u_weight (
-    .clk_qtr    (clk_qtr),
-    .rst_n      (rst_smp_n),
-    .scan_en    (scan_en),
-    .cfg_smooth (cfg_smooth),
-    .ws_valid   (ws_valid),
-    .ws_slot    (ws_slot),
-    .ws_corr    (ws_corr),
-    .ws_var     (ws_var),
-    .wc_valid   (wc_valid),
-    .wc_slot    (wc_slot),
-    .wc_lock    (wc_lock),
-    .wc_accept  (wc_accept),
-    .weight     (weight)
+    .clk_qtr         (clk_qtr),
+    .rst_n           (rst_smp_n),
+    .scan_en         (scan_en),
+    .cfg_smooth      (cfg_smooth),
+    .cfg_weight_hold (cfg_weight_hold),
+    .ws_valid        (ws_valid),
+    .ws_slot         (ws_slot),
+    .ws_corr         (ws_corr),
+    .ws_var          (ws_var),
+    .wc_valid        (wc_valid),
+    .wc_slot         (wc_slot),
+    .wc_lock         (wc_lock),
+    .wc_accept       (wc_accept),
+    .weight          (weight)
   );
 
   // combining and output
@@ -294,6 +296,7 @@ module oronsay_mrc (
     .cfg_threshold  (cfg_threshold),
     .cfg_fly_limit  (cfg_fly_limit),
     .cfg_smooth     (cfg_smooth),
+    .cfg_weight_hold (cfg_weight_hold),
     .cfg_qshift     (cfg_qshift),
     .cfg_delay      (cfg_delay),
     .frame_tick     (frame_tick),
diff --git a/tb/oronsay_mrc_tb.sv b/tb/oronsay_mrc_tb.sv
index 0788e63..becf1bf 100644
--- a/tb/oronsay_mrc_tb.sv
+++ b/tb/oronsay_mrc_tb.sv
@@ -114,6 +114,8 @@ module oronsay_mrc_tb;
   logic [31:0] params [0:31];
   logic [63:0] frame_mem [0:1023];
   int frame_lines = 0;
+  logic [79:0] weight_mem [0:1023];
+  int weight_lines = 0;
   int stim_lines = 0;
   int ready_lines = 0;
   int expect_words = 0;
@@ -444,6 +446,7 @@ module oronsay_mrc_tb;
 
   task automatic load_case(string name);
     string folder;
+    int handle;
     folder = case_folder(name);
     case_name = folder;
     if (name == loaded_case)
@@ -482,6 +485,16 @@ module oronsay_mrc_tb;
     end
     if (frame_lines > 0)
       $readmemh({"tests/cases/", folder, "/frames.hex"}, frame_mem);
+
+    // weights after each commit, only in the cases that set weight hold
+    weight_lines = 0;
+    handle = $fopen({"tests/cases/", folder, "/weights.hex"}, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+      weight_lines = frame_lines;
+      if (weight_lines > 0)
+        $readmemh({"tests/cases/", folder, "/weights.hex"}, weight_mem);
+    end
   endtask
 
   function automatic logic config_is_default();
@@ -646,26 +659,30 @@ module oronsay_mrc_tb;
   // first sampled on the next clk_smp edge. The write is timed so that this edge lies within
   // one edge of e(c - 2) for model cycle c, which the hclk edges, less than three clk_smp
   // edges apart, always allow. The case is made to give the same result for all three.
-  task automatic ctrl_write_at(int cycle, logic [31:0] value);
+  task automatic wait_copy_edge(int cycle, int lead, logic [31:0] value);
     int target;
     target = cycle + ctrl_edge_shift;
     forever begin
       realtime request;
       int acting;
       @(posedge hclk);
-      request = $realtime + 3.0 * hclk_period;
+      request = $realtime + real'(lead) * hclk_period;
       #0.01;
       acting = since_release + int'($floor((request - last_edge_time) / smp_period + 1.0e-6)) + 1;
       if (acting >= target - 1) begin
         if (acting > target + 1)
           fail($sformatf("CTRL write for cycle %0d sampled on edge %0d, expected %0d", cycle, acting, target));
         $display("CTRL %08h written for model cycle %0d, request sampled on edge e(%0d)", value, cycle, acting - 3);
-        ahb_write(ADDR_CTRL, value);
         return;
       end
     end
   endtask
 
+  task automatic ctrl_write_at(int cycle, logic [31:0] value);
+    wait_copy_edge(cycle, 3, value);
+    ahb_write(ADDR_CTRL, value);
+  endtask
+
   task automatic run_case(string name);
     start_case(name);
     if (params[20] != 0) begin
@@ -962,7 +979,7 @@ module oronsay_mrc_tb;
 
     rw_address = '{ADDR_CTRL, ADDR_THRESH, ADDR_FLYWHEEL, ADDR_SMOOTH, ADDR_QSHIFT,
                    12'h020, 12'h024, 12'h028, 12'h02C};
-    rw_mask = '{32'hF1, 32'hFF, 32'hF, 32'h7, 32'hF, 32'h7FF, 32'h7FF, 32'h7FF, 32'h7FF};
+    rw_mask = '{32'hF3, 32'hFF, 32'hF, 32'h7, 32'hF, 32'h7FF, 32'h7FF, 32'h7FF, 32'h7FF};
     rw_reset = '{32'hF1, 32'h80, 32'h3, 32'h2, 32'hA, 32'h0, 32'h0, 32'h0, 32'h0};
     ro_address = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMES_READ, ADDR_FRAMES_DROPPED, ADDR_BLOCKS_DROPPED,
                    12'h110, 12'h114, 12'h118, 12'h11C, 12'h120, 12'h124, 12'h128, 12'h12C};
@@ -1115,6 +1132,255 @@ module oronsay_mrc_tb;
     ahb_expect(ADDR_FLYWHEEL, 32'h9);
   endtask
 
+  // weight hold
+  typedef enum int {BY_WRITE, BY_SECOND_COPY, BY_HRESETN} ctrl_method_t;
+
+  localparam int WEIGHT_READ_AFTER_LOAD = 300;
+  localparam int COMMIT_BEFORE_LOAD = 13;
+  // a status snapshot is at most 528 clk_smp cycles and one handshake old
+  localparam int SNAPSHOT_AGE = 528 + 40;
+
+  ctrl_method_t ctrl_method [0:5];
+  logic [31:0] ctrl_now = 32'hF1;
+  int next_write = 0;
+  int next_read = 0;
+  int hresetn_edge = -100000;
+  int weight_reads = 0;
+
+  function automatic int write_count();
+    int count;
+    count = 0;
+    for (int i = 0; i < 6; i++)
+      if (params[20 + 2 * i] != 0)
+        count = i + 1;
+    return count;
+  endfunction
+
+  function automatic int load_edge(int line);
+    return int'(weight_mem[line][31:0]) + 3;
+  endfunction
+
+  function automatic int held_weight(int line, int channel);
+    return line < 0 ? 0 : int'(weight_mem[line][32 + 12 * channel +: 12]);
+  endfunction
+
+  // A read may return the snapshot of any commit in the last SNAPSHOT_AGE cycles, or of the
+  // one before them, and zero after a reset.
+  task automatic check_weights();
+    for (int k = 0; k < 4; k++) begin
+      logic [31:0] data;
+      int now;
+      int oldest;
+      int newest;
+      logic found;
+      now = since_release;
+      ahb_read(ADDR_WEIGHT0 + 12'(4 * k), data);
+      oldest = -1;
+      newest = -1;
+      for (int j = 0; j < weight_lines; j++) begin
+        if (load_edge(j) - COMMIT_BEFORE_LOAD < now - SNAPSHOT_AGE)
+          oldest = j;
+        if (load_edge(j) - COMMIT_BEFORE_LOAD < now)
+          newest = j;
+      end
+      found = now - hresetn_edge < SNAPSHOT_AGE && data == 0;
+      for (int j = oldest; j <= newest; j++)
+        if (data == 32'(held_weight(j, k)))
+          found = 1'b1;
+      if (!found)
+        fail($sformatf("WEIGHT%0d read %0d at edge %0d, model %0d to %0d", k, data, now, held_weight(oldest, k),
+                       held_weight(newest, k)));
+    end
+    weight_reads++;
+  endtask
+
+  task automatic check_final_weights();
+    for (int k = 0; k < 4; k++)
+      ahb_expect(ADDR_WEIGHT0 + 12'(4 * k), 32'(held_weight(weight_lines - 1, k)));
+  endtask
+
+  // a write and a read of CTRL in back-to-back transfers, so the read's address phase is the
+  // write's data phase
+  task automatic ctrl_write_read(logic [31:0] value);
+    @(negedge hclk);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 1'b1;
+    ahb_haddr = ADDR_CTRL;
+    @(negedge hclk);
+    ahb_hwrite = 1'b0;
+    ahb_hwdata = value;
+    @(negedge hclk);
+    if (ahb_hrdata !== (value & 32'hF3))
+      fail($sformatf("CTRL read %08h in the transfer after writing %08h", ahb_hrdata, value));
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_haddr = '0;
+    ahb_hwdata = 32'h0;
+    @(posedge hclk);
+  endtask
+
+  // two CTRL writes back to back, so the second lands on the edge that starts the first's copy
+  task automatic ctrl_write_twice(logic [31:0] first, logic [31:0] second);
+    @(negedge hclk);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 1'b1;
+    ahb_haddr = ADDR_CTRL;
+    @(negedge hclk);
+    ahb_hwdata = first;
+    @(negedge hclk);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b0;
+    ahb_haddr = '0;
+    ahb_hwdata = second;
+    @(posedge hclk);
+    @(posedge hclk);
+  endtask
+
+  // The copy that follows a write on the edge that starts a copy lands about 8 clk_smp edges
+  // after the first. hresetn starts its copy on the first hclk edge after it rises, and is
+  // held for five hclk cycles.
+  task automatic ctrl_action(int index);
+    int cycle;
+    logic [31:0] value;
+    cycle = int'(params[20 + 2 * index]);
+    value = params[21 + 2 * index];
+    case (ctrl_method[index])
+      BY_WRITE: begin
+        wait_copy_edge(cycle, 3, value);
+        ahb_write(ADDR_CTRL, value);
+        ahb_expect(ADDR_CTRL, value);
+      end
+      BY_SECOND_COPY: begin
+        wait_copy_edge(cycle - 8, 3, value);
+        ctrl_write_twice(ctrl_now, value);
+        ahb_expect(ADDR_CTRL, value);
+      end
+      BY_HRESETN: begin
+        if (value != 32'hF1)
+          fail($sformatf("hresetn cannot set CTRL to %08h", value));
+        wait_copy_edge(cycle, 6, value);
+        #1;
+        hresetn = 1'b0;
+        ahb_hsel = 1'b0;
+        ahb_htrans = 2'b00;
+        repeat (5) @(posedge hclk);
+        #1;
+        hresetn = 1'b1;
+        hresetn_edge = since_release;
+        ahb_expect(ADDR_CTRL, 32'hF1);
+      end
+    endcase
+    ctrl_now = value;
+  endtask
+
+  // timed CTRL writes and weight reads of the loaded case, in time order, before limit_edge
+  task automatic run_hold_actions(int limit_edge = 1 << 30);
+    int writes;
+    writes = write_count();
+    forever begin
+      int write_start;
+      int read_edge;
+      write_start = next_write < writes ? int'(params[20 + 2 * next_write]) - 30 : 1 << 30;
+      read_edge = next_read < weight_lines ? load_edge(next_read) + WEIGHT_READ_AFTER_LOAD : 1 << 30;
+      if (write_start >= limit_edge && read_edge >= limit_edge)
+        return;
+      if (write_start == 1 << 30 && read_edge == 1 << 30)
+        return;
+      if (write_start <= read_edge) begin
+        ctrl_action(next_write);
+        next_write++;
+      end
+      else begin
+        if (read_edge + 40 < write_start || next_write >= writes) begin
+          while (since_release < read_edge && !stim_done)
+            @(posedge clk_smp);
+          if (!stim_done)
+            check_weights();
+        end
+        next_read++;
+      end
+    end
+  endtask
+
+  task automatic restart_hold_actions();
+    next_write = 0;
+    next_read = 0;
+    ctrl_now = params[2];
+    hresetn_edge = -100000;
+    weight_reads = 0;
+    if (weight_lines == 0)
+      fail("case has no weights.hex");
+  endtask
+
+  task automatic begin_hold_case(string name);
+    start_case(name);
+    restart_hold_actions();
+  endtask
+
+  task automatic end_hold_case();
+    finish_case();
+    check_final_weights();
+    $display("case %s: weights read at %0d points", case_name, weight_reads);
+  endtask
+
+  task automatic test_weight_hold();
+    // reset value and read-back while rst_n is low
+    case_name = "ctrl";
+    hclk_sync();
+    ahb_expect(ADDR_CTRL, 32'hF1);
+    ahb_write(ADDR_CTRL, 32'hF3);
+    ahb_expect(ADDR_CTRL, 32'hF3);
+    ctrl_write_read(32'h0000_0002);
+    ctrl_write_read(32'hFFFF_FFFD);
+    ctrl_write_read(32'hFFFF_FFFF);
+    ctrl_write_read(32'h0000_00F1);
+    ahb_write(ADDR_CTRL, 32'h2, 3'd0);
+    ahb_expect(ADDR_CTRL, 32'hF1);
+
+    ctrl_method = '{BY_SECOND_COPY, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE};
+    begin_hold_case("hold_commits");
+    run_hold_actions();
+    end_hold_case();
+
+    ctrl_method = '{BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE};
+    begin_hold_case("hold_channel_off");
+    run_hold_actions();
+    end_hold_case();
+  endtask
+
+  task automatic test_weight_hold_reset();
+    int reset_edge;
+
+    // hresetn alone ends the hold
+    ctrl_method = '{BY_WRITE, BY_HRESETN, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE};
+    begin_hold_case("hold_reset");
+    run_hold_actions();
+    end_hold_case();
+
+    // rst_n alone two commits into the hold, after which the case starts again with the
+    // hold set from the end of rst_n
+    ctrl_method = '{BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE};
+    begin_hold_case("hold_reset");
+    reset_edge = load_edge(3) + int'($urandom_range(400, 100));
+    run_hold_actions(reset_edge);
+    wait_edge_phase(reset_edge, -1);
+    #(real'($urandom_range(99, 1)) * smp_period / 100.0);
+    $display("rst_n with weight hold set at edge %0d", since_release);
+    assert_rst();
+    hold_rst_minimum();
+    load_case("hold_from_reset");
+    extend_deadline(real'(stim_lines + 20000) * smp_period * 3.0 + 200000.0);
+    restart_counts();
+    release_rst();
+    ahb_expect(ADDR_CTRL, 32'hF3);
+    restart_hold_actions();
+    run_hold_actions();
+    end_hold_case();
+  endtask
+
   // rst_n starts high so that the power-up reset has a falling edge. A simulator that starts
   // every register at zero gives rst_smp_n no edge otherwise, and the registers on the stopped
   // clk_half and clk_qtr would keep their initial values through the first reset.
@@ -1159,6 +1425,8 @@ module oronsay_mrc_tb;
       "reset_ahb": test_reset_ahb();
       "reset_both": test_reset_both();
       "ahb": test_ahb();
+      "weight_hold": test_weight_hold();
+      "weight_hold_reset": test_weight_hold_reset();
       default: begin
         if (case_exists(test_name))
           run_case(test_name);
