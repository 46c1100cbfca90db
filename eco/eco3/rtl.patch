diff -ru a/rtl/lane_drain.sv b/rtl/lane_drain.sv
--- a/rtl/lane_drain.sv
+++ b/rtl/lane_drain.sv
@@ -12,8 +12,7 @@
   input  logic [6:0]   write_gray,
   input  logic         lane_clear_req,
   input  logic         lane_clear_ack,
-  input  logic         marker_req,
-  input  logic [5:0]   marker_index,
+  input  logic [31:0]  word_marked,
   input  logic         eb_overflow,
 
   input  logic [23:0]  ref_time,
@@ -25,7 +24,6 @@
   output logic [6:0]   read_gray,
   output logic         core_clear_req,
   output logic         core_clear_ack,
-  output logic         marker_ack,
   output logic         eb_overflow_ack,
 
   output logic         instant_valid,
@@ -59,7 +57,6 @@
   logic [6:0]  write_gray_sync;
   logic        lane_clear_req_sync;
   logic        lane_clear_ack_sync;
-  logic        marker_req_sync;
   logic        eb_overflow_sync;
 
   logic [6:0]  write_binary;
@@ -73,8 +70,6 @@
   logic        armed;
   logic        open;
 
-  logic        index_loaded;
-  logic [5:0]  held_index;
   logic        can_read;
   logic        marker_hit;
   logic        read_marked;
@@ -111,12 +106,6 @@
     .q   (lane_clear_ack_sync)
   );
 
-  sync_bit u_sync_marker_req (
-    .clk (clk),
-    .d   (marker_req),
-    .q   (marker_req_sync)
-  );
-
   sync_bit u_sync_eb_overflow (
     .clk (clk),
     .d   (eb_overflow),
@@ -175,48 +164,13 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Marker index receiver
-  // ---------------------------------------------------------------------------
-  // The lane loads the index on the edge that toggles its request, so the
-  // index is stable once the synchronized request differs from the
-  // acknowledge. Requests are taken only while open, because a request left
-  // over from before a clear is seen until the lane side clears too. The
-  // acknowledge goes back at the take, so that a marker written soon after
-  // a stop of core_clk finds the lane free to send its request.
-  logic index_take;
-  logic take_hit;
-
-  assign index_take = open & ~hold & ~index_loaded & (marker_req_sync ^ marker_ack);
-
-  always_ff @(posedge clk) begin
-    if (clear || !open)
-      index_loaded <= 1'b0;
-    else if (index_take)
-      index_loaded <= ~marker_hit;
-    else if (marker_hit)
-      index_loaded <= 1'b0;
-  end
-
-  always_ff @(posedge clk) begin
-    if (index_take)
-      held_index <= marker_index;
-  end
-
-  always_ff @(posedge clk) begin
-    if (clear)
-      marker_ack <= 1'b0;
-    else if (index_take)
-      marker_ack <= ~marker_ack;
-  end
-
-  // ---------------------------------------------------------------------------
   // Buffer read
   // ---------------------------------------------------------------------------
-  // Words can wait in the buffer when the side opens, so a request taken in
-  // a cycle that reads its word marks that word at once.
+  // A word is read only once the synchronized write pointer has passed it,
+  // and a first word's marker flag in the lane is read with it, so the flag
+  // is as stable as the word.
   assign can_read   = open & ~hold & (write_binary != read_binary);
-  assign take_hit   = index_take & (read_binary[5:0] == marker_index);
-  assign marker_hit = can_read & ((index_loaded & (read_binary[5:0] == held_index)) | take_hit);
+  assign marker_hit = can_read & ~read_binary[0] & word_marked[read_binary[5:1]];
 
   always_ff @(posedge clk) begin
     if (clear) begin
diff -ru a/rtl/lane_rx.sv b/rtl/lane_rx.sv
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -16,7 +16,6 @@
   input  logic [6:0]  read_gray,
   input  logic        core_clear_req,
   input  logic        core_clear_ack,
-  input  logic        marker_ack,
   input  logic        eb_overflow_ack,
 
   output logic        eb_write_enable,
@@ -26,8 +25,7 @@
   output logic [6:0]  write_gray,
   output logic        lane_clear_req,
   output logic        lane_clear_ack,
-  output logic        marker_req,
-  output logic [5:0]  marker_index,
+  output logic [31:0] word_marked,
   output logic        eb_overflow
 );
 
