//==============================================================================
// sync_bit_model.sv
// Two-stage synchronizer with a free first stage
//==============================================================================

// Replaces sync_bit in the proof. A destination edge in the proof step after
// the input changes may take the old or the new value, and every later edge
// takes the new one. The proof step is longer than the 600 ps arrival window,
// so an input that changed one step earlier has settled. previous is clocked
// by the proof step through one_lane.

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic previous;
  logic stage1;
  logic settle_choice;

  free_choice u_settle (
    .value (settle_choice)
  );

  always_ff @(posedge one_lane.gclk) begin
    previous <= d;
  end

  always_ff @(posedge clk) begin
    stage1 <= settle_choice ? previous : d;
    q      <= stage1;
  end

endmodule
