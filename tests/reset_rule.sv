//==============================================================================
// reset_rule.sv
// Minimum reset length as an assumption for proofs
//==============================================================================

// A reset port that falls stays low until both clocks have risen at least
// CORE_EDGES and LANE_EDGES times. The specified minimum of 70 ns gives 78
// core_clk and 17 rx_clk edges at the fast end of both ranges, and the
// integration rule for a core_clk stopped during a reset gives as many. The
// clocks are otherwise free to run, stop and interleave.

module reset_rule #(
  parameter int CORE_EDGES = 78,
  parameter int LANE_EDGES = 17
) (
  input logic core_clk,
  input logic rx_clk,
  input logic rst_core_n,
  input logic rst_rx_n
);

  logic       core_clk_before   = 1'b0;
  logic       rx_clk_before     = 1'b0;
  logic       rst_core_n_before = 1'b0;
  logic       rst_rx_n_before   = 1'b0;
  logic [6:0] core_low_core     = '0;
  logic [6:0] core_low_lane     = '0;
  logic [6:0] lane_low_core     = '0;
  logic [6:0] lane_low_lane     = '0;
  logic       core_rise;
  logic       lane_rise;

  assign core_rise = core_clk & ~core_clk_before;
  assign lane_rise = rx_clk & ~rx_clk_before;

  // Edges of each clock while each port is low, held at the count needed
  always @($global_clock) begin
    core_clk_before   <= core_clk;
    rx_clk_before     <= rx_clk;
    rst_core_n_before <= rst_core_n;
    rst_rx_n_before   <= rst_rx_n;
    core_low_core <= rst_core_n ? '0 : core_low_core + 7'(core_rise && core_low_core < 7'(CORE_EDGES));
    core_low_lane <= rst_core_n ? '0 : core_low_lane + 7'(lane_rise && core_low_lane < 7'(LANE_EDGES));
    lane_low_core <= rst_rx_n ? '0 : lane_low_core + 7'(core_rise && lane_low_core < 7'(CORE_EDGES));
    lane_low_lane <= rst_rx_n ? '0 : lane_low_lane + 7'(lane_rise && lane_low_lane < 7'(LANE_EDGES));
  end

  always_comb begin
    if (rst_core_n && !rst_core_n_before)
      core_reset_long : assume (core_low_core == 7'(CORE_EDGES) && core_low_lane == 7'(LANE_EDGES));
    if (rst_rx_n && !rst_rx_n_before)
      lane_reset_long : assume (lane_low_core == 7'(CORE_EDGES) && lane_low_lane == 7'(LANE_EDGES));
  end

endmodule
