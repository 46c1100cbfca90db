//==============================================================================
// drain_side_miter.sv
// Design against mutant at the core side of a buffer
//==============================================================================

// drain_side of the design (golden) and of a mutant (changed) take the same
// inputs, and every port that the lane, the register file and the rest of
// the core read must agree in every step, from a start of zeros. The lane
// signals are free, which covers every lane side: the lane reads only
// read_gray, core_cleared and marker_ack, which must agree, so a real lane
// would act the same against both copies. test_mode is held at 0.
//
// Both copies read the same register file. Each keeps its own read data
// register, loaded from one free word whenever it reads, and two reads in
// one step must use the same address.
//
// Buffer words and ref_time carry one free bit, the others are 0. lane_drain
// reads no data bit in its control, so one bit stands for all of them.

module drain_side_miter (
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        rst_rx_n,
  input  logic [6:0]  write_gray,
  input  logic        lane_cleared,
  input  logic        marker_req,
  input  logic [5:0]  marker_index,
  input  logic        eb_overflow,
  input  logic        ref_bit,
  input  logic        status_clear,
  input  logic        file_bit
);

  logic [23:0] ref_time;
  logic [63:0] file_word;

  assign ref_time  = {23'd0, ref_bit};
  assign file_word = {63'd0, file_bit};

  //============================================================================
  // Two copies
  //============================================================================
  logic         golden_read_enable,    changed_read_enable;
  logic [5:0]   golden_read_address,   changed_read_address;
  logic [63:0]  golden_read_data = '0, changed_read_data = '0;
  logic [6:0]   golden_read_gray,      changed_read_gray;
  logic         golden_core_cleared,   changed_core_cleared;
  logic         golden_marker_ack,     changed_marker_ack;
  logic         golden_core_reset,     changed_core_reset;
  logic         golden_instant_valid,  changed_instant_valid;
  logic [127:0] golden_instant_taken,  changed_instant_taken;
  logic         golden_instant_marked, changed_instant_marked;
  logic         golden_marker_arrival, changed_marker_arrival;
  logic [23:0]  golden_arrival_time,   changed_arrival_time;
  logic         golden_carrier_flush,  changed_carrier_flush;
  logic         golden_buffer_open,    changed_buffer_open;
  logic         golden_overflow,       changed_overflow;

  golden u_golden (
    .core_clk           (core_clk),
    .rst_core_n         (rst_core_n),
    .rst_rx_n           (rst_rx_n),
    .test_mode          (1'b0),
    .write_gray         (write_gray),
    .lane_cleared       (lane_cleared),
    .marker_req         (marker_req),
    .marker_index       (marker_index),
    .eb_overflow        (eb_overflow),
    .ref_time           (ref_time),
    .eb_read_data       (golden_read_data),
    .status_clear       (status_clear),
    .eb_read_enable     (golden_read_enable),
    .eb_read_address    (golden_read_address),
    .read_gray          (golden_read_gray),
    .core_cleared       (golden_core_cleared),
    .marker_ack         (golden_marker_ack),
    .core_reset         (golden_core_reset),
    .instant_valid      (golden_instant_valid),
    .instant_taken      (golden_instant_taken),
    .instant_marked     (golden_instant_marked),
    .marker_arrival     (golden_marker_arrival),
    .arrival_time       (golden_arrival_time),
    .carrier_flush      (golden_carrier_flush),
    .buffer_open        (golden_buffer_open),
    .eb_overflow_sticky (golden_overflow)
  );

  changed u_changed (
    .core_clk           (core_clk),
    .rst_core_n         (rst_core_n),
    .rst_rx_n           (rst_rx_n),
    .test_mode          (1'b0),
    .write_gray         (write_gray),
    .lane_cleared       (lane_cleared),
    .marker_req         (marker_req),
    .marker_index       (marker_index),
    .eb_overflow        (eb_overflow),
    .ref_time           (ref_time),
    .eb_read_data       (changed_read_data),
    .status_clear       (status_clear),
    .eb_read_enable     (changed_read_enable),
    .eb_read_address    (changed_read_address),
    .read_gray          (changed_read_gray),
    .core_cleared       (changed_core_cleared),
    .marker_ack         (changed_marker_ack),
    .core_reset         (changed_core_reset),
    .instant_valid      (changed_instant_valid),
    .instant_taken      (changed_instant_taken),
    .instant_marked     (changed_instant_marked),
    .marker_arrival     (changed_marker_arrival),
    .arrival_time       (changed_arrival_time),
    .carrier_flush      (changed_carrier_flush),
    .buffer_open        (changed_buffer_open),
    .eb_overflow_sticky (changed_overflow)
  );

  //============================================================================
  // Register file read ports
  //============================================================================
  always_ff @(posedge core_clk) begin
    if (golden_read_enable)
      golden_read_data <= file_word;
    if (changed_read_enable)
      changed_read_data <= file_word;
  end

  //============================================================================
  // Checks
  //============================================================================
  always_comb begin
    reads_share_address : assert (!(golden_read_enable && changed_read_enable) ||
                                  golden_read_address == changed_read_address);
    lane_view_agrees : assert ({golden_read_gray, golden_core_cleared, golden_marker_ack} ==
                               {changed_read_gray, changed_core_cleared, changed_marker_ack});
    resets_agree : assert ({golden_core_reset, golden_carrier_flush} == {changed_core_reset, changed_carrier_flush});
    instants_agree : assert ({golden_instant_valid, golden_instant_taken, golden_instant_marked} ==
                             {changed_instant_valid, changed_instant_taken, changed_instant_marked});
    markers_agree : assert ({golden_marker_arrival, golden_arrival_time} == {changed_marker_arrival, changed_arrival_time});
    status_agrees : assert ({golden_buffer_open, golden_overflow} == {changed_buffer_open, changed_overflow});
  end

endmodule
