diff --git a/rtl/tbu.sv b/rtl/tbu.sv
index 994c4c9..be04581 100644
--- a/rtl/tbu.sv
+++ b/rtl/tbu.sv
@@ -99,6 +99,7 @@ module tbu
   logic                 inval_hold;
   logic                 inval_requeue;
   logic                 inval_record;
+  logic [CTX_W:0]       inval_target;
   logic                 inval_record_done;
   logic                 scrub_start;
   logic [BANKS-1:0]     bank_scrub_busy;
@@ -163,6 +164,7 @@ module tbu
     .inval_hold         (inval_hold),
     .inval_requeue      (inval_requeue),
     .inval_record       (inval_record),
+    .inval_target       (inval_target),
     .inval_record_done  (inval_record_done),
     .scrub_start        (scrub_start),
     .bank_scrub_busy    (bank_scrub_busy),
@@ -312,6 +314,7 @@ module tbu
     .inval_hold         (inval_hold),
     .inval_requeue      (inval_requeue),
     .inval_record       (inval_record),
+    .inval_target       (inval_target),
     .inval_record_done  (inval_record_done),
     .idle               (tracker_idle),
     .out_valid          (out_valid),
diff --git a/rtl/tbu_ingress.sv b/rtl/tbu_ingress.sv
index eda35e9..812ec6a 100644
--- a/rtl/tbu_ingress.sv
+++ b/rtl/tbu_ingress.sv
@@ -29,6 +29,7 @@ module tbu_ingress
   output logic                     inval_hold,
   output logic                     inval_requeue,
   output logic                     inval_record,
+  output logic [CTX_W:0]           inval_target,
   input  logic                     inval_record_done,
   output logic                     scrub_start,
   input  logic [BANKS-1:0]         bank_scrub_busy,
@@ -164,6 +165,11 @@ module tbu_ingress
     resolve.success <= port_resolve.success;
   end
 
+  // ---- Invalidate target ---------------------------------------------------
+  // desc_ready stays low from an invalidate until its record has left, so the
+  // port register still holds the packet's all and ctx for the record.
+  assign inval_target = port_body[CTX_W:0];
+
   // ==========================================================================
   // Invalidate sequence
   // ==========================================================================
@@ -296,6 +302,8 @@ module tbu_ingress
   end
 
   // ---- Checks --------------------------------------------------------------
+  a_inval_target_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    inval_record |-> (port_kind == PKT_INVAL) && !port_take);
   a_port_no_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     port_take |-> (!port_valid || port_consumed));
 
diff --git a/rtl/tbu_miss.sv b/rtl/tbu_miss.sv
index 5a48b49..b05ed79 100644
--- a/rtl/tbu_miss.sv
+++ b/rtl/tbu_miss.sv
@@ -373,7 +373,7 @@ module tbu_miss
   assign axi_arlen   = 8'd0;
   assign axi_arsize  = 3'd4;
   assign axi_arburst = 2'd1;
-  assign axi_arcache = 4'd2;
+  assign axi_arcache = 4'b1111;
   assign axi_arprot  = 3'd1;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/tbu_tracker.sv b/rtl/tbu_tracker.sv
index 8f04915..9d19ec1 100644
--- a/rtl/tbu_tracker.sv
+++ b/rtl/tbu_tracker.sv
@@ -47,6 +47,7 @@ module tbu_tracker
   input  logic                               inval_hold,
   input  logic                               inval_requeue,
   input  logic                               inval_record,
+  input  logic [CTX_W:0]                     inval_target,
   output logic                               inval_record_done,
   output logic                               idle,
 
@@ -569,6 +570,7 @@ module tbu_tracker
     .results_addr       (results_addr),
     .results_data       (results_data),
     .inval_record       (inval_record),
+    .inval_target       (inval_target),
     .inval_record_done  (inval_record_done),
     .out_valid          (out_valid),
     .out_ready          (out_ready),
diff --git a/rtl/tbu_tracker_release.sv b/rtl/tbu_tracker_release.sv
index a160ff2..dab9073 100644
--- a/rtl/tbu_tracker_release.sv
+++ b/rtl/tbu_tracker_release.sv
@@ -21,6 +21,7 @@ module tbu_tracker_release
 
   // ---- Invalidate record ------------------------------------------------------
   input  logic                                         inval_record,
+  input  logic [CTX_W:0]                               inval_target,
   output logic                                         inval_record_done,
 
   // ---- Output port ------------------------------------------------------------
@@ -209,6 +210,7 @@ module tbu_tracker_release
       read_lane[k].len      = word.len;
       if (k == 0 && read_record_q) begin
         read_lane[k]        = '0;
+        read_lane[k].pa     = PA_W'(inval_target);
         read_lane[k].status = ST_INVAL;
       end
     end
