//==============================================================================
// freq_loop.sv
// Per-carrier frequency error integrator
//==============================================================================
module freq_loop #(
  parameter logic [1:0] CARRIER = 2'd0
) (
  input  logic        clk,
  input  logic        carrier_flush,
  input  logic        enable,
  input  logic [15:0] gain,
  input  logic        err_valid,
  input  logic [1:0]  err_carrier,
  input  logic [15:0] err_freq,
  input  logic        write_pulse,
  input  logic [23:0] write_value,
  output logic [23:0] frequency_word
);

  //============================================================================
  // Report capture
  //============================================================================
  logic        report_valid;
  logic [1:0]  report_carrier;
  logic [15:0] report_freq;
  logic [15:0] report_gain;
  logic        report_open;
  logic        write_pulse_seen;
  logic        write_c0;

  always_ff @(posedge clk) begin
    report_valid   <= err_valid;
    report_carrier <= err_carrier;
    report_freq    <= err_freq;
    report_gain    <= gain;
    report_open    <= enable & ~carrier_flush;
  end

  // The register block holds the write pulse for one ctl cycle, which is two
  // core cycles, so only its first core cycle loads the accumulator.
  always_ff @(posedge clk) begin
    write_pulse_seen <= write_pulse;
    write_c0         <= write_pulse & ~write_pulse_seen;
  end

  //============================================================================
  // Product, two stages
  //============================================================================
  // Four products of the report by one gain nibble each, summed in the next
  // stage, keep both stages well inside the core cycle.
  logic                    hit_c1;
  logic                    write_c1;
  logic        [3:0][20:0] product_part;

  always_ff @(posedge clk) begin
    if (carrier_flush) begin
      hit_c1   <= 1'b0;
      write_c1 <= 1'b0;
    end else begin
      hit_c1   <= report_valid & report_open & (report_carrier == CARRIER);
      write_c1 <= write_c0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product_part[k] <= $signed(report_freq) * $signed({1'b0, report_gain[4*k +: 4]});
    end
  end

  logic               hit_c2;
  logic               write_c2;
  logic signed [32:0] product;

  always_ff @(posedge clk) begin
    if (carrier_flush) begin
      hit_c2   <= 1'b0;
      write_c2 <= 1'b0;
    end else begin
      hit_c2   <= hit_c1;
      write_c2 <= write_c1;
    end
  end

  always_ff @(posedge clk) begin
    product <= 33'($signed(product_part[0]))
             + (33'($signed(product_part[1])) <<< 4)
             + (33'($signed(product_part[2])) <<< 8)
             + (33'($signed(product_part[3])) <<< 12);
  end

  //============================================================================
  // Accumulator
  //============================================================================
  logic signed [31:0] accumulator;
  logic signed [33:0] sum;
  logic signed [31:0] sum_clamped;

  assign sum = 34'(accumulator) + 34'(product);

  always_comb begin
    if (sum[33:31] == 3'b000 || sum[33:31] == 3'b111)
      sum_clamped = sum[31:0];
    else if (sum[33])
      sum_clamped = 32'sh8000_0000;
    else
      sum_clamped = 32'sh7FFF_FFFF;
  end

  // A register write beats a report that lands in the same cycle.
  always_ff @(posedge clk) begin
    if (carrier_flush)
      accumulator <= '0;
    else if (write_c2)
      accumulator <= {write_value, 8'd0};
    else if (hit_c2)
      accumulator <= sum_clamped;
  end

  assign frequency_word = accumulator[31:8];

endmodule
