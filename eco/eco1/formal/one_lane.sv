//==============================================================================
// one_lane.sv
// Buffer clear of lane 0 with its resets, release 1.1
//==============================================================================

// Joins the reset synchronizers, lane_rx and lane_drain of lane 0 as the
// patched leery_cata does. The register file is left out, and the proof keeps
// its own record of the words in it. Internal state that the properties read
// is brought out by name.

module one_lane (
  input  logic       gclk,
  input  logic       core_clk,
  input  logic       rx_clk,
  input  logic       rst_core_n,
  input  logic       rst_rx_n,

  input  logic       lane_valid,
  input  logic       lane_marker,
  input  logic       lane_first,

  output logic       eb_write_enable,
  output logic [5:0] eb_write_address,
  output logic       eb_write_first,
  output logic       eb_write_marker,
  output logic       eb_read_enable,
  output logic [5:0] eb_read_address,

  output logic       lane_clear,
  output logic       lane_open,
  output logic       lane_held,
  output logic [6:0] lane_write_binary,
  output logic [6:0] lane_write_gray,
  output logic [6:0] lane_read_gray_sync,
  output logic [6:0] lane_read_gray_stage1,
  output logic [6:0] lane_read_gray_previous,
  output logic       lane_hunting,
  output logic       lane_second_word,
  output logic       lane_dropping,
  output logic       lane_capture_valid,
  output logic       lane_capture_marker,
  output logic       lane_capture_first,
  output logic       lane_capture_data_marker,
  output logic [31:0] lane_word_marked,

  output logic       core_clear,
  output logic       core_open,
  output logic       core_held,
  output logic       core_resets_idle,
  output logic       lane_resets_idle,
  output logic       resets_formed,
  output logic       stretch_formed,
  output logic [6:0] core_read_binary,
  output logic [6:0] core_read_gray,
  output logic       core_can_read,
  output logic       core_read_marked,
  output logic [6:0] core_write_binary,
  output logic [6:0] core_write_gray_sync,
  output logic [6:0] core_write_gray_stage1,
  output logic [6:0] core_write_gray_previous
);

  logic        core_reset;
  logic        core_hold;
  logic        lane_reset;
  logic        lane_hold;
  logic        core_reset_lane;
  logic        core_hold_lane;
  logic        lane_reset_core;
  logic        lane_hold_core;

  logic [63:0] eb_write_data;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray;
  logic        lane_clear_req;
  logic        lane_clear_ack;
  logic        core_clear_req;
  logic        core_clear_ack;
  logic [31:0] word_marked;
  logic        eb_overflow;
  logic        eb_overflow_ack;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  reset_sync #(
    .STRETCH (7)
  ) u_rst_core (
    .clk       (core_clk),
    .arst_n    (rst_core_n),
    .test_mode (1'b0),
    .reset     (core_reset),
    .hold      (core_hold)
  );

  reset_sync u_rst_rx0 (
    .clk       (rx_clk),
    .arst_n    (rst_rx_n),
    .test_mode (1'b0),
    .reset     (lane_reset),
    .hold      (lane_hold)
  );

  reset_sync u_rst_core_rx0 (
    .clk       (rx_clk),
    .arst_n    (rst_core_n),
    .test_mode (1'b0),
    .reset     (core_reset_lane),
    .hold      (core_hold_lane)
  );

  reset_sync #(
    .STRETCH (7)
  ) u_rst_rx0_core (
    .clk       (core_clk),
    .arst_n    (rst_rx_n),
    .test_mode (1'b0),
    .reset     (lane_reset_core),
    .hold      (lane_hold_core)
  );

  // ---------------------------------------------------------------------------
  // Buffer sides
  // ---------------------------------------------------------------------------
  lane_rx u_lane_rx0 (
    .clk              (rx_clk),
    .lane_reset       (lane_reset),
    .core_reset       (core_reset_lane),
    .hold             (lane_hold | core_hold_lane),
    .lane_data        ({62'd0, lane_marker, lane_first}),
    .lane_valid       (lane_valid),
    .lane_marker      (lane_marker),
    .read_gray        (read_gray),
    .core_clear_req   (core_clear_req),
    .core_clear_ack   (core_clear_ack),
    .eb_overflow_ack  (eb_overflow_ack),
    .eb_write_enable  (eb_write_enable),
    .eb_write_address (eb_write_address),
    .eb_write_data    (eb_write_data),
    .write_gray       (write_gray),
    .lane_clear_req   (lane_clear_req),
    .lane_clear_ack   (lane_clear_ack),
    .word_marked      (word_marked),
    .eb_overflow      (eb_overflow)
  );

  lane_drain u_lane_drain0 (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .lane_reset_core    (lane_reset_core),
    .hold               (core_hold | lane_hold_core),
    .write_gray         (write_gray),
    .lane_clear_req     (lane_clear_req),
    .lane_clear_ack     (lane_clear_ack),
    .word_marked        (word_marked),
    .eb_overflow        (eb_overflow),
    .ref_time           (24'd0),
    .eb_read_data       (64'd0),
    .status_clear       (1'b0),
    .eb_read_enable     (eb_read_enable),
    .eb_read_address    (eb_read_address),
    .read_gray          (read_gray),
    .core_clear_req     (core_clear_req),
    .core_clear_ack     (core_clear_ack),
    .eb_overflow_ack    (eb_overflow_ack),
    .instant_valid      (),
    .instant_data       (),
    .instant_marked     (),
    .marker_arrival     (),
    .arrival_time       (),
    .carrier_flush      (),
    .buffer_open        (),
    .eb_overflow_sticky ()
  );

  // ---------------------------------------------------------------------------
  // State read by the properties
  // ---------------------------------------------------------------------------
  assign eb_write_first       = eb_write_data[0];
  assign eb_write_marker      = eb_write_data[1];
  assign lane_clear           = u_lane_rx0.clear;
  assign lane_open            = u_lane_rx0.open;
  assign lane_held            = u_lane_rx0.hold;
  assign lane_write_binary    = u_lane_rx0.write_binary;
  assign lane_write_gray      = write_gray;
  assign lane_read_gray_sync  = u_lane_rx0.read_gray_sync;
  assign lane_read_gray_stage1   = u_lane_rx0.u_sync_read_gray.stage1;
  assign lane_read_gray_previous = u_lane_rx0.u_sync_read_gray.previous;
  assign lane_hunting            = u_lane_rx0.hunting;
  assign lane_second_word        = u_lane_rx0.second_word;
  assign lane_dropping           = u_lane_rx0.dropping;
  assign lane_capture_valid      = u_lane_rx0.capture_valid;
  assign lane_capture_marker     = u_lane_rx0.capture_marker;
  assign lane_capture_first      = u_lane_rx0.capture_data[0];
  assign lane_capture_data_marker = u_lane_rx0.capture_data[1];
  assign lane_word_marked        = word_marked;
  assign core_clear           = u_lane_drain0.clear;
  assign core_open            = u_lane_drain0.open;
  assign core_held            = u_lane_drain0.hold;
  assign resets_formed        = ((u_rst_core.u_stage1.released == u_rst_core.u_stage2.released) && (!u_rst_core.u_stage1.released || (!u_rst_core.stage1_qn && u_rst_core.stage2_qn)) && (u_rst_core.stage1_qn || u_rst_core.stage2_qn))
                                && ((u_rst_rx0.u_stage1.released == u_rst_rx0.u_stage2.released) && (!u_rst_rx0.u_stage1.released || (!u_rst_rx0.stage1_qn && u_rst_rx0.stage2_qn)) && (u_rst_rx0.stage1_qn || u_rst_rx0.stage2_qn))
                                && ((u_rst_core_rx0.u_stage1.released == u_rst_core_rx0.u_stage2.released) && (!u_rst_core_rx0.u_stage1.released || (!u_rst_core_rx0.stage1_qn && u_rst_core_rx0.stage2_qn)) && (u_rst_core_rx0.stage1_qn || u_rst_core_rx0.stage2_qn))
                                && ((u_rst_rx0_core.u_stage1.released == u_rst_rx0_core.u_stage2.released) && (!u_rst_rx0_core.u_stage1.released || (!u_rst_rx0_core.stage1_qn && u_rst_rx0_core.stage2_qn)) && (u_rst_rx0_core.stage1_qn || u_rst_rx0_core.stage2_qn));
  assign stretch_formed       = (u_rst_core.pipe2 || (u_rst_core.g_stretch.stretch == '0)) && (u_rst_rx0_core.pipe2 || (u_rst_rx0_core.g_stretch.stretch == '0));
  assign core_resets_idle     = u_rst_core.stage1_qn && !u_rst_core.stage2_qn && !u_rst_core.pipe1 && !u_rst_core.pipe2
                                && (u_rst_core.g_stretch.stretch == '0) && !u_rst_core.u_stage1.released && !u_rst_core.u_stage2.released
                                && u_rst_rx0_core.stage1_qn && !u_rst_rx0_core.stage2_qn && !u_rst_rx0_core.pipe1 && !u_rst_rx0_core.pipe2
                                && !u_rst_rx0_core.u_stage1.released && !u_rst_rx0_core.u_stage2.released
                                && (u_rst_rx0_core.g_stretch.stretch == '0);
  assign lane_resets_idle     = u_rst_rx0.stage1_qn && !u_rst_rx0.stage2_qn && !u_rst_rx0.pipe1 && !u_rst_rx0.pipe2
                                && !u_rst_rx0.u_stage1.released && !u_rst_rx0.u_stage2.released
                                && u_rst_core_rx0.stage1_qn && !u_rst_core_rx0.stage2_qn && !u_rst_core_rx0.pipe1 && !u_rst_core_rx0.pipe2
                                && !u_rst_core_rx0.u_stage1.released && !u_rst_core_rx0.u_stage2.released;
  assign core_read_binary     = u_lane_drain0.read_binary;
  assign core_read_gray       = read_gray;
  assign core_can_read        = u_lane_drain0.can_read;
  assign core_read_marked     = u_lane_drain0.read_marked;
  assign core_write_binary    = u_lane_drain0.write_binary;
  assign core_write_gray_sync = u_lane_drain0.write_gray_sync;
  assign core_write_gray_stage1   = u_lane_drain0.u_sync_write_gray.stage1;
  assign core_write_gray_previous = u_lane_drain0.u_sync_write_gray.previous;

endmodule
