//==============================================================================
// sync_bus_model.sv
// Bus synchronizer with a free first stage per bit
//==============================================================================

// Replaces sync_bus in the proof. Each bit settles on its own: a destination
// edge in the proof step after that bit changes may take the old or the new
// value, and every later edge takes the new one. previous is clocked by the
// proof step through one_lane.

module sync_bus #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] settle_choice;

  for (genvar i = 0; i < WIDTH; i++) begin : g_settle
    free_choice u_settle (
      .value (settle_choice[i])
    );
  end

  always_ff @(posedge one_lane.gclk) begin
    previous <= d;
  end

  always_ff @(posedge clk) begin
    stage1 <= (settle_choice & previous) | (~settle_choice & d);
    q      <= stage1;
  end

endmodule
