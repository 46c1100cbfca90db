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
  // stored_any is kept as its own register because it selects 131 bits and
  // enables the head clock gate.
  logic         stored_any;
  logic         head_free;
  logic         head_from_store;
  logic         head_load;
  logic         keep_incoming;
  logic         pop;
  logic [130:0] head_next;
  logic [130:0] stored_head;
  logic         head_clock;

  assign head_free = ~out_valid | out_ready;
  assign head_from_store = head_free & stored_any;
  assign head_load = head_free & (stored_any | rotated_valid);
  assign keep_incoming = rotated_valid & ~(head_free & ~stored_any);
  assign pop = out_valid & out_ready;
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
    .enable    (head_load | core_reset),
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
      out_valid <= stored_any | rotated_valid | (out_valid & ~out_ready);
      if (keep_incoming) begin
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
      if (head_from_store) begin
        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
      if (keep_incoming && !head_from_store) begin
        stored <= stored + 4'd1;
        stored_any <= 1'b1;
      end else if (head_from_store && !keep_incoming) begin
        stored <= stored - 4'd1;
        stored_any <= stored != 4'd1;
      end
    end
  end

  //============================================================================
  // Read credits
  //============================================================================
  // outstanding counts FIFO entries and reads in flight. Both credit flags are
  // computed for pop and no pop ahead of out_ready, which only selects one.
  logic [3:0] outstanding;
  logic [3:0] outstanding_hold;
  logic [3:0] outstanding_pop;
  logic       credit_one;
  logic       credit_two;

  assign outstanding_hold = outstanding + 4'(tag_valid);
  assign outstanding_pop = outstanding_hold - 4'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      outstanding <= '0;
      credit_one <= 1'b1;
      credit_two <= 1'b1;
    end else if (pop) begin
      outstanding <= outstanding_pop;
      credit_one <= outstanding_pop <= 4'(LIMIT);
      credit_two <= outstanding_pop <= 4'(LIMIT - 1);
    end else begin
      outstanding <= outstanding_hold;
      credit_one <= outstanding_hold <= 4'(LIMIT);
      credit_two <= outstanding_hold <= 4'(LIMIT - 1);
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

  grant_to_pins : assert property (@(posedge clk) disable iff (core_reset) !check_late);
  pipeline_depth : assert property (@(posedge clk) disable iff (core_reset) rotated_valid == check_tag_delay[ROTATED_EDGE-1]);
  fifo_room : assert property (@(posedge clk) disable iff (core_reset) keep_incoming |-> stored < 4'(DEPTH) || head_from_store);
  stored_flag : assert property (@(posedge clk) disable iff (core_reset) stored_any == (stored != 4'd0));
  credit_bound : assert property (@(posedge clk) disable iff (core_reset) outstanding <= 4'(LIMIT + 1));

endmodule
