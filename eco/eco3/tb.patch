diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -243,8 +243,8 @@
        ``EB_OVERFLOW`` bit with ``core_clk`` and ``ctl_clk`` stopped 0 to 11
        core edges after the write starts, and ``FREQ`` writes the same way;
        ctl resets inside a joint stop with a read or a write offered from
-       ctl edge 1 or 2 after the restart; the elastic-buffer checks A, B and
-       C below
+       ctl edge 1 or 2 after the restart; the elastic-buffer checks A to E
+       below
    * - ``word_phase``
      - each lane reset released before word 0 and before word 1; each lane
        clock stopped inside and between instants; 30% gaps in
@@ -319,6 +319,43 @@
        the clocks returned 40 or more instants after it, so that the full
        buffer dropped instants, and 0 where they returned within 26 instants
        or M was dropped
+   * - D
+     - lane 0 alone; marked instants M1, M2 and M3 512 instants apart; in
+       six trials a joint stop 24 to 28 instants before M1, so that the
+       buffer fills behind it, a restart 13 to 16 ns before M2 is launched,
+       a second stop 30 to 34 ns later while M1 is still in the buffer, and
+       a restart 11 to 15 ns before M3 is launched
+     - M1, M2 and M3 leave with ``out_marker``; M3-1 and M3+1 leave, which
+       shows that the buffer had room for M3; ``EB_OVERFLOW[0]`` alone is
+       set
+   * - E
+     - lanes 0 and 1 on the same edges with the same stream, the other
+       lanes idle; in eight trials a joint stop whose last core edge falls
+       2.0 to 2.7 ns after lane 0 launches a word 0, 2 to 4 instants before
+       a marked instant M1, so that both buffers fill; a marked instant M
+       512 instants after M1 on lane 0, unmarked on lane 1, with its word 0
+       launched 1.0 to 1.5 ns after the restart in six trials and 2.2 and
+       2.9 ns after it in two
+     - M1 leaves marked and M+1 leaves on both carriers; where lane 1's copy
+       of M leaves, so that its buffer had room, lane 0's M leaves with
+       ``out_marker``, and lane 0's M leaves only where lane 1's copy does;
+       at least one trial must have room; ``EB_OVERFLOW[0]`` and
+       ``EB_OVERFLOW[1]`` alone are set
+
+Before check E, ``rx_clk1`` is stopped and restarted on the edges of
+``rx_clk0``, and it keeps them for the rest of the run. The buffers of lanes 0
+and 1 then hold the same words and see the same reads, so lane 1's copy of M
+shows at the ports whether lane 0's M found room. For the length of the
+check the bench also sets ``lanes_twinned``, which it raises and lowers
+only after both lanes have been idle for 200 ns. The bench does not read
+it. The late-take models of ``tb/late_sync`` read it and then draw the wire
+delays and late takes of lanes 0 and 1 alike, so that the two lanes keep
+step in those runs too. Each trial of check E first places the core
+clock's edges against lane 0's by a short joint stop while the lanes are
+idle, so that the stop and the restart fall at the stated times to within
+0.06 ns. The restarts of checks D and E fall at exactly the
+stated time before the lane edge that launches the marked word, because the
+stopped clock's grid is moved there by one longer low slot.
 
 4 Running
 =========
@@ -343,7 +380,13 @@
 C of ``stopped_clock``. ``sim-eco2-miss`` builds that copy and runs
 ``stopped_clock`` on it in both simulators, and it passes only when the run
 ends with ``BENCH FAIL``, exit status 0, errors of each of the three checks
-and no other error.
+and no other error. It builds that copy without ECO 3's RTL and testbench
+patches too, so that it judges checks A, B and C alone.
+
+The copy without ECO 3's RTL patch (``ECO3_RTL=``) must fail checks D and E
+in the same way, and ``sim-eco3-miss`` judges ``stopped_clock`` on it in both
+simulators. Checks A, B and C pass on that copy, so an error of theirs fails
+the target.
 
 The release 1.1 bench was run on the patched copy with review row H7's fix
 as listed below. The default seed is 518507130.
@@ -387,8 +430,12 @@
 and ``stopped_clock`` passes at seeds 1 to 80 in both simulators at four
 lanes and 0.8889 ns, and at the default seed and seeds 1 to 20 in the
 four-state simulator at both lane counts and at 0.8889 and 0.8138 ns
