diff -ruN a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -5,6 +5,7 @@
 module axil_regs (
   input  logic             clk,
   input  logic             ctl_reset,
+  input  logic             ctl_hold,
   input  logic             scan_en,
 
   input  logic [11:0]      s_axi_awaddr,
@@ -84,13 +85,19 @@
   logic [9:0]  read_word;
   logic [31:0] read_value;
   logic        unused_address_bits;
+  logic        write_response;
+  logic        read_response;
 
   // A write is performed one cycle after both of its channels are held, and a
   // read one cycle after its address is held. Ready stays low until the
   // response has been taken.
-  assign s_axi_awready = ~ctl_reset & ~aw_full & ~s_axi_bvalid;
-  assign s_axi_wready = ~ctl_reset & ~w_full & ~s_axi_bvalid;
-  assign s_axi_arready = ~ctl_reset & ~ar_full & ~s_axi_rvalid;
+  // The hold comes from the reset port through the asynchronous stage, so
+  // that no transfer is taken or offered while the clock may still be stopped.
+  assign s_axi_awready = ~ctl_hold & ~aw_full & ~write_response;
+  assign s_axi_wready = ~ctl_hold & ~w_full & ~write_response;
+  assign s_axi_arready = ~ctl_hold & ~ar_full & ~read_response;
+  assign s_axi_bvalid = ~ctl_hold & write_response;
+  assign s_axi_rvalid = ~ctl_hold & read_response;
   assign s_axi_bresp = 2'b00;
   assign s_axi_rresp = 2'b00;
 
@@ -123,11 +130,11 @@
 
   always_ff @(posedge clk) begin
     if (ctl_reset)
-      s_axi_bvalid <= 1'b0;
+      write_response <= 1'b0;
     else if (write_now)
-      s_axi_bvalid <= 1'b1;
-    else if (s_axi_bready)
-      s_axi_bvalid <= 1'b0;
+      write_response <= 1'b1;
+    else if (s_axi_bvalid && s_axi_bready)
+      write_response <= 1'b0;
   end
 
   always_ff @(posedge clk) begin
@@ -139,11 +146,11 @@
 
   always_ff @(posedge clk) begin
     if (ctl_reset)
-      s_axi_rvalid <= 1'b0;
+      read_response <= 1'b0;
     else if (read_now)
-      s_axi_rvalid <= 1'b1;
-    else if (s_axi_rready)
-      s_axi_rvalid <= 1'b0;
+      read_response <= 1'b1;
+    else if (s_axi_rvalid && s_axi_rready)
+      read_response <= 1'b0;
   end
 
   // The holding registers load on ready alone, so that the valid inputs reach
diff -ruN a/rtl/lane_drain.sv b/rtl/lane_drain.sv
--- a/rtl/lane_drain.sv
+++ b/rtl/lane_drain.sv
@@ -7,9 +7,11 @@
   input  logic         clk,
   input  logic         core_reset,
   input  logic         lane_reset_core,
+  input  logic         hold,
 
   input  logic [6:0]   write_gray,
-  input  logic         lane_cleared,
+  input  logic         lane_clear_req,
+  input  logic         lane_clear_ack,
   input  logic         marker_req,
   input  logic [5:0]   marker_index,
   input  logic         eb_overflow,
@@ -21,7 +23,8 @@
   output logic         eb_read_enable,
   output logic [5:0]   eb_read_address,
   output logic [6:0]   read_gray,
-  output logic         core_cleared,
+  output logic         core_clear_req,
+  output logic         core_clear_ack,
   output logic         marker_ack,
 
   output logic         instant_valid,
@@ -53,14 +56,19 @@
   logic        clear;
 
   logic [6:0]  write_gray_sync;
-  logic        lane_cleared_sync;
+  logic        lane_clear_req_sync;
+  logic        lane_clear_ack_sync;
   logic        marker_req_sync;
   logic        eb_overflow_sync;
 
   logic [6:0]  write_binary;
   logic [6:0]  read_binary;
 
-  logic        clear_previous;
+  logic        hold_previous;
+  logic        request;
+  logic        answer;
+  logic        answered;
+  logic        asked;
   logic        armed;
   logic        open;
 
@@ -91,10 +99,16 @@
     .q   (write_gray_sync)
   );
 
