diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -243,7 +243,8 @@
        ``EB_OVERFLOW`` bit with ``core_clk`` and ``ctl_clk`` stopped 0 to 11
        core edges after the write starts, and ``FREQ`` writes the same way;
        ctl resets inside a joint stop with a read or a write offered from
-       ctl edge 1 or 2 after the restart
+       ctl edge 1 or 2 after the restart; the elastic-buffer checks A, B and
+       C below
    * - ``word_phase``
      - each lane reset released before word 0 and before word 1; each lane
        clock stopped inside and between instants; 30% gaps in
@@ -274,6 +275,51 @@
        (design review, row R16). Every buffer must reopen, and again after
        the next reset with every clock running
 
+The last part of ``stopped_clock`` checks the elastic buffers across a joint
+stop of ``core_clk`` and ``ctl_clk``, with manual delays of 0. Every error
+found in one of these checks ends with its name, for example ``(check A,
+EB_OVERFLOW after drops in a stop)``. The checks are listed below.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 8 50 42
+
+   * - Check
+     - Stimulus
+     - Expected at the ports
+   * - A
+     - two rounds, each with every buffer empty, its lane idle and
+       ``STATUS`` cleared; in a joint stop each lane sends the 32 instants
+       that fill its buffer and then 1 to 6 more (none on lane 3 in the
+       second round), and the clocks return 30 to 60 ns after the last word
+     - ``EB_OVERFLOW[c]`` reads 1 at 30 and at 300 core cycles after the
+       restart for every lane that dropped an instant, for odd and even
+       counts alike, and 0 for the lane that dropped none; exactly the extra
+       instants are lost and the 32 others leave in order
+   * - B
+     - lane 0 alone, the others idle; a joint stop 20 or 28 instants before
+       a marked instant M1, which lands 40 to 56 words deep in the buffer,
+       and the buffer then fills and drops; a marked instant M2 512 instants
+       after M1, and the clocks return 1 or 4 instants before it
+     - exactly two instants of carrier 0 leave with ``out_marker``, M1 and
+       M2; ``EB_OVERFLOW[0]`` is set, ``MARKER_CLOSE[0]`` and
+       ``DL_OVERFLOW[0]`` are 0
+   * - C
+     - ``rst_rx1_n`` in eight trials, with the other lanes idle, and
+       ``rst_core_n`` in eight, low for 70 ns and rising 0.4 to 0.9 ns
+       ahead of an edge of one lane; a joint stop 19 to 22.5 ns after the
+       rise; each flushed lane sends a marked instant M 60 ns into the stop,
+       and the clocks return 5 to 54 instants after M
+     - each flushed carrier restarts with M and ``out_marker``, followed by
+       the instants after M (losses allowed where the buffer filled during
+       the stop); a lane that was still closed at M drops it, and its
+       carrier restarts with a marked instant sent once it has left nothing
+       for 40 instants after the restart; at least one trial must restart
+       with M; ``EB_OVERFLOW[c]`` is 1 where the lane wrote M in the stop and
+       the clocks returned 40 or more instants after it, so that the full
+       buffer dropped instants, and 0 where they returned within 26 instants
+       or M was dropped
+
 4 Running
 =========
 
@@ -293,6 +339,12 @@
 (``core_stop_released``) keeps its target, ``sim-known-miss``, on the
 release 1.0 sources, where it must still fail as listed.
 
+The copy without ECO 2's RTL patch (``ECO2_RTL=``) must fail checks A, B and
+C of ``stopped_clock``. ``sim-eco2-miss`` builds that copy and runs
+``stopped_clock`` on it in both simulators, and it passes only when the run
+ends with ``BENCH FAIL``, exit status 0, errors of each of the three checks
+and no other error.
+
 The release 1.1 bench was run on the patched copy with review row H7's fix
 as listed below. The default seed is 518507130.
 
@@ -330,6 +382,14 @@
      - default
      - pass, ``bench_instants_per_10k_cycles`` 4,370.1
 
