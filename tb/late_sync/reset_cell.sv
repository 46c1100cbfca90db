//==============================================================================
// reset_cell.sv
// Bench model of the reset synchronizer cell, late release
//==============================================================================

`timescale 1ns/1fs

// Same function as the cell model in macros/, with two additions: the end of
// a load reaches the cell over its wire, and the first edge after it may
// still keep the loaded value, as a release inside the recovery window can.
// The late choice is taken only for a release that arrived less than the
// late window before that edge.
// A load starts at once, because the port hold is checked 10 ps after a fall.

module DFFASRHQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  reg          stored_qn;
  reg          set_n   = 1'b0;
  reg          reset_n = 1'b0;
  bit          released = 1'b0;
  realtime     released_at = 0.0;
  int unsigned random_state;
  real         wire_delay;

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
    #0;
    set_n   = SETN;
    reset_n = RESETN;
  end

  // Load ends over the wire
  always @(SETN) begin
    if (SETN !== 1'b1)
      set_n = SETN;
    else begin
      #(twinned ? place_wire : wire_delay);
      if (SETN === 1'b1) begin
        set_n       = 1'b1;
        released_at = $realtime;
      end
    end
  end

  always @(RESETN) begin
    if (RESETN !== 1'b1)
      reset_n = RESETN;
    else begin
      #(twinned ? place_wire : wire_delay);
      if (RESETN === 1'b1) begin
        reset_n     = 1'b1;
        released_at = $realtime;
      end
    end
  end

  // Twinned or parted only at rest
  always @(posedge CLK) begin
    if (place != "" && late_sync_pkg::twin_lanes != twinned) begin
      if (released || set_n !== SETN || reset_n !== RESETN)
        $display("ERROR %0.3f ns [late_sync] %m had a release in flight when lanes 0 and 1 were %s",
                 $realtime, late_sync_pkg::twin_lanes ? "twinned" : "parted");
      twinned = late_sync_pkg::twin_lanes;
    end
  end

  always @(posedge CLK or negedge reset_n or negedge set_n) begin
    if (!set_n) begin
      stored_qn <= 1'b0;
      released   = 1'b1;
    end else if (!reset_n) begin
      stored_qn <= 1'b1;
      released   = 1'b1;
    end else begin
      if (released && stored_qn !== !D) begin
        late_sync_pkg::releases++;
        if (twinned)
          late_sync_pkg::twin_releases++;
        if (twinned ? late_sync_pkg::choose_late_at(place_seed, $realtime, $realtime - released_at)
                    : late_sync_pkg::choose_late(random_state, $realtime - released_at)) begin
          late_sync_pkg::late_releases++;
          if (twinned)
            late_sync_pkg::twin_late_releases++;
        end else
          stored_qn <= !D;
      end else
        stored_qn <= !D;
      released = 1'b0;
    end
  end

  assign QN = !set_n ? 1'b0 : (!reset_n ? 1'b1 : stored_qn);

endmodule
