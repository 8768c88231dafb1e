--- a/model/voq_model_pkg.sv
+++ b/model/voq_model_pkg.sv
@@ -136,6 +136,7 @@
       bit [24:0] new_depth;
       bit [12:0] wred_average;
       bit [12:0] wred_floor;
+      bit [12:0] wred_sample;
       bit [20:0] product;
       bit        drop_tail;
       bit        drop_wred;
@@ -155,15 +156,16 @@
       if (forced_average >= 0)
         wred_average = 13'(forced_average);
       wred_floor = 13'(prof.wred_min) << 5;
+      wred_sample = 13'(old_entry.depth >> 11);
       product = '0;
 
       // Drop at the tail limit
       drop_tail = new_depth > 25'(prof.tail_limit) * 25'd16384;
 
-      // Apply WRED and ECN
+      // Apply WRED and ECN from the minimum depth on
       drop_wred = 0;
       marked = 0;
-      if (!drop_tail && wred_average >= wred_floor) begin
+      if (!drop_tail && wred_sample >= wred_floor && wred_average >= wred_floor) begin
         product = 21'(prof.slope) * 21'(wred_average - wred_floor);
         if (product > 21'(lfsr[15:0])) begin
           if (prof.ecn && desc.ect)
