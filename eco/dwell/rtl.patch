diff --git a/rtl/chest.sv b/rtl/chest.sv
index 0a79838..bf09bbf 100644
--- a/rtl/chest.sv
+++ b/rtl/chest.sv
@@ -412,3 +412,4 @@ module chest
     lane_sum <= fit_sum;
-    lane_present <= fit_present;
+    // dwell-marked symbols are not present for the fit
+    lane_present <= fit_present & ~fit_dwell;
     lane_pos <= fit_pos;
diff --git a/rtl/chest_lane.sv b/rtl/chest_lane.sv
index c7dfbec..f55cbc1 100644
--- a/rtl/chest_lane.sv
+++ b/rtl/chest_lane.sv
@@ -196,2 +196,9 @@ module chest_lane
 
+  // dwell marks, held in the descriptor register for the whole intake
+  logic [2:0] dwell;
+  logic       ls_skip;
+
+  assign dwell = dsc_data_q[DSC_DWELL_LSB +: 3];
+  assign ls_skip = (ls_sym == 2'd0) ? dwell[0] : ((ls_sym == 2'd1) ? dwell[1] : dwell[2]);
+
   chest_lane_covariance u_covariance (
@@ -203,2 +210,3 @@ module chest_lane
     .ls_offset    (ls_offset),
+    .ls_skip      (ls_skip),
     .cov_rd       (slv_rd_q),
diff --git a/rtl/chest_lane_covariance.sv b/rtl/chest_lane_covariance.sv
index f04e88b..863c50d 100644
--- a/rtl/chest_lane_covariance.sv
+++ b/rtl/chest_lane_covariance.sv
@@ -14,2 +14,3 @@ module chest_lane_covariance #(
   input  logic [4:0]              ls_offset,
+  input  logic                    ls_skip,
 
@@ -32,2 +33,4 @@ module chest_lane_covariance #(
 
+  // a skipped pilot leaves an empty slot, so the selects and the write
+  // enable that are registered from the valids never pick or write it
   always_ff @(posedge clk) begin
@@ -36,3 +39,3 @@ module chest_lane_covariance #(
     end else begin
-      hist_valid <= ls_valid;
+      hist_valid <= ls_valid && !ls_skip;
     end