-  sync_bit u_sync_lane_cleared (
+  sync_bit u_sync_lane_clear_req (
     .clk (clk),
-    .d   (lane_cleared),
-    .q   (lane_cleared_sync)
+    .d   (lane_clear_req),
+    .q   (lane_clear_req_sync)
+  );
+
+  sync_bit u_sync_lane_clear_ack (
+    .clk (clk),
+    .d   (lane_clear_ack),
+    .q   (lane_clear_ack_sync)
   );
 
   sync_bit u_sync_marker_req (
@@ -112,36 +126,45 @@
   // ---------------------------------------------------------------------------
   // Clear handshake
   // ---------------------------------------------------------------------------
+  // The same request and answer as on the lane side.
+  assign answered = request & lane_clear_ack_sync;
+  assign asked    = lane_clear_req_sync & ~answer;
+
   always_ff @(posedge clk) begin
-    clear_previous <= clear;
+    hold_previous <= hold;
   end
 
   always_ff @(posedge clk) begin
-    if (clear && !clear_previous)
-      armed <= 1'b0;
-    else
-      armed <= armed | (lane_cleared_sync && (write_gray_sync == 7'd0));
+    if (hold)
+      request <= 1'b0;
+    else if (!lane_clear_ack_sync)
+      request <= 1'b1;
   end
 
   always_ff @(posedge clk) begin
-    open <= ~clear & armed;
+    if (hold || !lane_clear_req_sync)
+      answer <= 1'b0;
+    else if (!open)
+      answer <= 1'b1;
   end
 
-  // The cleared level is held after opening until the lane is seen to open.
-  // With the core clock stopped during a lane reset, the core clear lasts only
-  // a few core cycles, and a level that short could fall between two lane
-  // clock edges and leave the lane closed.
-  logic cleared_hold;
+  // A side whose clock stops while it is held would keep sending its levels
+  // from before the reset, and the other side could answer a request that
+  // no longer stands. The hold takes both levels to 0 at once.
+  assign core_clear_req = request & ~hold;
+  assign core_clear_ack = answer & ~hold;
 
   always_ff @(posedge clk) begin
-    if (!open)
-      cleared_hold <= 1'b1;
-    else if (!lane_cleared_sync)
-      cleared_hold <= 1'b0;
+    if (hold)
+      armed <= 1'b0;
+    else
+      armed <= armed | (~hold_previous & answered & ~asked);
   end
 
+  // Once open, a side stays open until its next hold, so it never answers
+  // with its pointer away from 0.
   always_ff @(posedge clk) begin
-    core_cleared <= ~open | cleared_hold;
+    open <= ~hold & (open | (armed & ~asked));
   end
 
   // ---------------------------------------------------------------------------
@@ -186,7 +209,7 @@
   // ---------------------------------------------------------------------------
   // Buffer read
   // ---------------------------------------------------------------------------
-  assign can_read   = open & (write_binary != read_binary);
+  assign can_read   = open & ~hold & (write_binary != read_binary);
   assign marker_hit = can_read & index_loaded & (read_binary[5:0] == held_index);
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/lane_rx.sv b/rtl/lane_rx.sv
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -7,13 +7,15 @@
   input  logic        clk,
   input  logic        lane_reset,
   input  logic        core_reset,
+  input  logic        hold,
 
   input  logic [63:0] lane_data,
   input  logic        lane_valid,
   input  logic        lane_marker,
 
   input  logic [6:0]  read_gray,
-  input  logic        core_cleared,
+  input  logic        core_clear_req,
+  input  logic        core_clear_ack,
   input  logic        marker_ack,
 
   output logic        eb_write_enable,
@@ -21,7 +23,8 @@
   output logic [63:0] eb_write_data,
 
   output logic [6:0]  write_gray,
-  output logic        lane_cleared,
+  output logic        lane_clear_req,
+  output logic        lane_clear_ack,
   output logic        marker_req,
   output logic [5:0]  marker_index,
   output logic        eb_overflow
@@ -49,7 +52,8 @@
   logic        capture_marker;
 
   logic [6:0]  read_gray_sync;
-  logic        core_cleared_sync;
+  logic        core_clear_req_sync;
+  logic        core_clear_ack_sync;
   logic        marker_ack_sync;
 
   logic [6:0]  read_binary;
@@ -97,10 +101,16 @@
     .q   (read_gray_sync)
   );
 
-  sync_bit u_sync_core_cleared (
+  sync_bit u_sync_core_clear_req (
     .clk (clk),
-    .d   (core_cleared),
-    .q   (core_cleared_sync)
+    .d   (core_clear_req),
+    .q   (core_clear_req_sync)
+  );
+
+  sync_bit u_sync_core_clear_ack (
+    .clk (clk),
+    .d   (core_clear_ack),
+    .q   (core_clear_ack_sync)
   );
 
   sync_bit u_sync_marker_ack (
@@ -112,29 +122,57 @@
   // ---------------------------------------------------------------------------
   // Clear handshake
   // ---------------------------------------------------------------------------
-  // Arming starts again on every clear and may complete while the clear is
-  // still held, so that a short clear on the other side is not missed.
-  logic clear_previous;
+  // Both levels are 0 while held. After its hold a side raises its request
+  // once the other side's answer is 0, so that an answer left from before
+  // the clear cannot count. A side raises its answer to a request while it
+  // is closed and drops it when the request falls. A side opens once its
+  // own request is answered and no request waits for its answer. Both must
+  // hold at two edges, because an answer and a request sent with it may
+  // pass their synchronizers one edge apart.
+  logic hold_previous;
+  logic request;
+  logic answer;
+  logic answered;
+  logic asked;
+
+  assign answered = request & core_clear_ack_sync;
+  assign asked    = core_clear_req_sync & ~answer;
 
   always_ff @(posedge clk) begin
-    clear_previous <= clear;
+    hold_previous <= hold;
   end
 
   always_ff @(posedge clk) begin
-    if (clear && !clear_previous)
-      armed <= 1'b0;
-    else
-      armed <= armed | (core_cleared_sync && (read_gray_sync == 7'd0));
+    if (hold)
+      request <= 1'b0;
+    else if (!core_clear_ack_sync)
+      request <= 1'b1;
   end
 
   always_ff @(posedge clk) begin
-    open <= ~clear & armed;
+    if (hold || !core_clear_req_sync)
+      answer <= 1'b0;
+    else if (!open)
+      answer <= 1'b1;
+  end
+
+  // A side whose clock stops while it is held would keep sending its levels
+  // from before the reset, and the other side could answer a request that
+  // no longer stands. The hold takes both levels to 0 at once.
+  assign lane_clear_req = request & ~hold;
+  assign lane_clear_ack = answer & ~hold;
+
+  always_ff @(posedge clk) begin
+    if (hold)
+      armed <= 1'b0;
+    else
+      armed <= armed | (~hold_previous & answered & ~asked);
   end
 
-  // The cleared level follows open by one cycle, so it rises one cycle after
-  // the Gray pointer returns to zero and falls before the first write moves it.
+  // Once open, a side stays open until its next hold, so it never answers
+  // with its pointer away from 0.
   always_ff @(posedge clk) begin
-    lane_cleared <= ~open;
+    open <= ~hold & (open | (armed & ~asked));
   end
 
   // ---------------------------------------------------------------------------
@@ -150,7 +188,7 @@
   // After a clear nothing is taken until a marked word, which lands on index 0.
   // The room test is made on the first word for the whole instant, so an
   // instant is either written or dropped as a pair.
-  assign accept         = open & capture_valid & (~hunting | capture_marker);
+  assign accept         = open & ~hold & capture_valid & (~hunting | capture_marker);
   assign first_word     = hunting | ~second_word;
   assign write_word     = accept & (first_word ? room_for_pair : ~dropping);
   assign marker_pending = marker_req ^ marker_ack_sync;
diff -ruN a/rtl/leery_cata.sv b/rtl/leery_cata.sv
--- a/rtl/leery_cata.sv
+++ b/rtl/leery_cata.sv
@@ -76,6 +76,11 @@
   logic [3:0]          lane_reset;
   logic [3:0]          core_reset_lane;
   logic [3:0]          lane_reset_core;
+  logic                core_hold;
+  logic                ctl_hold;
+  logic [3:0]          lane_hold;
+  logic [3:0]          core_hold_lane;
+  logic [3:0]          lane_hold_core;
 
   logic [3:0]          eb_write_enable;
   logic [3:0][5:0]     eb_write_address;
@@ -85,8 +90,10 @@
   logic [3:0][63:0]    eb_read_data;
   logic [3:0][6:0]     write_gray;
   logic [3:0][6:0]     read_gray;
-  logic [3:0]          lane_cleared;
-  logic [3:0]          core_cleared;
+  logic [3:0]          lane_clear_req;
+  logic [3:0]          lane_clear_ack;
+  logic [3:0]          core_clear_req;
+  logic [3:0]          core_clear_ack;
   logic [3:0]          marker_req;
   logic [3:0][5:0]     marker_index;
   logic [3:0]          marker_ack;
@@ -127,6 +134,7 @@
   logic [127:0]        rotated_data;
   logic [1:0]          rotated_carrier;
   logic                rotated_marked;
+  logic                stage_valid;
 
   logic [3:0][27:0]    estimate;
   logic [3:0]          estimate_valid;
@@ -159,18 +167,24 @@
   //============================================================================
   // Core and control resets
   //============================================================================
-  reset_sync u_rst_core (
+  // Every reset into the core is stretched to nine edges, which empty the
+  // core's pipelines however few core edges ran while the port was low.
+  reset_sync #(
+    .STRETCH (7)
+  ) u_rst_core (
     .clk       (core_clk),
     .arst_n    (rst_core_n),
     .test_mode (test_mode),
-    .reset     (core_reset)
+    .reset     (core_reset),
+    .hold      (core_hold)
   );
 
   reset_sync u_rst_ctl (
     .clk       (ctl_clk),
     .arst_n    (rst_ctl_n),
     .test_mode (test_mode),
-    .reset     (ctl_reset)
+    .reset     (ctl_reset),
+    .hold      (ctl_hold)
   );
 
   //============================================================================
@@ -180,38 +194,46 @@
     .clk       (rx_clk0),
     .arst_n    (rst_rx0_n),
     .test_mode (test_mode),
-    .reset     (lane_reset[0])
+    .reset     (lane_reset[0]),
+    .hold      (lane_hold[0])
   );
 
   reset_sync u_rst_core_rx0 (
     .clk       (rx_clk0),
     .arst_n    (rst_core_n),
     .test_mode (test_mode),
-    .reset     (core_reset_lane[0])
+    .reset     (core_reset_lane[0]),
+    .hold      (core_hold_lane[0])
   );
 
-  reset_sync u_rst_rx0_core (
+  reset_sync #(
+    .STRETCH (7)
+  ) u_rst_rx0_core (
     .clk       (core_clk),
     .arst_n    (rst_rx0_n),
     .test_mode (test_mode),
-    .reset     (lane_reset_core[0])
+    .reset     (lane_reset_core[0]),
+    .hold      (lane_hold_core[0])
   );
 
   lane_rx u_lane_rx0 (
     .clk              (rx_clk0),
     .lane_reset       (lane_reset[0]),
     .core_reset       (core_reset_lane[0]),
+    .hold             (lane_hold[0] | core_hold_lane[0]),
     .lane_data        (lane0_data),
     .lane_valid       (lane0_valid),
     .lane_marker      (lane0_marker),
     .read_gray        (read_gray[0]),
-    .core_cleared     (core_cleared[0]),
+    .core_clear_req   (core_clear_req[0]),
+    .core_clear_ack   (core_clear_ack[0]),
     .marker_ack       (marker_ack[0]),
     .eb_write_enable  (eb_write_enable[0]),
     .eb_write_address (eb_write_address[0]),
     .eb_write_data    (eb_write_data[0]),
     .write_gray       (write_gray[0]),
-    .lane_cleared     (lane_cleared[0]),
+    .lane_clear_req   (lane_clear_req[0]),
+    .lane_clear_ack   (lane_clear_ack[0]),
     .marker_req       (marker_req[0]),
     .marker_index     (marker_index[0]),
     .eb_overflow      (eb_overflow[0])
@@ -232,8 +254,10 @@
     .clk                (core_clk),
     .core_reset         (core_reset),
     .lane_reset_core    (lane_reset_core[0]),
+    .hold               (core_hold | lane_hold_core[0]),
     .write_gray         (write_gray[0]),
-    .lane_cleared       (lane_cleared[0]),
+    .lane_clear_req     (lane_clear_req[0]),
+    .lane_clear_ack     (lane_clear_ack[0]),
     .marker_req         (marker_req[0]),
     .marker_index       (marker_index[0]),
     .eb_overflow        (eb_overflow[0]),
@@ -243,7 +267,8 @@
     .eb_read_enable     (eb_read_enable[0]),
     .eb_read_address    (eb_read_address[0]),
     .read_gray          (read_gray[0]),
-    .core_cleared       (core_cleared[0]),
+    .core_clear_req     (core_clear_req[0]),
+    .core_clear_ack     (core_clear_ack[0]),
     .marker_ack         (marker_ack[0]),
     .instant_valid      (instant_valid[0]),
     .instant_data       (instant_data[0]),
@@ -310,38 +335,46 @@
     .clk       (rx_clk1),
     .arst_n    (rst_rx1_n),
     .test_mode (test_mode),
-    .reset     (lane_reset[1])
+    .reset     (lane_reset[1]),
+    .hold      (lane_hold[1])
   );
 
   reset_sync u_rst_core_rx1 (
     .clk       (rx_clk1),
     .arst_n    (rst_core_n),
     .test_mode (test_mode),
-    .reset     (core_reset_lane[1])
+    .reset     (core_reset_lane[1]),
+    .hold      (core_hold_lane[1])
   );
 
-  reset_sync u_rst_rx1_core (
+  reset_sync #(
+    .STRETCH (7)
+  ) u_rst_rx1_core (
     .clk       (core_clk),
     .arst_n    (rst_rx1_n),
     .test_mode (test_mode),
-    .reset     (lane_reset_core[1])
+    .reset     (lane_reset_core[1]),
+    .hold      (lane_hold_core[1])
   );
 
   lane_rx u_lane_rx1 (
     .clk              (rx_clk1),
     .lane_reset       (lane_reset[1]),
     .core_reset       (core_reset_lane[1]),
+    .hold             (lane_hold[1] | core_hold_lane[1]),
     .lane_data        (lane1_data),
     .lane_valid       (lane1_valid),
     .lane_marker      (lane1_marker),
     .read_gray        (read_gray[1]),
-    .core_cleared     (core_cleared[1]),
+    .core_clear_req   (core_clear_req[1]),
+    .core_clear_ack   (core_clear_ack[1]),
     .marker_ack       (marker_ack[1]),
     .eb_write_enable  (eb_write_enable[1]),
     .eb_write_address (eb_write_address[1]),
     .eb_write_data    (eb_write_data[1]),
     .write_gray       (write_gray[1]),
-    .lane_cleared     (lane_cleared[1]),
+    .lane_clear_req   (lane_clear_req[1]),
+    .lane_clear_ack   (lane_clear_ack[1]),
     .marker_req       (marker_req[1]),
     .marker_index     (marker_index[1]),
     .eb_overflow      (eb_overflow[1])
@@ -362,8 +395,10 @@
     .clk                (core_clk),
     .core_reset         (core_reset),
     .lane_reset_core    (lane_reset_core[1]),
+    .hold               (core_hold | lane_hold_core[1]),
     .write_gray         (write_gray[1]),
-    .lane_cleared       (lane_cleared[1]),
+    .lane_clear_req     (lane_clear_req[1]),
+    .lane_clear_ack     (lane_clear_ack[1]),
     .marker_req         (marker_req[1]),
     .marker_index       (marker_index[1]),
     .eb_overflow        (eb_overflow[1]),
@@ -373,7 +408,8 @@
     .eb_read_enable     (eb_read_enable[1]),
     .eb_read_address    (eb_read_address[1]),
     .read_gray          (read_gray[1]),
-    .core_cleared       (core_cleared[1]),
+    .core_clear_req     (core_clear_req[1]),
+    .core_clear_ack     (core_clear_ack[1]),
     .marker_ack         (marker_ack[1]),
     .instant_valid      (instant_valid[1]),
     .instant_data       (instant_data[1]),
@@ -440,38 +476,46 @@
     .clk       (rx_clk2),
     .arst_n    (rst_rx2_n),
     .test_mode (test_mode),
-    .reset     (lane_reset[2])
+    .reset     (lane_reset[2]),
+    .hold      (lane_hold[2])
   );
 
   reset_sync u_rst_core_rx2 (
     .clk       (rx_clk2),
     .arst_n    (rst_core_n),
     .test_mode (test_mode),
-    .reset     (core_reset_lane[2])
+    .reset     (core_reset_lane[2]),
+    .hold      (core_hold_lane[2])
   );
 
-  reset_sync u_rst_rx2_core (
+  reset_sync #(
+    .STRETCH (7)
+  ) u_rst_rx2_core (
     .clk       (core_clk),
     .arst_n    (rst_rx2_n),
     .test_mode (test_mode),
-    .reset     (lane_reset_core[2])
+    .reset     (lane_reset_core[2]),
+    .hold      (lane_hold_core[2])
   );
 
   lane_rx u_lane_rx2 (
     .clk              (rx_clk2),
     .lane_reset       (lane_reset[2]),
     .core_reset       (core_reset_lane[2]),
+    .hold             (lane_hold[2] | core_hold_lane[2]),
     .lane_data        (lane2_data),
     .lane_valid       (lane2_valid),
     .lane_marker      (lane2_marker),
     .read_gray        (read_gray[2]),
-    .core_cleared     (core_cleared[2]),
+    .core_clear_req   (core_clear_req[2]),
+    .core_clear_ack   (core_clear_ack[2]),
     .marker_ack       (marker_ack[2]),
     .eb_write_enable  (eb_write_enable[2]),
     .eb_write_address (eb_write_address[2]),
     .eb_write_data    (eb_write_data[2]),
     .write_gray       (write_gray[2]),
-    .lane_cleared     (lane_cleared[2]),
+    .lane_clear_req   (lane_clear_req[2]),
+    .lane_clear_ack   (lane_clear_ack[2]),
     .marker_req       (marker_req[2]),
     .marker_index     (marker_index[2]),
     .eb_overflow      (eb_overflow[2])
@@ -492,8 +536,10 @@
     .clk                (core_clk),
     .core_reset         (core_reset),
     .lane_reset_core    (lane_reset_core[2]),
+    .hold               (core_hold | lane_hold_core[2]),
     .write_gray         (write_gray[2]),
-    .lane_cleared       (lane_cleared[2]),
+    .lane_clear_req     (lane_clear_req[2]),
+    .lane_clear_ack     (lane_clear_ack[2]),
     .marker_req         (marker_req[2]),
     .marker_index       (marker_index[2]),
     .eb_overflow        (eb_overflow[2]),
@@ -503,7 +549,8 @@
     .eb_read_enable     (eb_read_enable[2]),
     .eb_read_address    (eb_read_address[2]),
     .read_gray          (read_gray[2]),
-    .core_cleared       (core_cleared[2]),
+    .core_clear_req     (core_clear_req[2]),
+    .core_clear_ack     (core_clear_ack[2]),
     .marker_ack         (marker_ack[2]),
     .instant_valid      (instant_valid[2]),
     .instant_data       (instant_data[2]),
@@ -570,38 +617,46 @@
     .clk       (rx_clk3),
     .arst_n    (rst_rx3_n),
     .test_mode (test_mode),
-    .reset     (lane_reset[3])
+    .reset     (lane_reset[3]),
+    .hold      (lane_hold[3])
   );
 
   reset_sync u_rst_core_rx3 (
     .clk       (rx_clk3),
     .arst_n    (rst_core_n),
     .test_mode (test_mode),
-    .reset     (core_reset_lane[3])
+    .reset     (core_reset_lane[3]),
+    .hold      (core_hold_lane[3])
   );
 
-  reset_sync u_rst_rx3_core (
+  reset_sync #(
+    .STRETCH (7)
+  ) u_rst_rx3_core (
     .clk       (core_clk),
     .arst_n    (rst_rx3_n),
     .test_mode (test_mode),
-    .reset     (lane_reset_core[3])
+    .reset     (lane_reset_core[3]),
+    .hold      (lane_hold_core[3])
   );
 
   lane_rx u_lane_rx3 (
     .clk              (rx_clk3),
     .lane_reset       (lane_reset[3]),
     .core_reset       (core_reset_lane[3]),
+    .hold             (lane_hold[3] | core_hold_lane[3]),
     .lane_data        (lane3_data),
     .lane_valid       (lane3_valid),
     .lane_marker      (lane3_marker),
     .read_gray        (read_gray[3]),
-    .core_cleared     (core_cleared[3]),
+    .core_clear_req   (core_clear_req[3]),
+    .core_clear_ack   (core_clear_ack[3]),
     .marker_ack       (marker_ack[3]),
     .eb_write_enable  (eb_write_enable[3]),
     .eb_write_address (eb_write_address[3]),
     .eb_write_data    (eb_write_data[3]),
     .write_gray       (write_gray[3]),
-    .lane_cleared     (lane_cleared[3]),
+    .lane_clear_req   (lane_clear_req[3]),
+    .lane_clear_ack   (lane_clear_ack[3]),
     .marker_req       (marker_req[3]),
     .marker_index     (marker_index[3]),
     .eb_overflow      (eb_overflow[3])
@@ -622,8 +677,10 @@
     .clk                (core_clk),
     .core_reset         (core_reset),
     .lane_reset_core    (lane_reset_core[3]),
+    .hold               (core_hold | lane_hold_core[3]),
     .write_gray         (write_gray[3]),
-    .lane_cleared       (lane_cleared[3]),
+    .lane_clear_req     (lane_clear_req[3]),
+    .lane_clear_ack     (lane_clear_ack[3]),
     .marker_req         (marker_req[3]),
     .marker_index       (marker_index[3]),
     .eb_overflow        (eb_overflow[3]),
@@ -633,7 +690,8 @@
     .eb_read_enable     (eb_read_enable[3]),
     .eb_read_address    (eb_read_address[3]),
     .read_gray          (read_gray[3]),
-    .core_cleared       (core_cleared[3]),
+    .core_clear_req     (core_clear_req[3]),
+    .core_clear_ack     (core_clear_ack[3]),
     .marker_ack         (marker_ack[3]),
     .instant_valid      (instant_valid[3]),
     .instant_data       (instant_data[3]),
@@ -777,12 +835,16 @@
     .tag_valid       (tag_valid),
     .out_ready       (out_ready),
     .out_data        (out_data),
-    .out_valid       (out_valid),
+    .out_valid       (stage_valid),
     .out_carrier     (out_carrier),
     .out_marker      (out_marker),
     .read_credit     (read_credit)
   );
 
+  // No instant is offered from the fall of the core reset until the logic
+  // has been cleared
+  assign out_valid = stage_valid & ~core_hold;
+
   //============================================================================
   // Read delays
   //============================================================================
@@ -805,6 +867,7 @@
   axil_regs u_axil_regs (
     .clk                 (ctl_clk),
     .ctl_reset           (ctl_reset),
+    .ctl_hold            (ctl_hold),
     .scan_en             (scan_en),
     .s_axi_awaddr        (s_axi_awaddr),
     .s_axi_awvalid       (s_axi_awvalid),
diff -ruN a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -3,11 +3,14 @@
 // Reset synchronizer with test mode bypass
 //==============================================================================
 
-module reset_sync (
+module reset_sync #(
+  parameter int STRETCH = 0
+) (
   input  logic clk,
   input  logic arst_n,
   input  logic test_mode,
-  output logic reset
+  output logic reset,
+  output logic hold
 );
 
   logic stage1_qn;
@@ -49,11 +52,39 @@
   // ---------------------------------------------------------------------------
   // Synchronous assert stages
   // ---------------------------------------------------------------------------
+  // A reset held across a clock stop reaches the logic for only two edges
+  // after the clock returns. STRETCH more plain stages keep the second stage
+  // set for that many more edges, so that unreset pipelines empty however
+  // few edges ran in reset. The reset output itself is formed as before.
+  logic stretched;
+
+  if (STRETCH > 0) begin : g_stretch
+    logic [STRETCH-1:0] stretch;
+
+    always_ff @(posedge clk) begin
+      stretch <= (stretch << 1) | STRETCH'(pipe1);
+    end
+
+    assign stretched = pipe1 | (|stretch);
+  end else begin : g_no_stretch
+    assign stretched = pipe1;
+  end
+
   always_ff @(posedge clk) begin
     pipe1 <= bypass_reset;
-    pipe2 <= pipe1;
+    pipe2 <= stretched;
   end
 
   assign reset = test_assert | (~test_mode & pipe2);
 
+  // ---------------------------------------------------------------------------
+  // Port hold
+  // ---------------------------------------------------------------------------
+  // Port handshakes are held idle from the fall of the port, through the
+  // second asynchronous stage, until the logic has been cleared. This is the
+  // one path on which a reset asserts asynchronously into the domain. The
+  // first plain stage is in the OR too, so that the hold has no gap when
+  // that stage takes the fall of the port one edge late.
+  assign hold = bypass_reset | (~test_mode & pipe1) | reset;
+
 endmodule
