--- a/tb/voq_engine_tb.sv
+++ b/tb/voq_engine_tb.sv
@@ -19,7 +19,7 @@
   localparam bit [31:0] REG_PROF_COMMIT = 32'h028;
   localparam bit [31:0] REG_POOL_LIMIT = 32'h100;
   localparam bit [31:0] REG_POOL_LEVEL = 32'h200;
-  localparam bit [31:0] ID_VALUE = 32'h564F_5101;
+  localparam bit [31:0] ID_VALUE = 32'h564F_5102;
   localparam bit [23:0] WM1_RESET = 24'h000800;
   localparam bit [23:0] WM2_RESET = 24'h004000;
   localparam bit [23:0] WM3_RESET = 24'h040000;
@@ -33,6 +33,10 @@
   localparam int        AVERAGE_WRED_MIN = 2;
   localparam int        AVERAGE_FILL = 61;
   localparam int        AVERAGE_BATCHES = 20;
+  localparam int        STALE_WRED_MIN = 4;
+  localparam int        STALE_FILL = 128;
+  localparam int        STALE_ABOVE = 16;
+  localparam int        STALE_MARGIN = 512;
   localparam int        FLOOD_BOUND = 1500;
   localparam int        FLOOD_BACKLOG = 8;
   localparam int        FLOOD_HOLD = 50;
@@ -217,6 +221,8 @@
   int       watch_enqueues[PIPES];
   int       watch_marks[PIPES];
   int       watch_first_mark[PIPES];
+  int       burst_voq[PIPES];
+  bit [31:0] burst_results[PIPES][$];
   int       cut_commit_outcome;
   int       commits_since_reset;
 
@@ -484,6 +490,8 @@
     end
 
     note_virus_enqueue(p, op.accepted, out, data[4]);
