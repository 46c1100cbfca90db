//==============================================================================
// eb_crossing_tb.sv
// Buffer crossing test with random wire delays
//==============================================================================

`timescale 1ns/1fs

//==============================================================================
// Crossing wire
//==============================================================================
// Every change of a bit is delivered after its own random transport delay.
// The bits of one change share a window of SPREAD inside the longest delay.
// A change never overtakes an earlier change of the same bit, because the
// synchronizer would otherwise see a value that the sender never had.

module eb_crossing_wire #(
  parameter int      WIDTH   = 1,
  parameter realtime LONGEST = 0.600,
  parameter realtime SPREAD  = 0.600
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] launch,
  output logic [WIDTH-1:0] arrive
);

  realtime          last_arrival [WIDTH];
  logic [WIDTH-1:0] previous;

  function automatic realtime draw(realtime span);
    return span * ($urandom_range(0, 1000000) / 1000000.0);
  endfunction

  initial begin
    for (int i = 0; i < WIDTH; i++)
      last_arrival[i] = 0.0;
  end

  always @(launch) begin
    realtime now;
    realtime base;
    realtime delay;

    now  = $realtime;
    base = enable ? draw(LONGEST - SPREAD) : 0.0;
    for (int i = 0; i < WIDTH; i++) begin
      if (launch[i] !== previous[i]) begin
        delay = enable ? base + draw(SPREAD) : 0.0;
        if (now + delay < last_arrival[i])
          delay = last_arrival[i] - now;
        last_arrival[i] = now + delay;
        arrive[i] <= #(delay) launch[i];
      end
    end
    previous = launch;
  end

endmodule

//==============================================================================
// Testbench
//==============================================================================

module eb_crossing_tb;

  localparam realtime CORE_PERIOD   = 0.8889;
  localparam realtime LANE_NOMINAL  = 4.068;
  localparam realtime WIRE_LONGEST  = 0.600;
  localparam realtime GRAY_SPREAD   = 0.150;
  localparam realtime RESET_MINIMUM = 70.0;

  // Test windows, in ns
  localparam realtime DRAIN_MARGIN  = 40.0;
  localparam realtime RECOVERY      = 300.0;
  localparam realtime STAMP_LATEST  = 40.0;

  localparam int MARKER_SPACING_MIN   = 512;
  localparam int MARKER_SPACING_EXTRA = 400;
  localparam int ARRIVAL_PAIRING      = 8;
  localparam int ERRORS_SHOWN         = 20;

  //============================================================================
  // Settings
  //============================================================================
  int unsigned seed_shown   = 0;
  int unsigned marker_count = 800;
  int unsigned reset_count  = 12;
  logic        wire_delays  = 1'b1;

  realtime lane_period;
  realtime lane_phase;
  realtime core_phase;
  real     lane_ppm;

  bit      settings_ready = 1'b0;

  //============================================================================
  // Clocks, resets and ports
  //============================================================================
  logic core_clk   = 1'b0;
  logic rx_clk     = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n   = 1'b0;
  logic test_mode  = 1'b0;

  logic lane_reset;
  logic core_reset_lane;
  logic core_reset;
  logic lane_reset_core;

  logic [63:0]  lane_data   = '0;
  logic         lane_valid  = 1'b0;
  logic         lane_marker = 1'b0;

  logic         eb_write_enable;
  logic [5:0]   eb_write_address;
  logic [63:0]  eb_write_data;
  logic         eb_read_enable;
  logic [5:0]   eb_read_address;
  logic [63:0]  eb_read_data;

  logic [6:0]   write_gray_launch;
  logic [6:0]   write_gray_arrive;
  logic         lane_cleared_launch;
  logic         lane_cleared_arrive;
  logic         marker_req_launch;
  logic         marker_req_arrive;
  logic [5:0]   marker_index_launch;
  logic [5:0]   marker_index_arrive;
  logic         eb_overflow_launch;
  logic         eb_overflow_arrive;

  logic [6:0]   read_gray_launch;
  logic [6:0]   read_gray_arrive;
  logic         core_cleared_launch;
  logic         core_cleared_arrive;
  logic         marker_ack_launch;
  logic         marker_ack_arrive;

  logic [23:0]  ref_time = '0;
  logic         instant_valid;
  logic [127:0] instant_data;
  logic         instant_marked;
  logic         marker_arrival;
  logic [23:0]  arrival_time;
  logic         carrier_flush;
  logic         buffer_open;
  logic         eb_overflow_sticky;

  //============================================================================
  // Units
  //============================================================================
  reset_sync u_rst_rx0 (
    .clk       (rx_clk),
    .arst_n    (rst_rx_n),
    .test_mode (test_mode),
    .reset     (lane_reset)
  );

  reset_sync u_rst_core_rx0 (
    .clk       (rx_clk),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_lane)
  );

  reset_sync u_rst_core (
    .clk       (core_clk),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_rst_rx0_core (
    .clk       (core_clk),
    .arst_n    (rst_rx_n),
    .test_mode (test_mode),
    .reset     (lane_reset_core)
  );

  lane_rx u_lane_rx0 (
    .clk              (rx_clk),
    .lane_reset       (lane_reset),
    .core_reset       (core_reset_lane),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .lane_marker      (lane_marker),
    .read_gray        (read_gray_arrive),
    .core_cleared     (core_cleared_arrive),
    .marker_ack       (marker_ack_arrive),
    .eb_write_enable  (eb_write_enable),
    .eb_write_address (eb_write_address),
    .eb_write_data    (eb_write_data),
    .write_gray       (write_gray_launch),
    .lane_cleared     (lane_cleared_launch),
    .marker_req       (marker_req_launch),
    .marker_index     (marker_index_launch),
    .eb_overflow      (eb_overflow_launch)
  );

  eb_ram u_eb_ram0 (
    .write_clk     (rx_clk),
    .write_enable  (eb_write_enable),
    .write_address (eb_write_address),
    .write_data    (eb_write_data),
    .read_clk      (core_clk),
    .read_enable   (eb_read_enable),
    .read_address  (eb_read_address),
    .read_data     (eb_read_data)
  );

  lane_drain u_lane_drain0 (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .lane_reset_core    (lane_reset_core),
    .write_gray         (write_gray_arrive),
    .lane_cleared       (lane_cleared_arrive),
    .marker_req         (marker_req_arrive),
    .marker_index       (marker_index_arrive),
    .eb_overflow        (eb_overflow_arrive),
    .ref_time           (ref_time),
    .eb_read_data       (eb_read_data),
    .status_clear       (1'b0),
    .eb_read_enable     (eb_read_enable),
    .eb_read_address    (eb_read_address),
    .read_gray          (read_gray_launch),
    .core_cleared       (core_cleared_launch),
    .marker_ack         (marker_ack_launch),
    .instant_valid      (instant_valid),
    .instant_data       (instant_data),
    .instant_marked     (instant_marked),
    .marker_arrival     (marker_arrival),
    .arrival_time       (arrival_time),
    .carrier_flush      (carrier_flush),
    .buffer_open        (buffer_open),
    .eb_overflow_sticky (eb_overflow_sticky)
  );

  //============================================================================
  // Crossing wires
  //============================================================================
  // Lane to core
  eb_crossing_wire #(.WIDTH(7), .SPREAD(GRAY_SPREAD)) u_wire_write_gray (
    .enable (wire_delays),
    .launch (write_gray_launch),
    .arrive (write_gray_arrive)
  );

  eb_crossing_wire u_wire_lane_cleared (
    .enable (wire_delays),
    .launch (lane_cleared_launch),
    .arrive (lane_cleared_arrive)
  );

  eb_crossing_wire u_wire_marker_req (
    .enable (wire_delays),
    .launch (marker_req_launch),
    .arrive (marker_req_arrive)
  );

  eb_crossing_wire #(.WIDTH(6)) u_wire_marker_index (
    .enable (wire_delays),
    .launch (marker_index_launch),
    .arrive (marker_index_arrive)
  );

  eb_crossing_wire u_wire_eb_overflow (
    .enable (wire_delays),
    .launch (eb_overflow_launch),
    .arrive (eb_overflow_arrive)
  );

  // Core to lane
  eb_crossing_wire #(.WIDTH(7), .SPREAD(GRAY_SPREAD)) u_wire_read_gray (
    .enable (wire_delays),
    .launch (read_gray_launch),
    .arrive (read_gray_arrive)
  );

  eb_crossing_wire u_wire_core_cleared (
    .enable (wire_delays),
    .launch (core_cleared_launch),
    .arrive (core_cleared_arrive)
  );

  eb_crossing_wire u_wire_marker_ack (
    .enable (wire_delays),
    .launch (marker_ack_launch),
    .arrive (marker_ack_arrive)
  );

  //============================================================================
  // Checks and drawing
  //============================================================================
  int unsigned error_count = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $error("%t  %s", $realtime, message);
  endtask

  function automatic realtime draw(realtime low, realtime high);
    return low + (high - low) * ($urandom_range(0, 1000000) / 1000000.0);
  endfunction

  function automatic logic [6:0] gray_to_binary(logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // Word format: check tag, instant number, word index
  function automatic logic [31:0] word_tag(int unsigned instant, bit index);
    logic [31:0] mixed;
    mixed = instant * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 15) ^ (index ? 32'h85EB_CA6B : 32'h5A5A_C3C3);
    return mixed;
  endfunction

  function automatic logic [63:0] make_word(int unsigned instant, bit index);
    return {word_tag(instant, index), instant[30:0], index};
  endfunction

  function automatic longint core_edges_before(realtime when);
    return longint'($floor((when - core_phase) / CORE_PERIOD));
  endfunction

  //============================================================================
  // Settings and clocks
  //============================================================================
  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed_shown));
    void'($value$plusargs("markers=%d", marker_count));
    void'($value$plusargs("resets=%d", reset_count));
    void'($value$plusargs("delays=%d", wire_delays));

    lane_ppm    = $urandom_range(0, 40000) / 100.0 - 200.0;
    lane_period = LANE_NOMINAL * (1.0 + lane_ppm * 1.0e-6);
    lane_phase  = draw(0.0, lane_period);
    core_phase  = draw(0.0, CORE_PERIOD);

    $display("SETTING seed          %0d", seed_shown);
    $display("SETTING wire_delays   %0d", wire_delays);
    $display("SETTING markers       %0d", marker_count);
    $display("SETTING resets        %0d", reset_count);
    $display("SETTING lane_ppm      %0.2f", lane_ppm);
    $display("SETTING lane_period   %0.7f ns", lane_period);
    $display("SETTING lane_phase    %0.4f ns", lane_phase);
    $display("SETTING core_phase    %0.4f ns", core_phase);
    settings_ready = 1'b1;

    fork
      begin
        #(core_phase);
        forever begin
          core_clk = 1'b1;
          #(CORE_PERIOD / 2.0);
          core_clk = 1'b0;
          #(CORE_PERIOD / 2.0);
        end
      end
      begin
        #(lane_phase);
        forever begin
          rx_clk = 1'b1;
          #(lane_period / 2.0);
          rx_clk = 1'b0;
          #(lane_period / 2.0);
        end
      end
    join_none
  end

  always @(posedge core_clk)
    ref_time <= ref_time + 24'd1;

  //============================================================================
  // Lane driver
  //============================================================================
  // Instant n is known by number: its marker, and when each word left the pins
  bit      instant_is_marked [$];
  realtime word1_time        [$];
  int      required_markers  [$];

  int unsigned markers_sent     = 0;
  int unsigned instants_sent    = 0;
  int          next_marker      = 3;
  bit          awaiting_marker  = 1'b1;
  realtime     recovery_time    = 1.0e9;
  bit          traffic_done     = 1'b0;

  initial begin : lane_driver
    int unsigned gap;
    bit          index;
    int unsigned tail;

    gap   = 0;
    index = 1'b0;
    tail  = 0;
    wait (settings_ready);

    forever begin
      @(posedge rx_clk);
      #(draw(0.2, 1.6));

      if (gap > 0) begin
        gap--;
        lane_valid  <= 1'b0;
        lane_marker <= 1'b0;
        lane_data   <= {$urandom, $urandom};
      end else if (traffic_done) begin
        lane_valid  <= 1'b0;
        lane_marker <= 1'b0;
        lane_data   <= {$urandom, $urandom};
      end else begin
        lane_valid  <= 1'b1;
        lane_data   <= make_word(instants_sent, index);
        lane_marker <= 1'b0;

        if (!index) begin
          instant_is_marked.push_back(instants_sent == next_marker);
          word1_time.push_back(0.0);
          if (instants_sent == next_marker) begin
            lane_marker <= 1'b1;
            markers_sent++;
            if (awaiting_marker && $realtime >= recovery_time) begin
              required_markers.push_back(instants_sent);
              awaiting_marker = 1'b0;
            end
            next_marker += MARKER_SPACING_MIN + $urandom_range(0, MARKER_SPACING_EXTRA);
          end
        end else begin
          word1_time[instants_sent] = $realtime;
          instants_sent++;
          if (markers_sent >= marker_count) begin
            tail++;
            if (tail >= 200)
              traffic_done = 1'b1;
          end
        end
        index = ~index;

        // Gaps in valid, short and occasionally long
        if ($urandom_range(0, 7) == 0)
          gap = $urandom_range(1, 4);
        else if ($urandom_range(0, 199) == 0)
          gap = $urandom_range(5, 40);
      end
    end
  end

  //============================================================================
  // Resets
  //============================================================================
  int unsigned resets_done        = 0;
  int          required_before    = -1;
  realtime     reset_fall         = 0.0;

  task automatic apply_resets(int kind, realtime lane_low, realtime core_low,
                              realtime second_offset);
    realtime threshold;
    realtime release_time;
    string   kind_name;

    // Instants whose second word left the pins before this must be out
    threshold       = $realtime - DRAIN_MARGIN;
    required_before = -1;
    for (int n = int'(word1_time.size()) - 1; n >= 0; n--) begin
      if (word1_time[n] != 0.0 && word1_time[n] < threshold) begin
        required_before = n;
        break;
      end
    end
    reset_fall = $realtime;

    kind_name = (kind == 0) ? "lane" : (kind == 1) ? "core" : "both";
    $display("%t  RESET %s low lane %0.1f core %0.1f offset %0.1f ns", $realtime,
             kind_name, lane_low, core_low, second_offset);

    fork
      if (kind != 1) begin
        if (kind == 2)
          #(second_offset);
        rst_rx_n = 1'b0;
        #(lane_low);
        rst_rx_n = 1'b1;
      end
      if (kind != 0) begin
        rst_core_n = 1'b0;
        #(core_low);
        rst_core_n = 1'b1;
      end
    join

    release_time    = $realtime;
    recovery_time   = release_time + RECOVERY;
    awaiting_marker = 1'b1;
    resets_done++;

    #(RECOVERY);
    if (buffer_open !== 1'b1)
      fail($sformatf("buffer not open %0.1f ns after the reset released", RECOVERY));
  endtask

  initial begin : reset_sequence
    realtime wait_time;
    int unsigned target;

    wait (settings_ready);

    // Power-up, ports released in random order
    fork
      begin
        #(draw(100.0, 200.0));
        rst_rx_n = 1'b1;
      end
      begin
        #(draw(100.0, 200.0));
        rst_core_n = 1'b1;
      end
    join
    recovery_time = $realtime + RECOVERY;
    #(RECOVERY);
    if (buffer_open !== 1'b1)
      fail("buffer not open after power-up reset");

    // Mid-traffic resets, half of them just after a marked word
    for (int k = 0; k < int'(reset_count); k++) begin
      target = (k + 1) * marker_count / (reset_count + 1);
      wait (markers_sent > target);
      if (k % 2 == 0)
        wait_time = draw(0.0, 80.0);
      else
        wait_time = draw(0.0, 2000.0);
      #(wait_time);
      if (k < 3)
        apply_resets(k % 3, RESET_MINIMUM, RESET_MINIMUM, draw(0.0, 60.0));
      else
        apply_resets(k % 3, draw(RESET_MINIMUM, 220.0), draw(RESET_MINIMUM, 220.0),
                     draw(0.0, 60.0));
    end
  end

  //============================================================================
  // Output check
  //============================================================================
  longint      core_cycle        = 0;
  int          last_instant      = -1;
  bit          flushed           = 1'b1;
  logic        flush_previous    = 1'b0;
  longint      last_valid_cycle  = -10;
  int unsigned instants_out      = 0;
  int unsigned marked_out        = 0;
  int unsigned arrivals_out      = 0;
  int unsigned arrivals_dropped  = 0;
  bit          delivered_marker [int];

  int          marked_waiting    [$];
  longint      marked_cycle      [$];
  longint      arrival_cycle     [$];
  longint      arrival_stamp     [$];

  realtime     stamp_latency_min = 1.0e9;
  realtime     stamp_latency_max = 0.0;

  task automatic check_instant();
    logic [63:0] word0;
    logic [63:0] word1;
    int unsigned instant;

    word0   = instant_data[63:0];
    word1   = instant_data[127:64];
    instant = {1'b0, word0[31:1]};

    if ($isunknown(instant_data) || $isunknown(instant_marked)) begin
      fail("instant with unknown data or marker flag");
      return;
    end
    if (word0[0] !== 1'b0 || word1[0] !== 1'b1 || word1[31:1] !== word0[31:1] ||
        word0[63:32] !== word_tag(instant, 1'b0) ||
        word1[63:32] !== word_tag(instant, 1'b1) || instant >= instants_sent) begin
      fail($sformatf("instant data %h is no instant sent", instant_data));
      return;
    end

    if (int'(instant) <= last_instant)
      fail($sformatf("instant %0d after %0d: repeated or out of order", instant,
                     last_instant));
    else if (int'(instant) != last_instant + 1) begin
      if (!flushed)
        fail($sformatf("instants %0d to %0d lost without a clear", last_instant + 1,
                       instant - 1));
      else if (!instant_is_marked[instant])
        fail($sformatf("first instant %0d after a clear is not a marked one", instant));
    end

    if (instant_marked !== instant_is_marked[instant])
      fail($sformatf("instant %0d marked %0b, sent with marker %0b", instant,
                     instant_marked, instant_is_marked[instant]));

    if (core_cycle - last_valid_cycle < 2)
      fail("instant_valid pulses less than 2 cycles apart");

    if (instant_marked) begin
      marked_out++;
      delivered_marker[instant] = 1'b1;
      marked_waiting.push_back(instant);
      marked_cycle.push_back(core_cycle);
    end

    last_valid_cycle = core_cycle;
    last_instant     = instant;
    instants_out++;
    flushed = 1'b0;
  endtask

  // Marked instants and arrival pulses are paired in order
  task automatic pair_arrivals();
    int      instant;
    longint  stamp_cycle;
    realtime stamp_edge;
    realtime latency;

    while (marked_waiting.size() > 0 && arrival_cycle.size() > 0) begin
      instant     = marked_waiting.pop_front();
      stamp_cycle = arrival_stamp.pop_front();
      if (marked_cycle[0] - arrival_cycle[0] > ARRIVAL_PAIRING ||
          arrival_cycle[0] - marked_cycle[0] > ARRIVAL_PAIRING)
        fail($sformatf("marker_arrival %0d cycles from marked instant %0d",
                       arrival_cycle[0] - marked_cycle[0], instant));
      if (stamp_cycle > arrival_cycle[0])
        fail($sformatf("arrival_time of instant %0d is later than its pulse", instant));
      void'(marked_cycle.pop_front());
      void'(arrival_cycle.pop_front());

      stamp_edge = core_phase + stamp_cycle * CORE_PERIOD;
      latency    = stamp_edge - word1_time[instant];
      if (latency < lane_period || latency > STAMP_LATEST)
        fail($sformatf("arrival_time of instant %0d is %0.3f ns after its second word",
                       instant, latency));
      if (latency < stamp_latency_min)
        stamp_latency_min = latency;
      if (latency > stamp_latency_max)
        stamp_latency_max = latency;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;

    if (instant_valid === 1'b1)
      check_instant();
    else if (instant_valid !== 1'b0 && core_cycle > 1000)
      fail("instant_valid unknown");

    if (marker_arrival === 1'b1) begin
      arrivals_out++;
      arrival_cycle.push_back(core_cycle);
      // ref_time counts core edges, so the stamp names the edge that took it
      arrival_stamp.push_back(core_cycle - 1 - longint'(24'(ref_time - arrival_time)));
    end
    pair_arrivals();

    if (eb_overflow_sticky === 1'b1)
      fail("eb_overflow_sticky set with the core draining");

    // Pre-reset instants must have left before the flush
    if (carrier_flush === 1'b1) begin
      if (flush_previous !== 1'b1 && !flushed && required_before >= 0 &&
          $realtime - reset_fall < 200.0 && last_instant < required_before)
        fail($sformatf("instants up to %0d sent %0.1f ns before the reset, only %0d out",
                       required_before, DRAIN_MARGIN, last_instant));
      if (marked_waiting.size() > 0 && arrival_cycle.size() == 0) begin
        arrivals_dropped += marked_waiting.size();
        marked_waiting.delete();
        marked_cycle.delete();
      end
      flushed = 1'b1;
    end
    flush_previous = carrier_flush;
  end

  //============================================================================
  // Race record
  //============================================================================
  // For every marker the arrival of the request and of the pointer that covers
  // the marked word are timed at the core side. A core edge between them, with
  // the pointer first, is the case that loses a marker.
  realtime     request_arrival  = -1.0;
  realtime     pointer_arrival  [64];
  bit          lane_clear_seen  = 1'b0;
  int unsigned races_timed      = 0;
  int unsigned pointer_first    = 0;
  int unsigned edge_between     = 0;
  realtime     race_margin_min  = 1.0e9;
  realtime     race_margin_max  = -1.0e9;

  initial begin
    for (int i = 0; i < 64; i++)
      pointer_arrival[i] = -1.0;
  end

  always @(marker_req_arrive)
    request_arrival = $realtime;

  always @(write_gray_arrive)
    if (!$isunknown(write_gray_arrive))
      pointer_arrival[gray_to_binary(write_gray_arrive)[5:0]] = $realtime;

  always @(posedge rx_clk)
    if (lane_reset !== 1'b0 || core_reset_lane !== 1'b0)
      lane_clear_seen = 1'b1;

  // Both arrivals are complete within two lane cycles of the request launch
  always @(marker_req_launch) begin
    realtime    launch;
    realtime    margin;
    logic [5:0] covering;

    launch          = $realtime;
    lane_clear_seen = 1'b0;
    #0.001;
    covering = marker_index_launch + 6'd1;
    if (lane_reset === 1'b0 && core_reset_lane === 1'b0) begin
      #(2.0 * lane_period + 1.0);
      if (!lane_clear_seen && request_arrival >= launch &&
          pointer_arrival[covering] >= launch) begin
        margin = pointer_arrival[covering] - request_arrival;
        races_timed++;
        if (margin < race_margin_min)
          race_margin_min = margin;
        if (margin > race_margin_max)
          race_margin_max = margin;
        if (margin < 0.0) begin
          pointer_first++;
          if (core_edges_before(request_arrival) != core_edges_before(pointer_arrival[covering]))
            edge_between++;
        end
      end
    end
  end

  //============================================================================
  // End of run
  //============================================================================
  initial begin : finish
    realtime limit;
    int      missing;

    wait (settings_ready);
    limit = 50000.0 + marker_count * 20000.0;

    fork
      wait (traffic_done);
      #(limit);
    join_any
    if (!traffic_done)
      fail($sformatf("run did not finish within %0.0f ns", limit));
    #(2000.0);

    // Completion
    if (last_instant != int'(instants_sent) - 1)
      fail($sformatf("last instant out is %0d, last sent is %0d", last_instant,
                     int'(instants_sent) - 1));
    missing = 0;
    foreach (required_markers[i]) begin
      if (!delivered_marker.exists(required_markers[i])) begin
        missing++;
        fail($sformatf("marker on instant %0d, sent after recovery, never arrived",
                       required_markers[i]));
      end
    end
    if (marked_waiting.size() > 0 || arrival_cycle.size() > 0)
      fail($sformatf("%0d marked instants and %0d arrival pulses unpaired",
                     marked_waiting.size(), arrival_cycle.size()));
    if (resets_done != reset_count)
      fail($sformatf("%0d of %0d resets applied", resets_done, reset_count));

    $display("RESULT instants_sent       %0d", instants_sent);
    $display("RESULT instants_out        %0d", instants_out);
    $display("RESULT markers_sent        %0d", markers_sent);
    $display("RESULT markers_out         %0d", marked_out);
    $display("RESULT arrival_pulses      %0d", arrivals_out);
    $display("RESULT arrivals_flushed    %0d", arrivals_dropped);
    $display("RESULT resets              %0d", resets_done);
    $display("RESULT recovery_markers    %0d (%0d missing)", required_markers.size(), missing);
    $display("RESULT races_timed         %0d", races_timed);
    $display("RESULT pointer_first       %0d", pointer_first);
    $display("RESULT core_edge_between   %0d", edge_between);
    $display("RESULT request_lead_ns     %0.3f to %0.3f", race_margin_min, race_margin_max);
    $display("RESULT stamp_latency_ns    %0.3f to %0.3f", stamp_latency_min, stamp_latency_max);
    $display("RESULT errors              %0d", error_count);

    if (error_count == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
