//==============================================================================
// scan_shift_tb.sv
// Pattern shifted through every scan chain of the netlist
//==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  //============================================================================
  // Shift clock
  //============================================================================
  // The tester drives all six clock pins at 100 MHz from one edge. Inputs
  // change at the falling edge, and scan_out is read there too, half a
  // period after the rising edge that shifted it.
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int      PATTERN_BITS = 1024;

  logic clock = 1'b0;
  always #(SHIFT_PERIOD / 2.0) clock = ~clock;

  //============================================================================
  // Design
  //============================================================================
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  leery_cata dut (
    .core_clk      (clock),
    .ctl_clk       (clock),
    .rx_clk0       (clock),
    .rx_clk1       (clock),
    .rx_clk2       (clock),
    .rx_clk3       (clock),
    .rst_core_n    (1'b1),
    .rst_ctl_n     (1'b1),
    .rst_rx0_n     (1'b1),
    .rst_rx1_n     (1'b1),
    .rst_rx2_n     (1'b1),
    .rst_rx3_n     (1'b1),
    .lane0_data    (64'b0),
    .lane0_valid   (1'b0),
    .lane0_marker  (1'b0),
    .lane1_data    (64'b0),
    .lane1_valid   (1'b0),
    .lane1_marker  (1'b0),
    .lane2_data    (64'b0),
    .lane2_valid   (1'b0),
    .lane2_marker  (1'b0),
    .lane3_data    (64'b0),
    .lane3_valid   (1'b0),
    .lane3_marker  (1'b0),
    .out_data      (),
    .out_valid     (),
    .out_carrier   (),
    .out_marker    (),
    .out_ready     (1'b0),
    .ref_time      (24'b0),
    .ref_sym       (1'b0),
    .err_valid     (1'b0),
    .err_carrier   (2'b0),
    .err_freq      (16'b0),
    .s_axi_awaddr  (12'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  //============================================================================
  // Shift and compare
  //============================================================================
  // Each chain gets its own random pattern, led by runs of zeros and ones
  // so that a bit stuck at either value shows. The bit driven before rising
  // edge k leaves the chain after edge k + length - 1, inverted when the
  // chain's parity is 1. Chains shorter than the longest see filler bits
  // after their pattern, which are not compared.
  logic [PATTERN_BITS-1:0] pattern [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int compared   [CHAIN_COUNT];
  int first_miss [CHAIN_COUNT];
  int longest;

  initial begin
    int shifts;
    int failing;
    int seed;
    logic expected;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    longest = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
      for (int i = 0; i < PATTERN_BITS; i++)
        pattern[c][i] = (i < 16) ? 1'b0 : (i < 32) ? 1'b1 : 1'($urandom());
      mismatches[c] = 0;
      compared[c]   = 0;
      first_miss[c] = -1;
    end
    shifts = PATTERN_BITS + longest;

    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      @(negedge clock);

      // Compare what the previous rising edge shifted out
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        int bit_index = edge_index - CHAIN_LENGTH[c];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[c][bit_index] ^ CHAIN_PARITY[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0)
              first_miss[c] = bit_index;
            mismatches[c]++;
          end
        end
      end

      for (int c = 0; c < CHAIN_COUNT; c++)
        scan_in[c] <= (edge_index < PATTERN_BITS) ? pattern[c][edge_index] : 1'($urandom());
    end

    //==========================================================================
    // Report
    //==========================================================================
    failing = 0;
    $display("chain  clock     length  parity  compared  mismatches  first");
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      $display("%5d  %-8s  %6d  %6d  %8d  %10d  %5d", c, CHAIN_CLOCK[c], CHAIN_LENGTH[c],
               CHAIN_PARITY[c], compared[c], mismatches[c], first_miss[c]);
      if (mismatches[c] != 0 || compared[c] != PATTERN_BITS)
        failing++;
    end
    if (failing == 0)
      $display("SCAN SHIFT PASS: %0d chains returned %0d bits each", CHAIN_COUNT, PATTERN_BITS);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains did not return the pattern", failing, CHAIN_COUNT);
    $finish;
  end

endmodule
