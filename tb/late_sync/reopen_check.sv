//==============================================================================
// reopen_check.sv
// Reopen bound of every elastic buffer in lane cycles
//==============================================================================

`timescale 1ns/1fs

// The count of a buffer starts at t = 0, the moment at which both of its
// clocks run and both of its reset ports are high, and restarts whenever one
// of them stops or falls. The buffer is open at lane edge N when both sides'
// open flip-flops read 1 just after that edge. Every clear is measured, and
// a buffer still closed at the bound fails once per clear. A clear that never
// opens is counted apart and has no figure.

module reopen_check (
  input  logic       clocks_started,
  input  logic       core_run,
  input  logic [3:0] lane_run,
  input  logic       rst_core_n,
  input  logic [3:0] rst_rx_n,
  input  logic [3:0] rx_clk,
  input  logic [3:0] lane_open,
  input  logic [3:0] core_open
);

  int     bound;
  bit     trace;
  int     worst_edges = 0;
  real    worst_ns    = 0.0;
  int     worst_buffer = -1;
  real    worst_at    = 0.0;
  int     measured [4] = '{default: 0};
  int     misses       = 0;
  int     histogram [32] = '{default: 0};

  logic [3:0] calm;

  assign calm = {4{clocks_started & core_run & rst_core_n}} & lane_run & rst_rx_n;

  initial begin
    if (!$value$plusargs("reopen_bound=%d", bound))
      bound = 12;
    trace = $test$plusargs("reopen_trace");
  end

  // Per buffer state
  int  edges       [4] = '{default: 0};
  bit  closed_seen [4] = '{default: 1'b0};
  bit  reported    [4] = '{default: 1'b0};
  real start_ns    [4] = '{default: 0.0};
  int  stuck           = 0;

  // A clear over the bound that never opened before the count restarted
  function automatic void close_count(int c);
    if (closed_seen[c] && reported[c]) begin
      stuck++;
      $display("REOPEN buffer %0d still closed after %0d lane edges from t = 0 at %0.3f ns, at %0.3f ns",
               c, edges[c], start_ns[c], $realtime);
    end else if (trace && closed_seen[c])
      $display("REOPEN buffer %0d closed after %0d lane edges when t = 0 at %0.3f ns ended at %0.3f ns",
               c, edges[c], start_ns[c], $realtime);
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_buffer

    // t = 0 of this buffer
    always @(calm[c]) begin
      close_count(c);
      edges[c]       = 0;
      closed_seen[c] = calm[c] && !(lane_open[c] && core_open[c]);
      reported[c]    = 1'b0;
      start_ns[c]    = $realtime;
    end

    // Both sides' open flip-flops are read 1 ps after the lane edge
    always @(posedge rx_clk[c]) begin
      if (calm[c]) begin
        edges[c]++;
        #(0.001);
        if (calm[c]) begin
          if (!(lane_open[c] && core_open[c])) begin
            closed_seen[c] = 1'b1;
            if (edges[c] >= bound && !reported[c]) begin
              reported[c] = 1'b1;
              misses++;
              $display("ERROR %0.3f ns [reopen] buffer %0d is closed %0d lane edges after t = 0 at %0.3f ns (lane open %0b, core open %0b), bound %0d",
                       $realtime, c, edges[c], start_ns[c], lane_open[c], core_open[c], bound);
            end
          end else if (closed_seen[c]) begin
            closed_seen[c] = 1'b0;
            measured[c]++;
            histogram[edges[c] < 31 ? edges[c] : 31]++;
            if (trace)
              $display("REOPEN buffer %0d open at lane edge %0d, %0.3f ns after t = 0 at %0.3f ns",
                       c, edges[c], $realtime - 0.001 - start_ns[c], start_ns[c]);
            if (edges[c] > worst_edges || (edges[c] == worst_edges && $realtime - 0.001 - start_ns[c] > worst_ns)) begin
              worst_edges  = edges[c];
              worst_ns     = $realtime - 0.001 - start_ns[c];
              worst_buffer = c;
              worst_at     = start_ns[c];
            end
          end
        end
      end
    end
  end

  final begin
    string counts;
    for (int c = 0; c < 4; c++)
      close_count(c);
    counts = "";
    for (int n = 0; n < 32; n++)
      if (histogram[n] > 0)
        counts = {counts, $sformatf(" %0d:%0d", n, histogram[n])};
    $display("REOPEN measured %0d %0d %0d %0d clears, lane edges to open (edge:count)%s",
             measured[0], measured[1], measured[2], measured[3], counts);
    $display("REOPEN worst buffer %0d, t = 0 at %0.3f ns; %0d clears over the bound, %0d never opened",
             worst_buffer, worst_at, misses, stuck);
    $display("LATE_SYNC late takes: bit %0d of %0d changes, bus %0d of %0d bit changes, reset release %0d of %0d",
             late_sync_pkg::late_bit, late_sync_pkg::changes_bit,
             late_sync_pkg::late_bus, late_sync_pkg::changes_bus,
             late_sync_pkg::late_releases, late_sync_pkg::releases);
    $display("FIGURE reopen_lane_cycles_max %0d", worst_edges);
    $display("FIGURE reopen_ns_max %0.3f", worst_ns);
    if (measured[0] + measured[1] + measured[2] + measured[3] == 0)
      $display("REOPEN FAIL: no clear was measured");
    else if (misses > 0)
      $display("REOPEN FAIL: %0d clears over the bound of %0d lane cycles", misses, bound);
    else
      $display("REOPEN PASS: every clear within %0d lane cycles", bound);
  end

endmodule
