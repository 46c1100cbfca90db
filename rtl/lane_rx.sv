//==============================================================================
// lane_rx.sv
// Lane receiver and buffer write side
//==============================================================================

module lane_rx (
  input  logic        clk,
  input  logic        lane_reset,
  input  logic        core_reset,

  input  logic [63:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_marker,

  input  logic [6:0]  read_gray,
  input  logic        core_cleared,
  input  logic        marker_ack,

  output logic        eb_write_enable,
  output logic [5:0]  eb_write_address,
  output logic [63:0] eb_write_data,

  output logic [6:0]  write_gray,
  output logic        lane_cleared,
  output logic        marker_req,
  output logic [5:0]  marker_index,
  output logic        eb_overflow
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

  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_marker;

  logic [6:0]  read_gray_sync;
  logic        core_cleared_sync;
  logic        marker_ack_sync;

  logic [6:0]  read_binary;
  logic [6:0]  write_binary;
  logic [6:0]  occupancy;
  logic        room_for_pair;

  logic        armed;
  logic        open;
  logic        hunting;
  logic        second_word;
  logic        dropping;

  logic        accept;
  logic        first_word;
  logic        write_word;
  logic        marker_pending;
  logic        marker_send;

  assign clear = lane_reset | core_reset;

  // ---------------------------------------------------------------------------
  // Capture registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    capture_data <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      capture_valid  <= 1'b0;
      capture_marker <= 1'b0;
    end else begin
      capture_valid  <= lane_valid;
      capture_marker <= lane_marker;
    end
  end

  // ---------------------------------------------------------------------------
  // Synchronizers from the core
  // ---------------------------------------------------------------------------
  sync_bus #(.WIDTH(7)) u_sync_read_gray (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  sync_bit u_sync_core_cleared (
    .clk (clk),
    .d   (core_cleared),
    .q   (core_cleared_sync)
  );

  sync_bit u_sync_marker_ack (
    .clk (clk),
    .d   (marker_ack),
    .q   (marker_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Clear handshake
  // ---------------------------------------------------------------------------
  // Arming starts again on every clear and may complete while the clear is
  // still held, so that a short clear on the other side is not missed.
  logic clear_previous;

  always_ff @(posedge clk) begin
    clear_previous <= clear;
  end

  always_ff @(posedge clk) begin
    if (clear && !clear_previous)
      armed <= 1'b0;
    else
      armed <= armed | (core_cleared_sync && (read_gray_sync == 7'd0));
  end

  always_ff @(posedge clk) begin
    open <= ~clear & armed;
  end

  // The cleared level follows open by one cycle, so it rises one cycle after
  // the Gray pointer returns to zero and falls before the first write moves it.
  always_ff @(posedge clk) begin
    lane_cleared <= ~open;
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  assign read_binary   = gray_to_binary(read_gray_sync);
  assign occupancy     = write_binary - read_binary;
  assign room_for_pair = (occupancy <= 7'd62);

  // ---------------------------------------------------------------------------
  // Write decision
  // ---------------------------------------------------------------------------
  // After a clear nothing is taken until a marked word, which lands on index 0.
  // The room test is made on the first word for the whole instant, so an
  // instant is either written or dropped as a pair.
  assign accept         = open & capture_valid & (~hunting | capture_marker);
  assign first_word     = hunting | ~second_word;
  assign write_word     = accept & (first_word ? room_for_pair : ~dropping);
  assign marker_pending = marker_req ^ marker_ack_sync;
  assign marker_send    = write_word & first_word & capture_marker & ~marker_pending;

  always_ff @(posedge clk) begin
    if (clear) begin
      hunting     <= 1'b1;
      second_word <= 1'b0;
      dropping    <= 1'b0;
    end else if (accept) begin
      hunting     <= 1'b0;
      second_word <= first_word;
      dropping    <= first_word ? ~room_for_pair : dropping;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write port
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear)
      eb_write_enable <= 1'b0;
    else
      eb_write_enable <= write_word;
  end

  always_ff @(posedge clk) begin
    eb_write_address <= write_binary[5:0];
    eb_write_data    <= capture_data;
  end

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  // The Gray copy lags the binary pointer by one cycle. The word reaches the
  // register file on the edge that updates the Gray copy, and the marker
  // request leaves one cycle ahead of it.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_binary <= 7'd0;
      write_gray   <= 7'd0;
    end else begin
      write_binary <= write_binary + {6'd0, write_word};
      write_gray   <= binary_to_gray(write_binary);
    end
  end

  // ---------------------------------------------------------------------------
  // Marker request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      marker_req   <= 1'b0;
      marker_index <= 6'd0;
    end else if (marker_send) begin
      marker_req   <= ~marker_req;
      marker_index <= write_binary[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow event
  // ---------------------------------------------------------------------------
  // Toggles once for every dropped instant. The core turns each change into
  // its own sticky bit, which can then be cleared and set again.
  always_ff @(posedge clk) begin
    if (clear)
      eb_overflow <= 1'b0;
    else if (accept && first_word && !room_for_pair)
      eb_overflow <= ~eb_overflow;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // When the request toggles, the pointer sent to the core still stops at the
  // marked word, and it moves by at most one word per cycle. The sampled clear
  // is tested too, because the disable condition uses its current value.
  logic [6:0] sent_binary;

  assign sent_binary = gray_to_binary(write_gray);

  marker_before_pointer : assert property (
    @(posedge clk) disable iff (clear !== 1'b0)
    (!clear && !$past(clear) && (marker_req != $past(marker_req))) |->
      ((sent_binary[5:0] == marker_index) && (sent_binary + 7'd1 == write_binary))
  );

  pointer_single_step : assert property (
    @(posedge clk) disable iff (clear !== 1'b0)
    (!clear && !$past(clear)) |-> ($countones(write_gray ^ $past(write_gray)) <= 1)
  );

  first_write_at_zero : assert property (
    @(posedge clk) disable iff (clear !== 1'b0)
    (write_word && hunting) |-> (write_binary == 7'd0)
  );

endmodule
