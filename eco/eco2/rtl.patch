diff -ru a/rtl/lane_drain.sv b/rtl/lane_drain.sv
--- a/rtl/lane_drain.sv
+++ b/rtl/lane_drain.sv
@@ -26,6 +26,7 @@
   output logic         core_clear_req,
   output logic         core_clear_ack,
   output logic         marker_ack,
+  output logic         eb_overflow_ack,
 
   output logic         instant_valid,
   output logic [127:0] instant_data,
@@ -83,7 +84,6 @@
   logic        fetch_marked;
   logic        first_marked;
 
-  logic        overflow_seen;
   logic        status_clear_seen;
 
   assign clear         = core_reset | lane_reset_core;
@@ -180,16 +180,19 @@
   // The lane loads the index on the edge that toggles its request, so the
   // index is stable once the synchronized request differs from the
   // acknowledge. Requests are taken only while open, because a request left
-  // over from before a clear is seen until the lane side clears too.
+  // over from before a clear is seen until the lane side clears too. The
+  // acknowledge goes back at the take, so that a marker written soon after
+  // a stop of core_clk finds the lane free to send its request.
   logic index_take;
+  logic take_hit;
 
-  assign index_take = ~index_loaded & (marker_req_sync ^ marker_ack);
+  assign index_take = open & ~hold & ~index_loaded & (marker_req_sync ^ marker_ack);
 
   always_ff @(posedge clk) begin
     if (clear || !open)
       index_loaded <= 1'b0;
     else if (index_take)
-      index_loaded <= 1'b1;
+      index_loaded <= ~marker_hit;
     else if (marker_hit)
       index_loaded <= 1'b0;
   end
@@ -202,15 +205,18 @@
   always_ff @(posedge clk) begin
     if (clear)
       marker_ack <= 1'b0;
-    else if (marker_hit)
+    else if (index_take)
       marker_ack <= ~marker_ack;
   end
 
   // ---------------------------------------------------------------------------
   // Buffer read
   // ---------------------------------------------------------------------------
+  // Words can wait in the buffer when the side opens, so a request taken in
+  // a cycle that reads its word marks that word at once.
   assign can_read   = open & ~hold & (write_binary != read_binary);
-  assign marker_hit = can_read & index_loaded & (read_binary[5:0] == held_index);
+  assign take_hit   = index_take & (read_binary[5:0] == marker_index);
+  assign marker_hit = can_read & ((index_loaded & (read_binary[5:0] == held_index)) | take_hit);
 
   always_ff @(posedge clk) begin
     if (clear) begin
@@ -294,11 +300,12 @@
   // ---------------------------------------------------------------------------
   // Buffer overflow status
   // ---------------------------------------------------------------------------
-  // Each change of the lane's overflow line is one dropped instant. Changes
-  // are taken only while open, because a clear of the lane also returns the
-  // line to zero. A set in the cycle of a clear request wins.
+  // Each change of the lane's overflow line reports dropped instants, and
+  // the register that follows it is the acknowledge. Changes are taken only
+  // while open, because a clear of the lane also returns the line to zero.
+  // A set in the cycle of a clear request wins.
   always_ff @(posedge clk) begin
-    overflow_seen <= eb_overflow_sync;
+    eb_overflow_ack <= eb_overflow_sync;
   end
 
   // A W1C pulse spans two core cycles: clear on its first edge only.
@@ -310,7 +317,7 @@
     if (clear)
       eb_overflow_sticky <= 1'b0;
     else
-      eb_overflow_sticky <= (open & (eb_overflow_sync ^ overflow_seen)) | (eb_overflow_sticky & ~(status_clear & ~status_clear_seen));
+      eb_overflow_sticky <= (open & (eb_overflow_sync ^ eb_overflow_ack)) | (eb_overflow_sticky & ~(status_clear & ~status_clear_seen));
   end
 
   // ---------------------------------------------------------------------------
