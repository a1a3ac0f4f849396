--- a/stream_in.sv
+++ b/stream_in.sv
@@ -513,6 +513,28 @@
     end
 
     // ========================================================================
+    // Discard flag
+    // ========================================================================
+
+    logic discard_start;
+    logic word_one_write;
+    logic discard_flag;
+
+    assign discard_start = ((state == S_PCM) & pop & ~head_last & (head_user | (sample == 9'd479)))
+                         | ((state == S_PUSH) & desc_ready & discard_after);
+    assign word_one_write = stat_write & stat_ready & (status_word == 3'd1);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            discard_flag <= 1'b0;
+        end else if (discard_start) begin
+            discard_flag <= 1'b1;
+        end else if (word_one_write) begin
+            discard_flag <= 1'b0;
+        end
+    end
+
+    // ========================================================================
     // Status packet
     // ========================================================================
 
@@ -522,7 +544,7 @@
     always_comb begin
         case (status_word)
             3'd0:    stat_wdata = header;
-            3'd1:    stat_wdata = {result, 7'd0, committed, dropped_count};
+            3'd1:    stat_wdata = {result, 6'd0, discard_flag, committed, dropped_count};
             3'd2:    stat_wdata = {7'd0, budget1, 7'd0, budget0};
             3'd3:    stat_wdata = {16'd0, coded_count};
             3'd4:    stat_wdata = perf_counts[31:0];
