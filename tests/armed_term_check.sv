//==============================================================================
// armed_term_check.sv
// The zero-pointer term of armed is never decisive
//==============================================================================

// Each side of the buffer sets armed when the other side's synchronized
// cleared level is 1 and its synchronized Gray pointer is 0, except in the
// first cycle of its own clear. The checks below hold in every state that
// the design reaches, from a start of zeros, with the clocks free, test_mode
// at 0 and every reset of the minimum length: wherever the level is seen at
// 1 outside that first cycle, the pointer is seen at 0. A design without the
// pointer term therefore takes the same next state in every reached state,
// and so shows the same ports.
//
// probed is lane_crossing with the signals named below brought out as
// ports by the proof script.

module armed_term_check #(
  parameter int CORE_EDGES_RESET = 78,
  parameter int LANE_EDGES_RESET = 17
) (
  input logic core_clk,
  input logic rx_clk,
  input logic rst_core_n,
  input logic rst_rx_n,
  input logic lane_bit,
  input logic lane_valid,
  input logic lane_marker,
  input logic ref_bit,
  input logic status_clear,
  input logic file_bit
);

  logic       rx_clear;
  logic       rx_clear_previous;
  logic       rx_core_cleared_sync;
  logic [6:0] rx_read_gray_sync;
  logic       drain_clear;
  logic       drain_clear_previous;
  logic       drain_lane_cleared_sync;
  logic [6:0] drain_write_gray_sync;

  // Data bits are loaded under control enables only, so one bit stands for all
  probed u_probed (
    .core_clk                (core_clk),
    .rx_clk                  (rx_clk),
    .rst_core_n              (rst_core_n),
    .rst_rx_n                (rst_rx_n),
    .test_mode               (1'b0),
    .lane_data               ({63'd0, lane_bit}),
    .lane_valid              (lane_valid),
    .lane_marker             (lane_marker),
    .ref_time                ({23'd0, ref_bit}),
    .status_clear            (status_clear),
    .eb_read_data            ({63'd0, file_bit}),
    .rx_clear                (rx_clear),
    .rx_clear_previous       (rx_clear_previous),
    .rx_core_cleared_sync    (rx_core_cleared_sync),
    .rx_read_gray_sync       (rx_read_gray_sync),
    .drain_clear             (drain_clear),
    .drain_clear_previous    (drain_clear_previous),
    .drain_lane_cleared_sync (drain_lane_cleared_sync),
    .drain_write_gray_sync   (drain_write_gray_sync)
  );

  reset_rule #(
    .CORE_EDGES (CORE_EDGES_RESET),
    .LANE_EDGES (LANE_EDGES_RESET)
  ) u_reset_rule (
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .rst_core_n (rst_core_n),
    .rst_rx_n   (rst_rx_n)
  );

  always_comb begin
    lane_term_idle : assert ((rx_clear && !rx_clear_previous) || !rx_core_cleared_sync ||
                             rx_read_gray_sync == 7'd0);
    core_term_idle : assert ((drain_clear && !drain_clear_previous) || !drain_lane_cleared_sync ||
                             drain_write_gray_sync == 7'd0);
  end

endmodule
