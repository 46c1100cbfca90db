//==============================================================================
// out_stage.sv
// Output FIFO, read credits and stream port
//==============================================================================

module out_stage #(
  parameter int DEROT_LANES = 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         rotated_valid,
  input  logic [127:0] rotated_data,
  input  logic [1:0]   rotated_carrier,
  input  logic         rotated_marked,
  input  logic         tag_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic [1:0]   out_carrier,
  output logic         out_marker,
  output logic         read_credit
);

  // Edges from the grant register to the rotated result
  localparam int ROTATED_EDGE = (DEROT_LANES == 4) ? 6 : 7;
  // Entries behind the head register; ten instants in all
  localparam int DEPTH = 9;
  localparam int LIMIT = 9;
  localparam int LATENCY = 9;

  //============================================================================
  // Storage entries
  //============================================================================
  logic [DEPTH-1:0][130:0] entry;
  logic [3:0]              write_index;
  logic [3:0]              read_index;
  logic [3:0]              stored;
  logic [130:0]            incoming;

  assign incoming = {rotated_marked, rotated_carrier, rotated_data};

  // Every arriving instant is written at write_index, which only advances when
  // the instant is kept, so out_ready stays off the entry clock enables.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clock;

    clk_gate u_gate (
      .clk       (clk),
      .enable    (rotated_valid && write_index == 4'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [130:0] held;

    always_ff @(posedge entry_clock) begin
      held <= incoming;
    end

    assign entry[e] = held;
  end

  //============================================================================
  // Head register and pop
  //============================================================================
  // out_ready arrives late in the cycle from the far edge, so every register
  // that it steers has its next value worked out for both values of
  // out_ready, and out_ready only picks one at the last mux. Signals named
  // *_if are indexed by the value of out_ready.
  logic         stored_any;
  logic [1:0]   head_free_if;
  logic [1:0]   head_from_store_if;
  logic [1:0]   head_load_if;
  logic [1:0]   keep_incoming_if;
  logic [1:0]   head_enable_if;
  logic [1:0]   out_valid_if;
  logic [1:0][3:0] write_index_if;
  logic [1:0][3:0] read_index_if;
  logic [1:0][3:0] stored_if;
  logic [1:0]   stored_any_if;
  logic         head_from_store;
  logic         keep_incoming;
  logic [3:0]   write_index_step;
  logic [3:0]   read_index_step;
  logic [130:0] head_next;
  logic [130:0] stored_head;
  logic         head_clock;

  assign write_index_step = (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
  assign read_index_step = (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;

  assign head_free_if = {1'b1, ~out_valid};

  for (genvar r = 0; r < 2; r++) begin : g_ready
    assign head_from_store_if[r] = head_free_if[r] & stored_any;
    assign head_load_if[r] = head_free_if[r] & (stored_any | rotated_valid);
    assign keep_incoming_if[r] = rotated_valid & ~(head_free_if[r] & ~stored_any);
    assign head_enable_if[r] = head_load_if[r] | core_reset;
    assign out_valid_if[r] = stored_any | rotated_valid | (out_valid & ~1'(r));
    assign write_index_if[r] = keep_incoming_if[r] ? write_index_step : write_index;
    assign read_index_if[r] = head_from_store_if[r] ? read_index_step : read_index;

    always_comb begin
      stored_if[r] = stored;
      stored_any_if[r] = stored_any;
      if (keep_incoming_if[r] && !head_from_store_if[r]) begin
        stored_if[r] = stored + 4'd1;
        stored_any_if[r] = 1'b1;
      end else if (head_from_store_if[r] && !keep_incoming_if[r]) begin
        stored_if[r] = stored - 4'd1;
        stored_any_if[r] = stored != 4'd1;
      end
    end
  end

  assign head_from_store = head_from_store_if[out_ready];
  assign keep_incoming = keep_incoming_if[out_ready];
  assign head_next = stored_any ? stored_head : incoming;

  always_comb begin
    stored_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_index == 4'(e)) begin
        stored_head = entry[e];
      end
    end
  end

  clk_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable_if[out_ready]),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= head_next[127:0];
  end

  always_ff @(posedge head_clock) begin
    if (core_reset) begin
      out_carrier <= '0;
      out_marker <= 1'b0;
    end else begin
      out_carrier <= head_next[129:128];
      out_marker <= head_next[130];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
      stored_any <= 1'b0;
    end else begin
      out_valid <= out_valid_if[out_ready];
      write_index <= write_index_if[out_ready];
      read_index <= read_index_if[out_ready];
      stored <= stored_if[out_ready];
      stored_any <= stored_any_if[out_ready];
    end
  end

  //============================================================================
  // Read credits
  //============================================================================
  // outstanding counts FIFO entries and reads in flight. A pop needs
  // out_ready, so it is the last select here too.
  logic [3:0] outstanding;
  logic [3:0] outstanding_hold;
  logic [3:0] outstanding_pop;
  logic [1:0][3:0] outstanding_if;
  logic [1:0] credit_one_if;
  logic [1:0] credit_two_if;
  logic       credit_one;
  logic       credit_two;

  assign outstanding_hold = outstanding + 4'(tag_valid);
  assign outstanding_pop = outstanding_hold - 4'd1;

  assign outstanding_if[0] = outstanding_hold;
  assign outstanding_if[1] = out_valid ? outstanding_pop : outstanding_hold;

  for (genvar r = 0; r < 2; r++) begin : g_credit
    assign credit_one_if[r] = outstanding_if[r] <= 4'(LIMIT);
    assign credit_two_if[r] = outstanding_if[r] <= 4'(LIMIT - 1);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      outstanding <= '0;
      credit_one <= 1'b1;
      credit_two <= 1'b1;
    end else begin
      outstanding <= outstanding_if[out_ready];
      credit_one <= credit_one_if[out_ready];
      credit_two <= credit_two_if[out_ready];
    end
  end

  // A grant in the current cycle is not yet in outstanding.
  assign read_credit = tag_valid ? credit_two : credit_one;

  //============================================================================
  // Checks
  //============================================================================
  // Grant times are kept in a ring indexed by grant order, which is also
  // the order of arrival at the pins. An instant whose ready run is unbroken
  // must be on the pins by the ninth cycle after its grant.
  logic [7:0]       check_cycle;
  logic [3:0]       check_granted;
  logic [3:0]       check_shown;
  logic             check_head_counted;
  logic [15:0][7:0] check_stamp;
  logic [15:0]      check_broken;
  logic             check_showing;
  logic             check_pending;
  logic [7:0]       check_age;
  logic             check_late;
  logic [ROTATED_EDGE-1:0] check_tag_delay;

  assign check_showing = out_valid & ~check_head_counted;
  assign check_pending = check_granted != check_shown;
  assign check_age = check_cycle - check_stamp[check_shown];
  assign check_late = check_pending & ~check_showing & ~check_broken[check_shown] & (check_age >= 8'(LATENCY));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_cycle <= '0;
      check_granted <= '0;
      check_shown <= '0;
      check_head_counted <= 1'b0;
      check_broken <= '0;
      check_tag_delay <= '0;
    end else begin
      check_cycle <= check_cycle + 8'd1;
      check_tag_delay <= {check_tag_delay[ROTATED_EDGE-2:0], tag_valid};
      if (!out_ready) begin
        check_broken <= '1;
      end
      if (tag_valid) begin
        check_stamp[check_granted] <= check_cycle;
        check_broken[check_granted] <= ~out_ready;
        check_granted <= check_granted + 4'd1;
      end
      if (check_showing) begin
        check_shown <= check_shown + 4'd1;
      end
      check_head_counted <= out_valid & ~out_ready;
    end
  end

  grant_to_pins : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !check_late);
  pipeline_depth : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) rotated_valid == check_tag_delay[ROTATED_EDGE-1]);
  fifo_room : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) keep_incoming |-> stored < 4'(DEPTH) || head_from_store);
  stored_flag : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) stored_any == (stored != 4'd0));
  credit_bound : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) outstanding <= 4'(LIMIT + 1));

endmodule