-(``runs/eco2_bench.rst``). The random-start and sign-off rows were not run
-again.
+(``runs/eco2_bench.rst``). With checks D and E, ``stopped_clock`` passes
+at the default seed in both simulators at both lane counts and at 0.8889
+and 0.8138 ns, and the other runs listed in ``runs/eco3_bench.rst`` pass
+again. With lanes 0 and 1 twinned during check E, it also passes in the
+late-take runs at seeds 1 to 8 in both crossing models and both simulators.
+The random-start and sign-off rows were not run again.
 
 Before the marked words at lane edge 1 were driven on purpose,
 ``stopped_clock`` failed its own count of them at ``+seed=65``, because the
@@ -471,10 +518,33 @@
   records no marker for M2, as the close rule of the delay line specifies.
   The check does not predict that case.
 * In check B the clocks return when M2 is still one or four instants away,
-  so M2's word 0 leaves the driver at least 11 ns after the restart. That is
-  outside the window after a restart in which the block specification lets
-  a marked word that meets an unacknowledged request be dropped (about 7 ns
-  with a late first stage), and the check expects M2 to be written.
+  so M2's word 0 leaves the driver at least 11 ns after the restart. Check
+  E covers marked words launched 1 to 3 ns after a restart.
+* Check E judges room for M only through lane 1's copy, which holds only
+  while both lanes take every crossing change at the same edge. The
+  late-take runs keep that by twinning the models of the two lanes, so they
+  run M against late takes and wire delays that both lanes share, never
+  against takes that differ between them. A netlist simulation with wire and
+  cell delays could give the two lanes different pointer crossings near an
+  edge, and the check would then report that the lanes did not keep step. A
+  trial without room judges nothing, and the check fails only if no trial
+  has room.
+* With M launched 1.0 ns after the restart, the buffers had room for it
+  only where the stop's last core edge fell 1.64 to 3.24 ns after lane 0
+  launched a word 0 at 0.8138 ns, and 1.85 to 3.52 ns after it at
+  0.8889 ns, and never where it fell after a word 1 (``runs/eco3_bench.rst``).
+  Check E therefore stops at 2.0 to 2.7 ns after a word 0.
+* Without ECO 3's RTL patch, M is lost in the plain runs only where its
+  word 0 is launched up to about 1.6 ns (0.8138 ns) or 1.7 ns (0.8889 ns)
+  after the restart, and the trials at 2.2 and 2.9 ns pass on that RTL. The
+  wire delays and late takes of the late-take runs widen the window. There,
+  at 0.8889 ns, M was also lost at 2.2 ns in 10 of 16 runs on that RTL, and
+  never at 2.9 ns.
+* In check D, M3 is at risk until the core has read M1 and returned the
+  acknowledge of M2's request, so the window depends on how deep M1 still
+  lies at the second stop. Without ECO 3's RTL patch the last trial, with
+  the first stop 24 instants before M1 and a first run of 34 ns, passes at
+  0.8138 ns.
 
 6 Known misses and weaknesses
 =============================
diff -ruN a/tb/leery_cata_tb.sv b/tb/leery_cata_tb.sv
--- a/tb/leery_cata_tb.sv
+++ b/tb/leery_cata_tb.sv
@@ -2893,10 +2893,365 @@
       next_marker[c] = lane_n[c] + RESTART_GAP;
   endtask
 
