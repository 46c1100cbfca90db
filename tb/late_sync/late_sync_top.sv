//==============================================================================
// late_sync_top.sv
// Release 1.1 bench with the reopen checker
//==============================================================================

`timescale 1ns/1fs

module late_sync_top;

  leery_cata_tb bench ();

  reopen_check u_reopen_check (
    .clocks_started (bench.clocks_started),
    .core_run       (bench.core_run),
    .lane_run       ({bench.lane_run[3], bench.lane_run[2], bench.lane_run[1], bench.lane_run[0]}),
    .rst_core_n     (bench.rst_core_n),
    .rst_rx_n       ({bench.rst_rx_n[3], bench.rst_rx_n[2], bench.rst_rx_n[1], bench.rst_rx_n[0]}),
    .rx_clk         ({bench.rx_clk[3], bench.rx_clk[2], bench.rx_clk[1], bench.rx_clk[0]}),
    .lane_open      ({bench.dut.u_lane_rx3.open, bench.dut.u_lane_rx2.open,
                      bench.dut.u_lane_rx1.open, bench.dut.u_lane_rx0.open}),
    .core_open      ({bench.dut.u_lane_drain3.open, bench.dut.u_lane_drain2.open,
                      bench.dut.u_lane_drain1.open, bench.dut.u_lane_drain0.open})
  );

  // Lanes 0 and 1 run as twins in check E of stopped_clock, and their
  // synchronizers then draw alike.
  int twin_spells = 0;

  always @(bench.lanes_twinned) begin
    late_sync_pkg::twin_lanes = bench.lanes_twinned;
    if (bench.lanes_twinned)
      twin_spells++;
  end

  final
    $display("LATE_SYNC twinned lanes: %0d spells, late takes bit %0d of %0d changes, bus %0d of %0d bit changes, reset release %0d of %0d",
             twin_spells, late_sync_pkg::twin_late_bit, late_sync_pkg::twin_changes_bit,
             late_sync_pkg::twin_late_bus, late_sync_pkg::twin_changes_bus,
             late_sync_pkg::twin_late_releases, late_sync_pkg::twin_releases);

endmodule
