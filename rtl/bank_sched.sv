//==============================================================================
// bank_sched.sv
// Delay-line bank scheduler
//==============================================================================

module bank_sched #(
  parameter int DEROT_LANES = 4
) (
  input  logic            clk,
  input  logic            core_reset,
  input  logic [3:0]      carrier_flush,
  input  logic [3:0]      write_request,
  input  logic [3:0]      write_marked,
  input  logic [3:0]      carrier_enable,
  input  logic [3:0][8:0] delay_target,
  input  logic            read_credit,
  input  logic [7:0]      status_clear,
  output logic [3:0]      write_take,
  output logic [3:0]      write_grant,
  output logic [3:0][8:0] write_address,
  output logic [3:0]      read_grant,
  output logic [3:0][8:0] read_address,
  output logic            tag_valid,
  output logic [1:0]      tag_carrier,
  output logic            tag_marked,
  output logic [3:0][8:0] delay_applied,
  output logic [3:0]      dl_overflow_sticky,
  output logic [3:0]      marker_close_sticky
);

  // At two derotator lanes an instant occupies the multipliers for two cycles.
  localparam bit PACED = (DEROT_LANES == 2);

  //============================================================================
  // Per-carrier state
  //============================================================================
  logic [3:0][9:0] write_pointer;
  logic [3:0][9:0] read_pointer;
  logic [3:0][9:0] occupancy;
  logic [3:0][9:0] marker_pointer;
  logic [3:0]      marker_valid;
  logic [1:0]      last_carrier;

  //============================================================================
  // Write decisions
  //============================================================================
  logic [3:0] carrier_idle;
  logic [3:0] waiting_marker;
  logic [3:0] write_attempt;
  logic [3:0] write_go;
  logic [3:0] write_drop;
  logic [3:0] marker_write;

  // The head being taken is still shown for one cycle after write_take.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      carrier_idle[c] = carrier_flush[c] | ~carrier_enable[c];
      write_attempt[c] = write_request[c] & ~write_take[c] & ~carrier_flush[c];
      write_go[c] = write_attempt[c] & carrier_enable[c] & ~occupancy[c][9] & (~waiting_marker[c] | write_marked[c]);
      write_drop[c] = write_attempt[c] & carrier_enable[c] & occupancy[c][9];
      marker_write[c] = write_go[c] & write_marked[c];
    end
  end

  // After a flush or a disable the delay line restarts at a marked instant,
  // so that a carrier enabled in mid-symbol does not leave unaligned.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (core_reset || carrier_idle[c]) begin
        waiting_marker[c] <= 1'b1;
      end else if (marker_write[c]) begin
        waiting_marker[c] <= 1'b0;
      end
    end
  end

  //============================================================================
  // Read eligibility
  //============================================================================
  logic [3:0]      at_marker;
  logic [3:0][8:0] delay_effective;
  logic [3:0]      readable;
  logic [3:0]      bank_free;
  logic [3:0]      eligible;

  // The marked instant is already read under the new delay.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      at_marker[c] = marker_valid[c] & (read_pointer[c] == marker_pointer[c]);
      delay_effective[c] = at_marker[c] ? delay_target[c] : delay_applied[c];
      readable[c] = occupancy[c] > {1'b0, delay_effective[c]};
      bank_free[c] = ~(write_go[c] & (write_pointer[c][0] == read_pointer[c][0]));
      eligible[c] = readable[c] & bank_free[c] & carrier_enable[c] & ~carrier_flush[c];
    end
  end

  //============================================================================
  // Round-robin read arbitration
  //============================================================================
  logic       read_allowed;
  logic       read_found;
  logic [1:0] read_carrier;
  logic [1:0] candidate;
  logic       read_any;
  logic [3:0] read_go;
  logic [3:0] marker_read;

  assign read_allowed = read_credit & ~(PACED & tag_valid);

  always_comb begin
    read_found = 1'b0;
    read_carrier = last_carrier;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_carrier + 2'(step);
      if (!read_found && eligible[candidate]) begin
        read_found = 1'b1;
        read_carrier = candidate;
      end
    end
  end

  assign read_any = read_found & read_allowed;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_go[c] = read_any & (read_carrier == 2'(c));
      marker_read[c] = read_go[c] & at_marker[c];
    end
  end

  //============================================================================
  // Pointers, markers and delays
  //============================================================================
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (core_reset || carrier_idle[c]) begin
        write_pointer[c] <= '0;
        read_pointer[c] <= '0;
        occupancy[c] <= '0;
        marker_pointer[c] <= '0;
        marker_valid[c] <= 1'b0;
      end else begin
        write_pointer[c] <= write_pointer[c] + 10'(write_go[c]);
        read_pointer[c] <= read_pointer[c] + 10'(read_go[c]);
        if (write_go[c] && !read_go[c]) begin
          occupancy[c] <= occupancy[c] + 10'd1;
        end else if (read_go[c] && !write_go[c]) begin
          occupancy[c] <= occupancy[c] - 10'd1;
        end
        if (marker_write[c] && (!marker_valid[c] || marker_read[c])) begin
          marker_pointer[c] <= write_pointer[c];
          marker_valid[c] <= 1'b1;
        end else if (marker_read[c]) begin
          marker_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (core_reset || carrier_idle[c]) begin
        delay_applied[c] <= '0;
      end else if (at_marker[c]) begin
        delay_applied[c] <= delay_target[c];
      end
    end
  end

  //============================================================================
  // Sticky status
  //============================================================================
  // A W1C pulse from the register block spans two core cycles. Only its first
  // edge clears, so that a set in that cycle is not cleared again one cycle later.
  logic [7:0] clear_seen;
  logic [7:0] clear_now;

  always_ff @(posedge clk) begin
    clear_seen <= status_clear;
  end

  assign clear_now = status_clear & ~clear_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dl_overflow_sticky <= '0;
      marker_close_sticky <= '0;
    end else begin
      dl_overflow_sticky <= write_drop | (dl_overflow_sticky & ~clear_now[3:0]);
      marker_close_sticky <= (marker_write & marker_valid & ~marker_read) | (marker_close_sticky & ~clear_now[7:4]);
    end
  end

  //============================================================================
  // Grant registers
  //============================================================================
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_take <= '0;
      write_grant <= '0;
      read_grant <= '0;
      tag_valid <= 1'b0;
      tag_carrier <= '0;
      tag_marked <= 1'b0;
      last_carrier <= '0;
    end else begin
      write_take <= write_attempt;
      write_grant <= write_go;
      read_grant <= read_go;
      tag_valid <= read_any;
      tag_carrier <= read_carrier;
      tag_marked <= |marker_read;
      if (read_any) begin
        last_carrier <= read_carrier;
      end
    end
  end

  // Addresses shadow the pointers, so they hold the value used by this edge's grant.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      write_address[c] <= write_pointer[c][8:0];
      read_address[c] <= read_pointer[c][8:0];
    end
  end

  //============================================================================
  // Checks
  //============================================================================
  for (genvar c = 0; c < 4; c++) begin : g_check
    occupancy_bound : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) occupancy[c] <= 10'd512);
    occupancy_match : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) occupancy[c] == write_pointer[c] - read_pointer[c]);
  end

  paced_grants : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) PACED && tag_valid |=> !tag_valid);

endmodule