+These rows predate the elastic-buffer checks of ``stopped_clock``. With the
+checks, all fourteen runs pass again at the default seed in both simulators,
+and ``stopped_clock`` passes at seeds 1 to 80 in both simulators at four
+lanes and 0.8889 ns, and at the default seed and seeds 1 to 20 in the
+four-state simulator at both lane counts and at 0.8889 and 0.8138 ns
+(``runs/eco2_bench.rst``). The random-start and sign-off rows were not run
+again.
+
 Before the marked words at lane edge 1 were driven on purpose,
 ``stopped_clock`` failed its own count of them at ``+seed=65``, because the
 lane clock happened to stop inside an instant at every such restart. The run
@@ -392,6 +452,30 @@
   as in 1.1, because their disable condition reads a reset output that can
   start at 0.
 
+The elastic-buffer checks of ``stopped_clock`` have these limits.
+
+* Check C needs the lane side to open during the stop while the core side
+  stays closed. From the ports that happens only for some phases of the
+  reset's rise against the lane clock and of the stop against the core
+  clock. The rise is therefore placed 0.4 to 0.9 ns ahead of a lane edge,
+  where stops 19 to 22.5 ns after it gave that order in most trials at both
+  core periods, and the check fails if no trial restarts a carrier with its
+  first marked instant. A design whose order changed at other phases could
+  still pass.
+* Check C takes either value of ``EB_OVERFLOW`` where the clocks return 33
+  instants after M, because the buffer is then just full and the drop
+  depends on the phases.
+* Check B keeps lanes 1 to 3 idle. With every lane sending through the
+  stop, the four full buffers drain at once, M1 is still unread in its
+  delay line when M2 is written, and the design sets ``MARKER_CLOSE[0]`` and
+  records no marker for M2, as the close rule of the delay line specifies.
+  The check does not predict that case.
+* In check B the clocks return when M2 is still one or four instants away,
+  so M2's word 0 leaves the driver at least 11 ns after the restart. That is
+  outside the window after a restart in which the block specification lets
+  a marked word that meets an unacknowledged request be dropped (about 7 ns
+  with a late first stage), and the check expects M2 to be written.
+
 6 Known misses and weaknesses
 =============================
 
diff -ruN a/tb/leery_cata_tb.sv b/tb/leery_cata_tb.sv
--- a/tb/leery_cata_tb.sv
+++ b/tb/leery_cata_tb.sv
@@ -177,8 +177,13 @@
 
   int errors = 0;
 
+  // Name of the check in progress, added to each error found in it
+  string check_name = "";
+
   function automatic void fail(string message);
     errors++;
+    if (check_name != "")
+      message = {message, " (", check_name, ")"};
     if (errors <= 60)
       $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
   endfunction
@@ -2603,10 +2608,295 @@
     reg_expect(ADDR_STATE, 32'h0000_000F, $sformatf("every buffer open %s", what), 32'h0000_000F);
   endtask
 
