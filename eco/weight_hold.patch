diff -ru a/rtl/mrc_ahb_regs.sv b/rtl/mrc_ahb_regs.sv
--- a/rtl/mrc_ahb_regs.sv	2026-12-25 19:42:29.739216564 +0000
+++ b/rtl/mrc_ahb_regs.sv	2026-12-25 19:42:30.003944212 +0000
@@ -23,6 +23,7 @@
   output logic [7:0]  cfg_threshold,
   output logic [3:0]  cfg_fly_limit,
   output logic [2:0]  cfg_smooth,
+  output logic        cfg_weight_hold,
   output logic [3:0]  cfg_qshift,
   output logic [43:0] cfg_delay,
   input  logic        frame_tick,
@@ -50,9 +51,9 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4D52_4331;
 
-  // configuration fields, packed as enable, chan_en, threshold, fly_limit, smooth, qshift, delay
-  localparam int CFG_BITS = 68;
-  localparam logic [CFG_BITS-1:0] CFG_DEFAULT = {44'd0, 4'd10, 3'd2, 4'd3, 8'h80, 4'hF, 1'b1};
+  // configuration fields, packed as enable, chan_en, threshold, fly_limit, smooth, qshift, delay, weight_hold
+  localparam int CFG_BITS = 69;
+  localparam logic [CFG_BITS-1:0] CFG_DEFAULT = {1'b0, 44'd0, 4'd10, 3'd2, 4'd3, 8'h80, 4'hF, 1'b1};
 
   localparam int STATUS_BITS = 197;
   localparam int STATUS_TIMEOUT = 527;
@@ -115,6 +116,7 @@
   assign config_write = write_ctrl || write_thresh || write_flywheel || write_smooth || write_qshift || |write_delay;
 
   logic        reg_enable;
+  logic        reg_weight_hold;
   logic [3:0]  reg_chan_en;
   logic [7:0]  reg_threshold;
   logic [3:0]  reg_fly_limit;
@@ -132,6 +134,14 @@
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
+      reg_weight_hold <= 1'b0;
+    end else if (write_ctrl) begin
+      reg_weight_hold <= ahb_hwdata[1];
+    end
+  end
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
       reg_chan_en <= 4'hF;
     end else if (write_ctrl) begin
       reg_chan_en <= ahb_hwdata[7:4];
@@ -203,7 +213,7 @@
 
   logic [CFG_BITS-1:0] config_regs;
 
-  assign config_regs = {reg_delay[3], reg_delay[2], reg_delay[1], reg_delay[0], reg_qshift, reg_smooth, reg_fly_limit, reg_threshold, reg_chan_en, reg_enable};
+  assign config_regs = {reg_weight_hold, reg_delay[3], reg_delay[2], reg_delay[1], reg_delay[0], reg_qshift, reg_smooth, reg_fly_limit, reg_threshold, reg_chan_en, reg_enable};
 
   // sample logic reset seen in hclk
   // This synchroniser has no reset, so STATUS.smp_reset stays true to the sample side through
@@ -326,6 +336,7 @@
   assign cfg_smooth = cfg_smp[19:17];
   assign cfg_qshift = cfg_smp[23:20];
   assign cfg_delay = cfg_smp[67:24];
+  assign cfg_weight_hold = cfg_smp[68];
 
   // status copy, sample side
   logic                   st_req;
@@ -447,7 +458,7 @@
     read_value = 32'd0;
     case (phase_addr)
       10'h000: read_value = ID_VALUE;
-      10'h001: read_value = {24'd0, reg_chan_en, 3'd0, reg_enable};
+      10'h001: read_value = {24'd0, reg_chan_en, 2'd0, reg_weight_hold, reg_enable};
       10'h002: read_value = {24'd0, reg_threshold};
       10'h003: read_value = {28'd0, reg_fly_limit};
       10'h004: read_value = {29'd0, reg_smooth};
diff -ru a/rtl/mrc_weight_engine.sv b/rtl/mrc_weight_engine.sv
--- a/rtl/mrc_weight_engine.sv	2026-12-25 19:42:29.740005561 +0000
+++ b/rtl/mrc_weight_engine.sv	2026-12-25 19:42:30.004415837 +0000
@@ -3,6 +3,7 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic [2:0]  cfg_smooth,
+  input  logic        cfg_weight_hold,
   input  logic [3:0]  ws_valid,
   input  logic [3:0]  ws_slot,
   input  logic [51:0] ws_corr,
@@ -58,6 +59,8 @@
   end
 
   // commit capture
+  // While CTRL.weight_hold is set, a commit is dropped on the edge that sees it start, so it is
+  // taken whole or not at all and nothing of it reaches the smoothing state.
   logic       commit;
   logic       commit_slot;
   logic [3:0] commit_lock;
@@ -72,7 +75,7 @@
       commit_accept <= '0;
       commit_shift <= '0;
     end else begin
-      commit <= commit_start;
+      commit <= commit_start && !cfg_weight_hold;
       if (commit_start) begin
         commit_slot <= wc_slot;
         commit_lock <= wc_lock;
diff -ru a/rtl/oronsay_mrc.sv b/rtl/oronsay_mrc.sv
--- a/rtl/oronsay_mrc.sv	2026-12-25 19:42:29.740077813 +0000
+++ b/rtl/oronsay_mrc.sv	2026-12-25 19:42:40.385840479 +0000
@@ -71,6 +71,7 @@
   logic [7:0]  cfg_threshold;
   logic [3:0]  cfg_fly_limit;
   logic [2:0]  cfg_smooth;
+  logic        cfg_weight_hold;
   logic [3:0]  cfg_qshift;
   logic [43:0] cfg_delay;
 
@@ -222,19 +223,20 @@
 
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
@@ -294,6 +296,7 @@
     .cfg_threshold  (cfg_threshold),
     .cfg_fly_limit  (cfg_fly_limit),
     .cfg_smooth     (cfg_smooth),
+    .cfg_weight_hold (cfg_weight_hold),
     .cfg_qshift     (cfg_qshift),
     .cfg_delay      (cfg_delay),
     .frame_tick     (frame_tick),