diff -ru a/rtl/lane_rx.sv b/rtl/lane_rx.sv
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -17,6 +17,7 @@
   input  logic        core_clear_req,
   input  logic        core_clear_ack,
   input  logic        marker_ack,
+  input  logic        eb_overflow_ack,
 
   output logic        eb_write_enable,
   output logic [5:0]  eb_write_address,
@@ -55,6 +56,7 @@
   logic        core_clear_req_sync;
   logic        core_clear_ack_sync;
   logic        marker_ack_sync;
+  logic        eb_overflow_ack_sync;
 
   logic [6:0]  read_binary;
   logic [6:0]  write_binary;
@@ -71,6 +73,8 @@
   logic        first_word;
   logic        write_word;
   logic        marker_pending;
+  logic        marker_blocked;
+  logic        instant_room;
   logic        marker_send;
 
   assign clear = lane_reset | core_reset;
@@ -119,6 +123,12 @@
     .q   (marker_ack_sync)
   );
 
+  sync_bit u_sync_eb_overflow_ack (
+    .clk (clk),
+    .d   (eb_overflow_ack),
+    .q   (eb_overflow_ack_sync)
+  );
+
   // ---------------------------------------------------------------------------
   // Clear handshake
   // ---------------------------------------------------------------------------
@@ -187,12 +197,16 @@
   // ---------------------------------------------------------------------------
   // After a clear nothing is taken until a marked word, which lands on index 0.
   // The room test is made on the first word for the whole instant, so an
-  // instant is either written or dropped as a pair.
+  // instant is either written or dropped as a pair. A marked instant that
+  // meets an unacknowledged request is dropped as at a full buffer, so that
+  // no marked word is ever written without its request.
   assign accept         = open & ~hold & capture_valid & (~hunting | capture_marker);
   assign first_word     = hunting | ~second_word;
-  assign write_word     = accept & (first_word ? room_for_pair : ~dropping);
   assign marker_pending = marker_req ^ marker_ack_sync;
-  assign marker_send    = write_word & first_word & capture_marker & ~marker_pending;
+  assign marker_blocked = capture_marker & marker_pending & ~hunting;
+  assign instant_room   = room_for_pair & ~marker_blocked;
+  assign write_word     = accept & (first_word ? instant_room : ~dropping);
+  assign marker_send    = write_word & first_word & capture_marker;
 
   always_ff @(posedge clk) begin
     if (clear) begin
@@ -202,7 +216,7 @@
     end else if (accept) begin
       hunting     <= 1'b0;
       second_word <= first_word;
-      dropping    <= first_word ? ~room_for_pair : dropping;
+      dropping    <= first_word ? ~instant_room : dropping;
     end
   end
 
@@ -253,13 +267,27 @@
   // ---------------------------------------------------------------------------
   // Overflow event
   // ---------------------------------------------------------------------------
-  // Toggles once for every dropped instant. The core turns each change into
-  // its own sticky bit, which can then be cleared and set again.
+  // The line toggles to report dropped instants, and the core returns each
+  // change on its acknowledge. A drop while a change is unacknowledged is
+  // kept and reported after the acknowledge, because two changes that pass
+  // while core_clk is stopped would cancel.
+  logic overflow_drop;
+  logic overflow_pending;
+  logic overflow_send;
+  logic overflow_missed;
+
+  assign overflow_drop    = accept & first_word & ~instant_room;
+  assign overflow_pending = eb_overflow ^ eb_overflow_ack_sync;
+  assign overflow_send    = (overflow_drop | overflow_missed) & ~overflow_pending;
+
   always_ff @(posedge clk) begin
-    if (clear)
-      eb_overflow <= 1'b0;
-    else if (accept && first_word && !room_for_pair)
-      eb_overflow <= ~eb_overflow;
+    if (clear) begin
+      eb_overflow     <= 1'b0;
+      overflow_missed <= 1'b0;
+    end else begin
+      eb_overflow     <= eb_overflow ^ overflow_send;
+      overflow_missed <= (overflow_missed | overflow_drop) & ~overflow_send;
+    end
   end
 
   // ---------------------------------------------------------------------------