@@ -55,7 +53,6 @@
   logic [6:0]  read_gray_sync;
   logic        core_clear_req_sync;
   logic        core_clear_ack_sync;
-  logic        marker_ack_sync;
   logic        eb_overflow_ack_sync;
 
   logic [6:0]  read_binary;
@@ -72,10 +69,6 @@
   logic        accept;
   logic        first_word;
   logic        write_word;
-  logic        marker_pending;
-  logic        marker_blocked;
-  logic        instant_room;
-  logic        marker_send;
 
   assign clear = lane_reset | core_reset;
 
@@ -117,12 +110,6 @@
     .q   (core_clear_ack_sync)
   );
 
-  sync_bit u_sync_marker_ack (
-    .clk (clk),
-    .d   (marker_ack),
-    .q   (marker_ack_sync)
-  );
-
   sync_bit u_sync_eb_overflow_ack (
     .clk (clk),
     .d   (eb_overflow_ack),
@@ -197,16 +184,10 @@
   // ---------------------------------------------------------------------------
   // After a clear nothing is taken until a marked word, which lands on index 0.
   // The room test is made on the first word for the whole instant, so an
-  // instant is either written or dropped as a pair. A marked instant that
-  // meets an unacknowledged request is dropped as at a full buffer, so that
-  // no marked word is ever written without its request.
-  assign accept         = open & ~hold & capture_valid & (~hunting | capture_marker);
-  assign first_word     = hunting | ~second_word;
-  assign marker_pending = marker_req ^ marker_ack_sync;
-  assign marker_blocked = capture_marker & marker_pending & ~hunting;
-  assign instant_room   = room_for_pair & ~marker_blocked;
-  assign write_word     = accept & (first_word ? instant_room : ~dropping);
-  assign marker_send    = write_word & first_word & capture_marker;
+  // instant is either written or dropped as a pair.
+  assign accept     = open & ~hold & capture_valid & (~hunting | capture_marker);
+  assign first_word = hunting | ~second_word;
+  assign write_word = accept & (first_word ? room_for_pair : ~dropping);
 
   always_ff @(posedge clk) begin
     if (clear) begin
@@ -216,7 +197,7 @@
     end else if (accept) begin
       hunting     <= 1'b0;
       second_word <= first_word;
-      dropping    <= first_word ? ~instant_room : dropping;
+      dropping    <= first_word ? ~room_for_pair : dropping;
     end
   end
 
@@ -239,8 +220,8 @@
   // Write pointer
   // ---------------------------------------------------------------------------
   // The Gray copy lags the binary pointer by one cycle. The word reaches the
-  // register file on the edge that updates the Gray copy, and the marker
-  // request leaves one cycle ahead of it.
+  // register file on the edge that updates the Gray copy, and its marker
+  // flag is written one cycle ahead of it.
   always_ff @(posedge clk) begin
     if (clear) begin
       write_binary <= 7'd0;
@@ -252,16 +233,17 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Marker request
+  // Marker flags
   // ---------------------------------------------------------------------------
+  // Each even buffer index has a flag, written with the index's first word to
+  // that word's marker. The core reads a flag as it reads the word, only once
+  // the pointer sent to it has passed the word, and the flag is written again
+  // only after the core's read pointer has passed the instant, as the word's
+  // own data. So every written word leaves with its own marker, whatever the
+  // clocks did in between.
   always_ff @(posedge clk) begin
-    if (clear) begin
-      marker_req   <= 1'b0;
-      marker_index <= 6'd0;
-    end else if (marker_send) begin
-      marker_req   <= ~marker_req;
-      marker_index <= write_binary[5:0];
-    end
+    if (write_word && first_word)
+      word_marked[write_binary[5:1]] <= capture_marker;
   end
 
   // ---------------------------------------------------------------------------
@@ -276,7 +258,7 @@
   logic overflow_send;
   logic overflow_missed;
 
-  assign overflow_drop    = accept & first_word & ~instant_room;
+  assign overflow_drop    = accept & first_word & ~room_for_pair;
   assign overflow_pending = eb_overflow ^ eb_overflow_ack_sync;
   assign overflow_send    = (overflow_drop | overflow_missed) & ~overflow_pending;
 
@@ -293,22 +275,17 @@
   // ---------------------------------------------------------------------------
   // Assertions
   // ---------------------------------------------------------------------------
-  // When the request toggles, the pointer sent to the core still stops at the
-  // marked word, and it moves by at most one word per cycle. The sampled clear
-  // is tested too, because the disable condition uses its current value.
-  logic [6:0] sent_binary;
-
-  assign sent_binary = gray_to_binary(write_gray);
-
-  marker_before_pointer : assert property (
+  // The pointer sent to the core moves by at most one word per cycle, and a
+  // flag is written only at an even index. The sampled clear is tested too,
+  // because the disable condition uses its current value.
+  pointer_single_step : assert property (
     @(posedge clk) disable iff (clear !== 1'b0)
-    (!clear && !$past(clear) && (marker_req != $past(marker_req))) |->
-      ((sent_binary[5:0] == marker_index) && (sent_binary + 7'd1 == write_binary))
+    (!clear && !$past(clear)) |-> ($countones(write_gray ^ $past(write_gray)) <= 1)
   );
 
-  pointer_single_step : assert property (
+  flag_at_first_word : assert property (
     @(posedge clk) disable iff (clear !== 1'b0)
-    (!clear && !$past(clear)) |-> ($countones(write_gray ^ $past(write_gray)) <= 1)
+    (write_word && first_word) |-> !write_binary[0]
   );
 
   first_write_at_zero : assert property (
diff -ru a/rtl/leery_cata.sv b/rtl/leery_cata.sv
--- a/rtl/leery_cata.sv
+++ b/rtl/leery_cata.sv
@@ -94,9 +94,7 @@
   logic [3:0]          lane_clear_ack;
   logic [3:0]          core_clear_req;
   logic [3:0]          core_clear_ack;
-  logic [3:0]          marker_req;
-  logic [3:0][5:0]     marker_index;
-  logic [3:0]          marker_ack;
+  logic [3:0][31:0]    word_marked;
   logic [3:0]          eb_overflow;
   logic [3:0]          eb_overflow_ack;
   logic [3:0]          eb_overflow_sticky;
@@ -228,7 +226,6 @@
     .read_gray        (read_gray[0]),
     .core_clear_req   (core_clear_req[0]),
     .core_clear_ack   (core_clear_ack[0]),
-    .marker_ack       (marker_ack[0]),
     .eb_overflow_ack  (eb_overflow_ack[0]),
     .eb_write_enable  (eb_write_enable[0]),
     .eb_write_address (eb_write_address[0]),
@@ -236,8 +233,7 @@
     .write_gray       (write_gray[0]),
     .lane_clear_req   (lane_clear_req[0]),
     .lane_clear_ack   (lane_clear_ack[0]),
-    .marker_req       (marker_req[0]),
-    .marker_index     (marker_index[0]),
+    .word_marked      (word_marked[0]),
     .eb_overflow      (eb_overflow[0])
   );
 
@@ -260,8 +256,7 @@
     .write_gray         (write_gray[0]),
     .lane_clear_req     (lane_clear_req[0]),
     .lane_clear_ack     (lane_clear_ack[0]),
-    .marker_req         (marker_req[0]),
-    .marker_index       (marker_index[0]),
+    .word_marked        (word_marked[0]),
     .eb_overflow        (eb_overflow[0]),
     .ref_time           (ref_time),
     .eb_read_data       (eb_read_data[0]),
@@ -271,7 +266,6 @@
     .read_gray          (read_gray[0]),
     .core_clear_req     (core_clear_req[0]),
     .core_clear_ack     (core_clear_ack[0]),
-    .marker_ack         (marker_ack[0]),
     .eb_overflow_ack    (eb_overflow_ack[0]),
     .instant_valid      (instant_valid[0]),
     .instant_data       (instant_data[0]),
@@ -371,7 +365,6 @@
     .read_gray        (read_gray[1]),
     .core_clear_req   (core_clear_req[1]),
     .core_clear_ack   (core_clear_ack[1]),
-    .marker_ack       (marker_ack[1]),
     .eb_overflow_ack  (eb_overflow_ack[1]),
     .eb_write_enable  (eb_write_enable[1]),
     .eb_write_address (eb_write_address[1]),
@@ -379,8 +372,7 @@
     .write_gray       (write_gray[1]),
     .lane_clear_req   (lane_clear_req[1]),
     .lane_clear_ack   (lane_clear_ack[1]),
-    .marker_req       (marker_req[1]),
-    .marker_index     (marker_index[1]),
+    .word_marked      (word_marked[1]),
     .eb_overflow      (eb_overflow[1])
   );
 
@@ -403,8 +395,7 @@
     .write_gray         (write_gray[1]),
     .lane_clear_req     (lane_clear_req[1]),
     .lane_clear_ack     (lane_clear_ack[1]),
-    .marker_req         (marker_req[1]),
-    .marker_index       (marker_index[1]),
+    .word_marked        (word_marked[1]),
     .eb_overflow        (eb_overflow[1]),
     .ref_time           (ref_time),
     .eb_read_data       (eb_read_data[1]),
@@ -414,7 +405,6 @@
     .read_gray          (read_gray[1]),
     .core_clear_req     (core_clear_req[1]),
     .core_clear_ack     (core_clear_ack[1]),
-    .marker_ack         (marker_ack[1]),
     .eb_overflow_ack    (eb_overflow_ack[1]),
     .instant_valid      (instant_valid[1]),
     .instant_data       (instant_data[1]),
@@ -514,7 +504,6 @@
     .read_gray        (read_gray[2]),
     .core_clear_req   (core_clear_req[2]),
     .core_clear_ack   (core_clear_ack[2]),
-    .marker_ack       (marker_ack[2]),
     .eb_overflow_ack  (eb_overflow_ack[2]),
     .eb_write_enable  (eb_write_enable[2]),
     .eb_write_address (eb_write_address[2]),
@@ -522,8 +511,7 @@
     .write_gray       (write_gray[2]),
     .lane_clear_req   (lane_clear_req[2]),
     .lane_clear_ack   (lane_clear_ack[2]),
-    .marker_req       (marker_req[2]),
-    .marker_index     (marker_index[2]),
+    .word_marked      (word_marked[2]),
     .eb_overflow      (eb_overflow[2])
   );
 
@@ -546,8 +534,7 @@
     .write_gray         (write_gray[2]),
     .lane_clear_req     (lane_clear_req[2]),
     .lane_clear_ack     (lane_clear_ack[2]),
-    .marker_req         (marker_req[2]),
-    .marker_index       (marker_index[2]),
+    .word_marked        (word_marked[2]),
     .eb_overflow        (eb_overflow[2]),
     .ref_time           (ref_time),
     .eb_read_data       (eb_read_data[2]),
@@ -557,7 +544,6 @@
     .read_gray          (read_gray[2]),
     .core_clear_req     (core_clear_req[2]),
     .core_clear_ack     (core_clear_ack[2]),
-    .marker_ack         (marker_ack[2]),
     .eb_overflow_ack    (eb_overflow_ack[2]),
     .instant_valid      (instant_valid[2]),
     .instant_data       (instant_data[2]),
@@ -657,7 +643,6 @@
     .read_gray        (read_gray[3]),
     .core_clear_req   (core_clear_req[3]),
     .core_clear_ack   (core_clear_ack[3]),
-    .marker_ack       (marker_ack[3]),
     .eb_overflow_ack  (eb_overflow_ack[3]),
     .eb_write_enable  (eb_write_enable[3]),
     .eb_write_address (eb_write_address[3]),
@@ -665,8 +650,7 @@
     .write_gray       (write_gray[3]),
     .lane_clear_req   (lane_clear_req[3]),
     .lane_clear_ack   (lane_clear_ack[3]),
-    .marker_req       (marker_req[3]),
-    .marker_index     (marker_index[3]),
+    .word_marked      (word_marked[3]),
     .eb_overflow      (eb_overflow[3])
   );
 
@@ -689,8 +673,7 @@
     .write_gray         (write_gray[3]),
     .lane_clear_req     (lane_clear_req[3]),
     .lane_clear_ack     (lane_clear_ack[3]),
-    .marker_req         (marker_req[3]),
-    .marker_index       (marker_index[3]),
+    .word_marked        (word_marked[3]),
     .eb_overflow        (eb_overflow[3]),
     .ref_time           (ref_time),
     .eb_read_data       (eb_read_data[3]),
@@ -700,7 +683,6 @@
     .read_gray          (read_gray[3]),
     .core_clear_req     (core_clear_req[3]),
     .core_clear_ack     (core_clear_ack[3]),
-    .marker_ack         (marker_ack[3]),
     .eb_overflow_ack    (eb_overflow_ack[3]),
     .instant_valid      (instant_valid[3]),
     .instant_data       (instant_data[3]),
