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

  // Twinned lanes
  string       place;
  int unsigned place_seed;
  int unsigned place_state;
  real         place_wire;
  bit          twinned = 1'b0;

  initial begin
    random_state = late_sync_pkg::instance_seed($sformatf("%m"));
    wire_delay   = late_sync_pkg::choose_wire(random_state);
    place        = late_sync_pkg::twin_place($sformatf("%m"));
    if (place != "") begin
      place_seed  = late_sync_pkg::instance_seed(place);
      place_state = place_seed;
      place_wire  = late_sync_pkg::choose_wire(place_state);
    end
    #0 arrived = d;
  end

  // Wire to the first stage
  always @(d) begin
    real delay;
    delay      = twinned ? place_wire : wire_delay;
    arrived_at = $realtime + delay;
    arrived   <= #(delay) d;
  end

  // First stage takes a change at the first edge, or later by choice. The
  // lanes are twinned or parted only while the bit is at rest, because a
  // change already on its wire keeps the delay of the other draw.
  always @(posedge clk) begin
    if (place != "" && late_sync_pkg::twin_lanes != twinned) begin
      if (arrived !== d || arrived !== stage1 || waiting)
        $display("ERROR %0.3f ns [late_sync] %m had a change in flight when lanes 0 and 1 were %s",
                 $realtime, late_sync_pkg::twin_lanes ? "twinned" : "parted");
      twinned = late_sync_pkg::twin_lanes;
    end
    if (arrived === stage1 || $isunknown(stage1) || $isunknown(arrived)) begin
      stage1  <= arrived;
      waiting  = 1'b0;
    end else if (!waiting) begin
      late_sync_pkg::changes_bit++;
      if (twinned)
        late_sync_pkg::twin_changes_bit++;
      if (twinned ? late_sync_pkg::choose_late_at(place_seed, $realtime, $realtime - arrived_at)
                  : late_sync_pkg::choose_late(random_state, $realtime - arrived_at)) begin
        late_sync_pkg::late_bit++;
        if (twinned)
          late_sync_pkg::twin_late_bit++;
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