+  //----------------------------------------------------------------------------
+  // Elastic buffers across a joint stop
+  //----------------------------------------------------------------------------
+
+  localparam string CHECK_A = "check A, EB_OVERFLOW after drops in a stop";
+  localparam string CHECK_B = "check B, marker written while the buffer drains after a stop";
+  localparam string CHECK_C = "check C, first marker after a lane-first reopen";
+
+  // Instants that fill an empty elastic buffer
+  localparam int EB_INSTANTS = 32;
+
+  // out_marker transfers of each carrier, counted at the ports
+  int unsigned marks_seen [4] = '{default: 0};
+
+  always @(posedge core_clk)
+    if (reset_acted && out_valid === 1'b1 && out_ready === 1'b1 && out_marker === 1'b1)
+      marks_seen[out_carrier]++;
+
+  // Check A. Lane c sends the instants that fill its empty buffer during the
+  // stop, and then drops[c] more, which the full buffer drops.
+  task automatic fill_and_drop(int c, int drops);
+    lane_on[c] = 1'b1;
+    wait_instants(c, EB_INSTANTS + drops);
+    lane_stop[c] = 1'b1;
+    wait (!lane_on[c]);
+  endtask
+
+  task automatic eb_overflow_expect(int drops [4], string when);
+    logic [31:0] value;
+    axi_read(ADDR_STATUS, value);
+    for (int c = 0; c < 4; c++)
+      if (value[8 + c] !== (drops[c] > 0))
+        fail($sformatf("EB_OVERFLOW[%0d] reads %b %s, after lane %0d dropped %0d instants at its full buffer during a joint stop",
+                       c, value[8 + c], when, c, drops[c]));
+    if (value[7:0] !== 8'h0)
+      fail($sformatf("STATUS reads %h %s, with no delay-line overflow or close marker", value, when));
+  endtask
+
+  // Every drop count must set EB_OVERFLOW, odd or even, and the 32 instants
+  // written before the buffer filled must all leave in order.
+  task automatic eb_overflow_round(int drops [4]);
+    stop_lanes();
+    for (int c = 0; c < 4; c++)
+      next_marker[c] = 32'hFFFF_FFFF;
+    wait_ns(200.0);
+    axi_write(ADDR_STATUS, 32'h0000_0F00);
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS cleared before a joint stop");
+
+    stop_core_clock();
+    fork
+      fill_and_drop(0, drops[0]);
+      fill_and_drop(1, drops[1]);
+      fill_and_drop(2, drops[2]);
+      fill_and_drop(3, drops[3]);
+    join
+    wait_ns(rand_real(30.0, 60.0));
+    restart_core_clock();
+
+    core_cycles(30);
+    eb_overflow_expect(drops, "30 core cycles after the restart");
+    core_cycles(270);
+    eb_overflow_expect(drops, "300 core cycles after the restart");
+
+    // Only the dropped instants are left unsent
+    core_cycles(400);
+    for (int c = 0; c < 4; c++) begin
+      if (sent_q[c].size() != drops[c])
+        fail($sformatf("lane %0d lost %0d instants of the %0d sent during a joint stop into its empty buffer, expected %0d",
+                       c, sent_q[c].size(), EB_INSTANTS + drops[c], drops[c]));
+      drop_front(c, sent_q[c].size());
+    end
+    w1c_read_next_edge(32'h0000_0F00, "EB_OVERFLOW W1C after a joint stop");
+  endtask
+
+  task automatic eb_overflow_after_stops();
+    int first_round  [4] = '{1, 2, 3, 4};
+    int second_round [4] = '{4, 5, 6, 0};
+    check_name = CHECK_A;
+    eb_overflow_round(first_round);
+    eb_overflow_round(second_round);
+    check_name = "";
+    resume_lanes();
+  endtask
+
+  // Check B. Lane 0 sends marker M1 into its buffer during a joint stop and
+  // marker M2 512 instants later, and the clocks return `restart_before`
+  // instants before M2. M2 is written while the core drains the full buffer
+  // ahead of M1, so M1's marker has not yet been taken. The other lanes are
+  // idle, so that carrier 0's reads keep up with its writes and M1 is
+  // granted long before M2 reaches the delay line.
+  task automatic marker_during_drain(int ahead, int restart_before);
+    int unsigned first;
+    int unsigned marks_before;
+    longint      resume_fs;
+    string       what;
+    stop_lanes();
+    next_marker[0]    = 32'hFFFF_FFFF;
+    marker_spacing[0] = DL_INSTANTS;
+    lane_on[0]        = 1'b1;
+    wait_instants(0, 20);
+    set_lenient(0, 1'b1);
+    marks_before = marks_seen[0];
+
+    stop_core_clock();
+    first          = lane_n[0] + ahead;
+    next_marker[0] = first;
+    wait_lane_index(0, first + DL_INSTANTS - restart_before);
+    restart_core_clock();
+    resume_fs = to_fs($realtime + 200.0);
+    what = $sformatf("marked instants %0d and %0d, the stop %0d instants before the first, the restart %0d before the second",
+                     first, first + DL_INSTANTS, ahead, restart_before);
+
+    core_cycles(1000);
+    if (marks_seen[0] - marks_before != 2)
+      fail($sformatf("carrier 0 left %0d instants with out_marker, expected 2 from %s",
+                     marks_seen[0] - marks_before, what));
+    reg_expect(ADDR_STATUS, 32'h0000_0100, $sformatf("EB_OVERFLOW alone on carrier 0 after %s", what), 32'h0000_0111);
+    w1c_read_next_edge(32'h0000_0100, "EB_OVERFLOW W1C after a marker during the drain");
+    wait (sent_q[0].size() == 0 || sent_q[0][0].sent_fs > resume_fs);
+    set_lenient(0, 1'b0);
+    marker_spacing[0] = 548;
+    next_marker[0]    = 32'hFFFF_FFFF;
+  endtask
+
+  task automatic markers_during_drain();
+    check_name = CHECK_B;
+    marker_during_drain(20, 1);
+    marker_during_drain(28, 4);
+    check_name = "";
+    resume_lanes();
+  endtask
+
+  // Check C. The reset port of lane c, or rst_core_n for c = -1, falls
+  // fall_ns after an edge of lane `align` and is low for the minimum length,
+  // and core_clk and ctl_clk stop stop_ns after it rises. Each flushed lane
+  // sends its first marked instant M 60 ns into the stop, and the clocks
+  // return `restart_after` instants after M. Where the lane side has opened
+  // in the stop, M waits at index 0 for the core side and must restart the
+  // carrier. A lane side still closed at M drops it, so a carrier that leaves
+  // nothing for 40 instants after the restart gets a second marked instant.
+  int lane_first_restarts  = 0;
+  int lane_second_restarts = 0;
+
+  function automatic logic [3:0] carriers_in_flush();
+    logic [3:0] waiting;
+    for (int c = 0; c < 4; c++)
+      waiting[c] = sb_mode[c] == SB_FLUSH;
+    return waiting;
+  endfunction
+
+  task automatic lane_first_reopen(int c, int align, real fall_ns, real stop_ns, int restart_after);
+    logic [3:0]  lanes;
+    int unsigned marks_before    [4];
+    int unsigned restarts_before [4];
+    int unsigned first           [4];
+    bit          second          [4];
+    longint      resume_fs;
+    string       what;
+    string       missed;
+    logic [31:0] status;
+    bit          filled;
+    lanes = c < 0 ? 4'hF : 4'(1 << c);
+    what  = $sformatf("%s reset low from %0.2f ns after an rx_clk%0d edge, joint stop %0.1f ns after the rise, restart %0d instants after the marker",
+                      c < 0 ? "core" : $sformatf("lane %0d", c), SETTLE + fall_ns, align, stop_ns, restart_after);
+    stop_lanes();
+    for (int k = 0; k < 4; k++)
+      if (lanes[k]) begin
+        next_marker[k] = 32'hFFFF_FFFF;
+        lane_on[k]     = 1'b1;
+      end
+    wait_ns(100.0);
+
+    @(posedge rx_clk[align]);
+    #(SETTLE + fall_ns);
+    for (int k = 0; k < 4; k++)
+      if (lanes[k]) begin
+        flush_carrier(k, c < 0 ? CORE_FLUSH_TAIL : LANE_FLUSH_TAIL);
+        flush_by_lane[k]   = c >= 0;
+        flush_lenient[k]   = 1'b1;
+        restarts_before[k] = out_restarts[k];
+        second[k]          = 1'b0;
+      end
+    if (c < 0)
+      rst_core_n = 1'b0;
+    else
+      rst_rx_n[c] = 1'b0;
+    wait_ns(RESET_MIN_NS);
+    if (c < 0)
+      rst_core_n = 1'b1;
+    else
+      rst_rx_n[c] = 1'b1;
+
+    wait_ns(stop_ns);
+    stop_core_after(0, 1'b0);
+    wait_ns(60.0);
+    for (int k = 0; k < 4; k++)
+      if (lanes[k]) begin
+        marks_before[k] = markers_sent[k];
+        next_marker[k]  = lane_n[k];
+      end
+    for (int k = 0; k < 4; k++)
+      if (lanes[k]) begin
+        wait (markers_sent[k] > marks_before[k]);
+        first[k]       = last_marker_n[k];
+        next_marker[k] = 32'hFFFF_FFFF;
+      end
+    wait_ns(restart_after * instant_ns(0));
+    restart_core_clock();
+    resume_fs = to_fs($realtime + 200.0);
+
+    // A second marked instant where nothing has left after 40 instants
+    for (int waited = 0; waited < 40 && (lanes & carriers_in_flush()) != 0; waited++)
+      wait_ns(instant_ns(0));
+    for (int k = 0; k < 4; k++)
+      if (lanes[k] && sb_mode[k] == SB_FLUSH) begin
+        second[k]      = 1'b1;
+        next_marker[k] = lane_n[k];
+      end
+    for (int waited = 0; waited < 60 && (lanes & carriers_in_flush()) != 0; waited++)
+      wait_ns(instant_ns(0));
+
+    missed = "";
+    for (int k = 0; k < 4; k++) begin
+      if (!lanes[k])
+        continue;
+      if (out_restarts[k] == restarts_before[k] && second[k])
+        missed = {missed, $sformatf(" %0d (instant %0d or the next marked one)", k, first[k])};
+      else if (out_restarts[k] == restarts_before[k])
+        missed = {missed, $sformatf(" %0d (instant %0d)", k, first[k])};
+      else if (second[k])
+        lane_second_restarts++;
+      else
+        lane_first_restarts++;
+      next_marker[k] = 32'hFFFF_FFFF;
+    end
+    if (missed != "")
+      fail($sformatf("carriers did not restart with their first marked instant:%s, %s", missed, what));
+    for (int k = 0; k < 4; k++)
+      if (lanes[k] && sb_mode[k] != SB_FLUSH) begin
+        wait (sent_q[k].size() == 0 || sent_q[k][0].sent_fs > resume_fs);
+        set_lenient(k, 1'b0);
+      end
+
+    // A lane side that opened in the stop fills its buffer from M and drops
+    // what follows M+31 while the core side is still closed. Those drops set
+    // EB_OVERFLOW once the core side opens. Near a full buffer either value
+    // is taken.
+    axi_read(ADDR_STATUS, status);
+    if (status[7:0] !== 8'h0)
+      fail($sformatf("STATUS reads %h after the %s, with no delay-line overflow or close marker", status, what));
+    for (int k = 0; k < 4; k++) begin
+      filled = lanes[k] && !second[k];
+      if (filled && restart_after > EB_INSTANTS && restart_after < EB_INSTANTS + 8)
+        continue;
+      if (status[8 + k] !== (filled && restart_after >= EB_INSTANTS + 8))
+        fail($sformatf("EB_OVERFLOW[%0d] reads %b after the %s, with %s written during the stop", k,
+                       status[8 + k], what, filled ? $sformatf("M (instant %0d)", first[k]) : "nothing"));
+    end
+    axi_write(ADDR_STATUS, 32'h0000_0F00);
+  endtask
+
+  // The port rises 0.4 to 0.9 ns ahead of an edge of the aligned lane. With
+  // stops 19 to 22.5 ns after the rise, most trials at either core period
+  // open that lane side during the stop and the core side after it.
+  task automatic lane_first_reopens();
+    check_name = CHECK_C;
+    stop_lanes();
+    wait_ns(500.0);
+    load_freq_words(24'h0, 24'h0, 24'h0, 24'h0);
+    lane_first_restarts  = 0;
+    lane_second_restarts = 0;
+    for (int k = 0; k < 8; k++)
+      lane_first_reopen(1, 1, 2.25 + 0.5 * (k % 2), 19.0 + 0.5 * k, 5 + 7 * k);
+    for (int k = 0; k < 8; k++)
+      lane_first_reopen(-1, k % 4, 2.25 + 0.5 * (k / 4), 19.0 + 0.5 * k, 54 - 7 * k);
+    note($sformatf("first marked instants after a clear with a joint stop: %0d restarted their carrier, %0d were dropped",
+                   lane_first_restarts, lane_second_restarts));
+    if (lane_first_restarts == 0)
+      fail("no first marked instant sent during a joint stop restarted its carrier, so no lane side opened first");
+    check_name = "";
+    resume_lanes();
+    for (int c = 0; c < 4; c++)
+      next_marker[c] = lane_n[c] + RESTART_GAP;
+  endtask
+
   task automatic test_stopped_clock();
     int     longest;
     longint resume_fs;
-    watchdog_ns = 100000.0;
+    watchdog_ns = 150000.0;
     power_up();
     load_freq_words(24'h0F0000, 24'h00F000, 24'h000F00, 24'h0000F0);
     start_lanes(60, 70, 80, 90);
@@ -2755,6 +3045,13 @@
     // ctl resets inside a joint stop
     joint_stop_writes();
     ctl_resets_joint_stop();
+
+    // Elastic buffers across joint stops: drops at a full buffer, a marker
+    // written during the drain, and the first marker after a lane-first reopen
+    eb_overflow_after_stops();
+    markers_during_drain();
+    lane_first_reopens();
+    wait_instants(0, RESTART_GAP + 60);
     reg_expect(ADDR_STATUS, 32'h0, "no status bit after the last stops");
     check_residual();
     expect_outputs(200);