+  //----------------------------------------------------------------------------
+  // Markers launched soon after a restart
+  //----------------------------------------------------------------------------
+
+  localparam string CHECK_D = "check D, marker after two stops with room in the buffer";
+  localparam string CHECK_E = "check E, marker launched 1 to 3 ns after a restart";
+
+  // Last rising edges, for restarts placed against a lane edge
+  realtime core_rise_t = 0.0;
+  realtime lane_rise_t [4] = '{default: 0.0};
+
+  always @(posedge core_clk)
+    core_rise_t = $realtime;
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_rise
+    always @(posedge rx_clk[lane])
+      lane_rise_t[lane] = $realtime;
+  end
+
+  // Instants watched at the ports, found by carrier and data. Each carrier's
+  // frequency word must be 0, so that its phase stays as it is.
+  localparam int WATCH_SLOTS = 8;
+
+  int           watch_count = 0;
+  int           watch_carrier [WATCH_SLOTS];
+  int unsigned  watch_index   [WATCH_SLOTS];
+  logic [127:0] watch_data    [WATCH_SLOTS];
+  bit           watch_left    [WATCH_SLOTS];
+  logic         watch_marker  [WATCH_SLOTS];
+
+  function automatic int watch(int c, int unsigned index);
+    int slot;
+    if (sb_fw[c] != 24'h0)
+      fail($sformatf("carrier %0d has frequency word %h, so its instants cannot be found at the ports", c, sb_fw[c]));
+    slot = watch_count;
+    watch_count++;
+    watch_carrier[slot] = c;
+    watch_index[slot]   = index;
+    watch_data[slot]    = derotate(instant_data(seed, c, index), sb_phase[c]);
+    watch_left[slot]    = 1'b0;
+    watch_marker[slot]  = 1'b0;
+    return slot;
+  endfunction
+
+  always @(posedge core_clk)
+    if (reset_acted && out_valid === 1'b1 && out_ready === 1'b1)
+      for (int k = 0; k < watch_count; k++)
+        if (!watch_left[k] && int'(out_carrier) == watch_carrier[k] && out_data == watch_data[k]) begin
+          watch_left[k]   = 1'b1;
+          watch_marker[k] = out_marker;
+        end
+
+  function automatic string watch_result(int slot);
+    if (!watch_left[slot])
+      return "was lost";
+    return $sformatf("left with out_marker %b", watch_marker[slot]);
+  endfunction
+
+  // A watched marked instant must leave with out_marker, and an unmarked one
+  // must leave at all.
+  function automatic void expect_left(int slot, bit marked, string name, string what);
+    if (!watch_left[slot] || (marked && watch_marker[slot] !== 1'b1))
+      fail($sformatf("%s (carrier %0d instant %0d) %s, %s", name, watch_carrier[slot], watch_index[slot],
+                     watch_result(slot), what));
+  endfunction
+
+  // Restarts core_clk and ctl_clk with their first rising edge at edge_fs.
+  // The stopped clock's grid is moved there by one longer low slot, so the
+  // restart stays clean.
+  task automatic restart_core_at(longint edge_fs);
+    longint period_fs;
+    longint half_fs;
+    longint shift_fs;
+    longint boundary_fs;
+    real    period;
+    period    = core_period;
+    period_fs = to_fs(core_period);
+    half_fs   = period_fs / 2;
+    shift_fs  = (edge_fs - to_fs(core_rise_t)) % period_fs;
+    if (shift_fs != 0) begin
+      boundary_fs = to_fs(core_rise_t) + ((to_fs($realtime) - to_fs(core_rise_t)) / half_fs + 1) * half_fs;
+      #(real'(boundary_fs) / 1.0e6 - $realtime + SETTLE);
+      core_period = 2.0 * real'(half_fs + shift_fs) / 1.0e6;
+      #(real'(half_fs) / 1.0e6);
+      core_period = period;
+    end
+    #(real'(edge_fs - half_fs / 2) / 1.0e6 - $realtime);
+    restart_core_clock();
+    @(posedge core_clk);
+    if (to_fs($realtime) != edge_fs)
+      fail($sformatf("core_clk restarted at %0.6f ns, not at %0.6f ns", $realtime, real'(edge_fs) / 1.0e6));
+  endtask
+
+  // Restarts core_clk and ctl_clk lead_ns before the lane edge that
+  // launches word 0 of instant `index` on lane c, which must send at full
+  // rate from the call on.
+  task automatic restart_ahead_of(int c, int unsigned index, real lead_ns);
+    int     ahead;
+    longint launch_fs;
+    ahead = $rtoi(lead_ns / instant_ns(c)) + 1;
+    if (lane_n[c] >= index - ahead) begin
+      fail($sformatf("lane %0d is already at instant %0d, too late to restart %0.2f ns ahead of instant %0d",
+                     c, lane_n[c], lead_ns, index));
+      restart_core_clock();
+      return;
+    end
+    do begin
+      @(posedge rx_clk[c]);
+      #(SETTLE);
+    end while (lane_n[c] < index - ahead || lane_phase[c]);
+    launch_fs = to_fs(lane_rise_t[c] + (2 * ahead + 1) * lane_period[c]);
+    restart_core_at(launch_fs - to_fs(lead_ns));
+  endtask
+
+  // Places the core grid so that its edges fall phase_ns after the edges of
+  // lane c, by a short joint stop while the lanes are idle.
+  task automatic place_core_grid(int c, real phase_ns);
+    stop_core_clock();
+    @(posedge rx_clk[c]);
+    #(SETTLE);
+    restart_core_at(to_fs(lane_rise_t[c] + 3.0 * lane_period[c] + phase_ns));
+  endtask
+
+  // Stops core_clk and ctl_clk at a core edge that falls phase_ns after a
+  // lane edge that launches word 0 on lane c, within 0.06 ns, and returns
+  // the phase that resulted.
+  task automatic stop_core_after_lane(int c, real phase_ns, output real phase);
+    longint period_fs;
+    longint target_fs;
+    longint offset_fs;
+    int     edges;
+    period_fs = to_fs(core_period);
+    edges     = 0;
+    do begin
+      @(posedge rx_clk[c]);
+      #(SETTLE);
+      edges++;
+      target_fs = to_fs(lane_rise_t[c] + phase_ns);
+      offset_fs = (target_fs - to_fs(core_rise_t)) % period_fs;
+    end while ((!lane_phase[c] || (offset_fs > 60000 && offset_fs < period_fs - 60000)) && edges < 64);
+    if (offset_fs > period_fs / 2)
+      offset_fs -= period_fs;
+    #(real'(target_fs - offset_fs - period_fs / 2) / 1.0e6 - $realtime);
+    stop_core_clock();
+    phase = core_rise_t - lane_rise_t[c] + (lane_phase[c] ? 0.0 : lane_period[c]);
+    if (edges >= 64)
+      fail($sformatf("no core edge fell within 0.06 ns of %0.2f ns after an edge of rx_clk%0d", phase_ns, c));
+  endtask
+
+  // STATUS after a trial, then strict scoring again for the sending lanes
+  // once the instants sent before the restart have left or been skipped
+  task automatic settle_after_trial(logic [3:0] lanes, logic [31:0] overflow, longint resume_fs, string what);
+    reg_expect(ADDR_STATUS, overflow, $sformatf("EB_OVERFLOW of the sending lanes alone after %s", what), 32'h0000_0FFF);
+    w1c_read_next_edge(overflow, "EB_OVERFLOW W1C after a marker near a restart");
+    for (int c = 0; c < 4; c++)
+      if (lanes[c]) begin
+        wait (sent_q[c].size() == 0 || sent_q[c][0].sent_fs > resume_fs);
+        set_lenient(c, 1'b0);
+      end
+  endtask
+
+  // Check D. Lane 0 alone sends markers M1, M2 and M3, 512 instants apart.
+  // core_clk and ctl_clk stop `ahead` instants before M1, which fills the
+  // buffer behind it, and return first_lead ns before M2 is launched. They
+  // stop again run_ns after that restart, while the core still drains
+  // towards M1 and holds M2's request, and return second_lead ns before M3.
+  // M3-1 and M3+1 show that the buffer had room for M3.
+  task automatic marker_after_two_stops(int ahead, real first_lead, real run_ns, real second_lead);
+    int unsigned first;
+    int          slots [5];
+    longint      resume_fs;
+    string       what;
+    stop_lanes();
+    next_marker[0]    = 32'hFFFF_FFFF;
+    marker_spacing[0] = DL_INSTANTS;
+    wait_ns(200.0);
+    lane_on[0] = 1'b1;
+    wait_instants(0, 20);
+    set_lenient(0, 1'b1);
+
+    stop_core_clock();
+    first          = lane_n[0] + ahead;
+    next_marker[0] = first;
+    watch_count    = 0;
+    slots[0] = watch(0, first);
+    slots[1] = watch(0, first + DL_INSTANTS);
+    slots[2] = watch(0, first + 2 * DL_INSTANTS - 1);
+    slots[3] = watch(0, first + 2 * DL_INSTANTS);
+    slots[4] = watch(0, first + 2 * DL_INSTANTS + 1);
+
+    restart_ahead_of(0, first + DL_INSTANTS, first_lead);
+    wait_ns(run_ns);
+    stop_core_clock();
+    restart_ahead_of(0, first + 2 * DL_INSTANTS, second_lead);
+    resume_fs = to_fs($realtime + 200.0);
+    what = $sformatf("stop %0d instants before M1, restart %0.2f ns before M2, stop %0.1f ns later, restart %0.2f ns before M3",
+                     ahead, first_lead, run_ns, second_lead);
+
+    wait_instants(0, 4);
+    core_cycles(1000);
+    expect_left(slots[0], 1'b1, "M1", what);
+    expect_left(slots[1], 1'b1, "M2", what);
+    expect_left(slots[2], 1'b0, "M3-1", what);
+    expect_left(slots[3], 1'b1, "M3", what);
+    expect_left(slots[4], 1'b0, "M3+1", what);
+    note($sformatf("check D: %s; M3 %s", what, watch_result(slots[3])));
+    watch_count = 0;
+    settle_after_trial(4'b0001, 32'h0000_0100, resume_fs, "two stops around M1, M2 and M3");
+    marker_spacing[0] = 548;
+    next_marker[0]    = 32'hFFFF_FFFF;
+  endtask
+
+  // Instants remaining ahead of M1 at the second stop set how long M3 is at
+  // risk, so the deeper M1 and the shorter first run go with later M3.
+  task automatic markers_after_two_stops();
+    int  ahead       [6] = '{28, 27, 26, 25, 28, 24};
+    real first_lead  [6] = '{13.0, 13.6, 14.2, 14.8, 15.4, 16.0};
+    real run         [6] = '{30.0, 30.8, 31.6, 32.4, 33.2, 34.0};
+    real second_lead [6] = '{11.0, 12.0, 13.0, 11.5, 15.0, 12.5};
+    check_name = CHECK_D;
+    for (int k = 0; k < 6; k++)
+      marker_after_two_stops(ahead[k], first_lead[k], run[k], second_lead[k]);
+    check_name = "";
+    resume_lanes();
+  endtask
+
+  // Moves rx_clk of lane c onto the edges of lane `reference` by a clean
+  // stop and restart of rx_clk alone. Lane c must be idle.
+  task automatic align_lane_clock(int c, int reference);
+    longint half_fs;
+    longint shift_fs;
+    longint boundary_fs;
+    real    period;
+    half_fs  = to_fs(lane_period[c] / 2.0);
+    period   = lane_period[c];
+    stop_lane_clock(c);
+    shift_fs = (to_fs(lane_rise_t[reference]) - to_fs(lane_rise_t[c])) % half_fs;
+    if (shift_fs < 0)
+      shift_fs += half_fs;
+
+    // One low slot of the stopped clock is made longer by the shift
+    if (shift_fs != 0) begin
+      boundary_fs = to_fs(lane_rise_t[c]) + ((to_fs($realtime) - to_fs(lane_rise_t[c])) / half_fs + 1) * half_fs;
+      #(real'(boundary_fs) / 1.0e6 - $realtime + SETTLE);
+      lane_period[c] = 2.0 * real'(half_fs + shift_fs) / 1.0e6;
+      #(real'(half_fs) / 1.0e6);
+      lane_period[c] = period;
+    end
+
+    @(negedge rx_clk[reference]);
+    #(SETTLE);
+    lane_run[c] = 1'b1;
+    @(posedge rx_clk[reference]);
+    #(SETTLE);
+    if (to_fs(lane_rise_t[c]) != to_fs(lane_rise_t[reference]))
+      fail($sformatf("rx_clk%0d rose at %0.6f ns, not with rx_clk%0d at %0.6f ns", c, lane_rise_t[c],
+                     reference, lane_rise_t[reference]));
+  endtask
+
+  // Check E. Lanes 0 and 1 run on the same edges with the same stream, in
+  // which marker M1 is written during a joint stop that starts `ahead`
+  // instants before it and fills the buffer. M, 512 instants after M1, is
+  // marked on lane 0 only, and its word 0 is launched lead_ns after the
+  // restart. Both buffers hold the same words and see the same reads, so
+  // lane 1's copy of M leaves exactly where lane 0's M found room.
+  int room_trials = 0;
+
+  task automatic marker_after_restart(int ahead, real stop_after, real lead_ns);
+    real         phase;
+    int unsigned first;
+    int unsigned twin;
+    int          slots [6];
+    longint      resume_fs;
+    string       what;
+    stop_lanes();
+    for (int c = 0; c < 2; c++) begin
+      next_marker[c]    = 32'hFFFF_FFFF;
+      marker_spacing[c] = DL_INSTANTS;
+    end
+    marker_spacing[1] = 4 * DL_INSTANTS;
+    wait_ns(200.0);
+    place_core_grid(0, stop_after);
+    @(negedge rx_clk[0]);
+    twin       = lane_n[1] - lane_n[0];
+    lane_on[0] = 1'b1;
+    lane_on[1] = 1'b1;
+    wait_instants(0, 20);
+    set_lenient(0, 1'b1);
+    set_lenient(1, 1'b1);
+
+    stop_core_after_lane(0, stop_after, phase);
+    @(negedge rx_clk[0]);
+    first          = lane_n[0] + ahead;
+    next_marker[0] = first;
+    next_marker[1] = first + twin;
+    watch_count    = 0;
+    slots[0] = watch(0, first);
+    slots[1] = watch(1, first + twin);
+    slots[2] = watch(0, first + DL_INSTANTS);
+    slots[3] = watch(1, first + twin + DL_INSTANTS);
+    slots[4] = watch(0, first + DL_INSTANTS + 1);
+    slots[5] = watch(1, first + twin + DL_INSTANTS + 1);
+
+    restart_ahead_of(0, first + DL_INSTANTS, lead_ns);
+    resume_fs = to_fs($realtime + 200.0);
+    what = $sformatf("last core edge %0.2f ns after lane 0 launched a word 0, %0d instants before M1, M launched %0.2f ns after the restart",
+                     phase, ahead, lead_ns);
+
+    wait_instants(0, 4);
+    core_cycles(1000);
+    expect_left(slots[0], 1'b1, "M1", what);
+    expect_left(slots[1], 1'b1, "M1 of lane 1", what);
+    expect_left(slots[4], 1'b0, "M+1", what);
+    expect_left(slots[5], 1'b0, "M+1 of lane 1", what);
+    if (watch_left[slots[3]]) begin
+      room_trials++;
+      expect_left(slots[2], 1'b1, "M", {what, ", and lane 1's copy of M left, so the buffer had room"});
+    end else if (watch_left[slots[2]])
+      fail($sformatf("M (carrier 0 instant %0d) left while lane 1 dropped its copy, so the lanes did not keep step, %s",
+                     first + DL_INSTANTS, what));
+    note($sformatf("check E: %s; M %s, lane 1's copy %s", what, watch_result(slots[2]), watch_result(slots[3])));
+    watch_count = 0;
+    settle_after_trial(4'b0011, 32'h0000_0300, resume_fs, "a marker launched just after a restart");
+    for (int c = 0; c < 2; c++) begin
+      marker_spacing[c] = 548;
+      next_marker[c]    = 32'hFFFF_FFFF;
+    end
+  endtask
+
+  // Set while lanes 0 and 1 run as twins. Synchronizer models that draw
+  // their late takes for each lane read it and then draw alike for both
+  // lanes. It changes only while both lanes are idle and their crossings
+  // at rest.
+  bit lanes_twinned = 1'b0;
+
+  task automatic markers_after_restart();
+    check_name  = CHECK_E;
+    room_trials = 0;
+    stop_lanes();
+    align_lane_clock(1, 0);
+    wait_ns(200.0);
+    lanes_twinned = 1'b1;
+    for (int k = 0; k < 8; k++)
+      marker_after_restart(2 + (k % 3), 2.0 + 0.1 * k, k < 6 ? 1.0 + 0.1 * k : 2.2 + 0.7 * (k - 6));
+    note($sformatf("check E: lane 1's buffer had room for M in %0d of 8 trials", room_trials));
+    if (room_trials == 0)
+      fail("no trial had room for M, so no marker launched just after a restart was judged");
+    stop_lanes();
+    wait_ns(200.0);
+    lanes_twinned = 1'b0;
+    wait_ns(20.0);
+    check_name = "";
+    resume_lanes();
+  endtask
+
   task automatic test_stopped_clock();
     int     longest;
     longint resume_fs;
-    watchdog_ns = 150000.0;
+    watchdog_ns = 250000.0;
     power_up();
     load_freq_words(24'h0F0000, 24'h00F000, 24'h000F00, 24'h0000F0);
     start_lanes(60, 70, 80, 90);
@@ -3052,6 +3407,12 @@
     markers_during_drain();
     lane_first_reopens();
     wait_instants(0, RESTART_GAP + 60);
+
+    // Markers launched soon after a restart that finds a full buffer, after
+    // two stops and after one
+    markers_after_two_stops();
+    markers_after_restart();
+    wait_instants(0, 60);
     reg_expect(ADDR_STATUS, 32'h0, "no status bit after the last stops");
     check_residual();
     expect_outputs(200);
