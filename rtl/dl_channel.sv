//==============================================================================
// dl_channel.sv
// Delay-line write staging, banks and read register
//==============================================================================

module dl_channel (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         carrier_flush,
  input  logic         instant_valid,
  input  logic [127:0] instant_data,
  input  logic         instant_marked,
  input  logic         write_take,
  input  logic         write_grant,
  input  logic [8:0]   write_address,
  input  logic         read_grant,
  input  logic [8:0]   read_address,
  output logic         write_request,
  output logic         write_marked,
  output logic [127:0] read_data
);

  //============================================================================
  // Write staging
  //============================================================================
  // Entry 0 is always the head, so the bank write data comes straight from
  // its register. Instants arrive at most every second cycle and leave at the
  // same rate, so two entries never overflow.
  logic         push;
  logic         pop;
  logic [1:0]   stage_valid;
  logic [1:0]   stage_load;
  logic [127:0] head_data;
  logic         head_marked;
  logic [127:0] next_data;
  logic         next_marked;
  logic [127:0] head_input;
  logic         head_input_marked;
  logic         head_clock;
  logic         next_clock;

  assign push = instant_valid & ~carrier_flush;
  assign pop = write_take & ~carrier_flush;

  assign stage_load[0] = (pop & stage_valid[1]) | (push & (pop | ~stage_valid[0]));
  assign stage_load[1] = push & (stage_valid[1] | stage_valid[0]) & ~(pop & ~stage_valid[1]);
  assign head_input = (pop & stage_valid[1]) ? next_data : instant_data;
  assign head_input_marked = (pop & stage_valid[1]) ? next_marked : instant_marked;

  clk_gate u_head_gate (
    .clk       (clk),
    .enable    (stage_load[0]),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  clk_gate u_next_gate (
    .clk       (clk),
    .enable    (stage_load[1]),
    .scan_en   (scan_en),
    .gated_clk (next_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_input;
    head_marked <= head_input_marked;
  end

  always_ff @(posedge next_clock) begin
    next_data <= instant_data;
    next_marked <= instant_marked;
  end

  always_ff @(posedge clk) begin
    if (carrier_flush) begin
      stage_valid <= '0;
    end else begin
      case ({push, pop})
        2'b10: stage_valid <= {stage_valid[0], 1'b1};
        2'b01: stage_valid <= {1'b0, stage_valid[1]};
        default: stage_valid <= stage_valid;
      endcase
    end
  end

  assign write_request = stage_valid[0];
  assign write_marked = head_marked;

  //============================================================================
  // Bank pins
  //============================================================================
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0]        bank_enable;
  logic [1:0][7:0]   bank_address;
  logic [1:0][127:0] bank_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = write_grant & (write_address[0] == 1'(b));
      bank_read[b] = read_grant & (read_address[0] == 1'(b));
      bank_enable[b] = bank_write[b] | bank_read[b];
      bank_address[b] = bank_write[b] ? write_address[8:1] : read_address[8:1];
    end
  end

  dl_bank u_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (head_data),
    .read_data    (bank_data[0])
  );

  dl_bank u_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (head_data),
    .read_data    (bank_data[1])
  );

  //============================================================================
  // Read register
  //============================================================================
  logic read_pending;
  logic read_bank;
  logic read_clock;

  always_ff @(posedge clk) begin
    read_pending <= read_grant;
    read_bank <= read_address[0];
  end

  clk_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= bank_data[read_bank];
  end

  //============================================================================
  // Checks
  //============================================================================
  staging_room : assert property (@(posedge clk) disable iff (carrier_flush !== 1'b0) push |-> !stage_valid[1] || write_take);
  take_needs_head : assert property (@(posedge clk) disable iff (carrier_flush !== 1'b0) write_take |-> stage_valid[0]);
  one_access : assert property (@(posedge clk) disable iff (carrier_flush !== 1'b0) !(write_grant && read_grant && write_address[0] == read_address[0]));

endmodule
