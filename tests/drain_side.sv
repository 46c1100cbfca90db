//==============================================================================
// drain_side.sv
// Core side of one lane's buffer with its resets
//==============================================================================

// lane_drain of lane 0 with the two core-domain reset synchronizers that
// clear it, as leery_cata joins them. The lane side and the register file
// are outside, so their signals are ports. The instant data is shown only
// with instant_valid, because the delay-line channel takes it only then.

module drain_side (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rst_rx_n,
  input  logic         test_mode,

  input  logic [6:0]   write_gray,
  input  logic         lane_cleared,
  input  logic         marker_req,
  input  logic [5:0]   marker_index,
  input  logic         eb_overflow,
  input  logic [23:0]  ref_time,
  input  logic [63:0]  eb_read_data,
  input  logic         status_clear,

  output logic         eb_read_enable,
  output logic [5:0]   eb_read_address,
  output logic [6:0]   read_gray,
  output logic         core_cleared,
  output logic         marker_ack,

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

  logic         lane_reset_core;
  logic [127:0] instant_data;

  assign instant_taken = instant_valid ? instant_data : '0;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_rst_rx0_core (
    .clk       (core_clk),
    .arst_n    (rst_rx_n),
    .test_mode (test_mode),
    .reset     (lane_reset_core)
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