diff -ru a/rtl/leery_cata.sv b/rtl/leery_cata.sv
--- a/rtl/leery_cata.sv
+++ b/rtl/leery_cata.sv
@@ -98,6 +98,7 @@
   logic [3:0][5:0]     marker_index;
   logic [3:0]          marker_ack;
   logic [3:0]          eb_overflow;
+  logic [3:0]          eb_overflow_ack;
   logic [3:0]          eb_overflow_sticky;
 
   logic [3:0]          instant_valid;
@@ -228,6 +229,7 @@
     .core_clear_req   (core_clear_req[0]),
     .core_clear_ack   (core_clear_ack[0]),
     .marker_ack       (marker_ack[0]),
+    .eb_overflow_ack  (eb_overflow_ack[0]),
     .eb_write_enable  (eb_write_enable[0]),
     .eb_write_address (eb_write_address[0]),
     .eb_write_data    (eb_write_data[0]),
@@ -270,6 +272,7 @@
     .core_clear_req     (core_clear_req[0]),
     .core_clear_ack     (core_clear_ack[0]),
     .marker_ack         (marker_ack[0]),
+    .eb_overflow_ack    (eb_overflow_ack[0]),
     .instant_valid      (instant_valid[0]),
     .instant_data       (instant_data[0]),
     .instant_marked     (instant_marked[0]),
@@ -369,6 +372,7 @@
     .core_clear_req   (core_clear_req[1]),
     .core_clear_ack   (core_clear_ack[1]),
     .marker_ack       (marker_ack[1]),
+    .eb_overflow_ack  (eb_overflow_ack[1]),
     .eb_write_enable  (eb_write_enable[1]),
     .eb_write_address (eb_write_address[1]),
     .eb_write_data    (eb_write_data[1]),
@@ -411,6 +415,7 @@
     .core_clear_req     (core_clear_req[1]),
     .core_clear_ack     (core_clear_ack[1]),
     .marker_ack         (marker_ack[1]),
+    .eb_overflow_ack    (eb_overflow_ack[1]),
     .instant_valid      (instant_valid[1]),
     .instant_data       (instant_data[1]),
     .instant_marked     (instant_marked[1]),
@@ -510,6 +515,7 @@
     .core_clear_req   (core_clear_req[2]),
     .core_clear_ack   (core_clear_ack[2]),
     .marker_ack       (marker_ack[2]),
+    .eb_overflow_ack  (eb_overflow_ack[2]),
     .eb_write_enable  (eb_write_enable[2]),
     .eb_write_address (eb_write_address[2]),
     .eb_write_data    (eb_write_data[2]),
@@ -552,6 +558,7 @@
     .core_clear_req     (core_clear_req[2]),
     .core_clear_ack     (core_clear_ack[2]),
     .marker_ack         (marker_ack[2]),
+    .eb_overflow_ack    (eb_overflow_ack[2]),
     .instant_valid      (instant_valid[2]),
     .instant_data       (instant_data[2]),
     .instant_marked     (instant_marked[2]),
@@ -651,6 +658,7 @@
     .core_clear_req   (core_clear_req[3]),
     .core_clear_ack   (core_clear_ack[3]),
     .marker_ack       (marker_ack[3]),
+    .eb_overflow_ack  (eb_overflow_ack[3]),
     .eb_write_enable  (eb_write_enable[3]),
     .eb_write_address (eb_write_address[3]),
     .eb_write_data    (eb_write_data[3]),
@@ -693,6 +701,7 @@
     .core_clear_req     (core_clear_req[3]),
     .core_clear_ack     (core_clear_ack[3]),
     .marker_ack         (marker_ack[3]),
+    .eb_overflow_ack    (eb_overflow_ack[3]),
     .instant_valid      (instant_valid[3]),
     .instant_data       (instant_data[3]),
     .instant_marked     (instant_marked[3]),
