//==============================================================================
// lane_drain.sv
// Elastic buffer read side and instant assembly
//==============================================================================

module lane_drain (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         lane_reset_core,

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

  output logic         instant_valid,
  output logic [127:0] instant_data,
  output logic         instant_marked,
  output logic         marker_arrival,
  output logic [23:0]  arrival_time,

  output logic         carrier_flush,
  output logic         buffer_open,
  output logic         eb_overflow_sticky
);

  // ---------------------------------------------------------------------------
  // Pointer codes
  // ---------------------------------------------------------------------------
  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic        clear;

  logic [6:0]  write_gray_sync;
  logic        lane_cleared_sync;
  logic        marker_req_sync;
  logic        eb_overflow_sync;

  logic [6:0]  write_binary;
  logic [6:0]  read_binary;

  logic        clear_previous;
  logic        armed;
  logic        open;

  logic        index_loaded;
  logic [5:0]  held_index;
  logic        can_read;
  logic        marker_hit;
  logic        read_marked;

  logic        fetch_valid;
  logic        fetch_second;
  logic        fetch_marked;
  logic        first_marked;

  logic        overflow_seen;
  logic        status_clear_seen;

  assign clear         = core_reset | lane_reset_core;
  assign carrier_flush = clear;
  assign buffer_open   = open;

  // ---------------------------------------------------------------------------
  // Synchronizers from the lane
  // ---------------------------------------------------------------------------
  sync_bus #(.WIDTH(7)) u_sync_write_gray (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  sync_bit u_sync_lane_cleared (
    .clk (clk),
    .d   (lane_cleared),
    .q   (lane_cleared_sync)
  );

  sync_bit u_sync_marker_req (
    .clk (clk),
    .d   (marker_req),
    .q   (marker_req_sync)
  );

  sync_bit u_sync_eb_overflow (
    .clk (clk),
    .d   (eb_overflow),
    .q   (eb_overflow_sync)
  );

  // ---------------------------------------------------------------------------
  // Clear handshake
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    clear_previous <= clear;
  end

  always_ff @(posedge clk) begin
    if (clear && !clear_previous)
      armed <= 1'b0;
    else
      armed <= armed | (lane_cleared_sync && (write_gray_sync == 7'd0));
  end

  always_ff @(posedge clk) begin
    open <= ~clear & armed;
  end

  // The cleared level is held after opening until the lane is seen to open.
  // With the core clock stopped during a lane reset, the core clear lasts only
  // a few core cycles, and a level that short could fall between two lane
  // clock edges and leave the lane closed.
  logic cleared_hold;

  always_ff @(posedge clk) begin
    if (!open)
      cleared_hold <= 1'b1;
    else if (!lane_cleared_sync)
      cleared_hold <= 1'b0;
  end

  always_ff @(posedge clk) begin
    core_cleared <= ~open | cleared_hold;
  end

  // ---------------------------------------------------------------------------
  // Write pointer in the core domain
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    write_binary <= gray_to_binary(write_gray_sync);
  end

  // ---------------------------------------------------------------------------
  // Marker index receiver
  // ---------------------------------------------------------------------------
  // The lane loads the index on the edge that toggles its request, so the
  // index is stable once the synchronized request differs from the
  // acknowledge. Requests are taken only while open, because a request left
  // over from before a clear is seen until the lane side clears too.
  logic index_take;

  assign index_take = ~index_loaded & (marker_req_sync ^ marker_ack);

  always_ff @(posedge clk) begin
    if (clear || !open)
      index_loaded <= 1'b0;
    else if (index_take)
      index_loaded <= 1'b1;
    else if (marker_hit)
      index_loaded <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (index_take)
      held_index <= marker_index;
  end

  always_ff @(posedge clk) begin
    if (clear)
      marker_ack <= 1'b0;
    else if (marker_hit)
      marker_ack <= ~marker_ack;
  end

  // ---------------------------------------------------------------------------
  // Buffer read
  // ---------------------------------------------------------------------------
  assign can_read   = open & (write_binary != read_binary);
  assign marker_hit = can_read & index_loaded & (read_binary[5:0] == held_index);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_binary    <= 7'd0;
      read_gray      <= 7'd0;
      eb_read_enable <= 1'b0;
      read_marked    <= 1'b0;
    end else begin
      read_binary    <= read_binary + {6'd0, can_read};
      read_gray      <= binary_to_gray(read_binary);
      eb_read_enable <= can_read;
      read_marked    <= marker_hit;
    end
  end

  always_ff @(posedge clk) begin
    eb_read_address <= read_binary[5:0];
  end

  // ---------------------------------------------------------------------------
  // Read data tags
  // ---------------------------------------------------------------------------
  // The register file returns data in the cycle after it samples the enable.
  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_valid  <= 1'b0;
      fetch_second <= 1'b0;
      fetch_marked <= 1'b0;
    end else begin
      fetch_valid  <= eb_read_enable;
      fetch_second <= eb_read_address[0];
      fetch_marked <= read_marked;
    end
  end

  // ---------------------------------------------------------------------------
  // Word pairing
  // ---------------------------------------------------------------------------
  // Even buffer indices always hold the first word of an instant. The low half
  // of the instant is overwritten by the next first word, so the instant is
  // valid only in the cycle of instant_valid.
  always_ff @(posedge clk) begin
    if (fetch_valid && !fetch_second)
      instant_data[63:0] <= eb_read_data;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_second)
      instant_data[127:64] <= eb_read_data;
  end

  always_ff @(posedge clk) begin
    if (clear)
      first_marked <= 1'b0;
    else if (fetch_valid && !fetch_second)
      first_marked <= fetch_marked;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      instant_valid  <= 1'b0;
      instant_marked <= 1'b0;
      marker_arrival <= 1'b0;
    end else begin
      instant_valid  <= fetch_valid & fetch_second;
      instant_marked <= fetch_valid & fetch_second & first_marked;
      marker_arrival <= fetch_valid & fetch_second & first_marked;
    end
  end

  // ---------------------------------------------------------------------------
  // Arrival time stamp
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear)
      arrival_time <= 24'd0;
    else if (fetch_valid && fetch_second && first_marked)
      arrival_time <= ref_time;
  end

  // ---------------------------------------------------------------------------
  // Buffer overflow status
  // ---------------------------------------------------------------------------
  // Each change of the lane's overflow line is one dropped instant. Changes
  // are taken only while open, because a clear of the lane also returns the
  // line to zero. A set in the cycle of a clear request wins.
  always_ff @(posedge clk) begin
    overflow_seen <= eb_overflow_sync;
  end

  // A W1C pulse spans two core cycles: clear on its first edge only.
  always_ff @(posedge clk) begin
    status_clear_seen <= status_clear;
  end

  always_ff @(posedge clk) begin
    if (clear)
      eb_overflow_sticky <= 1'b0;
    else
      eb_overflow_sticky <= (open & (eb_overflow_sync ^ overflow_seen)) | (eb_overflow_sticky & ~(status_clear & ~status_clear_seen));
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  occupancy_within_buffer : assert property (
    @(posedge clk) disable iff (clear !== 1'b0)
    open |-> ((write_binary - read_binary) <= 7'd64)
  );

  marker_on_first_word : assert property (
    @(posedge clk) disable iff (clear !== 1'b0)
    marker_hit |-> !read_binary[0]
  );

  instants_apart : assert property (
    @(posedge clk) disable iff (clear !== 1'b0)
    instant_valid |=> !instant_valid
  );

endmodule
