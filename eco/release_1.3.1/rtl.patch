--- a/rtl/voq_wred.sv
+++ b/rtl/voq_wred.sv
@@ -161,7 +161,7 @@
 
   always_ff @(posedge clk) begin
     profile_e5 <= profile_e4;
-    wred_hit_e5 <= operation_e4.enqueue & wred_test(wred_average_e4, profile_e4.slope, profile_e4.wred_min, slope_floor_e4, random_e4);
+    wred_hit_e5 <= operation_e4.enqueue & wred_test(wred_average_e4, profile_e4.slope, profile_e4.wred_min, slope_floor_e4, random_e4) & (sample_e4[12:5] >= profile_e4.wred_min);
     forward1_e5 <= operation_valid(operation_e5) & (operation_e5.voq == operation_e4.voq);
     average_held_e5 <= average_held_e4;
     held_base_e5 <= average_held_e4 - (average_held_e4 >> profile_e4.weight);
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -50,7 +50,7 @@
   localparam logic [5:0] INDEX_ID = 6'd38;
   localparam logic [5:0] INDEX_STATUS = 6'd39;
   localparam logic [5:0] INDEX_PROF_COMMIT = 6'd40;
-  localparam logic [31:0] BLOCK_ID = 32'h564F_5101;
+  localparam logic [31:0] BLOCK_ID = 32'h564F_5102;
 
   // Wait cycles after a commit before the pipes' busy flags are trusted
   localparam logic [1:0] COMMIT_SETTLE = 2'd3;
