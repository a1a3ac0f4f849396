--- a/stream_in.sv
+++ b/stream_in.sv
@@ -513,6 +513,34 @@
     end
 
     // ========================================================================
+    // Discard flag
+    // ========================================================================
+
+    logic discard_leaving;
+    logic discard_start;
+    logic word_one_write;
+    logic discard_flag;
+
+    // The flag is set in the cycle after S_DISCARD is entered from S_PCM or
+    // S_PUSH, which no status write can follow that soon.
+    assign discard_start = discard_leaving & (state == S_DISCARD);
+    assign word_one_write = stat_write & stat_ready & (status_word == 3'd1);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            discard_leaving <= 1'b0;
+            discard_flag <= 1'b0;
+        end else begin
+            discard_leaving <= (state == S_PCM) | (state == S_PUSH);
+            if (discard_start) begin
+                discard_flag <= 1'b1;
+            end else if (word_one_write) begin
+                discard_flag <= 1'b0;
+            end
+        end
+    end
+
+    // ========================================================================
     // Status packet
     // ========================================================================
 
@@ -522,7 +550,7 @@
     always_comb begin
         case (status_word)
             3'd0:    stat_wdata = header;
-            3'd1:    stat_wdata = {result, 7'd0, committed, dropped_count};
+            3'd1:    stat_wdata = {result, 6'd0, discard_flag, committed, dropped_count};
             3'd2:    stat_wdata = {7'd0, budget1, 7'd0, budget0};
             3'd3:    stat_wdata = {16'd0, coded_count};
             3'd4:    stat_wdata = perf_counts[31:0];