+    if (int'(desc.voq) == burst_voq[p])
+      burst_results[p].push_back(data);
     if (int'(desc.voq) == watch_voq[p]) begin
       watch_enqueues[p]++;
       if (out.result.mark) begin
@@ -3550,8 +3558,9 @@
     if (drops_total[2] - drops_before != 2 * PIPES)
       fail($sformatf("bench: %0d of %0d enqueues dropped above 8 MB", drops_total[2] - drops_before, 2 * PIPES));
 
-    // Set the averages from about 6 MB, then enqueue twice at about 4 MB, first with idle
-    // cycles between and then back to back
+    // Set the averages from about 6 MB, then bring the depth to the WRED minimum from just below it
+    // and enqueue again, first with idle cycles between and then back to back. Only the average
+    // before the previous update is above the minimum.
     decisive_before = wred_rule_decisive;
     drops_before = drops_total[2];
     for (int gap = 1; gap >= 0; gap--) begin
@@ -3568,11 +3577,11 @@
       settle(10);
       for (int p = 0; p < PIPES; p++) begin
         stale[p] = model.pipe[p].entry[voq[p]].average;
-        dequeue_down(p, voq[p], 4000000);
+        dequeue_down(p, voq[p], DEEP_WRED_MIN * 65536 - 16383);
       end
       settle(10);
       for (int p = 0; p < PIPES; p++)
-        send_enqueue(p, voq[p], 16383, 28 + p, 0);
+        send_enqueue(p, voq[p], DEEP_WRED_MIN * 65536 - int'(model.pipe[p].entry[voq[p]].depth), 28 + p, 0);
       if (gap != 0) begin
         wait_accepted();
         cycles(6);
@@ -3595,6 +3604,127 @@
     cycles(30);
   endtask
 
+  // Fill one VOQ per pipe until its average is far above the WRED minimum, drain it, and send a
+  // burst of ECN-capable and other packets at slope 255. Below the minimum depth every packet is
+  // admitted without a mark; from there on the stale average marks every ECN-capable packet and
+  // drops the others. With a minimum of 0 that holds from the first packet on.
+  task automatic drained_burst_case(int wred_min, int first);
+    int        voq[PIPES];
+    int        lengths[PIPES][$];
+    bit        capable[PIPES][$];
+    int        below[PIPES];
+    int        marks[PIPES];
+    int        drops[PIPES];
+    int        minimum;
+    int        floor_bytes;
+    int        total;
+    int        depth;
+    int        length;
+    bit        hit;
+    bit [12:0] stale[PIPES];
+    bit [63:0] word;
+    bit [31:0] data;
+    manual_t   m;
+    string     text;
+    minimum = wred_min * 32;
+    floor_bytes = wred_min * 65536;
+    commit_and_wait(24, deep_profile(0, 255, 0, 1023, 0, 0));
+    commit_and_wait(25, deep_profile(0, wred_min, 255, 1023, 9, 1));
+
+    // Fill at weight 0, so the average follows the depth, then drain
+    for (int p = 0; p < PIPES; p++) begin
+      voq[p] = empty_voq_from(p, first + 8 * p);
+      repeat (STALE_FILL)
+        send_enqueue(p, voq[p], 16383, 24, 0);
+    end
+    settle(10);
+    for (int p = 0; p < PIPES; p++)
+      empty_voq(p, voq[p]);
+    settle(10);
+    for (int p = 0; p < PIPES; p++) begin
+      stale[p] = model.pipe[p].entry[voq[p]].average;
+      if (model.pipe[p].entry[voq[p]].depth != 0 || stale[p] < 13'(minimum + STALE_MARGIN))
+        fail($sformatf("bench: pipe %0d VOQ %0d drained to %0d bytes with average %0d, minimum %0d",
+                       p, voq[p], model.pipe[p].entry[voq[p]].depth, stale[p], minimum));
+    end
+
+    // Plan each burst: lengths up to one byte below the minimum depth, a packet of one byte, then
+    // packets above it
+    for (int p = 0; p < PIPES; p++) begin
+      lengths[p].delete();
+      capable[p].delete();
+      total = 0;
+      if (floor_bytes > 0) begin
+        while (total + 16383 < floor_bytes - 1) begin
+          length = 6000 + (lengths[p].size() * 3571 + p * 977) % 10000;
+          lengths[p].push_back(length);
+          total += length;
+        end
+        lengths[p].push_back(floor_bytes - 1 - total);
+        lengths[p].push_back(1);
+      end
+      repeat (STALE_ABOVE)
+        lengths[p].push_back(4000 + (lengths[p].size() * 2897 + p * 613) % 12000);
+      foreach (lengths[p][i])
+        capable[p].push_back(1'((i + p) % 2));
+    end
+
+    // Send each burst back to back
+    m.probe = 0;
+    for (int p = 0; p < PIPES; p++) begin
+      burst_voq[p] = voq[p];
+      burst_results[p].delete();
+      foreach (lengths[p][i]) begin
+        word = make_enqueue(p, voq[p], lengths[p][i], 25);
+        word[29] = capable[p][i];
+        m.word = word;
+        manual_enq[p].push_back(m);
+      end
+    end
+    settle(10);
+
+    // Check each result against the depth that the admitted packets left
+    text = "";
+    for (int p = 0; p < PIPES; p++) begin
+      burst_voq[p] = -1;
+      below[p] = 0;
+      marks[p] = 0;
+      drops[p] = 0;
+      if (burst_results[p].size() != lengths[p].size()) begin
+        fail($sformatf("bench: pipe %0d gave %0d of %0d burst results", p, burst_results[p].size(), lengths[p].size()));
+        continue;
+      end
+      depth = 0;
+      foreach (burst_results[p][i]) begin
+        data = burst_results[p][i];
+        hit = depth >= floor_bytes;
+        if (i == 0 && !data[12])
+          fail($sformatf("case 20: pipe %0d VOQ %0d was not empty before the burst", p, voq[p]));
+        if (!hit && (!data[1] || data[3]))
+          fail($sformatf("case 20: pipe %0d VOQ %0d at depth %0d below the minimum %0d, average %0d: enqueue %0d not admitted unmarked (%s)",
+                         p, voq[p], depth, floor_bytes, stale[p], i, result_text(data)));
+        if (hit && capable[p][i] && (!data[1] || !data[3]))
+          fail($sformatf("case 20: pipe %0d VOQ %0d at depth %0d from the minimum %0d: ECN-capable enqueue %0d not marked (%s)",
+                         p, voq[p], depth, floor_bytes, i, result_text(data)));
+        if (hit && !capable[p][i] && (data[1] || data[11:10] != 2'd2))
+          fail($sformatf("case 20: pipe %0d VOQ %0d at depth %0d from the minimum %0d: enqueue %0d not dropped by WRED (%s)",
+                         p, voq[p], depth, floor_bytes, i, result_text(data)));
+        below[p] += int'(!hit);
+        marks[p] += int'(data[3]);
+        drops[p] += int'(data[11:10] == 2'd2);
+        if (data[1])
+          depth += lengths[p][i];
+      end
+      if (marks[p] == 0 || drops[p] == 0 || (floor_bytes > 0 && below[p] < 2))
+        fail($sformatf("bench: pipe %0d burst left a kind out: %0d below the minimum, %0d marks, %0d drops", p, below[p], marks[p], drops[p]));
+      text = {text, $sformatf("\n    pipe %0d VOQ %0d: average %0d before and %0d after, %0d admitted below the minimum, %0d marked, %0d dropped",
+                              p, voq[p], stale[p], model.pipe[p].entry[voq[p]].average, below[p], marks[p], drops[p])};
+      empty_voq(p, voq[p]);
+    end
+    $display("[%0d] case 20: burst to drained VOQs at a WRED minimum of %0d bytes:%s", cyc, floor_bytes, text);
+    settle(10);
+  endtask
+
   task automatic dequeue_down(int p, int voq, int target);
     longint depth;
     depth = longint'(model.pipe[p].entry[voq].depth);
@@ -3614,6 +3744,8 @@
     empty_pipes_in_turn();
     split_pool_case();
     deep_queue_checks();
+    drained_burst_case(STALE_WRED_MIN, 900);
+    drained_burst_case(0, 940);
     latency_checks();
     packer_checks();
     watermark_checks();
@@ -3883,6 +4015,8 @@
       watch_enqueues[p] = 0;
       watch_marks[p] = 0;
       watch_first_mark[p] = -1;
+      burst_voq[p] = -1;
+      burst_results[p].delete();
       sweep_count[p] = 0;
       stall_left[p] = 0;
       stall_low[p] = 0;
