//==============================================================================
// lane_crossing.sv
// One lane's buffer crossing with its resets
//==============================================================================

// Joins the units of lane 0 as leery_cata does. The register file stays
// outside, so its pins are ports, and the instant data is shown only with
// instant_valid, because the delay-line channel takes it only then.

module lane_crossing (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         rst_core_n,
  input  logic         rst_rx_n,
  input  logic         test_mode,

  input  logic [63:0]  lane_data,
  input  logic         lane_valid,
  input  logic         lane_marker,

  input  logic [23:0]  ref_time,
  input  logic         status_clear,
  input  logic [63:0]  eb_read_data,

  output logic         eb_write_enable,
  output logic [5:0]   eb_write_address,
  output logic [63:0]  eb_write_data,
  output logic         eb_read_enable,
  output logic [5:0]   eb_read_address,

  output logic         core_reset,
  output logic         instant_valid,
  output logic [127:0] instant_taken,
  output logic         instant_marked,
  output logic         marker_arrival,
  output logic [23:0]  arrival_time,
  output logic         carrier_flush,
  output logic         buffer_open,
  output logic         eb_overflow_sticky
);

  logic         lane_reset;
  logic         core_reset_lane;
  logic         lane_reset_core;

  logic [6:0]   write_gray;
  logic         lane_cleared;
  logic         marker_req;
  logic [5:0]   marker_index;
  logic         eb_overflow;
  logic [6:0]   read_gray;
  logic         core_cleared;
  logic         marker_ack;

  logic [127:0] instant_data;

  assign instant_taken = instant_valid ? instant_data : '0;

  //============================================================================
  // Resets
  //============================================================================
  reset_sync u_rst_core (
    .clk       (core_clk),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_rst_rx0 (
    .clk       (rx_clk),
    .arst_n    (rst_rx_n),
    .test_mode (test_mode),
    .reset     (lane_reset)
  );

  reset_sync u_rst_core_rx0 (
    .clk       (rx_clk),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_lane)
  );

  reset_sync u_rst_rx0_core (
    .clk       (core_clk),
    .arst_n    (rst_rx_n),
    .test_mode (test_mode),
    .reset     (lane_reset_core)
  );

  //============================================================================
  // Lane and drain
  //============================================================================
  lane_rx u_lane_rx0 (
    .clk              (rx_clk),
    .lane_reset       (lane_reset),
    .core_reset       (core_reset_lane),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .lane_marker      (lane_marker),
    .read_gray        (read_gray),
    .core_cleared     (core_cleared),
    .marker_ack       (marker_ack),
    .eb_write_enable  (eb_write_enable),
    .eb_write_address (eb_write_address),
    .eb_write_data    (eb_write_data),
    .write_gray       (write_gray),
    .lane_cleared     (lane_cleared),
    .marker_req       (marker_req),
    .marker_index     (marker_index),
    .eb_overflow      (eb_overflow)
  );

  lane_drain u_lane_drain0 (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .lane_reset_core    (lane_reset_core),
    .write_gray         (write_gray),
    .lane_cleared       (lane_cleared),
    .marker_req         (marker_req),
    .marker_index       (marker_index),
    .eb_overflow        (eb_overflow),
    .ref_time           (ref_time),
    .eb_read_data       (eb_read_data),
    .status_clear       (status_clear),
    .eb_read_enable     (eb_read_enable),
    .eb_read_address    (eb_read_address),
    .read_gray          (read_gray),
    .core_cleared       (core_cleared),
    .marker_ack         (marker_ack),
    .instant_valid      (instant_valid),
    .instant_data       (instant_data),
    .instant_marked     (instant_marked),
    .marker_arrival     (marker_arrival),
    .arrival_time       (arrival_time),
    .carrier_flush      (carrier_flush),
    .buffer_open        (buffer_open),
    .eb_overflow_sticky (eb_overflow_sticky)
  );

endmodule
