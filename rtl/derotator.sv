//==============================================================================
// derotator.sv
// Complex derotation, rounding and saturation per antenna
//==============================================================================

module derotator #(
  parameter int DEROT_LANES = 4
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               select_valid,
  input  logic [127:0]       select_data,
  input  logic [1:0]         select_carrier,
  input  logic               select_marked,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic               rotated_valid,
  output logic [127:0]       rotated_data,
  output logic [1:0]         rotated_carrier,
  output logic               rotated_marked
);

  localparam int LANES = DEROT_LANES;
  localparam int PASSES = 4 / DEROT_LANES;

  //============================================================================
  // Pass control
  //============================================================================
  // The select register and the coefficients hold for two cycles at two
  // lanes, so the second pass reads them again.
  logic issue_valid;
  logic issue_pass;
  logic [LANES-1:0][31:0] lane_input;

  if (PASSES == 2) begin : g_two_pass
    logic second_pass;

    always_ff @(posedge clk) begin
      second_pass <= select_valid;
    end

    assign issue_valid = select_valid | second_pass;
    assign issue_pass = second_pass;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_input[l] = second_pass ? select_data[32 * (l + LANES) +: 32] : select_data[32 * l +: 32];
    end

    pass_spacing : assert property (@(posedge clk) select_valid |=> !select_valid);
  end else begin : g_one_pass
    assign issue_valid = select_valid;
    assign issue_pass = 1'b0;
    assign lane_input = select_data;
  end

  //============================================================================
  // Coefficient split
  //============================================================================
  // Each coefficient is cut into a signed high part and an unsigned low part
  // of six bits, so that the first stage holds only 16 by 6 bit products.
  logic signed [5:0] cosine_high;
  logic signed [6:0] cosine_low;
  logic signed [5:0] sine_high;
  logic signed [6:0] sine_low;

  assign cosine_high = cosine[11:6];
  assign cosine_low = signed'({1'b0, cosine[5:0]});
  assign sine_high = sine[11:6];
  assign sine_low = signed'({1'b0, sine[5:0]});

  //============================================================================
  // Stage 1, partial products
  //============================================================================
  logic product_clock;
  logic product_valid;
  logic product_pass;
  logic [1:0] product_carrier;
  logic product_marked;

  logic signed [21:0] i_cos_high [LANES];
  logic signed [21:0] i_cos_low  [LANES];
  logic signed [21:0] q_sin_high [LANES];
  logic signed [21:0] q_sin_low  [LANES];
  logic signed [21:0] q_cos_high [LANES];
  logic signed [21:0] q_cos_low  [LANES];
  logic signed [21:0] i_sin_high [LANES];
  logic signed [21:0] i_sin_low  [LANES];

  clk_gate u_product_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_product
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    logic signed [21:0] product [8];

    assign in_phase = lane_input[l][15:0];
    assign quadrature = lane_input[l][31:16];

    assign product[0] = in_phase * cosine_high;
    assign product[1] = in_phase * cosine_low;
    assign product[2] = quadrature * sine_high;
    assign product[3] = quadrature * sine_low;
    assign product[4] = quadrature * cosine_high;
    assign product[5] = quadrature * cosine_low;
    assign product[6] = in_phase * sine_high;
    assign product[7] = in_phase * sine_low;

    always_ff @(posedge product_clock) begin
      i_cos_high[l] <= product[0];
      i_cos_low[l] <= product[1];
      q_sin_high[l] <= product[2];
      q_sin_low[l] <= product[3];
      q_cos_high[l] <= product[4];
      q_cos_low[l] <= product[5];
      i_sin_high[l] <= product[6];
      i_sin_low[l] <= product[7];
    end
  end

  always_ff @(posedge clk) begin
    product_valid <= issue_valid;
    product_pass <= issue_pass;
    if (select_valid) begin
      product_carrier <= select_carrier;
      product_marked <= select_marked;
    end
  end

  //============================================================================
  // Stage 2, complex sums with rounding constant
  //============================================================================
  logic sum_clock;
  logic sum_valid;
  logic sum_pass;
  logic [1:0] sum_carrier;
  logic sum_marked;

  logic signed [28:0] sum_i [LANES];
  logic signed [28:0] sum_q [LANES];

  clk_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clock)
  );

  // yI = I cos + Q sin and yQ = Q cos - I sin, plus 1024 for round half up.
  for (genvar l = 0; l < LANES; l++) begin : g_sum
    logic signed [28:0] high_i;
    logic signed [28:0] high_q;

    assign high_i = (29'(i_cos_high[l]) + 29'(q_sin_high[l])) <<< 6;
    assign high_q = (29'(q_cos_high[l]) - 29'(i_sin_high[l])) <<< 6;

    always_ff @(posedge sum_clock) begin
      sum_i[l] <= high_i + 29'(i_cos_low[l]) + 29'(q_sin_low[l]) + 29'sd1024;
      sum_q[l] <= high_q + 29'(q_cos_low[l]) - 29'(i_sin_low[l]) + 29'sd1024;
    end
  end

  always_ff @(posedge clk) begin
    sum_valid <= product_valid;
    sum_pass <= product_pass;
    if (product_valid) begin
      sum_carrier <= product_carrier;
      sum_marked <= product_marked;
    end
  end

  //============================================================================
  // Stage 3, shift and saturate
  //============================================================================
  logic [LANES-1:0][31:0] saturated;

  for (genvar l = 0; l < LANES; l++) begin : g_saturate
    logic signed [17:0] rounded_i;
    logic signed [17:0] rounded_q;

    assign rounded_i = sum_i[l][28:11];
    assign rounded_q = sum_q[l][28:11];

    always_comb begin
      if (rounded_i > 18'sd32767) begin
        saturated[l][15:0] = 16'h7fff;
      end else if (rounded_i < -18'sd32768) begin
        saturated[l][15:0] = 16'h8000;
      end else begin
        saturated[l][15:0] = rounded_i[15:0];
      end
      if (rounded_q > 18'sd32767) begin
        saturated[l][31:16] = 16'h7fff;
      end else if (rounded_q < -18'sd32768) begin
        saturated[l][31:16] = 16'h8000;
      end else begin
        saturated[l][31:16] = rounded_q[15:0];
      end
    end
  end

  logic [PASSES-1:0][32*LANES-1:0] pass_data;

  assign rotated_data = pass_data;

  for (genvar p = 0; p < PASSES; p++) begin : g_output
    logic                  output_clock;
    logic [32*LANES-1:0]   held;

    clk_gate u_output_gate (
      .clk       (clk),
      .enable    (sum_valid && sum_pass == 1'(p)),
      .scan_en   (scan_en),
      .gated_clk (output_clock)
    );

    always_ff @(posedge output_clock) begin
      held <= saturated;
    end

    assign pass_data[p] = held;
  end

  always_ff @(posedge clk) begin
    rotated_valid <= sum_valid && sum_pass == 1'(PASSES - 1);
    if (sum_valid) begin
      rotated_carrier <= sum_carrier;
      rotated_marked <= sum_marked;
    end
  end

endmodule
