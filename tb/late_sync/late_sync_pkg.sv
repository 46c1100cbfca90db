//==============================================================================
// late_sync_pkg.sv
// Settings and counts of the late synchronizer models
//==============================================================================

`timescale 1ns/1fs

package late_sync_pkg;

  // Settings
  bit          loaded       = 1'b0;
  int unsigned base_seed    = 1;
  int          late_percent = 50;
  int          late_edges   = 1;
  real         wire_ns      = 0.6;
  real         spread_ns    = 0.15;
  real         window_ns    = 0.6;

  // Counts
  longint      changes_bit   = 0;
  longint      late_bit      = 0;
  longint      changes_bus   = 0;
  longint      late_bus      = 0;
  longint      releases      = 0;
  longint      late_releases = 0;

  // Twinned lanes, set by the bench through late_sync_top
  bit          twin_lanes         = 1'b0;
  longint      twin_changes_bit   = 0;
  longint      twin_late_bit      = 0;
  longint      twin_changes_bus   = 0;
  longint      twin_late_bus      = 0;
  longint      twin_releases      = 0;
  longint      twin_late_releases = 0;

  function automatic void load_settings();
    if (loaded)
      return;
    loaded = 1'b1;
    if (!$value$plusargs("late_seed=%d", base_seed))
      if (!$value$plusargs("seed=%d", base_seed))
        base_seed = 1;
    void'($value$plusargs("late_percent=%d", late_percent));
    void'($value$plusargs("late_edges=%d", late_edges));
    void'($value$plusargs("wire_ns=%f", wire_ns));
    void'($value$plusargs("spread_ns=%f", spread_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    if (spread_ns > wire_ns)
      spread_ns = wire_ns;
    $display("LATE_SYNC seed %0d late_percent %0d late_edges %0d wire_ns %0.3f spread_ns %0.3f window_ns %0.3f",
             base_seed, late_percent, late_edges, wire_ns, spread_ns, window_ns);
  endfunction

  // One stream per instance, from the seed and the instance path
  function automatic int unsigned instance_seed(string path);
    int unsigned hash;
    load_settings();
    hash = 32'h811C_9DC5 ^ base_seed;
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ 32'(path[i])) * 32'h0100_0193;
    return hash == 0 ? 32'h1 : hash;
  endfunction

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Only a change that reached the first stage less than window_ns before
  // the edge can be taken late. An older change has settled, and a late
  // take of it would break the one-bit steps of a Gray pointer.
  function automatic bit choose_late(ref int unsigned state, input real age_ns);
    if (late_edges <= 0 || age_ns >= window_ns)
      return 1'b0;
    return (next_random(state) % 100) < 32'(late_percent);
  endfunction

  function automatic real choose_delay(ref int unsigned state, input real span_ns);
    return span_ns * real'(next_random(state) % 1001) / 1000.0;
  endfunction

  // A level wire takes 0 to wire_ns
  function automatic real choose_wire(ref int unsigned state);
    return choose_delay(state, wire_ns);
  endfunction

  // Place of a synchronizer of lane 0 or 1, with the lane number replaced by
  // N, or an empty string for any other synchronizer
  function automatic string twin_place(string path);
    string prefixes [4] = '{".u_lane_rx", ".u_lane_drain", ".u_rst_rx", ".u_rst_core_rx"};
    int    digit;
    foreach (prefixes[k])
      for (int i = 0; i + prefixes[k].len() < path.len(); i++)
        if (path.substr(i, i + prefixes[k].len() - 1) == prefixes[k]) begin
          digit = i + prefixes[k].len();
          if (path[digit] != "0" && path[digit] != "1")
            return "";
          return {path.substr(0, digit - 1), "N", path.substr(digit + 1, path.len() - 1)};
        end
    return "";
  endfunction

  // While the lanes are twinned, a late choice is a function of the seed,
  // the place and the time of the edge, so that lanes 0 and 1 choose alike
  // at the same edge whatever each drew before.
  function automatic bit choose_late_at(int unsigned place_seed, input realtime edge_ns, input real age_ns);
    longint unsigned mix;
    if (late_edges <= 0 || age_ns >= window_ns)
      return 1'b0;
    mix = {place_seed, base_seed} + longint'(edge_ns * 1.0e6) * 64'h9E37_79B9_7F4A_7C15;
    mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
    mix = mix ^ (mix >> 31);
    return (mix % 100) < 64'(late_percent);
  endfunction

endpackage
