//==============================================================================
// clear_proof.sv
// Buffer clear properties of one lane
//==============================================================================

// Every register steps on gclk. core_run and lane_run are the clock enables:
// a clock edge falls in a step when its enable is 1, so either clock can stop
// at any step and for any time. One step stands for one core period.

module clear_proof #(
  parameter int POWERUP_CORE_EDGES = 6,
  parameter int POWERUP_LANE_EDGES = 6,
  parameter int LOW_STEPS          = 1,
  parameter bit CORE_CLOCK_FREE    = 1'b1,
  parameter bit LANE_CLOCK_FREE    = 1'b1,
  parameter bit LANE_PORT_FREE     = 1'b1,
  parameter int REOPEN_ROUNDS      = 22
) (
  input logic gclk,
  input logic core_run,
  input logic lane_run,
  input logic rst_core_n,
  input logic rst_rx_n,
  input logic lane_valid,
  input logic lane_marker
);

  function automatic logic [6:0] to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // low, middle and high stand in this order on the pointer ring, at most one
  // buffer apart
  function automatic logic in_order(input logic [6:0] low, input logic [6:0] middle, input logic [6:0] high);
    logic [7:0] first_gap;
    logic [7:0] second_gap;
    logic [7:0] whole_gap;
    first_gap  = {1'b0, 7'(middle - low)};
    second_gap = {1'b0, 7'(high - middle)};
    whole_gap  = {1'b0, 7'(high - low)};
    return (first_gap + second_gap == whole_gap) && (whole_gap <= 8'd64);
  endfunction

  // ---------------------------------------------------------------------------
  // Gated clocks
  // ---------------------------------------------------------------------------
  // The latch and AND form is the clock gate that the script turns into
  // enables on gclk.
  logic core_run_latched;
  logic lane_run_latched;
  logic core_clk;
  logic rx_clk;

  always_latch begin
    if (!gclk)
      core_run_latched = core_run;
  end

  always_latch begin
    if (!gclk)
      lane_run_latched = lane_run;
  end

  assign core_clk = gclk & core_run_latched;
  assign rx_clk   = gclk & lane_run_latched;

  // ---------------------------------------------------------------------------
  // Lane word stream
  // ---------------------------------------------------------------------------
  // The PHY sends whole instants of two words, with the marker on a first
  // word. Data bit 0 carries whether a word is the first of its instant.
  logic stream_known = 1'b0;
  logic stream_expect_first;
  logic word_first;

  assign word_first = lane_marker | (stream_known & stream_expect_first);

  always_ff @(posedge gclk) begin
    if (lane_run && lane_valid) begin
      stream_known        <= stream_known | lane_marker;
      stream_expect_first <= ~word_first;
    end
  end

  always_comb begin
    if (lane_run && lane_valid && lane_marker)
      marker_on_first_word : assume (!stream_known || stream_expect_first);
  end

  // ---------------------------------------------------------------------------
  // Lane under proof
  // ---------------------------------------------------------------------------
  // The release 1.0 run defines RELEASE10, since that lane has no marker
  // flags. It checks the reopen alone, so the flag outputs are tied.
  logic       eb_write_enable;
  logic [5:0] eb_write_address;
  logic       eb_write_first;
  logic       eb_write_marker;
  logic       eb_read_enable;
  logic [5:0] eb_read_address;
  logic       lane_clear;
  logic       lane_open;
  logic       lane_held;
  logic [6:0] lane_write_binary;
  logic [6:0] lane_write_gray;
  logic [6:0] lane_read_gray_sync;
  logic [6:0] lane_read_gray_stage1;
  logic [6:0] lane_read_gray_previous;
  logic       lane_hunting;
  logic       lane_second_word;
  logic       lane_dropping;
  logic       lane_capture_valid;
  logic       lane_capture_marker;
  logic       lane_capture_first;
  logic       lane_capture_data_marker;
  logic [31:0] lane_word_marked;
  logic       core_clear;
  logic       core_open;
  logic       core_held;
  logic       core_resets_idle;
  logic       lane_resets_idle;
  logic       resets_formed;
  logic       stretch_formed;
  logic [6:0] core_read_binary;
  logic [6:0] core_read_gray;
  logic       core_can_read;
  logic       core_read_marked;
  logic [6:0] core_write_binary;
  logic [6:0] core_write_gray_sync;
  logic [6:0] core_write_gray_stage1;
  logic [6:0] core_write_gray_previous;

  one_lane u_one_lane (
    .gclk                 (gclk),
    .core_clk             (core_clk),
    .rx_clk               (rx_clk),
    .rst_core_n           (rst_core_n),
    .rst_rx_n             (rst_rx_n),
    .lane_valid           (lane_valid),
    .lane_marker          (lane_marker),
    .lane_first           (word_first),
    .eb_write_enable      (eb_write_enable),
    .eb_write_address     (eb_write_address),
    .eb_write_first       (eb_write_first),
    .eb_read_enable       (eb_read_enable),
    .eb_read_address      (eb_read_address),
    .lane_clear           (lane_clear),
    .lane_open            (lane_open),
    .lane_held            (lane_held),
    .lane_write_binary    (lane_write_binary),
    .lane_write_gray      (lane_write_gray),
    .lane_read_gray_sync  (lane_read_gray_sync),
    .lane_read_gray_stage1   (lane_read_gray_stage1),
    .lane_read_gray_previous (lane_read_gray_previous),
    .lane_hunting            (lane_hunting),
    .lane_second_word        (lane_second_word),
    .lane_dropping           (lane_dropping),
    .lane_capture_valid      (lane_capture_valid),
    .lane_capture_marker     (lane_capture_marker),
    .lane_capture_first      (lane_capture_first),
`ifndef RELEASE10
    .lane_capture_data_marker (lane_capture_data_marker),
    .eb_write_marker         (eb_write_marker),
    .lane_word_marked        (lane_word_marked),
    .core_can_read           (core_can_read),
    .core_read_marked        (core_read_marked),
`endif
    .core_clear           (core_clear),
    .core_open            (core_open),
    .core_held            (core_held),
    .core_resets_idle     (core_resets_idle),
    .lane_resets_idle     (lane_resets_idle),
    .resets_formed        (resets_formed),
    .stretch_formed       (stretch_formed),
    .core_read_binary     (core_read_binary),
    .core_read_gray       (core_read_gray),
    .core_write_binary    (core_write_binary),
    .core_write_gray_sync (core_write_gray_sync),
    .core_write_gray_stage1   (core_write_gray_stage1),
    .core_write_gray_previous (core_write_gray_previous)
  );

`ifdef RELEASE10
  assign lane_capture_data_marker = 1'b0;
  assign eb_write_marker  = 1'b0;
  assign lane_word_marked = '0;
  assign core_can_read    = 1'b0;
  assign core_read_marked = 1'b0;
`endif

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------
  logic [4:0] powerup_core_edges = '0;
  logic [4:0] powerup_lane_edges = '0;
  logic       powered;

  assign powered = (powerup_core_edges >= 5'(POWERUP_CORE_EDGES)) && (powerup_lane_edges >= 5'(POWERUP_LANE_EDGES));

  always_ff @(posedge gclk) begin
    if (!powered) begin
      powerup_core_edges <= powerup_core_edges + 5'(core_run && powerup_core_edges != 5'h1f);
      powerup_lane_edges <= powerup_lane_edges + 5'(lane_run && powerup_lane_edges != 5'h1f);
    end
  end

  always_comb begin
    if (!powered)
      powerup_in_reset : assume (!rst_core_n && !rst_rx_n);
    if (powered && !LANE_PORT_FREE)
      lane_port_high : assume (rst_rx_n);
  end

  // Narrowed setting of the release 1.0 run: after power-up core_clk stops
  // at most once, and the lane clock never stops
  logic core_stopped   = 1'b0;
  logic core_restarted = 1'b0;

  always_ff @(posedge gclk) begin
    core_stopped   <= core_stopped | (powered & ~core_run);
    core_restarted <= core_restarted | (core_stopped & core_run);
  end

  always_comb begin
    if (!CORE_CLOCK_FREE && core_restarted)
      core_clock_single_stop : assume (core_run);
    if (!LANE_CLOCK_FREE)
      lane_clock_running : assume (lane_run);
  end

  // ---------------------------------------------------------------------------
  // Reset pulses
  // ---------------------------------------------------------------------------
  // Both ports start low, and the first step counts as a fall.
  logic       rst_core_n_previous = 1'b1;
  logic       rst_rx_n_previous   = 1'b1;
  logic [6:0] core_low_steps      = '0;
  logic [6:0] lane_low_steps      = '0;
  logic       fall;

  assign fall = (!rst_core_n && rst_core_n_previous) || (!rst_rx_n && rst_rx_n_previous);

  always_ff @(posedge gclk) begin
    rst_core_n_previous <= rst_core_n;
    rst_rx_n_previous   <= rst_rx_n;
    core_low_steps      <= rst_core_n ? '0 : core_low_steps + 7'(core_low_steps != 7'h7f);
    lane_low_steps      <= rst_rx_n ? '0 : lane_low_steps + 7'(lane_low_steps != 7'h7f);
  end

  // A step with no clock edge and no port change only lets synchronizer
  // inputs settle, which the step before an edge can also choose, so with
  // LOW_STEPS at 1 such steps are left out.
  always_comb begin
    if (LOW_STEPS == 1)
      no_idle_step : assume (core_run || lane_run || (rst_core_n != rst_core_n_previous) || (rst_rx_n != rst_rx_n_previous));
    if (rst_core_n && !rst_core_n_previous)
      core_pulse_length : assume (core_low_steps >= 7'(LOW_STEPS));
    if (rst_rx_n && !rst_rx_n_previous)
      lane_pulse_length : assume (lane_low_steps >= 7'(LOW_STEPS));
  end

  // ---------------------------------------------------------------------------
  // Sides cleared since the last fall
  // ---------------------------------------------------------------------------
  // A fall reaches a side's logic through the second asynchronous stage and
  // two plain stages, so the third edge of the side at or after the fall must
  // apply its clear. The side is settled from then on, and live while it is
  // settled and open. What a side does in the two edges before belongs to the
  // earlier clear. An edge in the step of the fall counts as after it.
  logic [1:0] lane_edges_after_fall = '0;
  logic [1:0] core_edges_after_fall = '0;
  logic       lane_settled = 1'b0;
  logic       core_settled = 1'b0;
  logic       lane_third_edge;
  logic       core_third_edge;
  logic       lane_live;
  logic       core_live;

  assign lane_third_edge = lane_run && !fall && (lane_edges_after_fall == 2'd2);
  assign core_third_edge = core_run && !fall && (core_edges_after_fall == 2'd2);
  assign lane_live       = lane_open & lane_settled;
  assign core_live       = core_open & core_settled;

  always_ff @(posedge gclk) begin
    if (fall) begin
      lane_edges_after_fall <= 2'(lane_run);
      core_edges_after_fall <= 2'(core_run);
    end else begin
      lane_edges_after_fall <= lane_edges_after_fall + 2'(lane_run && lane_edges_after_fall != 2'd3);
      core_edges_after_fall <= core_edges_after_fall + 2'(core_run && core_edges_after_fall != 2'd3);
    end

    lane_settled <= !fall && (lane_settled || lane_third_edge);
    core_settled <= !fall && (core_settled || core_third_edge);
  end

  always_comb begin
    if (lane_third_edge)
      lane_clear_reached : assert (lane_clear);
    if (core_third_edge)
      core_clear_reached : assert (core_clear);
  end

  // ---------------------------------------------------------------------------
  // Pointer crossings after the other side's clear
  // ---------------------------------------------------------------------------
  // The clear moves a Gray pointer by several bits at once. The proof step
  // after the other side settled and then two, three and four edges of this
  // side carry the cleared pointer through the previous value, the first and
  // the second stage and the core's registered copy. Opening before that would
  // race the jump.
  logic       lane_settled_previous = 1'b0;
  logic       core_settled_previous = 1'b0;
  logic [2:0] core_edges_after_lane = '0;
  logic [2:0] lane_edges_after_core = '0;
  logic       core_fresh;
  logic       lane_fresh;

  assign core_fresh = core_edges_after_lane >= 3'd4;
  assign lane_fresh = lane_edges_after_core >= 3'd3;

  always_ff @(posedge gclk) begin
    lane_settled_previous <= !fall && lane_settled;
    core_settled_previous <= !fall && core_settled;

    if (fall || !lane_settled)
      core_edges_after_lane <= '0;
    else
      core_edges_after_lane <= core_edges_after_lane + 3'(core_run && core_edges_after_lane != 3'd7);

    if (fall || !core_settled)
      lane_edges_after_core <= '0;
    else
      lane_edges_after_core <= lane_edges_after_core + 3'(lane_run && lane_edges_after_core != 3'd7);
  end

  always_comb begin
    if (core_live)
      core_after_lane_jump : assert (core_fresh);
    if (lane_live)
      lane_after_core_jump : assert (lane_fresh);
  end

  // ---------------------------------------------------------------------------
  // Buffer record
  // ---------------------------------------------------------------------------
  // One entry, chosen freely and then fixed, stands for every entry. It is
  // full while it holds a word that a live lane wrote and the core has not
  // read. A fall empties the record, so a word written before it never counts.
  // The record also keeps the marker that the lane captured with the word,
  // which the lane data carries in bit 1.
  logic [5:0] watch;
  logic       write_live   = 1'b0;
  logic       entry_full   = 1'b0;
  logic       entry_marked = 1'b0;
  logic       write_now;
  logic       write_watch;
  logic       read_now;
  logic       read_watch;

  assign write_now   = lane_run & eb_write_enable;
  assign write_watch = write_now & (eb_write_address == watch);
  assign read_now    = core_run & eb_read_enable;
  assign read_watch  = read_now & (eb_read_address == watch);

  always_ff @(posedge gclk) begin
    watch <= watch;

    // The word reaches the file one lane edge after the decision
    if (fall)
      write_live <= 1'b0;
    else if (lane_run)
      write_live <= lane_live;

    if (fall)
      entry_full <= 1'b0;
    else if (write_watch)
      entry_full <= write_live;
    else if (read_watch)
      entry_full <= 1'b0;

    if (write_watch)
      entry_marked <= eb_write_marker;
  end

  always_comb begin
    if (write_watch)
      no_overwrite : assert (!entry_full);
    if (read_watch && core_settled)
      no_stale_read : assert (entry_full);
    if (write_now && write_live)
      even_index_first : assert (eb_write_first == !eb_write_address[0]);
  end

  // The core takes a word's mark from the lane's flag of its index, read with
  // the word one edge before read_marked carries it.
  always_comb begin
    if (read_watch && entry_full)
      marker_kept : assert (core_read_marked == entry_marked);
    if ((powered || core_settled) && core_read_marked)
      odd_entry_unmarked : assert (eb_read_enable && !eb_read_address[0]);
  end

  // The flag crosses to the core with no synchronizer, so the word's pointer
  // must hold back the read until the flag has settled: no write of the flag
  // at the edge before a read decision or at the decision's own edge.
  logic flag_watch;
  logic flag_watch_previous;
  logic flag_watch_before;
  logic read_decision_previous = 1'b0;

  assign flag_watch = lane_word_marked[watch[5:1]];

  always_ff @(posedge gclk) begin
    flag_watch_previous    <= flag_watch;
    flag_watch_before      <= flag_watch_previous;
    read_decision_previous <= core_run && core_can_read && core_settled && (core_read_binary[5:0] == watch) && !watch[0];
  end

  always_comb begin
    if (read_decision_previous)
      flag_settled : assert ((flag_watch == flag_watch_previous) && (flag_watch_previous == flag_watch_before));
  end

  // ---------------------------------------------------------------------------
  // Pointers after a clear
  // ---------------------------------------------------------------------------
  // A live side sees only pointer values that the other side sent after its
  // own clear: read pointer, seen write pointer and sent write pointer stand in
  // order on the ring.
  always_comb begin
    if (core_live) begin
      core_after_lane_clear : assert (lane_settled);
      core_write_view       : assert (in_order(core_read_binary, to_binary(core_write_gray_sync), to_binary(lane_write_gray)));
      core_write_used       : assert (in_order(core_read_binary, core_write_binary, to_binary(core_write_gray_sync)));
    end
    if (lane_live) begin
      lane_after_core_clear : assert (core_settled);
      lane_read_view        : assert (in_order(to_binary(lane_read_gray_sync), to_binary(core_read_gray), lane_write_binary));
    end
  end

  // ---------------------------------------------------------------------------
  // One clear and one opening for each fall
  // ---------------------------------------------------------------------------
  // Once a settled side has left its clear, no clear comes back before the
  // next fall, and an open lane stays open and takes words.
  logic lane_clear_over     = 1'b0;
  logic core_clear_over     = 1'b0;
  logic lane_opened         = 1'b0;
  logic core_opened         = 1'b0;
  logic lane_live_previous  = 1'b0;
  logic core_live_previous  = 1'b0;

  always_ff @(posedge gclk) begin
    lane_clear_over    <= !fall && (lane_clear_over || (lane_settled && !lane_clear));
    core_clear_over    <= !fall && (core_clear_over || (core_settled && !core_clear));
    lane_opened        <= !fall && (lane_opened || lane_live);
    core_opened        <= !fall && (core_opened || core_live);
    lane_live_previous <= lane_live && !fall;
    core_live_previous <= core_live && !fall;
  end

  always_comb begin
    if (lane_settled && !fall && (!rst_core_n || !rst_rx_n))
      lane_clear_held : assert (lane_clear);
    if (core_settled && !fall && (!rst_core_n || !rst_rx_n))
      core_clear_held : assert (core_clear);
    if (lane_clear_over)
      lane_single_clear : assert (!lane_clear);
    if (core_clear_over)
      core_single_clear : assert (!core_clear);
    if (lane_live && !fall)
      lane_not_held : assert (!lane_held);
    if (lane_live_previous)
      lane_stays_open : assert (lane_open);
    if (core_live_previous)
      core_stays_open : assert (core_open);
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------
  // They state what the pointers, the synchronizer stages and the word
  // pairing hold in every reached state, so that the properties above follow
  // from one step to the next.
  logic [6:0] lane_written;
  logic [6:0] core_taken;
  logic       both_settled;

  assign lane_written = lane_write_binary - 7'(eb_write_enable);
  assign core_taken   = core_read_binary - 7'(eb_read_enable);
  assign both_settled = lane_settled & core_settled;

  function automatic logic in_window(input logic [5:0] index, input logic [6:0] low, input logic [6:0] high);
    return {1'b0, 6'(index - low[5:0])} < 7'(high - low);
  endfunction

  // Pointer copies
  always_comb begin
    if (powered || lane_settled) begin
      lane_gray_copy : assert (to_binary(lane_write_gray) == lane_written);
      if (eb_write_enable)
        lane_write_slot : assert (eb_write_address == 6'(lane_write_binary - 7'd1));
    end
    if (powered || core_settled) begin
      core_gray_copy : assert (to_binary(core_read_gray) == core_taken);
      if (eb_read_enable)
        core_read_slot : assert (eb_read_address == 6'(core_read_binary - 7'd1));
    end
  end

  // Sides in their clear
  always_comb begin
    if (lane_settled && !lane_clear_over)
      lane_cleared : assert (!lane_capture_valid && !lane_capture_marker && lane_hunting && !lane_second_word && !lane_dropping
                             && !eb_write_enable && (lane_write_binary == 7'd0) && (lane_write_gray == 7'd0));
    if (core_settled && !core_clear_over)
      core_cleared : assert (!eb_read_enable && (core_read_binary == 7'd0) && (core_read_gray == 7'd0));
  end

  // Sides cleared but not yet open
  always_comb begin
    if (lane_opened || lane_clear_over || lane_live_previous)
      lane_flags_settled : assert (lane_settled);
    if (core_opened || core_clear_over || core_live_previous)
      core_flags_settled : assert (core_settled);
    if (lane_opened || lane_clear_over)
      lane_flags_before : assert (lane_settled_previous);
    if (core_opened || core_clear_over)
      core_flags_before : assert (core_settled_previous);
    if (lane_live)
      lane_live_cleared : assert (lane_clear_over && !lane_clear);
    if (core_live)
      core_live_cleared : assert (core_clear_over && !core_clear);
    if (core_live && !fall)
      core_not_held : assert (!core_held && core_resets_idle);
    if (lane_live && !fall)
      lane_resets_clear : assert (lane_resets_idle);
    resets_stages : assert (resets_formed);
    if (powered || (powerup_core_edges != 5'd0))
      resets_stretch : assert (stretch_formed);
    if (lane_settled && !lane_opened)
      lane_idle : assert ((lane_write_binary == 7'd0) && !eb_write_enable && lane_hunting && !lane_second_word && !lane_dropping);
    if (lane_opened)
      lane_open_since : assert (lane_live_previous && lane_clear_over);
    if (core_opened)
      core_open_since : assert (core_live_previous && core_clear_over);
    if (lane_settled)
      lane_settled_count : assert (lane_edges_after_fall == 2'd3);
    if (core_settled)
      core_settled_count : assert (core_edges_after_fall == 2'd3);
    if (lane_edges_after_fall == 2'd3)
      lane_count_settled : assert (lane_settled);
    if (core_edges_after_fall == 2'd3)
      core_count_settled : assert (core_settled);
    if (core_settled && !core_opened)
      core_idle : assert ((core_read_binary == 7'd0) && !eb_read_enable);
  end

  // Synchronizer stages after the jump
  // Every stage that has taken the cleared pointer holds a value sent since,
  // so it stands between the oldest such value still in use and the current
  // one. On the core side that is the read pointer. On the lane side it is 0
  // until the lane has written 64 words, and 64 below the write pointer after.
  // A lane that has taken the first word of an instant is committed to the
  // second one, so its pointer counts both.
  logic       lane_wrapped = 1'b0;
  logic [6:0] lane_committed;
  logic [6:0] core_floor;
  logic [6:0] lane_floor;

  assign lane_committed = lane_write_binary + 7'(lane_second_word && !lane_dropping);

  always_ff @(posedge gclk) begin
    lane_wrapped <= !fall && lane_settled && (lane_wrapped || (lane_committed == 7'd64));
  end

  assign core_floor = core_settled ? core_read_binary : 7'd0;
  assign lane_floor = (lane_settled && lane_wrapped) ? 7'(lane_committed - 7'd64) : 7'd0;

  always_comb begin
    if (lane_settled_previous) begin
      core_gray_step    : assert (7'(to_binary(lane_write_gray) - to_binary(core_write_gray_previous)) <= 7'd1);
      core_chain_previous : assert (in_order(core_floor, to_binary(core_write_gray_previous), to_binary(lane_write_gray)));
      if (core_edges_after_lane >= 3'd2)
        core_chain_stage1 : assert (in_order(core_floor, to_binary(core_write_gray_stage1), to_binary(core_write_gray_previous)));
      if (core_edges_after_lane >= 3'd3)
        core_chain_stage2 : assert (in_order(core_floor, to_binary(core_write_gray_sync), to_binary(core_write_gray_stage1)));
      if (core_edges_after_lane >= 3'd4)
        core_chain_used : assert (in_order(core_floor, core_write_binary, to_binary(core_write_gray_sync)));
    end

    if (core_settled_previous) begin
      lane_gray_step    : assert (7'(to_binary(core_read_gray) - to_binary(lane_read_gray_previous)) <= 7'd1);
      lane_chain_previous : assert (in_order(lane_floor, to_binary(lane_read_gray_previous), to_binary(core_read_gray)));
      if (lane_edges_after_core >= 3'd2)
        lane_chain_stage1 : assert (in_order(lane_floor, to_binary(lane_read_gray_stage1), to_binary(lane_read_gray_previous)));
      if (lane_edges_after_core >= 3'd3)
        lane_chain_stage2 : assert (in_order(lane_floor, to_binary(lane_read_gray_sync), to_binary(lane_read_gray_stage1)));
      if (lane_settled)
        lane_chain_read   : assert (in_order(lane_floor, to_binary(core_read_gray), lane_committed));
      if (lane_settled && lane_fresh)
        lane_chain_write  : assert (in_order(to_binary(lane_read_gray_sync), to_binary(core_read_gray), lane_committed));
    end

    if (lane_settled && !lane_wrapped)
      lane_below_wrap : assert (lane_committed <= 7'd64);
    if (core_edges_after_lane != 3'd0)
      core_count_after_lane : assert (lane_settled && lane_settled_previous);
    if (lane_edges_after_core != 3'd0)
      lane_count_after_core : assert (core_settled && core_settled_previous);
    if (lane_settled_previous)
      lane_settled_order : assert (lane_settled || fall);
    if (core_settled_previous)
      core_settled_order : assert (core_settled || fall);
  end

  // Start and power-up
  logic started = 1'b0;

  always_ff @(posedge gclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      start_state : assert (rst_core_n_previous && rst_rx_n_previous && (powerup_core_edges == 5'd0) && (powerup_lane_edges == 5'd0)
                            && (lane_edges_after_fall == 2'd0) && (core_edges_after_fall == 2'd0) && !stream_known && !lane_wrapped
                            && !lane_settled_previous && !core_settled_previous && !lane_clear_over && !core_clear_over
                            && !lane_opened && !core_opened && !lane_live_previous && !core_live_previous);
    if (started && !powered) begin
      powerup_ports_low : assert (!rst_core_n_previous && !rst_rx_n_previous);
      powerup_lane_count : assert (lane_edges_after_fall == ((powerup_lane_edges >= 5'd3) ? 2'd3 : powerup_lane_edges[1:0]));
      powerup_core_count : assert (core_edges_after_fall == ((powerup_core_edges >= 5'd3) ? 2'd3 : powerup_core_edges[1:0]));
    end
  end

  // Buffer record against the pointers
  always_comb begin
    if (both_settled) begin
      record_window : assert (entry_full == in_window(watch, core_taken, lane_written));
      record_span   : assert (in_order(core_taken, core_read_binary, lane_write_binary));
      if (eb_write_enable)
        record_write_live : assert (write_live);
    end else begin
      record_empty : assert (!entry_full && !write_live);
    end
  end

  // Marker flags against the record
  always_comb begin
    if (powerup_lane_edges != 5'd0) begin
      capture_marked_first : assert (!lane_capture_data_marker || lane_capture_first);
      if (lane_capture_valid)
        capture_data_marker : assert (lane_capture_data_marker == lane_capture_marker);
    end
    if (powerup_lane_edges >= 5'd2)
      write_marked_first : assert (!eb_write_marker || eb_write_first);
    if (lane_settled && eb_write_enable && !eb_write_address[0])
      flag_with_word : assert (lane_word_marked[eb_write_address[5:1]] == eb_write_marker);
    if (lane_settled && lane_settled_previous && (flag_watch != flag_watch_previous))
      flag_change_word : assert (eb_write_enable && (eb_write_address == {watch[5:1], 1'b0}));
    if (entry_full) begin
      if (watch[0])
        record_odd_unmarked : assert (!entry_marked);
      else
        flag_record : assert (flag_watch == entry_marked);
    end
    if ((powered || core_settled) && eb_read_enable && (eb_read_address == watch) && entry_full)
      record_read_pending : assert (core_read_marked == entry_marked);
  end

  // Word pairing
  always_comb begin
    if (powered && lane_capture_valid) begin
      if (lane_capture_marker)
        capture_marker_first : assert (lane_capture_first && stream_known);
      if (stream_known)
        capture_stream : assert (stream_expect_first == !lane_capture_first);
    end
    if (lane_settled) begin
      if (lane_hunting)
        pairing_hunt : assert ((lane_write_binary == 7'd0) && !lane_second_word && !eb_write_enable);
      pairing_parity : assert (lane_write_binary[0] == (lane_second_word && !lane_dropping));
      if (eb_write_enable)
        pairing_pending : assert ((eb_write_first == lane_second_word) && !lane_dropping);
      if (!lane_hunting) begin
        pairing_opened : assert (lane_opened);
        pairing_stream : assert (stream_known && (stream_expect_first == (lane_capture_valid ? !lane_capture_first : !lane_second_word)));
        if (lane_capture_valid)
          pairing_capture : assert (lane_capture_first == !lane_second_word);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bounded reopen
  // ---------------------------------------------------------------------------
  // A round ends when both clocks have had an edge since the last one. Both
  // sides must be open once both ports have been high for REOPEN_ROUNDS
  // rounds.
  logic       round_core = 1'b0;
  logic       round_lane = 1'b0;
  logic [5:0] rounds     = '0;

  always_ff @(posedge gclk) begin
    if (!rst_core_n || !rst_rx_n) begin
      round_core <= 1'b0;
      round_lane <= 1'b0;
      rounds     <= '0;
    end else if ((round_core || core_run) && (round_lane || lane_run)) begin
      round_core <= 1'b0;
      round_lane <= 1'b0;
      rounds     <= rounds + 6'(rounds != 6'h3f);
    end else begin
      round_core <= round_core | core_run;
      round_lane <= round_lane | lane_run;
    end
  end

  always_comb begin
    if (rounds >= 6'(REOPEN_ROUNDS)) begin
      reopen_lane : assert (lane_open);
      reopen_core : assert (core_open);
    end
  end

endmodule
