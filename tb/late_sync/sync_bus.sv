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

  // The bus wires share one delay within the specified bit spread
  initial begin
    real base;
    random_state = late_sync_pkg::instance_seed($sformatf("%m"));
    base = late_sync_pkg::choose_delay(random_state, late_sync_pkg::wire_ns - late_sync_pkg::spread_ns);
    for (int i = 0; i < WIDTH; i++)
      wire_delay[i] = base + late_sync_pkg::choose_delay(random_state, late_sync_pkg::spread_ns);
    #0 arrived = d;
  end

  // Each bit has its own wire, so the bits of one change arrive apart
  for (genvar i = 0; i < WIDTH; i++) begin : g_wire
    always @(d[i]) begin
      arrived_at[i] = $realtime + wire_delay[i];
      arrived[i]   <= #(wire_delay[i]) d[i];
    end
  end

  // Each bit of the first stage chooses on its own
  always @(posedge clk) begin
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
    q <= stage1;
  end

endmodule
