--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -242,8 +242,8 @@
   // own data. So every written word leaves with its own marker, whatever the
   // clocks did in between.
   always_ff @(posedge clk) begin
-    if (write_word && first_word)
-      word_marked[write_binary[5:1]] <= capture_marker;
+    if (write_word && first_word && capture_marker)
+      word_marked[write_binary[5:1]] <= 1'b1;
   end
 
   // ---------------------------------------------------------------------------
