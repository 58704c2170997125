diff --git a/rtl/top/rxb_ahb_regs.sv b/rtl/top/rxb_ahb_regs.sv
index 287800b..18f294e 100644
--- a/rtl/top/rxb_ahb_regs.sv
+++ b/rtl/top/rxb_ahb_regs.sv
@@ -24,6 +24,7 @@ module rxb_ahb_regs (
 
   output logic        snap_req,
   output logic        snap_clear,
+  output logic        snap_clear_errors,
   input  logic        snap_ack,
   input  logic [21:0] snap_status [4],
   input  logic [31:0] snap_stall [4],
@@ -176,10 +177,12 @@ module rxb_ahb_regs (
     if (!rst_n) begin
       snap_req <= 1'b0;
       snap_clear <= 1'b0;
+      snap_clear_errors <= 1'b0;
     end
     else if (write_snap && !snap_busy) begin
       snap_req <= 1'b1;
       snap_clear <= phase_lanes[0] & hwdata[1];
+      snap_clear_errors <= phase_lanes[0] & hwdata[2];
     end
     else if (snap_copy) begin
       snap_req <= 1'b0;
diff --git a/rtl/top/rxb_exchange_regs.sv b/rtl/top/rxb_exchange_regs.sv
index f081aba..a8ee7db 100644
--- a/rtl/top/rxb_exchange_regs.sv
+++ b/rtl/top/rxb_exchange_regs.sv
@@ -17,8 +17,10 @@ module rxb_exchange_regs (
 
   input  logic        snap_req,
   input  logic        snap_clear,
+  input  logic        snap_clear_errors,
   output logic        snap_ack,
   output logic        clear,
+  output logic        clear_errors,
   input  logic [21:0] status [4],
   input  logic [31:0] stall_count [4],
   input  logic [31:0] marks [4],
@@ -73,10 +75,12 @@ module rxb_exchange_regs (
     end
   end
 
-  // Capture the snapshot and request the clear in the same cycle. The clear
-  // bit is held by the fabric side for the whole request, like the geometry.
+  // Capture the snapshot and request the clears in the same cycle. The clear
+  // bits are held by the fabric side for the whole request, like the geometry.
+  // The errors are cleared by either bit, the stall counters only by the first.
   assign snap_load = snap_seen & ~snap_ack;
   assign clear = snap_load & snap_clear;
+  assign clear_errors = snap_load & (snap_clear | snap_clear_errors);
 
   always_ff @(posedge xclk) begin
     if (!rst_n) begin
diff --git a/rtl/top/rxb_scoreboard.sv b/rtl/top/rxb_scoreboard.sv
index 1e8ce79..5ab75a7 100644
--- a/rtl/top/rxb_scoreboard.sv
+++ b/rtl/top/rxb_scoreboard.sv
@@ -20,6 +20,7 @@ module rxb_scoreboard (
   output logic [6:0]  lim_row [4],
 
   input  logic        clear,
+  input  logic        clear_errors,
   output logic [6:0]  position [4],
   output logic [4:0]  column [4],
   output logic [3:0]  position_valid,
@@ -123,7 +124,7 @@ module rxb_scoreboard (
       rect_error <= 4'd0;
       column_error <= 4'd0;
     end
-    else if (clear) begin
+    else if (clear_errors) begin
       pair_error <= pair_far;
       tag_error <= err_tag;
       rect_error <= err_rect;
diff --git a/rtl/top/rxb_top.sv b/rtl/top/rxb_top.sv
index b744f45..90d766e 100644
--- a/rtl/top/rxb_top.sv
+++ b/rtl/top/rxb_top.sv
@@ -488,6 +488,7 @@ module rxb_top (
 
   // Track core positions and limits
   logic        clear;
+  logic        clear_errors;
   logic [6:0]  position [4];
   logic [4:0]  column [4];
   logic [3:0]  position_valid;
@@ -514,6 +515,7 @@ module rxb_top (
     .lim_en         (sb_lim_en),
     .lim_row        (sb_lim_row),
     .clear          (clear),
+    .clear_errors   (clear_errors),
     .position       (position),
     .column         (column),
     .position_valid (position_valid),
@@ -554,6 +556,7 @@ module rxb_top (
   logic [3:0]  xfer_enable;
   logic        snap_req;
   logic        snap_clear;
+  logic        snap_clear_errors;
   logic        snap_ack;
   logic [21:0] snap_status [4];
   logic [31:0] snap_stall [4];
@@ -575,8 +578,10 @@ module rxb_top (
     .core_enable  (core_enable),
     .snap_req     (snap_req),
     .snap_clear   (snap_clear),
+    .snap_clear_errors (snap_clear_errors),
     .snap_ack     (snap_ack),
     .clear        (clear),
+    .clear_errors (clear_errors),
     .status       (status),
     .stall_count  (stall_count),
     .marks        (marks),
@@ -609,6 +614,7 @@ module rxb_top (
     .apply_ack   (apply_ack),
     .snap_req    (snap_req),
     .snap_clear  (snap_clear),
+    .snap_clear_errors (snap_clear_errors),
     .snap_ack    (snap_ack),
     .snap_status (snap_status),
     .snap_stall  (snap_stall),
