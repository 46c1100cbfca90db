//==============================================================================
// sync_bus.sv
// Bench model of the Gray bus synchronizer, late takes
//==============================================================================

`timescale 1ns/1fs

module sync_bus #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] arrived;
  realtime          arrived_at [WIDTH] = '{default: 0.0};
  logic [WIDTH-1:0] stage1;
  int unsigned      random_state;
  real              wire_delay [WIDTH];
  bit               waiting    [WIDTH] = '{default: 1'b0};
  int               late_left  [WIDTH] = '{default: 0};

  // Twinned lanes
  string            place;
  int unsigned      place_seed;
  int unsigned      place_state;
  real              place_wire;
  bit               twinned        = 1'b0;
  logic [WIDTH-1:0] prior;
  bit               bus_waiting    = 1'b0;
  int               bus_late_left  = 0;

  // The bus wires share one delay within the specified bit spread
  initial begin
    real base;
    random_state = late_sync_pkg::instance_seed($sformatf("%m"));
    base = late_sync_pkg::choose_delay(random_state, late_sync_pkg::wire_ns - late_sync_pkg::spread_ns);
    for (int i = 0; i < WIDTH; i++)
      wire_delay[i] = base + late_sync_pkg::choose_delay(random_state, late_sync_pkg::spread_ns);
    place = late_sync_pkg::twin_place($sformatf("%m"));
    if (place != "") begin
      place_seed  = late_sync_pkg::instance_seed(place);
      place_state = place_seed;
      place_wire  = late_sync_pkg::choose_wire(place_state);
    end
    #0 arrived = d;
  end

  // Each bit has its own wire, so the bits of one change arrive apart.
  // Twinned lanes give every bit one wire, because their pointers hold
  // different values and the same step changes a different bit in each.
  for (genvar i = 0; i < WIDTH; i++) begin : g_wire
    always @(d[i]) begin
      real delay;
      delay         = twinned ? place_wire : wire_delay[i];
      prior[i]      = arrived[i];
      arrived_at[i] = $realtime + delay;
      arrived[i]   <= #(delay) d[i];
    end
  end

  // Twinned or parted only at rest, because a change already on its wire
  // keeps the delay of the other draw
  function automatic bit at_rest();
    if (arrived !== d || arrived !== stage1 || bus_waiting)
      return 1'b0;
    for (int i = 0; i < WIDTH; i++)
      if (waiting[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Bits that landed less than the late window before this edge
  function automatic logic [WIDTH-1:0] recent_bits();
    logic [WIDTH-1:0] recent;
    for (int i = 0; i < WIDTH; i++)
      recent[i] = arrived_at[i] < $realtime && $realtime - arrived_at[i] < late_sync_pkg::window_ns;
    return recent;
  endfunction

  always @(posedge clk) begin
    if (place != "" && late_sync_pkg::twin_lanes != twinned) begin
      if (!at_rest())
        $display("ERROR %0.3f ns [late_sync] %m had a change in flight when lanes 0 and 1 were %s",
                 $realtime, late_sync_pkg::twin_lanes ? "twinned" : "parted");
      twinned = late_sync_pkg::twin_lanes;
    end

    if (!twinned) begin
      // Each bit of the first stage chooses on its own
      for (int i = 0; i < WIDTH; i++) begin
        if (arrived[i] === stage1[i] || $isunknown(stage1[i]) || $isunknown(arrived[i])) begin
          stage1[i]  <= arrived[i];
          waiting[i]  = 1'b0;
        end else if (!waiting[i]) begin
          late_sync_pkg::changes_bus++;
          if (late_sync_pkg::choose_late(random_state, $realtime - arrived_at[i])) begin
            late_sync_pkg::late_bus++;
            waiting[i]   = 1'b1;
            late_left[i] = late_sync_pkg::late_edges - 1;
          end else
            stage1[i] <= arrived[i];
        end else if (late_left[i] > 0)
          late_left[i]--;
        else begin
          stage1[i]  <= arrived[i];
          waiting[i]  = 1'b0;
        end
      end
    end else begin
      // Twinned lanes: the step that landed last inside the window is taken
      // late or not by one choice for the whole bus, so that both lanes take
      // the same step whatever bit it changes. A bit that changed twice since
      // the last edge is then still taken late, at its value before the step.
      logic [WIDTH-1:0] recent;
      logic [WIDTH-1:0] changed;
      recent  = recent_bits();
      changed = (arrived ^ stage1) | recent;
      if (bus_late_left > 0)
        bus_late_left--;
      else if (bus_waiting) begin
        stage1      <= arrived;
        bus_waiting  = 1'b0;
      end else begin
        late_sync_pkg::changes_bus      += $countones(changed);
        late_sync_pkg::twin_changes_bus += $countones(changed);
        if (recent != '0 && late_sync_pkg::choose_late_at(place_seed, $realtime, 0.0)) begin
          late_sync_pkg::late_bus      += $countones(recent);
          late_sync_pkg::twin_late_bus += $countones(recent);
          stage1        <= (arrived & ~recent) | (prior & recent);
          bus_waiting    = 1'b1;
          bus_late_left  = late_sync_pkg::late_edges - 1;
        end else
          stage1 <= arrived;
      end
    end
    q <= stage1;
  end

endmodule
