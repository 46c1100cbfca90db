//==============================================================================
// sync_bit.sv
// Bench model of the one-bit synchronizer, late takes
//==============================================================================

`timescale 1ns/1fs

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic        arrived;
  realtime     arrived_at = 0.0;
  logic        stage1;
  int unsigned random_state;
  real         wire_delay;
  bit          waiting = 1'b0;
  int          late_left = 0;

  initial begin
    random_state = late_sync_pkg::instance_seed($sformatf("%m"));
    wire_delay   = late_sync_pkg::choose_wire(random_state);
    #0 arrived = d;
  end

  // Wire to the first stage
  always @(d) begin
    arrived_at = $realtime + wire_delay;
    arrived   <= #(wire_delay) d;
  end

  // First stage takes a change at the first edge, or later by choice
  always @(posedge clk) begin
    if (arrived === stage1 || $isunknown(stage1) || $isunknown(arrived)) begin
      stage1  <= arrived;
      waiting  = 1'b0;
    end else if (!waiting) begin
      late_sync_pkg::changes_bit++;
      if (late_sync_pkg::choose_late(random_state, $realtime - arrived_at)) begin
        late_sync_pkg::late_bit++;
        waiting   = 1'b1;
        late_left = late_sync_pkg::late_edges - 1;
      end else
        stage1 <= arrived;
    end else if (late_left > 0)
      late_left--;
    else begin
      stage1  <= arrived;
      waiting  = 1'b0;
    end
    q <= stage1;
  end

endmodule
