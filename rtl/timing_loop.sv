//==============================================================================
// timing_loop.sv
// Per-carrier second-order timing loop
//==============================================================================
module timing_loop (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        carrier_flush,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [15:0] gain_p,
  input  logic [15:0] gain_i,
  input  logic [23:0] ref_time,
  input  logic        ref_sym,
  input  logic        marker_arrival,
  input  logic [23:0] arrival_time,
  output logic [27:0] estimate,
  output logic        estimate_valid
);

  //============================================================================
  // Helpers
  //============================================================================
  function automatic logic signed [27:0] clamp28(input logic signed [31:0] value);
    if (value[31:27] == 5'b00000 || value[31:27] == 5'b11111)
      return value[27:0];
    else if (value[31])
      return 28'sh8000000;
    else
      return 28'sh7FFFFFF;
  endfunction

  function automatic logic signed [19:0] clamp20(input logic signed [23:0] value);
    if (value[23:19] == 5'b00000 || value[23:19] == 5'b11111)
      return value[19:0];
    else if (value[23])
      return 20'sh80000;
    else
      return 20'sh7FFFF;
  endfunction

  //============================================================================
  // Reference symbol capture
  //============================================================================
  logic [23:0] ref_sym_time;
  logic        ref_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ref_sym_time <= '0;
      ref_seen     <= 1'b0;
    end else if (ref_sym) begin
      ref_sym_time <= ref_time;
      ref_seen     <= 1'b1;
    end
  end

  //============================================================================
  // Update sequence
  //============================================================================
  // One flag per step, so that every load enable below is a register output.
  logic       idle;
  logic       measure_step;
  logic       first_step;
  logic       difference_step;
  logic       multiply_step;
  logic       velocity_step;
  logic       position_step;
  logic [3:0] bit_count;
  logic       last_bit;
  logic       clear;
  logic       capture;
  logic       state_valid;

  assign clear = carrier_flush | ~enable;
  assign last_bit = (bit_count == 4'd15);

  // A marker that arrives during an update is ignored. Markers are at least
  // 1,024 lane words apart, far longer than the 21 cycles of an update.
  assign capture = idle & marker_arrival;

  // ref_seen and ref_sym_time already hold a ref_sym of the marker's own
  // cycle when the measure step reads them, so ref_sym stays off the start.
  always_ff @(posedge clk) begin
    if (clear) begin
      idle            <= 1'b1;
      measure_step    <= 1'b0;
      first_step      <= 1'b0;
      difference_step <= 1'b0;
      multiply_step   <= 1'b0;
      velocity_step   <= 1'b0;
      position_step   <= 1'b0;
    end else begin
      idle            <= (idle & ~marker_arrival)
                       | (measure_step & ~ref_seen)
                       | first_step
                       | position_step;
      measure_step    <= capture;
      first_step      <= measure_step & ref_seen & ~state_valid;
      difference_step <= measure_step & ref_seen & state_valid;
      multiply_step   <= difference_step | (multiply_step & ~last_bit);
      velocity_step   <= multiply_step & last_bit;
      position_step   <= velocity_step;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_step)
      bit_count <= bit_count + 4'd1;
    else
      bit_count <= '0;
  end

  //============================================================================
  // Update datapath
  //============================================================================
  // Held only between a marker and its update, so the group runs on a gated
  // clock. Every register below keeps its own load condition as well.
  logic datapath_clk;

  clk_gate u_datapath_gate (
    .clk       (clk),
    .enable    (capture | ~idle),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  logic        [23:0] arrival;
  logic        [15:0] gain_p_shift;
  logic        [15:0] gain_i_shift;
  logic signed [19:0] offset;
  logic signed [27:0] error;
  logic signed [27:0] product_p;
  logic signed [27:0] product_i;
  logic signed [27:0] velocity_next;
  logic signed [28:0] position_part;

  logic signed [27:0] offset_scaled;
  logic signed [27:0] position;
  logic signed [27:0] velocity;
  logic signed [28:0] sum_p;
  logic signed [28:0] sum_i;

  assign offset_scaled = {offset, 8'd0};
  assign sum_p = 29'(product_p) + (gain_p_shift[0] ? 29'(error) : 29'sd0);
  assign sum_i = 29'(product_i) + (gain_i_shift[0] ? 29'(error) : 29'sd0);

  // capture
  always_ff @(posedge datapath_clk) begin
    if (capture)
      arrival <= arrival_time;
  end

  // The gains are sampled by the measure step, one edge after the arrival,
  // which keeps the wide load off the marker pulse.
  always_ff @(posedge datapath_clk) begin
    if (measure_step) begin
      gain_p_shift <= gain_p;
      gain_i_shift <= gain_i;
    end else if (multiply_step) begin
      gain_p_shift <= gain_p_shift >> 1;
      gain_i_shift <= gain_i_shift >> 1;
    end
  end

  // measure
  always_ff @(posedge datapath_clk) begin
    if (measure_step)
      offset <= clamp20(arrival - ref_sym_time);
  end

  // difference
  always_ff @(posedge datapath_clk) begin
    if (difference_step)
      error <= clamp28(32'(offset_scaled) - 32'(position));
  end

  // Shift-and-add multiply, gain LSB first. Each step keeps floor(sum / 2), so
  // after 16 steps the register holds floor(error * gain / 2^16) exactly.
  logic unused_sum_bits;

  assign unused_sum_bits = sum_p[0] ^ sum_i[0];

  always_ff @(posedge datapath_clk) begin
    if (difference_step) begin
      product_p <= '0;
      product_i <= '0;
    end else if (multiply_step) begin
      product_p <= sum_p[28:1];
      product_i <= sum_i[28:1];
    end
  end

  // velocity and partial position
  always_ff @(posedge datapath_clk) begin
    if (velocity_step) begin
      velocity_next <= clamp28(32'(velocity) + 32'(product_i));
      position_part <= 29'(position) + 29'(product_p);
    end
  end

  //============================================================================
  // Loop state
  //============================================================================
  logic state_clk;
  logic load_first;
  logic load_update;

  assign load_first = first_step;
  assign load_update = position_step;

  clk_gate u_state_gate (
    .clk       (clk),
    .enable    (clear | load_first | load_update),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (clear) begin
      position    <= '0;
      velocity    <= '0;
      state_valid <= 1'b0;
    end else if (load_first) begin
      position    <= offset_scaled;
      velocity    <= '0;
      state_valid <= 1'b1;
    end else if (load_update) begin
      position    <= clamp28(32'(position_part) + 32'(velocity_next));
      velocity    <= velocity_next;
    end
  end

  assign estimate = position;
  assign estimate_valid = state_valid;

endmodule
