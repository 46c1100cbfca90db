//==============================================================================
// leery_cata_tb.sv
// Top-level self-checking testbench
//==============================================================================

`timescale 1ns/1fs

module leery_cata_tb;

  import leery_tb_pkg::*;

  //============================================================================
  // Ports
  //============================================================================

  logic         core_clk   = 1'b0;
  logic         ctl_clk    = 1'b0;
  logic         rx_clk      [4] = '{default: 1'b0};
  logic         rst_core_n = 1'b0;
  logic         rst_ctl_n  = 1'b0;
  logic         rst_rx_n    [4] = '{default: 1'b0};
  logic [63:0]  lane_data   [4] = '{default: '0};
  logic         lane_valid  [4] = '{default: 1'b0};
  logic         lane_marker [4] = '{default: 1'b0};

  wire  [127:0] out_data;
  wire          out_valid;
  wire  [1:0]   out_carrier;
  wire          out_marker;
  logic         out_ready   = 1'b1;

  logic [23:0]  ref_time    = '0;
  logic         ref_sym     = 1'b0;
  logic         err_valid   = 1'b0;
  logic [1:0]   err_carrier = '0;
  logic [15:0]  err_freq    = '0;

  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  wire  [15:0]  scan_out;

  //============================================================================
  // Design under test
  //============================================================================

  leery_cata dut (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rst_core_n    (rst_core_n),
    .rst_ctl_n     (rst_ctl_n),
    .rst_rx0_n     (rst_rx_n[0]),
    .rst_rx1_n     (rst_rx_n[1]),
    .rst_rx2_n     (rst_rx_n[2]),
    .rst_rx3_n     (rst_rx_n[3]),
    .lane0_data    (lane_data[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_marker  (lane_marker[0]),
    .lane1_data    (lane_data[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_marker  (lane_marker[1]),
    .lane2_data    (lane_data[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_marker  (lane_marker[2]),
    .lane3_data    (lane_data[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_marker  (lane_marker[3]),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_carrier   (out_carrier),
    .out_marker    (out_marker),
    .out_ready     (out_ready),
    .ref_time      (ref_time),
    .ref_sym       (ref_sym),
    .err_valid     (err_valid),
    .err_carrier   (err_carrier),
    .err_freq      (err_freq),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  //============================================================================
  // Run settings
  //============================================================================

  // Inputs change this long after the edge that launches them
  localparam real SETTLE = 0.05;

  // Instants between a reset release and the marker that restarts the lane
  localparam int RESTART_GAP = 40;

  // Outputs of a flushed carrier that may still leave after a reset, in core cycles
  localparam int LANE_FLUSH_TAIL = 40;
  localparam int CORE_FLUSH_TAIL = 5;

  string       test_name;
  int          derot_lanes;
  int unsigned seed;
  real         core_period;
  real         lane_period [4];
  real         watchdog_ns;
  bit          clocks_started = 1'b0;
  logic [31:0] rng_state;

  //============================================================================
  // Random numbers
  //============================================================================

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic real rand_real(real low, real high);
    return low + (high - low) * real'(rand32() % 32'd1000000) / 1000000.0;
  endfunction

  //============================================================================
  // Errors and finish
  //============================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  //============================================================================
  // Clocks
  //============================================================================

  bit core_run = 1'b1;
  bit lane_run [4] = '{default: 1'b1};
  longint core_cycle = 0;
  longint ctl_cycle = 0;

  // ctl_clk toggles on every rising core edge, so both rise together.
  initial begin : core_clock
    wait (clocks_started);
    forever begin
      #(core_period / 2.0);
      if (core_clk)
        core_clk = 1'b0;
      else if (core_run) begin
        core_clk = 1'b1;
        ctl_clk  = ~ctl_clk;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      wait (clocks_started);
      #(rand_real(0.0, lane_period[lane]));
      forever begin
        #(lane_period[lane] / 2.0);
        if (rx_clk[lane])
          rx_clk[lane] = 1'b0;
        else if (lane_run[lane])
          rx_clk[lane] = 1'b1;
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(SETTLE);
  endtask

  task automatic ctl_cycles(int count);
    repeat (count) @(posedge ctl_clk);
    #(SETTLE);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  function automatic real instant_ns(int c);
    return 2.0 * lane_period[c];
  endfunction

  //============================================================================
  // Lane stimulus
  //============================================================================

  typedef struct packed {
    logic [127:0] data;
    logic         marked;
    logic         expect_mark;
    logic [31:0]  index;
    logic [63:0]  sent_fs;
  } instant_t;

  instant_t     sent_q [4][$];

  bit           lane_on          [4] = '{default: 1'b0};
  bit           lane_stop        [4] = '{default: 1'b0};
  int           lane_gap         [4] = '{default: 0};
  bit           lane_phase       [4] = '{default: 1'b0};
  int unsigned  lane_n           [4] = '{default: 0};
  logic [127:0] lane_cur         [4];
  bit           lane_cur_marked  [4];
  bit           lane_cur_expect  [4];
  longint       lane_cur_fs      [4];
  int unsigned  next_marker      [4] = '{default: 32'hFFFF_FFFF};
  int unsigned  marker_spacing   [4] = '{default: 548};
  bit           suppress_mark    [4] = '{default: 1'b0};
  int unsigned  markers_sent     [4] = '{default: 0};
  int unsigned  last_marker_n    [4];
  realtime      last_marker_t    [4];
  longint       words_sent       [4] = '{default: 0};

  function automatic longint to_fs(realtime value);
    return longint'(value * 1.0e6);
  endfunction

  logic [63:0] next_data   [4];
  logic        next_valid  [4];
  logic        next_marker_bit [4];

  function automatic void drive_lane(int c);
    bit       send;
    instant_t entry;
    if (lane_stop[c] && !lane_phase[c]) begin
      lane_on[c]   = 1'b0;
      lane_stop[c] = 1'b0;
    end
    send = lane_on[c];
    if (send && lane_gap[c] > 0)
      send = (rand32() % 1000) >= 32'(lane_gap[c]);
    if (!send) begin
      next_valid[c]      = 1'b0;
      next_marker_bit[c] = 1'b0;
      next_data[c]       = {rand32(), rand32()};
      return;
    end
    if (!lane_phase[c]) begin
      lane_cur[c]        = instant_data(seed, c, lane_n[c]);
      lane_cur_marked[c] = lane_n[c] >= next_marker[c];
      lane_cur_expect[c] = lane_cur_marked[c] && !suppress_mark[c];
      lane_cur_fs[c]     = to_fs($realtime);
      if (lane_cur_marked[c]) begin
        if (suppress_mark[c])
          suppress_mark[c] = 1'b0;
        last_marker_n[c] = lane_n[c];
        last_marker_t[c] = $realtime;
        next_marker[c]   = lane_n[c] + marker_spacing[c];
        markers_sent[c]++;
      end
      next_data[c]       = lane_cur[c][63:0];
      next_marker_bit[c] = lane_cur_marked[c];
    end else begin
      next_data[c]      = lane_cur[c][127:64];
      next_marker_bit[c] = 1'b0;
      entry.data        = lane_cur[c];
      entry.marked      = lane_cur_marked[c];
      entry.expect_mark = lane_cur_expect[c];
      entry.index       = lane_n[c];
      entry.sent_fs     = lane_cur_fs[c];
      sent_q[c].push_back(entry);
      lane_n[c]++;
    end
    next_valid[c] = 1'b1;
    lane_phase[c] = ~lane_phase[c];
    words_sent[c]++;
  endfunction

  // Lane words change at the lane edge, after the receiver has sampled the
  // previous word.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_driver
    always @(posedge rx_clk[lane]) begin
      drive_lane(lane);
      lane_data[lane]   <= next_data[lane];
      lane_valid[lane]  <= next_valid[lane];
      lane_marker[lane] <= next_marker_bit[lane];
    end
  end

  //============================================================================
  // Reference timer and error reports
  //============================================================================

  bit          ref_script_on    = 1'b0;
  logic [23:0] ref_script_value = '0;
  bit          ref_sym_request  = 1'b0;
  logic [23:0] ref_sym_value    = '0;
  realtime     ref_t0           = 0.0;
  int          ref_sym_instants = 548;
  int          ref_last_symbol  = -1;

  always @(posedge core_clk) begin : reference_timer
    int count;
    int symbol;
    if (ref_sym_request) begin
      ref_time        <= ref_sym_value;
      ref_sym         <= 1'b1;
      ref_sym_request = 1'b0;
    end else if (ref_script_on) begin
      ref_time <= ref_script_value;
      ref_sym  <= 1'b0;
    end else begin
      count = ($realtime > ref_t0) ? $rtoi(($realtime - ref_t0) / (REF_INSTANT_NS / 16.0)) : 0;
      symbol = count / (16 * ref_sym_instants);
      ref_time <= 24'(count);
      ref_sym  <= symbol != ref_last_symbol;
      ref_last_symbol = symbol;
    end
  end

  task automatic pulse_ref_sym(logic [23:0] value);
    ref_sym_value   = value;
    ref_sym_request = 1'b1;
    wait (!ref_sym_request);
    core_cycles(1);
  endtask

  task automatic err_report(int c, logic [15:0] value, int count = 1);
    @(posedge core_clk);
    #(SETTLE);
    err_valid   = 1'b1;
    err_carrier = 2'(c);
    err_freq    = value;
    repeat (count) @(posedge core_clk);
    #(SETTLE);
    err_valid = 1'b0;
    err_freq  = 16'(rand32());
  endtask

  //============================================================================
  // Output ready
  //============================================================================

  typedef enum int {READY_HIGH, READY_LOW, READY_PATTERN, READY_RANDOM} ready_mode_e;

  ready_mode_e ready_mode      = READY_HIGH;
  int          ready_low_cyc   = 0;
  int          ready_period    = 1;
  int          ready_permille  = 0;
  int          ready_count     = 0;

  always @(posedge core_clk) begin : ready_driver
    case (ready_mode)
      READY_HIGH:    out_ready <= 1'b1;
      READY_LOW:     out_ready <= 1'b0;
      READY_PATTERN: begin
        out_ready   <= ready_count >= ready_low_cyc;
        ready_count = (ready_count + 1) % ready_period;
      end
      default:       out_ready <= (rand32() % 1000) >= 32'(ready_permille);
    endcase
  end

  //============================================================================
  // Scoreboard
  //============================================================================

  typedef enum int {SB_STRICT, SB_LENIENT, SB_FLUSH} sb_mode_e;

  logic [23:0] sincos_rom [0:4095];

  sb_mode_e    sb_mode          [4] = '{default: SB_FLUSH};
  int unsigned flush_boundary   [4] = '{default: 0};
  longint      flush_tail_fs    [4] = '{default: 0};
  longint      flush_first      [4] = '{default: -1};
  longint      flush_last       [4] = '{default: -1};
  bit          flush_keep_phase [4] = '{default: 1'b0};
  bit          flush_lenient    [4] = '{default: 1'b0};
  bit          flush_clears_fw  [4] = '{default: 1'b0};
  bit          flush_nested     [4] = '{default: 1'b0};
  logic [23:0] sb_phase         [4] = '{default: '0};
  logic [23:0] sb_fw            [4] = '{default: '0};
  int unsigned out_total        [4] = '{default: 0};
  int unsigned out_restarts     [4] = '{default: 0};
  bit          carrier_off      [4] = '{default: 1'b0};
  longint      marks_out_fs     [4][$];

  bit          latency_check    = 1'b0;
  int          delay_expect     [4] = '{default: 0};
  int          delay_previous   [4] = '{default: 0};
  real         latency_min_seen = 1.0e9;
  real         latency_max_seen = 0.0;

  bit          measure_on       = 1'b0;
  longint      measure_count    = 0;
  realtime     measure_first    = 0.0;
  realtime     measure_last     = 0.0;

  function automatic logic [127:0] derotate(logic [127:0] data, logic [23:0] phase);
    return derotate_with(data, sincos_rom[phase[23:12]]);
  endfunction

  function automatic string describe(int c, instant_t entry);
    return $sformatf("carrier %0d instant %0d (marked %0d, sent %0.3f ns)",
                     c, entry.index, entry.marked, real'(entry.sent_fs) / 1.0e6);
  endfunction

  function automatic void check_latency(int c, instant_t entry);
    real latency;
    real low;
    real high;
    int  shortest;
    int  longest;
    latency  = $realtime - real'(entry.sent_fs) / 1.0e6;
    shortest = delay_previous[c] < delay_expect[c] ? delay_previous[c] : delay_expect[c];
    longest  = delay_previous[c] > delay_expect[c] ? delay_previous[c] : delay_expect[c];
    low      = shortest * instant_ns(c) + LATENCY_MIN_NS;
    high     = longest * instant_ns(c) + LATENCY_MAX_NS;
    if (latency < low || latency > high)
      fail($sformatf("%s left after %0.1f ns, expected %0.1f to %0.1f ns for delay %0d",
                     describe(c, entry), latency, low, high, delay_expect[c]));
    latency = latency - delay_expect[c] * instant_ns(c);
    if (shortest == longest) begin
      if (latency < latency_min_seen) latency_min_seen = latency;
      if (latency > latency_max_seen) latency_max_seen = latency;
    end
    delay_previous[c] = delay_expect[c];
  endfunction

  function automatic void accept(int c, instant_t entry, logic marker);
    if (marker !== entry.expect_mark)
      fail($sformatf("%s left with out_marker %0d, expected %0d", describe(c, entry), marker, entry.expect_mark));
    if (entry.expect_mark) begin
      marks_out_fs[c].push_back(to_fs($realtime));
      if (latency_check)
        check_latency(c, entry);
    end
    sb_phase[c] = sb_phase[c] + sb_fw[c];
    out_total[c]++;
  endfunction

  // Searches the pending instants of carrier c for one that derotates to the
  // output at the current phase.
  function automatic int find_match(int c, logic [127:0] data, int first, logic [23:0] phase);
    for (int j = first; j < sent_q[c].size(); j++)
      if (derotate(sent_q[c][j].data, phase) == data)
        return j;
    return -1;
  endfunction

  // Names the pending instants that an unexpected output came from. Word 0
  // holds antennas 0 and 1 and word 1 antennas 2 and 3, so each half of the
  // output is traced on its own, which shows a mispaired instant.
  function automatic string identify(int c, logic [127:0] data);
    logic [127:0] expected;
    string        low_source;
    string        high_source;
    low_source  = "";
    high_source = "";
    for (int j = 0; j < sent_q[c].size(); j++) begin
      for (int which = 0; which < 2; which++) begin
        expected = derotate(sent_q[c][j].data, which == 0 ? sb_phase[c] : 24'h0);
        if (expected == data)
          return $sformatf("instant %0d (marked %0d) at %s", sent_q[c][j].index, sent_q[c][j].marked,
                           which == 0 ? "the running phase" : "phase 0");
        if (low_source == "" && expected[63:0] == data[63:0])
          low_source = $sformatf("word 0 of instant %0d", sent_q[c][j].index);
        if (high_source == "" && expected[127:64] == data[127:64])
          high_source = $sformatf("word 1 of instant %0d", sent_q[c][j].index);
      end
    end
    if (low_source != "" || high_source != "")
      return $sformatf("a mixed instant (%s, %s)", low_source == "" ? "word 0 unknown" : low_source,
                       high_source == "" ? "word 1 unknown" : high_source);
    return "no pending instant";
  endfunction

  // After a wrong restart, scoring goes on from the instant that did leave,
  // so that one fault is reported once.
  function automatic void resync_after_error(int c, logic [127:0] data, logic marker);
    instant_t entry;
    for (int j = 0; j < sent_q[c].size(); j++) begin
      for (int which = 0; which < 2; which++) begin
        if (derotate(sent_q[c][j].data, which == 0 ? sb_phase[c] : 24'h0) == data) begin
          entry = sent_q[c][j];
          drop_front(c, j + 1);
          if (which == 1)
            sb_phase[c] = '0;
          sb_mode[c]  = SB_STRICT;
          sb_phase[c] = sb_phase[c] + sb_fw[c];
          out_total[c]++;
          return;
        end
      end
    end
  endfunction

  function automatic void drop_front(int c, int count);
    repeat (count)
      void'(sent_q[c].pop_front());
  endfunction

  function automatic void score_output(int c, logic [127:0] data, logic marker);
    instant_t    entry;
    int          j;
    logic [23:0] start_phase;

    if (carrier_off[c])
      fail($sformatf("carrier %0d left an instant while it was disabled", c));

    case (sb_mode[c])

      SB_STRICT: begin
        if (sent_q[c].size() == 0) begin
          fail($sformatf("carrier %0d left an instant that was never sent", c));
          return;
        end
        entry = sent_q[c][0];
        if (derotate(entry.data, sb_phase[c]) == data) begin
          void'(sent_q[c].pop_front());
          accept(c, entry, marker);
          return;
        end
        j = find_match(c, data, 1, sb_phase[c]);
        if (j > 0) begin
          fail($sformatf("%s expected, but instant %0d left: %0d instants lost",
                         describe(c, entry), sent_q[c][j].index, j));
          drop_front(c, j);
          entry = sent_q[c].pop_front();
          accept(c, entry, marker);
        end else begin
          fail($sformatf("%s expected %h at phase %h, got %h from %s",
                         describe(c, entry), derotate(entry.data, sb_phase[c]), sb_phase[c], data, identify(c, data)));
          void'(sent_q[c].pop_front());
          sb_phase[c] = sb_phase[c] + sb_fw[c];
        end
      end

      SB_LENIENT: begin
        j = find_match(c, data, 0, sb_phase[c]);
        if (j < 0) begin
          fail($sformatf("carrier %0d left %h, which matches no pending instant at phase %h",
                         c, data, sb_phase[c]));
          sb_phase[c] = sb_phase[c] + sb_fw[c];
          return;
        end
        drop_front(c, j);
        entry = sent_q[c].pop_front();
        accept(c, entry, marker);
      end

      default: begin
        // Instants granted before the flush may still leave.
        if (sent_q[c].size() > 0 && sent_q[c][0].index < flush_boundary[c] &&
            to_fs($realtime) <= flush_tail_fs[c] &&
            derotate(sent_q[c][0].data, sb_phase[c]) == data) begin
          entry = sent_q[c].pop_front();
          accept(c, entry, marker);
          return;
        end
        // A flush that met the restart of the one before: that restart
        // instant may still leave.
        if (flush_nested[c] && to_fs($realtime) <= flush_tail_fs[c]) begin
          for (int k = 0; k < sent_q[c].size() && sent_q[c][k].index < flush_boundary[c]; k++) begin
            if (sent_q[c][k].marked && derotate(sent_q[c][k].data, 24'h0) == data) begin
              entry = sent_q[c][k];
              drop_front(c, k + 1);
              sb_phase[c] = '0;
              accept(c, entry, marker);
              return;
            end
          end
        end
        start_phase = flush_keep_phase[c] ? sb_phase[c] : 24'h0;
        j = -1;
        for (int k = 0; k < sent_q[c].size(); k++) begin
          if (sent_q[c][k].index < flush_boundary[c] || !sent_q[c][k].marked)
            continue;
          if (flush_first[c] >= 0 && longint'(sent_q[c][k].index) < flush_first[c])
            continue;
          if (derotate(sent_q[c][k].data, start_phase) == data) begin
            j = k;
            break;
          end
          if (flush_first[c] >= 0)
            break;
        end
        if (j < 0) begin
          if (flush_first[c] >= 0)
            fail($sformatf("carrier %0d restarted with %s, not with the first marked instant %0d after its flush",
                           c, identify(c, data), flush_first[c]));
          else
            fail($sformatf("carrier %0d restarted with %s, not with a marked instant sent after its flush",
                           c, identify(c, data)));
          resync_after_error(c, data, marker);
          if (sb_mode[c] != SB_FLUSH)
            note($sformatf("carrier %0d scored on from that instant", c));
          return;
        end
        entry = sent_q[c][j];
        if (flush_last[c] >= 0 && longint'(entry.index) > flush_last[c])
          fail($sformatf("%s restarted the carrier, later than instant %0d", describe(c, entry), flush_last[c]));
        drop_front(c, j + 1);
        if (!flush_keep_phase[c])
          sb_phase[c] = '0;
        if (flush_clears_fw[c])
          sb_fw[c] = '0;
        out_restarts[c]++;
        sb_mode[c] = flush_lenient[c] ? SB_LENIENT : SB_STRICT;
        accept(c, entry, marker);
      end

    endcase
  endfunction

  //============================================================================
  // Output monitor
  //============================================================================

  logic         held_pending = 1'b0;
  logic [127:0] held_data;
  logic [1:0]   held_carrier;
  logic         held_marker;
  int           core_reset_cycles = 0;
  bit           reset_acted = 1'b0;

  // Outputs are judged only once a core reset has acted, because the design
  // may power up in any state.
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;

    if (reset_acted && held_pending &&
        !(out_valid && out_data == held_data && out_carrier == held_carrier &&
          out_marker == held_marker))
      fail("out_data, out_carrier or out_marker changed while out_valid waited for out_ready");

    if (reset_acted && out_valid && out_ready) begin
      score_output(int'(out_carrier), out_data, out_marker);
      if (measure_on) begin
        if (measure_count == 0)
          measure_first = $realtime;
        measure_last = $realtime;
        measure_count++;
      end
    end

    held_pending = out_valid && !out_ready && core_reset_cycles == 0;
    held_data    = out_data;
    held_carrier = out_carrier;
    held_marker  = out_marker;

    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > CORE_FLUSH_TAIL)
      reset_acted = 1'b1;
    if (core_reset_cycles > CORE_FLUSH_TAIL && out_valid)
      fail("out_valid is 1 while the core is in reset");
  end

  //============================================================================
  // AXI4-Lite master
  //============================================================================

  bit          aw_fire;
  bit          w_fire;
  bit          b_fire;
  bit          ar_fire;
  bit          r_fire;
  logic [1:0]  b_fire_resp;
  logic [31:0] r_fire_data;
  logic [1:0]  r_fire_resp;
  longint      aw_fire_cycle;
  longint      w_fire_cycle;
  longint      ar_fire_cycle;
  bit          axi_abort = 1'b0;
  int          ctl_reset_cycles = 0;
  bit          b_wait = 1'b0;
  bit          r_wait = 1'b0;
  logic [31:0] r_hold_data;

  longint      b_rise_cycle;
  longint      r_rise_cycle;
  logic        bvalid_seen = 1'b0;
  logic        rvalid_seen = 1'b0;

  always @(posedge ctl_clk) begin
    ctl_cycle   <= ctl_cycle + 1;
    if (s_axi_bvalid && !bvalid_seen)
      b_rise_cycle <= ctl_cycle;
    if (s_axi_rvalid && !rvalid_seen)
      r_rise_cycle <= ctl_cycle;
    bvalid_seen <= s_axi_bvalid;
    rvalid_seen <= s_axi_rvalid;
    aw_fire     <= s_axi_awvalid && s_axi_awready;
    w_fire      <= s_axi_wvalid && s_axi_wready;
    b_fire      <= s_axi_bvalid && s_axi_bready;
    ar_fire     <= s_axi_arvalid && s_axi_arready;
    r_fire      <= s_axi_rvalid && s_axi_rready;
    b_fire_resp <= s_axi_bresp;
    r_fire_data <= s_axi_rdata;
    r_fire_resp <= s_axi_rresp;
    if (s_axi_awvalid && s_axi_awready)
      aw_fire_cycle <= ctl_cycle;
    if (s_axi_wvalid && s_axi_wready)
      w_fire_cycle <= ctl_cycle;
    if (s_axi_arvalid && s_axi_arready)
      ar_fire_cycle <= ctl_cycle;

    // Slave rules
    if (s_axi_bvalid && (s_axi_awready || s_axi_wready))
      fail("awready or wready is 1 while a write response is pending");
    if (s_axi_rvalid && s_axi_arready)
      fail("arready is 1 while a read response is pending");
    if (b_wait && !s_axi_bvalid && ctl_reset_cycles == 0)
      fail("bvalid fell before bready");
    if (r_wait && (!s_axi_rvalid || s_axi_rdata !== r_hold_data) && ctl_reset_cycles == 0)
      fail("rvalid fell or rdata changed before rready");
    b_wait      = s_axi_bvalid && !s_axi_bready;
    r_wait      = s_axi_rvalid && !s_axi_rready;
    r_hold_data = s_axi_rdata;

    ctl_reset_cycles = rst_ctl_n ? 0 : ctl_reset_cycles + 1;
    if (ctl_reset_cycles > 4 &&
        (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail("an AXI ready or valid output is 1 while rst_ctl_n is low");
  end

  task automatic axi_aw(logic [11:0] addr, int lag, output bit ok);
    ok = 1'b0;
    @(posedge ctl_clk);
    repeat (lag) @(posedge ctl_clk);
    #(SETTLE);
    s_axi_awaddr  = addr;
    s_axi_awvalid = 1'b1;
    forever begin
      @(posedge ctl_clk);
      #(SETTLE);
      if (aw_fire) begin
        ok = 1'b1;
        break;
      end
      if (axi_abort)
        break;
    end
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 12'(rand32());
  endtask

  task automatic axi_w(logic [31:0] data, logic [3:0] strb, int lag, output bit ok);
    ok = 1'b0;
    @(posedge ctl_clk);
    repeat (lag) @(posedge ctl_clk);
    #(SETTLE);
    s_axi_wdata  = data;
    s_axi_wstrb  = strb;
    s_axi_wvalid = 1'b1;
    forever begin
      @(posedge ctl_clk);
      #(SETTLE);
      if (w_fire) begin
        ok = 1'b1;
        break;
      end
      if (axi_abort)
        break;
    end
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = rand32();
  endtask

  task automatic axi_b(int lag, output bit ok);
    ok = 1'b0;
    repeat (lag) @(posedge ctl_clk);
    #(SETTLE);
    s_axi_bready = 1'b1;
    forever begin
      @(posedge ctl_clk);
      #(SETTLE);
      if (b_fire) begin
        ok = 1'b1;
        if (b_fire_resp != 2'b00)
          fail($sformatf("bresp %0d, expected OKAY", b_fire_resp));
        break;
      end
      if (axi_abort)
        break;
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_ar(logic [11:0] addr, int lag, output bit ok);
    ok = 1'b0;
    @(posedge ctl_clk);
    repeat (lag) @(posedge ctl_clk);
    #(SETTLE);
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge ctl_clk);
      #(SETTLE);
      if (ar_fire) begin
        ok = 1'b1;
        break;
      end
      if (axi_abort)
        break;
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'(rand32());
  endtask

  task automatic axi_r(int lag, output logic [31:0] data, output bit ok);
    ok   = 1'b0;
    data = '0;
    repeat (lag) @(posedge ctl_clk);
    #(SETTLE);
    s_axi_rready = 1'b1;
    forever begin
      @(posedge ctl_clk);
      #(SETTLE);
      if (r_fire) begin
        ok   = 1'b1;
        data = r_fire_data;
        if (r_fire_resp != 2'b00)
          fail($sformatf("rresp %0d, expected OKAY", r_fire_resp));
        break;
      end
      if (axi_abort)
        break;
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           int aw_lag = 0, int w_lag = 0, int b_lag = 0);
    bit aw_ok;
    bit w_ok;
    bit b_ok;
    fork
      axi_aw(addr, aw_lag, aw_ok);
      axi_w(data, strb, w_lag, w_ok);
    join
    if (!(aw_ok && w_ok)) begin
      if (!axi_abort)
        fail($sformatf("write to %h was not accepted", addr));
      return;
    end
    axi_b(b_lag, b_ok);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int ar_lag = 0, input int r_lag = 0);
    bit ok;
    data = '0;
    axi_ar(addr, ar_lag, ok);
    if (!ok) begin
      if (!axi_abort)
        fail($sformatf("read of %h was not accepted", addr));
      return;
    end
    axi_r(r_lag, data, ok);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what, logic [31:0] mask = '1);
    logic [31:0] value;
    axi_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, value, expected, mask));
  endtask

  task automatic write_freq(int c, logic [23:0] word);
    axi_write(ADDR_FREQ + 12'(4 * c), {8'h00, word});
    sb_fw[c] = word;
  endtask

  task automatic set_ctrl(logic [31:0] value);
    axi_write(ADDR_CTRL, value);
  endtask

  // W1C write of STATUS with a read whose rvalid rises one ctl edge after
  // bvalid. That read returns the value just after the write's core edge,
  // where the clear acts, so every bit of mask must read 0 unless it is set
  // again. A clear one core edge late still shows the bits at 1.
  task automatic w1c_read_next_edge(logic [31:0] mask, string what);
    logic [31:0] value;
    fork
      axi_write(ADDR_STATUS, mask);
      axi_read(ADDR_STATUS, value, 1, 0);
    join
    if (r_rise_cycle != b_rise_cycle + 1)
      fail($sformatf("%s: rvalid rose at ctl cycle %0d, not one cycle after bvalid (%0d)",
                     what, r_rise_cycle, b_rise_cycle));
    else if ((value & mask) != 32'h0)
      fail($sformatf("%s: STATUS reads %h one ctl edge after the W1C write of %h, not cleared at the write's core edge",
                     what, value, mask));
  endtask

  //============================================================================
  // Resets
  //============================================================================

  function automatic void flush_carrier(int c, int tail_cycles);
    flush_nested[c]     = sb_mode[c] == SB_FLUSH;
    sb_mode[c]          = SB_FLUSH;
    flush_boundary[c]   = lane_n[c] + (lane_phase[c] ? 1 : 0);
    flush_tail_fs[c]    = to_fs($realtime + tail_cycles * core_period);
    flush_first[c]      = -1;
    flush_last[c]       = -1;
    flush_keep_phase[c] = 1'b0;
    flush_lenient[c]    = 1'b0;
    flush_clears_fw[c]  = 1'b1;
  endfunction

  // The next marker of lane c comes RESTART_GAP instants after now, and the
  // carrier must restart with it.
  function automatic void restart_lane(int c);
    next_marker[c] = lane_n[c] + RESTART_GAP;
    if (sb_mode[c] == SB_FLUSH)
      flush_first[c] = next_marker[c];
  endfunction

  task automatic lane_reset(int c, real length_ns, bit restart = 1'b1);
    flush_carrier(c, LANE_FLUSH_TAIL);
    rst_rx_n[c] = 1'b0;
    #(length_ns);
    rst_rx_n[c] = 1'b1;
    if (restart)
      restart_lane(c);
  endtask

  task automatic core_reset(real length_ns, bit restart = 1'b1);
    for (int c = 0; c < 4; c++)
      flush_carrier(c, CORE_FLUSH_TAIL);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    if (restart)
      for (int c = 0; c < 4; c++)
        restart_lane(c);
  endtask

  longint ctl_reset_start;

  task automatic ctl_reset(int length_cycles);
    @(posedge ctl_clk);
    #(SETTLE);
    rst_ctl_n = 1'b0;
    ctl_reset_start = ctl_cycle;
    axi_abort = 1'b1;
    repeat (length_cycles) @(posedge ctl_clk);
    #(SETTLE);
    rst_ctl_n = 1'b1;
    axi_abort = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  //============================================================================
  // Common sequences
  //============================================================================

  // Power-up: every reset low for at least its minimum while the clocks run
  task automatic power_up(real length_ns = 100.0);
    rst_core_n = 1'b0;
    rst_ctl_n  = 1'b0;
    for (int c = 0; c < 4; c++)
      rst_rx_n[c] = 1'b0;
    #(length_ns);
    rst_ctl_n  = 1'b1;
    rst_core_n = 1'b1;
    for (int c = 0; c < 4; c++)
      rst_rx_n[c] = 1'b1;
    #(200.0);
    reg_expect(ADDR_STATE, 32'h0000_000F, "every buffer open after power-up", 32'h0000_000F);
  endtask

  // Starts every lane with its first marker offset[c] instants later
  task automatic start_lanes(int offset0, int offset1, int offset2, int offset3);
    int offsets [4];
    offsets = '{offset0, offset1, offset2, offset3};
    for (int c = 0; c < 4; c++) begin
      sb_mode[c]        = SB_FLUSH;
      flush_boundary[c] = lane_n[c];
      flush_first[c]    = lane_n[c] + offsets[c];
      flush_last[c]     = -1;
      flush_tail_fs[c]  = 0;
      flush_clears_fw[c] = 1'b0;
      next_marker[c]    = lane_n[c] + offsets[c];
      lane_on[c]        = 1'b1;
    end
    ref_t0 = $realtime;
    ref_last_symbol = -1;
  endtask

  task automatic stop_lanes();
    for (int c = 0; c < 4; c++)
      lane_stop[c] = lane_on[c];
    for (int c = 0; c < 4; c++)
      wait (!lane_on[c]);
  endtask

  task automatic resume_lanes();
    for (int c = 0; c < 4; c++)
      lane_on[c] = 1'b1;
  endtask

  task automatic wait_instants(int c, int count);
    int unsigned target;
    target = lane_n[c] + count;
    wait (lane_n[c] >= target);
  endtask

  task automatic wait_lane_index(int c, int unsigned index);
    wait (lane_n[c] >= index);
  endtask

  task automatic wait_marker(int c);
    int unsigned count;
    count = markers_sent[c];
    wait (markers_sent[c] > count);
  endtask

  function automatic void set_lenient(int c, bit on);
    if (sb_mode[c] == SB_FLUSH)
      flush_lenient[c] = on;
    else
      sb_mode[c] = on ? SB_LENIENT : SB_STRICT;
  endfunction

  // Every carrier left in order must hold exactly its applied delay once
  // the lanes stop, because only instants beyond the delay are readable.
  task automatic check_residual();
    logic [31:0] applied;
    stop_lanes();
    wait_ns(3000.0);
    for (int c = 0; c < 4; c++) begin
      axi_read(ADDR_DELAY_APP + 12'(4 * c), applied);
      if (sb_mode[c] == SB_FLUSH) begin
        note($sformatf("carrier %0d has not restarted since its last flush, residual not checked", c));
        continue;
      end
      if (sb_mode[c] == SB_LENIENT) begin
        note($sformatf("carrier %0d is still scored with loss allowed, residual not checked", c));
        continue;
      end
      if (sent_q[c].size() > int'(applied[8:0]))
        fail($sformatf("carrier %0d holds %0d unread instants after the lanes stopped, above its applied delay %0d",
                       c, sent_q[c].size(), applied[8:0]));
      else if (lane_n[c] - last_marker_n[c] > applied[8:0] + 4 && sent_q[c].size() != int'(applied[8:0]))
        fail($sformatf("carrier %0d holds %0d unread instants after the lanes stopped, applied delay %0d",
                       c, sent_q[c].size(), applied[8:0]));
    end
  endtask

  task automatic expect_outputs(int minimum);
    for (int c = 0; c < 4; c++)
      if (out_total[c] < minimum)
        fail($sformatf("carrier %0d left only %0d instants, expected at least %0d", c, out_total[c], minimum));
  endtask

  task automatic check_alignment(int first_round, int last_round);
    longint earliest;
    longint latest;
    real    spread;
    real    worst;
    int     rounds;
    worst  = 0.0;
    rounds = 0;
    for (int k = first_round; k <= last_round; k++) begin
      if (marks_out_fs[0].size() <= k || marks_out_fs[1].size() <= k ||
          marks_out_fs[2].size() <= k || marks_out_fs[3].size() <= k)
        break;
      earliest = marks_out_fs[0][k];
      latest   = marks_out_fs[0][k];
      for (int c = 1; c < 4; c++) begin
        if (marks_out_fs[c][k] < earliest) earliest = marks_out_fs[c][k];
        if (marks_out_fs[c][k] > latest) latest = marks_out_fs[c][k];
      end
      spread = real'(latest - earliest) / 1.0e6;
      if (spread > worst) worst = spread;
      rounds++;
      if (spread > 3.0 * instant_ns(0))
        fail($sformatf("marked instants of symbol %0d left %0.1f ns apart across carriers", k, spread));
    end
    if (rounds == 0)
      fail($sformatf("no symbol from %0d to %0d left on every carrier", first_round, last_round));
    else
      note($sformatf("symbols %0d to %0d aligned within %0.1f ns", first_round, first_round + rounds - 1, worst));
  endtask

  task automatic load_freq_words(logic [23:0] w0, logic [23:0] w1, logic [23:0] w2, logic [23:0] w3);
    write_freq(0, w0);
    write_freq(1, w1);
    write_freq(2, w2);
    write_freq(3, w3);
    for (int c = 0; c < 4; c++)
      reg_expect(ADDR_FREQ + 12'(4 * c), {{8{sb_fw[c][23]}}, sb_fw[c]}, "frequency word after load");
  endtask

  task automatic set_manual_delays(int d0, int d1, int d2, int d3);
    int values [4];
    values = '{d0, d1, d2, d3};
    for (int c = 0; c < 4; c++) begin
      axi_write(ADDR_DELAY + 12'(4 * c), 32'(values[c]));
      delay_expect[c] = values[c] > DELAY_CAP ? DELAY_CAP : values[c];
    end
  endtask

  //============================================================================
  // Vectors from the model
  //============================================================================

  logic [31:0] derot_vec [0:1023];
  logic [31:0] loops_vec [0:1023];
  logic [31:0] freq_vec  [0:1023];

  task automatic load_vectors();
    logic [127:0] data;
    logic [127:0] expected;
    logic [23:0]  phase;
    int           mismatches;
    $readmemh("tests/cases/sincos.hex", sincos_rom);
    $readmemh("tests/cases/derot.hex", derot_vec);
    $readmemh("tests/cases/loops.hex", loops_vec);
    $readmemh("tests/cases/freq.hex", freq_vec);
    if (sincos_rom[0] !== 24'h7FF002 || sincos_rom[4095] !== 24'h7FFFFE)
      fail("tests/cases/sincos.hex is missing or not the model's table");
    if (loops_vec[0] !== 32'h0000_6000 || freq_vec[0] === 32'h0)
      fail("tests/cases/loops.hex or freq.hex is missing");

    // The testbench's own arithmetic against the model
    mismatches = 0;
    for (int v = 0; v < 64; v++) begin
      data     = {derot_vec[9*v+3], derot_vec[9*v+2], derot_vec[9*v+1], derot_vec[9*v]};
      phase    = derot_vec[9*v+4][23:0];
      expected = {derot_vec[9*v+8], derot_vec[9*v+7], derot_vec[9*v+6], derot_vec[9*v+5]};
      if (derotate(data, phase) !== expected || data === '0)
        mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("testbench derotation differs from the model in %0d of 64 vectors", mismatches));
  endtask

  //============================================================================
  // Run: workload
  //============================================================================

  task automatic test_workload();
    realtime start;
    real     cycles;
    real     figure;
    int      rounds;

    watchdog_ns = 150000.0;
    power_up();
    load_freq_words(24'h012345, 24'hFF5433, 24'h3FFFFF, 24'h000001);
    start_lanes(150, 187, 270, 223);

    // Settle, then measure at least 100,000 core cycles
    wait_marker(3);
    wait_marker(3);
    wait_marker(3);
    measure_on = 1'b1;
    start = $realtime;
    wait_ns(101000.0 * core_period);
    measure_on = 1'b0;
    cycles = (measure_last - measure_first) / core_period;
    if (measure_count < 2 || cycles < 100000.0)
      fail($sformatf("measured window holds %0d instants over %0.0f core cycles", measure_count, cycles));
    figure = (measure_count - 1) * 10000.0 / cycles;
    $display("FIGURE instants_per_10k_cycles %0.1f", figure);
    if (figure < THROUGHPUT_FLOOR)
      fail($sformatf("throughput %0.1f instants per 10,000 cycles is below %0.0f", figure, THROUGHPUT_FLOOR));

    rounds = marks_out_fs[0].size();
    check_alignment(2, rounds - 1);
    reg_expect(ADDR_STATUS, 32'h0, "no status bit in the workload");
    check_residual();
    expect_outputs(10000);
  endtask

  //============================================================================
  // Run: slow_lanes
  //============================================================================

  task automatic test_slow_lanes();
    longint  sent_before [4];
    longint  out_before  [4];
    longint  sent_count;
    longint  out_count;
    realtime start;
    real     in_rate;
    real     out_rate;

    watchdog_ns = 80000.0;
    power_up();
    load_freq_words(24'h7FF001, 24'h000400, 24'hFFFC00, 24'h100000);
    start_lanes(200, 260, 230, 300);
    for (int k = 0; k < 3; k++)
      wait_marker(3);
    wait_instants(3, 120);

    // Input and output counted over the same window once the delays hold
    for (int c = 0; c < 4; c++) begin
      sent_before[c] = lane_n[c];
      out_before[c]  = out_total[c];
    end
    start = $realtime;
    wait_ns(25000.0);
    sent_count = 0;
    out_count  = 0;
    for (int c = 0; c < 4; c++) begin
      sent_count += lane_n[c] - sent_before[c];
      out_count  += out_total[c] - out_before[c];
      if (sent_q[c].size() > DELAY_CAP + 16)
        fail($sformatf("carrier %0d has %0d instants waiting with slow lanes", c, sent_q[c].size()));
    end
    in_rate  = sent_count * 10000.0 * core_period / ($realtime - start);
    out_rate = out_count * 10000.0 * core_period / ($realtime - start);
    note($sformatf("input %0.1f, output %0.1f instants per 10,000 core cycles", in_rate, out_rate));
    if (out_count < sent_count - 8 || out_count > sent_count + 8)
      fail($sformatf("output rate %0.1f does not follow input rate %0.1f", out_rate, in_rate));
    reg_expect(ADDR_STATUS, 32'h0, "no status bit with slow lanes");
    check_residual();
    expect_outputs(2000);
  endtask

  //============================================================================
  // Run: stalls
  //============================================================================

  task automatic stall(int cycles);
    @(posedge core_clk);
    #(SETTLE);
    ready_mode = READY_LOW;
    core_cycles(cycles);
    ready_mode = READY_HIGH;
  endtask

  task automatic test_stalls();
    int limit;
    int length;
    int high_factor;
    watchdog_ns = derot_lanes == 4 ? 80000.0 : 160000.0;
    power_up();
    load_freq_words(24'h001000, 24'hFFF000, 24'h020000, 24'hFE0000);
    set_ctrl(CTRL_RESET & ~(32'h1 << CTRL_AUTO_DELAY));
    set_manual_delays(DELAY_CAP, 0, 250, 17);
    delay_previous = delay_expect;
    latency_check = 1'b1;
    start_lanes(100, 130, 160, 190);
    wait_marker(0);
    wait_marker(0);
    wait_instants(0, 100);
    limit = STALL_LIMIT_CYCLES;
    high_factor = derot_lanes == 4 ? HIGH_FACTOR_FOUR : HIGH_FACTOR_TWO;

    // Within the limit, with carrier 0 at the delay cap
    latency_check = 1'b0;
    stall(limit);
    core_cycles(derot_lanes == 4 ? 3000 : 9000);
    stall(limit / 2);
    core_cycles(derot_lanes == 4 ? 1200 : 4600);
    for (int k = 0; k < 6; k++) begin
      length = rand_range(10, limit);
      stall(length);
      core_cycles(high_factor * length + 50);
    end
    wait_marker(0);
    latency_check = 1'b1;
    wait_marker(0);
    reg_expect(ADDR_STATUS, 32'h0, "no overflow after stalls within the limit");

    // Past the limit every line fills and drops
    latency_check = 1'b0;
    for (int c = 0; c < 4; c++)
      set_lenient(c, 1'b1);
    stall(6000);
    reg_expect(ADDR_STATUS, 32'h0000_000F, "DL_OVERFLOW after a stall past the limit", 32'h0000_000F);
    core_cycles(derot_lanes == 4 ? 3000 : 12000);
    wait_instants(0, DELAY_CAP + 20);
    for (int c = 0; c < 4; c++)
      set_lenient(c, 1'b0);
    reg_expect(ADDR_STATUS, 32'h0000_000F, "DL_OVERFLOW held until the W1C write", 32'h0000_000F);
    w1c_read_next_edge(32'h0000_000F, "DL_OVERFLOW W1C");
    reg_expect(ADDR_STATUS, 32'h0, "DL_OVERFLOW cleared by W1C");
    wait_marker(0);
    wait_marker(0);
    reg_expect(ADDR_STATUS, 32'h0, "no status bit after recovery");
    check_residual();
    expect_outputs(500);
  endtask

  //============================================================================
  // Run: repeated_stalls
  //============================================================================

  task automatic test_repeated_stalls();
    real share;
    watchdog_ns = 80000.0;
    power_up();
    load_freq_words(24'h000ABC, 24'h00CDEF, 24'hF12345, 24'h654321);
    start_lanes(120, 140, 160, 180);
    wait_marker(3);
    share = derot_lanes == 4 ? LOW_SHARE_FOUR_LANES : LOW_SHARE_TWO_LANES;

    // Short periods at the largest share
    ready_period  = 40;
    ready_low_cyc = $rtoi(share * 40.0);
    ready_count   = 0;
    ready_mode    = READY_PATTERN;
    wait_ns(12000.0);

    // Long low periods with the required high time
    ready_low_cyc = derot_lanes == 4 ? STALL_LIMIT_CYCLES : 100;
    ready_period  = derot_lanes == 4 ? 2 * STALL_LIMIT_CYCLES : 900;
    ready_count   = 0;
    wait_ns(12000.0);

    // Random ready at the same share
    ready_permille = $rtoi(share * 1000.0);
    ready_mode     = READY_RANDOM;
    wait_ns(8000.0);
    ready_mode = READY_HIGH;
    core_cycles(2000);
    reg_expect(ADDR_STATUS, 32'h0, "no overflow under repeated stalls");
    check_residual();
    expect_outputs(1000);
  endtask

  //============================================================================
  // Run: delays
  //============================================================================

  task automatic write_delay(int c, int value);
    axi_write(ADDR_DELAY + 12'(4 * c), 32'(value));
    delay_expect[c] = value > DELAY_CAP ? DELAY_CAP : value;
  endtask

  task automatic test_delays();
    logic [31:0] value;
    int          first;
    watchdog_ns = 120000.0;
    power_up();
    load_freq_words(24'h00F00F, 24'hFFEEDD, 24'h0A0A0A, 24'h123456);
    set_ctrl(CTRL_RESET & ~(32'h1 << CTRL_AUTO_DELAY));
    set_manual_delays(0, 37, 300, 5);
    delay_previous = delay_expect;
    latency_check = 1'b1;
    start_lanes(150, 187, 270, 223);
    wait_marker(2);
    wait_marker(2);
    for (int c = 0; c < 4; c++)
      reg_expect(ADDR_DELAY_APP + 12'(4 * c), 32'(delay_expect[c]), "manual delay applied");

    // Steps down and up, each written just after a marked instant left
    wait (marks_out_fs[2].size() >= 2);
    write_delay(2, 0);
    write_delay(1, 200);
    write_delay(0, 511);
    write_delay(3, 6);
    wait_marker(2);
    wait_marker(2);
    wait_instants(0, 420);
    for (int c = 0; c < 4; c++)
      reg_expect(ADDR_DELAY_APP + 12'(4 * c), 32'(delay_expect[c]), "manual delay after steps");
    reg_expect(ADDR_DELAY, 32'h1FF, "DELAY_0 keeps its nine bits");
    write_delay(0, 400);
    write_delay(2, 399);
    write_delay(1, 1);
    wait_marker(2);
    wait_marker(2);
    wait_instants(2, 420);
    for (int c = 0; c < 4; c++)
      reg_expect(ADDR_DELAY_APP + 12'(4 * c), 32'(delay_expect[c]), "manual delay after second steps");

    // Carrier 3 disabled for a while, then restarted at its next marker
    write_delay(0, 0);
    write_delay(2, 0);
    wait_marker(3);
    wait_instants(3, 100);
    axi_write(ADDR_CTRL, CTRL_RESET & ~(32'h1 << CTRL_AUTO_DELAY) & ~(32'h1 << 7));
    flush_carrier(3, LANE_FLUSH_TAIL);
    flush_keep_phase[3] = 1'b1;
    flush_clears_fw[3]  = 1'b0;
    core_cycles(LANE_FLUSH_TAIL);
    carrier_off[3] = 1'b1;
    wait_instants(3, 200);
    carrier_off[3] = 1'b0;
    axi_write(ADDR_CTRL, CTRL_RESET & ~(32'h1 << CTRL_AUTO_DELAY));
    flush_first[3] = next_marker[3];
    wait_marker(3);
    wait_marker(3);

    // Auto mode with the loops held cleared: no reference, every delay 0
    set_ctrl(CTRL_RESET & ~(32'h1 << CTRL_TL_ENABLE));
    for (int c = 0; c < 4; c++)
      delay_expect[c] = 0;
    fork
      begin wait_marker(0); wait_instants(0, 20); end
      begin wait_marker(1); wait_instants(1, 20); end
      begin wait_marker(2); wait_instants(2, 20); end
      begin wait_marker(3); wait_instants(3, 20); end
    join
    reg_expect(ADDR_STATE, 32'h0, "no reference while TL_ENABLE is 0", 32'h0000_0F70);
    for (int c = 0; c < 4; c++) begin
      reg_expect(ADDR_DELAY_APP + 12'(4 * c), 32'h0, $sformatf("DELAY_APP_%0d in auto mode without a reference", c));
      reg_expect(ADDR_ARRIVAL + 12'(4 * c), 32'h0, $sformatf("ARRIVAL_%0d while TL_ENABLE is 0", c));
    end

    // Auto mode with fast loop gains, then a change of reference carrier
    latency_check = 1'b0;
    axi_write(ADDR_TL_KP, 32'h0000_F000);
    axi_write(ADDR_TL_KI, 32'h0);
    set_ctrl(CTRL_RESET);
    for (int k = 0; k < 3; k++)
      wait_marker(0);
    wait_instants(0, 400);
    first = marks_out_fs[0].size();
    wait_marker(0);
    wait_marker(0);
    wait_instants(0, 300);
    check_alignment(first, first + 1);
    reg_expect(ADDR_STATE, 32'h0000_0F60, "carrier 2 is the reference", 32'h0000_0F70);

    next_marker[0] = next_marker[0] + 150;
    for (int k = 0; k < 3; k++)
      wait_marker(0);
    wait_instants(0, 400);
    first = marks_out_fs[3].size();
    wait_marker(0);
    wait_marker(0);
    wait_instants(0, 420);
    check_alignment(first, first + 1);
    reg_expect(ADDR_STATE, 32'h0000_0F40, "carrier 0 is the new reference", 32'h0000_0F70);
    axi_read(ADDR_DELAY_APP + 12'h8, value);
    if (value < 32'd25 || value > 32'd33)
      fail($sformatf("carrier 2 delay %0d after the reference moved, expected about 30", value));
    reg_expect(ADDR_STATUS, 32'h0, "no status bit in the delay run");
    check_residual();
    expect_outputs(1000);
  endtask

  //============================================================================
  // Run: loops
  //============================================================================

  task automatic run_freq_script();
    int          pc;
    logic [31:0] op;
    logic [31:0] data;
    int          c;
    logic [31:0] ctrl;
    ctrl = CTRL_RESET;
    pc   = 0;
    forever begin
      op   = freq_vec[pc];
      data = freq_vec[pc+1];
      pc  += 2;
      c    = int'(op[25:24]);
      case (op[31:28])
        4'd0:    break;
        4'd1:    err_report(c, op[15:0]);
        4'd2:    begin
          core_cycles(20);
          reg_expect(ADDR_FREQ + 12'(4 * c), data, $sformatf("frequency loop step %0d", pc / 2));
        end
        4'd3:    axi_write(ADDR_FREQ + 12'(4 * c), data);
        4'd4:    axi_write(ADDR_FL_KF, data);
        4'd5:    begin
          ctrl[CTRL_FL_ENABLE] = data[0];
          axi_write(ADDR_CTRL, ctrl);
        end
        4'd6:    begin
          flush_carrier(c, LANE_FLUSH_TAIL);
          rst_rx_n[c] = 1'b0;
          wait_ns(40.0);
          err_report(c, op[15:0]);
          wait_ns(40.0);
          rst_rx_n[c] = 1'b1;
          wait_ns(200.0);
        end
        4'd7:    err_report(c, op[15:0], int'(data));
        default: fail($sformatf("unknown step %h in freq.hex", op));
      endcase
    end
  endtask

  // A FREQ write and a report in the same core cycle: the write wins, so the
  // result is the written word or the written word plus one report, never
  // the old word plus one report.
  task automatic freq_write_sweep();
    logic [31:0] value;
    bit          seen_write;
    bit          seen_after;
    bit          after;
    seen_write = 1'b0;
    seen_after = 1'b0;
    axi_write(ADDR_FL_KF, 32'h0000_0100);
    for (int offset = 0; offset < 16; offset++) begin
      axi_write(ADDR_FREQ + 12'h8, 32'h0000_5000);
      core_cycles(10);
      fork
        axi_write(ADDR_FREQ + 12'h8, 32'h00AB_0000);
        begin
          core_cycles(offset);
          err_report(2, 16'd3);
        end
      join
      core_cycles(10);
      axi_read(ADDR_FREQ + 12'h8, value);
      if (value == 32'hFFAB_0000)
        after = 1'b0;
      else if (value == 32'hFFAB_0003)
        after = 1'b1;
      else begin
        fail($sformatf("FREQ_2 reads %h after a write met a report at offset %0d", value, offset));
        continue;
      end
      if (seen_after && !after)
        fail($sformatf("report at offset %0d lost after a later offset counted", offset));
      seen_write |= !after;
      seen_after |= after;
    end
    if (!seen_write || !seen_after)
      fail("the sweep never placed a report on both sides of the FREQ write");
  endtask

  task automatic test_loops();
    int          rounds;
    int          base;
    int          index;
    logic [31:0] control;
    logic [31:0] value;
    logic [31:0] delays;
    int          marker_at;
    logic [31:0] ctrl;

    watchdog_ns = 120000.0;
    power_up();

    // Frequency loop with the lanes idle, so no grant moves a phase
    run_freq_script();
    freq_write_sweep();
    for (int c = 0; c < 4; c++) begin
      axi_read(ADDR_FREQ + 12'(4 * c), value);
      sb_fw[c] = value[23:0];
    end

    // Timing loop, one marker per carrier per round of 512 instants
    axi_write(ADDR_TL_KP, loops_vec[0]);
    axi_write(ADDR_TL_KI, loops_vec[1]);
    rounds = int'(loops_vec[2]);
    for (int c = 0; c < 4; c++)
      marker_spacing[c] = 512;
    base = int'(lane_n[0]) + 60;
    ref_script_on    = 1'b1;
    ref_script_value = 24'h000000;
    start_lanes(base - int'(lane_n[0]), base + 128 - int'(lane_n[1]),
                base + 256 - int'(lane_n[2]), base + 384 - int'(lane_n[3]));
    ctrl = CTRL_RESET;
    for (int r = 0; r < rounds; r++) begin
      index   = 4 + r * 18;
      control = loops_vec[index];
      wait_lane_index(0, base + 512 * r - 16);
      if (control[1]) begin
        ctrl[CTRL_TL_ENABLE] = 1'b0;
        axi_write(ADDR_CTRL, ctrl);
        reg_expect(ADDR_STATE, 32'h0, "loops cleared while TL_ENABLE is 0", 32'h0000_0F40);
        reg_expect(ADDR_ARRIVAL, 32'h0, "ARRIVAL_0 cleared while TL_ENABLE is 0");
        ctrl[CTRL_TL_ENABLE] = 1'b1;
        axi_write(ADDR_CTRL, ctrl);
      end
      if (control[0])
        pulse_ref_sym(loops_vec[index+1][23:0]);
      for (int c = 0; c < 4; c++) begin
        marker_at = base + 512 * r + 128 * c;
        wait_lane_index(c, marker_at - 8);
        ref_script_value = loops_vec[index + 2 + 4*c][23:0];
        wait_lane_index(c, marker_at + 106);
        reg_expect(ADDR_ARRIVAL + 12'(4 * c), {{4{loops_vec[index + 3 + 4*c][27]}}, loops_vec[index + 3 + 4*c][27:0]},
                   $sformatf("ARRIVAL_%0d after round %0d", c, r));
        reg_expect(ADDR_STATE, loops_vec[index + 5 + 4*c], $sformatf("STATE after round %0d carrier %0d", r, c),
                   32'h0000_0F70);
        delays = loops_vec[index + 4 + 4*c];
        if (!control[3]) begin
          axi_read(ADDR_DELAY_APP + 12'(4 * c), value);
          if (control[2] && value[8:0] != delays[8:0])
            fail($sformatf("DELAY_APP_%0d is %0d after round %0d, expected %0d", c, value[8:0], r, delays[8:0]));
          else if (value[8:0] != delays[8:0] && value[8:0] != delays[24:16])
            fail($sformatf("DELAY_APP_%0d is %0d after round %0d, expected %0d or %0d",
                           c, value[8:0], r, delays[8:0], delays[24:16]));
          // A marked instant whose target is 0 before its loop update is
          // granted within three cycles of its write, and the update reaches
          // the target only six cycles after the marker arrival.
          else if (derot_lanes == 4 && delays[24:16] == 0 && value[8:0] != 0)
            fail($sformatf("DELAY_APP_%0d is %0d after round %0d, expected 0 from before the loop update",
                           c, value[8:0], r));
        end
      end
    end
    ref_script_on = 1'b0;
    check_residual();
    expect_outputs(300);
  endtask

  //============================================================================
  // Run: resets_alone
  //============================================================================

  // Releases a lane reset just after word 1 left the driver, so that the
  // first word after the release is a marked word 0.
  task automatic lane_reset_marker_first(int c, real length_ns);
    logic [31:0] value;
    flush_carrier(c, LANE_FLUSH_TAIL);
    rst_rx_n[c] = 1'b0;
    #(length_ns);
    do begin
      @(posedge rx_clk[c]);
      #(SETTLE);
    end while (lane_phase[c]);
    next_marker[c] = lane_n[c];
    rst_rx_n[c] = 1'b1;
    err_report(c, 16'h0100);
    wait_instants(c, 1);
    next_marker[c] = lane_n[c] + RESTART_GAP;
    flush_last[c]  = next_marker[c];
    wait_instants(c, RESTART_GAP + 4);
    reg_expect(ADDR_FREQ + 12'(4 * c), 32'h0, $sformatf("report in the first cycle after lane %0d reset ignored", c));
  endtask

  task automatic test_resets_alone();
    logic [31:0] value;
    watchdog_ns = 100000.0;
    power_up();
    load_freq_words(24'h111111, 24'h222222, 24'h333333, 24'h444444);
    axi_write(ADDR_TL_KP, 32'h0000_1234);
    start_lanes(100, 150, 200, 250);
    wait_marker(3);
    wait_instants(3, 200);

    // Each lane reset alone
    for (int c = 0; c < 4; c++) begin
      wait_instants(c, rand_range(10, 300));
      lane_reset_marker_first(c, 150.0);
      reg_expect(ADDR_STATE, 32'h0000_000F, $sformatf("buffer %0d open again", c), 32'h0000_000F);
      wait_instants(c, 100);
    end

    // ctl reset alone: registers return to reset values, data flows on
    set_ctrl(CTRL_RESET & ~(32'h1 << CTRL_FL_ENABLE));
    axi_write(ADDR_DELAY + 12'h4, 32'h0000_0055);
    wait_instants(0, 50);
    ctl_reset(20);
    axi_read(ADDR_TL_KP, value);
    if (value != TL_KP_RESET)
      fail($sformatf("TL_KP reads %h after the ctl reset, expected %h", value, TL_KP_RESET));
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after the ctl reset");
    reg_expect(ADDR_DELAY + 12'h4, 32'h0, "DELAY_1 after the ctl reset");
    reg_expect(ADDR_FREQ + 12'h8, 32'h0, "carrier 2 frequency word kept by the core", 32'h0);
    wait_instants(0, 200);

    // Core reset alone: every carrier restarts, ctl registers keep their values
    axi_write(ADDR_TL_KP, 32'h0000_4321);
    wait_instants(0, 77);
    for (int c = 0; c < 4; c++)
      flush_carrier(c, CORE_FLUSH_TAIL);
    rst_core_n = 1'b0;
    wait_ns(150.0);
    @(posedge core_clk);
    #(SETTLE);
    rst_core_n = 1'b1;
    err_report(0, 16'h0200);
    for (int c = 0; c < 4; c++)
      restart_lane(c);
    wait_ns(400.0);
    reg_expect(ADDR_FREQ, 32'h0, "report in the first cycle after the core reset ignored");
    reg_expect(ADDR_TL_KP, 32'h0000_4321, "TL_KP kept through the core reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS cleared by the core reset");
    reg_expect(ADDR_STATE, 32'h0000_000F, "buffers open after the core reset", 32'h0000_000F);
    wait_instants(0, 300);
    check_residual();
    expect_outputs(300);
  endtask

  //============================================================================
  // Run: resets_min
  //============================================================================

  task automatic ctl_reset_during_freq_write(int offset);
    logic [31:0] value;
    axi_write(ADDR_FREQ + 12'hC, 32'h0000_0F0F);
    fork
      axi_write(ADDR_FREQ + 12'hC, 32'h0000_7070);
      begin
        ctl_cycles(offset);
        ctl_reset(RESET_MIN_CTL_CYC);
      end
    join
    axi_read(ADDR_FREQ + 12'hC, value);
    if (value != 32'h0000_0F0F && value != 32'h0000_7070)
      fail($sformatf("FREQ_3 reads %h, expected 00000f0f or 00007070, after a ctl reset %0d ctl cycles into a write (AW taken at %0d, W at %0d, reset from %0d)",
                     value, offset, aw_fire_cycle, w_fire_cycle, ctl_reset_start));
    sb_fw[3] = value[23:0];
    reg_expect(ADDR_TL_KI, TL_KI_RESET, "TL_KI after a minimum ctl reset");
  endtask

  task automatic test_resets_min();
    watchdog_ns = 150000.0;

    // Every reset at its minimum, together, from the start state
    rst_core_n = 1'b0;
    rst_ctl_n  = 1'b0;
    for (int c = 0; c < 4; c++)
      rst_rx_n[c] = 1'b0;
    fork
      begin
        ctl_cycles(RESET_MIN_CTL_CYC);
        rst_ctl_n = 1'b1;
      end
      begin
        wait_ns(RESET_MIN_NS);
        rst_core_n = 1'b1;
        for (int c = 0; c < 4; c++)
          rst_rx_n[c] = 1'b1;
      end
    join
    wait_ns(200.0);
    reg_expect(ADDR_STATE, 32'h0000_000F, "buffers open after minimum resets", 32'h0000_000F);
    load_freq_words(24'h010101, 24'h020202, 24'h030303, 24'h040404);
    start_lanes(60, 70, 80, 90);
    wait_marker(3);
    wait_instants(3, 100);

    // Each alone at a random point of the traffic
    for (int c = 0; c < 4; c++) begin
      wait_ns(rand_real(0.0, 300.0));
      lane_reset(c, RESET_MIN_NS);
      wait_instants(c, RESTART_GAP + 20);
    end
    wait_ns(rand_real(0.0, 300.0));
    core_reset(RESET_MIN_NS);
    wait_instants(0, RESTART_GAP + 20);
    wait_ns(rand_real(0.0, 300.0));
    ctl_reset(RESET_MIN_CTL_CYC);
    reg_expect(ADDR_TL_KP, TL_KP_RESET, "TL_KP after a minimum ctl reset");

    // All together in mid-traffic
    wait_ns(rand_real(0.0, 300.0));
    fork
      core_reset(RESET_MIN_NS);
      lane_reset(0, RESET_MIN_NS);
      lane_reset(1, RESET_MIN_NS);
      lane_reset(2, RESET_MIN_NS);
      lane_reset(3, RESET_MIN_NS);
      ctl_reset(RESET_MIN_CTL_CYC);
    join
    wait_instants(0, RESTART_GAP + 30);

    // Lane 1 reset swept across the crossing of a marker
    for (int step = 0; step < 24; step++) begin
      wait_marker(1);
      wait_ns(step * core_period);
      lane_reset(1, RESET_MIN_NS);
      wait_instants(1, RESTART_GAP - 4);
    end
    wait_instants(1, 30);

    // Core reset swept across the crossing of a lane 2 marker
    for (int step = 0; step < 12; step++) begin
      wait_marker(2);
      wait_ns(2 * step * core_period);
      core_reset(RESET_MIN_NS);
      wait_instants(2, RESTART_GAP - 4);
    end
    wait_instants(2, 30);

    // ctl reset swept across a FREQ write, lanes idle so that no grant runs
    stop_lanes();
    wait_ns(1000.0);
    for (int step = 0; step < 8; step++)
      ctl_reset_during_freq_write(step);
    resume_lanes();
    wait_instants(3, 200);
    check_residual();
    expect_outputs(100);
  endtask

  //============================================================================
  // Run: stopped_clock
  //============================================================================

  task automatic stop_lane_clock(int c);
    lane_run[c] = 1'b0;
    wait (!rx_clk[c]);
  endtask

  task automatic stop_core_clock();
    @(posedge core_clk);
    core_run = 1'b0;
    wait (!core_clk);
  endtask

  task automatic expect_restarted(string what);
    for (int c = 0; c < 4; c++)
      if (sb_mode[c] == SB_FLUSH)
        fail($sformatf("carrier %0d has not restarted %s", c, what));
    reg_expect(ADDR_STATE, 32'h0000_000F, $sformatf("every buffer open %s", what), 32'h0000_000F);
  endtask

  task automatic test_stopped_clock();
    int     longest;
    longint resume_fs;
    watchdog_ns = 100000.0;
    power_up();
    load_freq_words(24'h0F0000, 24'h00F000, 24'h000F00, 24'h0000F0);
    start_lanes(60, 70, 80, 90);
    wait_marker(3);
    wait_instants(2, 37);

    // Core reset with rx_clk2 stopped, the clock back before the release
    stop_lane_clock(2);
    for (int c = 0; c < 4; c++)
      flush_carrier(c, CORE_FLUSH_TAIL);
    rst_core_n = 1'b0;
    wait_ns(300.0);
    lane_run[2] = 1'b1;
    wait_ns(100.0);
    rst_core_n = 1'b1;
    for (int c = 0; c < 4; c++)
      restart_lane(c);
    wait_instants(2, RESTART_GAP + 60);

    // Core reset with every lane clock stopped, the release before the clocks
    // return. Each core side must wait for its lane to clear.
    for (int c = 0; c < 4; c++)
      stop_lane_clock(c);
    for (int c = 0; c < 4; c++)
      flush_carrier(c, CORE_FLUSH_TAIL);
    rst_core_n = 1'b0;
    wait_ns(RESET_MIN_NS + 30.0);
    rst_core_n = 1'b1;
    wait_ns(600.0);
    for (int c = 0; c < 4; c++) begin
      lane_run[c] = 1'b1;
      restart_lane(c);
    end
    wait_instants(2, RESTART_GAP + 60);
    expect_restarted("after a core reset with the lane clocks stopped");

    // Each lane reset while core_clk is stopped just after its buffer reopened,
    // so that both pointers are 0, and released before the clock returns. The
    // core side stays open and frozen, so the lane must stay closed and drop
    // the marker sent before the clock returns.
    for (int c = 0; c < 4; c++) begin
      lane_reset(c, RESET_MIN_NS, 1'b0);
      next_marker[c] = 32'hFFFF_FFFF;
      wait_ns(300.0);
      stop_core_clock();
      flush_carrier(c, LANE_FLUSH_TAIL);
      rst_rx_n[c] = 1'b0;
      wait_ns(RESET_MIN_NS);
      rst_rx_n[c] = 1'b1;
      next_marker[c] = lane_n[c] + 6;
      wait_ns(90.0);
      core_run = 1'b1;
      flush_tail_fs[c] = to_fs($realtime + LANE_FLUSH_TAIL * core_period);
      wait_ns(100.0);
      restart_lane(c);
      wait_instants(c, RESTART_GAP + 20);
    end
    expect_restarted("after lane resets with core_clk stopped at pointer 0");

    // core_clk stopped for less than a buffer's fill time, with no reset and
    // no loss. Every lane sends a marker during the stop, so its held index
    // must last until the core takes it, and the backlog then drains at one
    // word per core cycle.
    longest = 0;
    for (int c = 0; c < 4; c++) begin
      next_marker[c] = 32'hFFFF_FFFF;
      if (int'(last_marker_n[c]) + 512 - int'(lane_n[c]) > longest)
        longest = int'(last_marker_n[c]) + 512 - int'(lane_n[c]);
    end
    wait_instants(0, longest);
    for (int c = 0; c < 4; c++)
      next_marker[c] = lane_n[c] + 6;
    stop_core_clock();
    wait_ns(150.0);
    core_run = 1'b1;
    wait_ns(1000.0);

    // Lane 1 reset with core_clk stopped, the clock back before the release.
    // The other lanes fill their buffers meanwhile and drop whole instants.
    for (int c = 0; c < 4; c++)
      if (c != 1)
        set_lenient(c, 1'b1);
    stop_core_clock();
    flush_carrier(1, LANE_FLUSH_TAIL);
    rst_rx_n[1] = 1'b0;
    wait_ns(400.0);
    core_run = 1'b1;
    flush_tail_fs[1] = to_fs($realtime + LANE_FLUSH_TAIL * core_period);
    wait_ns(RESET_MIN_NS);
    rst_rx_n[1] = 1'b1;
    restart_lane(1);
    wait_instants(1, RESTART_GAP + 40);
    reg_expect(ADDR_STATUS, 32'h0000_0D00, "EB_OVERFLOW on lanes 0, 2 and 3", 32'h0000_0D00);

    // Lane 1 reset with core_clk stopped, released before the clock returns
    stop_core_clock();
    flush_carrier(1, LANE_FLUSH_TAIL);
    rst_rx_n[1] = 1'b0;
    wait_ns(RESET_MIN_NS);
    wait_ns(100.0);
    rst_rx_n[1] = 1'b1;
    wait_ns(300.0);
    core_run = 1'b1;
    flush_tail_fs[1] = to_fs($realtime + LANE_FLUSH_TAIL * core_period);
    wait_ns(200.0);
    restart_lane(1);
    wait_instants(1, RESTART_GAP + 40);

    // core_clk stopped past the fill time, with no reset
    for (int c = 0; c < 4; c++)
      set_lenient(c, 1'b1);
    stop_core_clock();
    wait_ns(600.0);
    core_run = 1'b1;
    resume_fs = to_fs($realtime + 200.0);
    wait_ns(2000.0);

    // Strict again once every instant sent before the buffers had room has
    // left or been skipped
    for (int c = 0; c < 4; c++)
      wait (sent_q[c].size() == 0 || sent_q[c][0].sent_fs > resume_fs);
    for (int c = 0; c < 4; c++)
      set_lenient(c, 1'b0);
    reg_expect(ADDR_STATUS, 32'h0000_0F00, "EB_OVERFLOW on every lane after the stop past the fill time", 32'h0000_0F00);
    w1c_read_next_edge(32'h0000_0F00, "EB_OVERFLOW W1C");
    core_cycles(10);
    reg_expect(ADDR_STATUS, 32'h0, "EB_OVERFLOW cleared by W1C");

    // Lane clock stopped and restarted with no reset, no loss
    stop_lane_clock(0);
    wait_ns(500.0);
    lane_run[0] = 1'b1;
    wait_instants(0, 200);

    // Resets held across a core_clk stop by the integration rule
    core_stop_held_sequence();
    reg_expect(ADDR_STATUS, 32'h0, "no status bit after the last stops");
    check_residual();
    expect_outputs(200);
  endtask

  //============================================================================
  // Runs: core_stop_held and core_stop_released
  //============================================================================

  // Core edges from the fall of a reset port to the stop of core_clk. The
  // core side has cleared by the 5th edge, and the lane's cleared level
  // cannot reach it before 12 ns, so at the 7th the core stops between the two.
  localparam int CORE_STOP_EDGE = 7;

  task automatic release_reset_port(int c);
    if (c < 0) begin
      rst_core_n = 1'b1;
      for (int k = 0; k < 4; k++)
        restart_lane(k);
    end else begin
      rst_rx_n[c] = 1'b1;
      restart_lane(c);
    end
  endtask

  // Lowers the reset port of lane c, or rst_core_n for c = -1, and stops
  // core_clk stop_edge core edges later for 170 ns. With held set, the port
  // stays low until core_clk has run again for the minimum reset length.
  // Otherwise it rises during the stop, after the minimum length, and the
  // lane side can reopen before the clock returns.
  task automatic reset_across_core_stop(int c, int stop_edge, bit held);
    if (c < 0) begin
      for (int k = 0; k < 4; k++)
        flush_carrier(k, CORE_FLUSH_TAIL);
      rst_core_n = 1'b0;
    end else begin
      flush_carrier(c, LANE_FLUSH_TAIL);
      rst_rx_n[c] = 1'b0;
    end
    repeat (stop_edge) @(posedge core_clk);
    core_run = 1'b0;
    wait (!core_clk);

    wait_ns(RESET_MIN_NS);
    if (!held)
      release_reset_port(c);
    wait_ns(100.0);
    core_run = 1'b1;

    // Tails of instants granted before the reset count from the clock's return
    if (c < 0)
      for (int k = 0; k < 4; k++)
        flush_tail_fs[k] = to_fs($realtime + CORE_FLUSH_TAIL * core_period);
    else
      flush_tail_fs[c] = to_fs($realtime + LANE_FLUSH_TAIL * core_period);
    if (held) begin
      core_cycles(1);
      wait_ns(RESET_MIN_NS);
      release_reset_port(c);
    end
  endtask

  // Every buffer of lanes must be open and its carrier restarted.
  task automatic expect_reopened(logic [3:0] lanes, string what);
    logic [31:0] state;
    axi_read(ADDR_STATE, state);
    for (int c = 0; c < 4; c++) begin
      if (!lanes[c])
        continue;
      if (!state[c])
        fail($sformatf("buffer %0d stayed closed %s: BUFFER_OPEN[%0d] is 0 and carrier %0d sent nothing since",
                       c, what, c, c));
      else if (sb_mode[c] == SB_FLUSH)
        fail($sformatf("carrier %0d has not restarted %s, although its buffer is open", c, what));
    end
  endtask

  // Integration rule: a reset port that is low while core_clk stops is held
  // low until the clock has run again for the minimum length. The stop is
  // placed at several core edges after the fall, before and after the core
  // has cleared.
  task automatic core_stop_held_sequence();
    int stop_edges [6] = '{2, 4, 7, 10, 14, 20};
    foreach (stop_edges[k]) begin
      reset_across_core_stop(-1, stop_edges[k], 1'b1);
      wait_instants(3, RESTART_GAP + 20);
      expect_reopened(4'hF, $sformatf("after a core reset held across a core_clk stop at edge %0d", stop_edges[k]));
    end
    for (int c = 0; c < 4; c++) begin
      reset_across_core_stop(c, CORE_STOP_EDGE, 1'b1);
      wait_instants(c, RESTART_GAP + 20);
      expect_reopened(4'(1 << c), $sformatf("after a lane %0d reset held across a core_clk stop", c));
    end
  endtask

  task automatic test_core_stop_held();
    watchdog_ns = 100000.0;
    power_up();
    load_freq_words(24'h0A0A0A, 24'hF0F0F0, 24'h00FF00, 24'h0000FF);
    start_lanes(60, 70, 80, 90);
    wait_marker(3);
    wait_instants(3, 50);
    core_stop_held_sequence();
    reg_expect(ADDR_STATUS, 32'h0, "no status bit after resets held across core_clk stops");
    check_residual();
    expect_outputs(200);
  endtask

  // Known miss (design review, row R16): the port rises while core_clk is
  // stopped, so the buffers stay closed. Each one is reported, then the
  // next reset with every clock running must reopen it.
  task automatic test_core_stop_released();
    watchdog_ns = 100000.0;
    power_up();
    load_freq_words(24'h0A0A0A, 24'hF0F0F0, 24'h00FF00, 24'h0000FF);
    start_lanes(60, 70, 80, 90);
    wait_marker(3);
    wait_instants(3, 50);

    // rst_core_n
    reset_across_core_stop(-1, CORE_STOP_EDGE, 1'b0);
    wait_ns(1500.0);
    expect_reopened(4'hF, "after a core reset released while core_clk was stopped (known miss R16)");
    core_reset(RESET_MIN_NS);
    wait_instants(3, RESTART_GAP + 20);
    expect_reopened(4'hF, "after the next core reset with every clock running");

    // rst_rx2_n
    reset_across_core_stop(2, CORE_STOP_EDGE, 1'b0);
    wait_ns(1500.0);
    expect_reopened(4'b0100, "after a lane reset released while core_clk was stopped (known miss R16)");
    lane_reset(2, RESET_MIN_NS);
    wait_instants(2, RESTART_GAP + 20);
    expect_reopened(4'b0100, "after the next lane reset with every clock running");

    reg_expect(ADDR_STATUS, 32'h0, "no status bit after the stuck buffers");
    check_residual();
    expect_outputs(50);
  endtask

  //============================================================================
  // Run: word_phase
  //============================================================================

  // Waits until the driver of lane c has just put out a word and the next
  // word to go is word `phase` of an instant.
  task automatic wait_word_phase(int c, bit phase);
    do begin
      @(posedge rx_clk[c]);
      #(SETTLE);
    end while (lane_phase[c] != phase || !lane_valid[c]);
  endtask

  task automatic test_word_phase();
    watchdog_ns = 100000.0;
    power_up();
    load_freq_words(24'h00C0DE, 24'hFACE00, 24'h0BEEF0, 24'h00D00D);
    start_lanes(60, 75, 90, 105);
    wait_marker(3);
    wait_instants(3, 50);

    // Lane reset released before word 1 and before word 0
    for (int c = 0; c < 4; c++) begin
      for (int phase = 1; phase >= 0; phase--) begin
        flush_carrier(c, LANE_FLUSH_TAIL);
        rst_rx_n[c] = 1'b0;
        wait_ns(100.0);
        wait_word_phase(c, phase[0]);
        rst_rx_n[c] = 1'b1;
        restart_lane(c);
        wait_instants(c, RESTART_GAP + 30);
      end
    end

    // Lane clock stopped between the words of an instant and between instants
    for (int c = 0; c < 4; c++) begin
      for (int phase = 1; phase >= 0; phase--) begin
        wait_word_phase(c, phase[0]);
        stop_lane_clock(c);
        wait_ns(rand_real(20.0, 400.0));
        lane_run[c] = 1'b1;
        wait_instants(c, 20);
      end
    end

    // Gaps in valid, inside and between instants
    for (int c = 0; c < 4; c++)
      lane_gap[c] = 300;
    wait_ns(6000.0);
    for (int c = 0; c < 4; c++)
      lane_gap[c] = 0;

    // Core reset released at both word phases of lane 0
    for (int phase = 1; phase >= 0; phase--) begin
      for (int c = 0; c < 4; c++)
        flush_carrier(c, CORE_FLUSH_TAIL);
      rst_core_n = 1'b0;
      wait_ns(100.0);
      wait_word_phase(0, phase[0]);
      rst_core_n = 1'b1;
      for (int c = 0; c < 4; c++)
        restart_lane(c);
      wait_instants(0, RESTART_GAP + 40);
    end
    reg_expect(ADDR_STATUS, 32'h0, "no status bit in the word phase run");
    check_residual();
    expect_outputs(200);
  endtask

  //============================================================================
  // Run: lane_reset_marker
  //============================================================================

  task automatic test_lane_reset_marker();
    int unsigned first;
    int unsigned quiet_until [4];
    int unsigned marks_before [4];
    watchdog_ns = 100000.0;
    power_up();
    load_freq_words(24'h003000, 24'h000300, 24'h000030, 24'h300000);
    set_ctrl(CTRL_RESET & ~(32'h1 << CTRL_AUTO_DELAY));
    set_manual_delays(0, 300, 350, 0);
    delay_previous = delay_expect;
    latency_check = 1'b1;
    start_lanes(60, 70, 80, 90);
    wait_marker(1);
    wait_marker(1);

    // Lane 1 reset while its marked instant waits in the line
    wait_instants(1, 50);
    lane_reset(1, 100.0);
    wait_instants(1, RESTART_GAP + 2);
    reg_expect(ADDR_STATUS, 32'h0, "no MARKER_CLOSE from a flushed marker");
    wait_instants(1, 350);
    reg_expect(ADDR_DELAY_APP + 12'h4, 32'd300, "carrier 1 delay applied after the restart");

    // Past a full turn of the pointers, so that a stale marker pointer would
    // match. Every carrier goes 1,400 instants without a marker, so that its
    // read pointer also meets the pointer of its own last marked instant.
    first = lane_n[1];
    for (int c = 0; c < 4; c++) begin
      quiet_until[c] = last_marker_n[c] + 1024 + delay_expect[c] + 8;
      next_marker[c] = last_marker_n[c] + 1400;
    end
    wait_lane_index(1, first + 1100);
    for (int c = 0; c < 4; c++)
      wait_lane_index(c, quiet_until[c]);

    // Carrier 2: a second marker while the first is still in the line
    wait_marker(2);
    wait_instants(2, 10);
    next_marker[2]   = last_marker_n[2] + 200;
    suppress_mark[2] = 1'b1;
    wait_marker(2);
    wait_instants(2, 5);
    reg_expect(ADDR_STATUS, 32'h0000_0040, "MARKER_CLOSE on carrier 2");
    w1c_read_next_edge(32'h0000_0040, "MARKER_CLOSE W1C on carrier 2");
    reg_expect(ADDR_STATUS, 32'h0, "MARKER_CLOSE cleared by W1C");
    wait_marker(2);
    wait_instants(2, 380);

    // Every carrier: a second marker 20 instants after the first, with
    // out_ready low from before the first, so that the first is still unread
    // at every delay. The low time stays far within the stall limit.
    latency_check = 1'b0;
    @(posedge core_clk);
    #(SETTLE);
    ready_mode = READY_LOW;
    core_cycles(20);
    for (int c = 0; c < 4; c++) begin
      marks_before[c] = markers_sent[c];
      next_marker[c]  = lane_n[c] + 4;
    end
    for (int c = 0; c < 4; c++)
      wait (markers_sent[c] > marks_before[c]);
    for (int c = 0; c < 4; c++) begin
      marks_before[c]  = markers_sent[c];
      next_marker[c]   = last_marker_n[c] + 20;
      suppress_mark[c] = 1'b1;
    end
    for (int c = 0; c < 4; c++)
      wait (markers_sent[c] > marks_before[c]);
    wait_instants(3, 4);
    ready_mode = READY_HIGH;
    reg_expect(ADDR_STATUS, 32'h0000_00F0, "MARKER_CLOSE on every carrier");
    w1c_read_next_edge(32'h0000_00F0, "MARKER_CLOSE W1C on every carrier");
    reg_expect(ADDR_STATUS, 32'h0, "MARKER_CLOSE cleared by W1C on every carrier");
    for (int c = 0; c < 4; c++)
      quiet_until[c] = lane_n[c] + 420;
    for (int c = 0; c < 4; c++)
      wait_lane_index(c, quiet_until[c]);
    latency_check = 1'b1;
    check_residual();
    expect_outputs(300);
  endtask

  //============================================================================
  // Run: axi
  //============================================================================

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] written;
    longint      read_cycle;
    longint      write_cycle;
    logic [11:0] empty_addr [6];
    int          same_cycle;

    watchdog_ns = 80000.0;
    power_up();

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_TL_KP, TL_KP_RESET, "TL_KP reset value");
    reg_expect(ADDR_TL_KI, TL_KI_RESET, "TL_KI reset value");
    reg_expect(ADDR_FL_KF, FL_KF_RESET, "FL_KF reset value");
    for (int c = 0; c < 4; c++) begin
      reg_expect(ADDR_DELAY + 12'(4 * c), 32'h0, "DELAY reset value");
      reg_expect(ADDR_FREQ + 12'(4 * c), 32'h0, "FREQ reset value");
      reg_expect(ADDR_DELAY_APP + 12'(4 * c), 32'h0, "DELAY_APP after reset");
      reg_expect(ADDR_ARRIVAL + 12'(4 * c), 32'h0, "ARRIVAL after reset");
    end
    empty_addr = '{12'h01C, 12'h060, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    foreach (empty_addr[k])
      reg_expect(empty_addr[k], 32'h0, "unmapped address");

    // Orderings of AW and W, and B backpressure
    for (int k = 0; k < 12; k++) begin
      written = 32'(rand32() & 32'hFFFF);
      case (k % 4)
        0: axi_write(ADDR_TL_KP, written, 4'hF, 0, 0, k / 4);
        1: axi_write(ADDR_TL_KP, written, 4'hF, 0, 1 + k / 2, k / 2);
        2: axi_write(ADDR_TL_KP, written, 4'hF, 1 + k / 2, 0, 3);
        default: axi_write(ADDR_TL_KP, written, 4'hF, rand_range(0, 5), rand_range(0, 5), rand_range(0, 6));
      endcase
      for (int lag = 0; lag < 3; lag++) begin
        axi_read(ADDR_TL_KP, value, rand_range(0, 3), lag * 3);
        if (value != written)
          fail($sformatf("TL_KP reads %h after writing %h (order %0d)", value, written, k % 4));
      end
    end

    // Byte strobes
    axi_write(ADDR_TL_KI, 32'h0000_1234);
    axi_write(ADDR_TL_KI, 32'hFFFF_ABCD, 4'b0010);
    reg_expect(ADDR_TL_KI, 32'h0000_AB34, "TL_KI after a byte 1 write");
    axi_write(ADDR_TL_KI, 32'hFFFF_5566, 4'b0001);
    reg_expect(ADDR_TL_KI, 32'h0000_AB66, "TL_KI after a byte 0 write");
    axi_write(ADDR_TL_KI, 32'hFFFF_FFFF, 4'b1100);
    reg_expect(ADDR_TL_KI, 32'h0000_AB66, "TL_KI after an upper-half write");
    axi_write(ADDR_FREQ + 12'h4, 32'h0012_3456);
    axi_write(ADDR_FREQ + 12'h4, 32'h0099_0000, 4'b0100);
    reg_expect(ADDR_FREQ + 12'h4, 32'hFF99_3456, "FREQ_1 after a byte 2 write");

    // Field widths, reserved bits and read-only registers
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h0000_00F7, "CTRL keeps bit 3 and the upper bits at 0");
    axi_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL written to 0");
    axi_write(ADDR_CTRL, CTRL_RESET);
    axi_write(ADDR_DELAY + 12'h8, 32'hFFFF_FFFF);
    reg_expect(ADDR_DELAY + 12'h8, 32'h0000_01FF, "DELAY_2 holds nine bits");
    axi_write(ADDR_DELAY + 12'h8, 32'h0);
    axi_write(ADDR_FL_KF, 32'hFFFF_FFFF);
    reg_expect(ADDR_FL_KF, 32'h0000_FFFF, "FL_KF holds sixteen bits");
    axi_write(ADDR_FL_KF, FL_KF_RESET);
    axi_write(ADDR_FREQ, 32'h0080_0000);
    reg_expect(ADDR_FREQ, 32'hFF80_0000, "FREQ_0 sign-extends bit 23");
    axi_write(ADDR_FREQ, 32'hFF7F_FFFF);
    reg_expect(ADDR_FREQ, 32'h007F_FFFF, "FREQ_0 ignores bits 31 to 24");
    axi_write(ADDR_FREQ, 32'h0);
    axi_write(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "ID is read-only");
    axi_write(ADDR_DELAY_APP, 32'h0000_0123);
    reg_expect(ADDR_DELAY_APP, 32'h0, "DELAY_APP is read-only");
    axi_write(ADDR_ARRIVAL + 12'h4, 32'h0000_0123);
    reg_expect(ADDR_ARRIVAL + 12'h4, 32'h0, "ARRIVAL is read-only");
    axi_write(ADDR_STATE, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATE, 32'h0000_000F, "STATE is read-only", 32'hFFFF_F0FF);
    axi_write(12'h060, 32'hFFFF_FFFF);
    reg_expect(12'h060, 32'h0, "unmapped write ignored");

    // Read and write of one register together
    same_cycle = 0;
    for (int k = 0; k < 10; k++) begin
      axi_read(ADDR_TL_KP, old_value);
      written = old_value ^ 32'h0000_5A5A ^ 32'(k);
      fork
        axi_write(ADDR_TL_KP, written, 4'hF, k % 3, (k / 3) % 2, 0);
        axi_read(ADDR_TL_KP, value, k % 4, 0);
      join
      // The write lands at the edge where bvalid rises, and rdata is the
      // value just before the edge where rvalid rises.
      read_cycle  = r_rise_cycle;
      write_cycle = b_rise_cycle;
      if (read_cycle <= write_cycle && value != old_value)
        fail($sformatf("rvalid rose at or before bvalid (cycles %0d, %0d), read %h, expected %h",
                       read_cycle, write_cycle, value, old_value));
      if (read_cycle > write_cycle && value != written)
        fail($sformatf("rvalid rose after bvalid (cycles %0d, %0d), read %h, expected %h",
                       read_cycle, write_cycle, value, written));
      if (read_cycle == write_cycle)
        same_cycle++;
    end
    if (same_cycle == 0)
      fail("no read met a write of the same register in one cycle");

    // One outstanding read: a second request waits for the first response
    fork
      axi_read(ADDR_ID, value, 0, 8);
      begin
        logic [31:0] second;
        ctl_cycles(2);
        axi_read(ADDR_TL_KI, second);
        if (second != 32'h0000_AB66)
          fail($sformatf("second read returned %h", second));
      end
    join
    if (value != ID_VALUE)
      fail($sformatf("first of two reads returned %h", value));

    // W1C against a hardware set that repeats while out_ready stays low
    load_freq_words(24'h0, 24'h0, 24'h0, 24'h0);
    start_lanes(50, 60, 70, 80);
    wait_marker(3);
    for (int c = 0; c < 4; c++)
      set_lenient(c, 1'b1);
    ready_mode = READY_LOW;
    wait_ns(5000.0);
    reg_expect(ADDR_STATUS, 32'h0000_000F, "DL_OVERFLOW while the lines overflow", 32'h0000_000F);
    axi_write(ADDR_STATUS, 32'h0000_000F);
    wait_ns(100.0);
    reg_expect(ADDR_STATUS, 32'h0000_000F, "DL_OVERFLOW set again while overflow goes on", 32'h0000_000F);
    ready_mode = READY_HIGH;
    wait_ns(3000.0);
    for (int c = 0; c < 4; c++)
      set_lenient(c, 1'b0);
    axi_write(ADDR_STATUS, 32'h0000_0000);
    reg_expect(ADDR_STATUS, 32'h0000_000F, "STATUS kept by a write of zeros", 32'h0000_000F);
    axi_write(ADDR_STATUS, 32'h0000_0F0F, 4'b0010);
    reg_expect(ADDR_STATUS, 32'h0000_000F, "W1C leaves bits whose byte strobe is 0", 32'h0000_000F);
    axi_write(ADDR_STATUS, 32'h0000_0001);
    reg_expect(ADDR_STATUS, 32'h0000_000E, "W1C clears only bit 0", 32'h0000_0FFF);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFE);
    reg_expect(ADDR_STATUS, 32'h0, "W1C clears the rest");
    wait_marker(3);
    check_residual();
    expect_outputs(50);
  endtask

  //============================================================================
  // Main
  //============================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'h1EE7_CA7A;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = CORE_PERIOD_NS;
    if (!$value$plusargs("derot_lanes=%d", derot_lanes))
      derot_lanes = 4;
    rng_state = mix32(seed) | 32'h1;

    for (int c = 0; c < 4; c++) begin
      lane_period[c] = LANE_PERIOD_NS;
    end
    if (test_name == "slow_lanes")
      for (int c = 0; c < 4; c++)
        lane_period[c] = LANE_PERIOD_NS / (1.0 - 200.0e-6);
    watchdog_ns = 100000.0;

    $display("RUN %s seed %0d core %0.4f ns lanes %0.6f ns DEROT_LANES %0d",
             test_name, seed, core_period, lane_period[0], derot_lanes);
    load_vectors();
    clocks_started = 1'b1;

    case (test_name)
      "workload":           test_workload();
      "slow_lanes":         test_slow_lanes();
      "stalls":             test_stalls();
      "repeated_stalls":    test_repeated_stalls();
      "delays":             test_delays();
      "loops":              test_loops();
      "resets_alone":       test_resets_alone();
      "resets_min":         test_resets_min();
      "stopped_clock":      test_stopped_clock();
      "core_stop_held":     test_core_stop_held();
      "core_stop_released": test_core_stop_released();
      "word_phase":         test_word_phase();
      "lane_reset_marker":  test_lane_reset_marker();
      "axi":                test_axi();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  initial begin : watchdog
    wait (clocks_started);
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    finish_bench();
  end

  initial begin : error_limit
    wait (errors > 60);
    finish_bench();
  end

  task automatic finish_bench();
    $display("SUMMARY %s: instants out %0d %0d %0d %0d, restarts %0d %0d %0d %0d, errors %0d",
             test_name, out_total[0], out_total[1], out_total[2], out_total[3],
             out_restarts[0], out_restarts[1], out_restarts[2], out_restarts[3], errors);
    if (latency_max_seen > 0.0)
      note($sformatf("marked instants left %0.1f to %0.1f ns after their delay", latency_min_seen, latency_max_seen));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
