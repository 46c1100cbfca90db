//==============================================================================
// delay_calc.sv
// Reference carrier choice and read delay targets
//==============================================================================
module delay_calc (
  input  logic             clk,
  input  logic             core_reset,
  input  logic [3:0][27:0] estimate,
  input  logic [3:0]       estimate_valid,
  input  logic [3:0]       carrier_enable,
  input  logic             auto_delay,
  input  logic [3:0][8:0]  manual_delay,
  output logic [3:0][8:0]  delay_target,
  output logic [1:0]       reference_carrier,
  output logic             reference_valid
);

  localparam logic [8:0] DELAY_CAP = 9'd400;

  //============================================================================
  // Stage 1: reference choice
  //============================================================================
  logic [3:0]       candidate;
  logic [3:0][3:0]  at_least;
  logic [3:0]       wins;

  assign candidate = estimate_valid & carrier_enable;

  // at_least[i][j]: estimate i is not below estimate j
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        at_least[i][j] = $signed(estimate[i]) >= $signed(estimate[j]);
      end
    end
  end

  // The latest carrier wins, and a tie goes to the lower number.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wins[i] = candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i)
          wins[i] = wins[i] & (~candidate[j] | ~at_least[j][i]);
        else if (j > i)
          wins[i] = wins[i] & (~candidate[j] | at_least[i][j]);
      end
    end
  end

  logic [3:0]       reference_s1;
  logic [3:0][27:0] estimate_s1;
  logic [3:0]       valid_s1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reference_s1 <= '0;
      valid_s1     <= '0;
    end else begin
      reference_s1 <= wins;
      valid_s1     <= estimate_valid;
    end
  end

  always_ff @(posedge clk) begin
    estimate_s1 <= estimate;
  end

  //============================================================================
  // Stage 2: distance to the reference
  //============================================================================
  logic        [27:0]      reference_estimate;
  logic        [3:0][28:0] distance_s2;
  logic        [3:0]       valid_s2;
  logic        [3:0]       reference_s2;

  always_comb begin
    reference_estimate = '0;
    for (int c = 0; c < 4; c++) begin
      if (reference_s1[c])
        reference_estimate = reference_estimate | estimate_s1[c];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_s2     <= '0;
      reference_s2 <= '0;
    end else begin
      valid_s2     <= valid_s1;
      reference_s2 <= reference_s1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      distance_s2[c] <= 29'($signed(reference_estimate)) - 29'($signed(estimate_s1[c]));
    end
  end

  //============================================================================
  // Stage 3: whole instants, cap and manual mode
  //============================================================================
  logic [3:0][8:0] automatic_delay;
  logic [3:0][8:0] chosen_delay;

  // floor(distance / 4096) is distance[28:12]. A negative distance is only
  // possible for a carrier that is valid but not enabled, and reads as 0.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (~|reference_s2 | ~valid_s2[c] | distance_s2[c][28])
        automatic_delay[c] = '0;
      else if (distance_s2[c][27:12] > 16'(DELAY_CAP))
        automatic_delay[c] = DELAY_CAP;
      else
        automatic_delay[c] = distance_s2[c][20:12];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (auto_delay)
        chosen_delay[c] = automatic_delay[c];
      else if (manual_delay[c] > DELAY_CAP)
        chosen_delay[c] = DELAY_CAP;
      else
        chosen_delay[c] = manual_delay[c];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      delay_target      <= '0;
      reference_carrier <= '0;
      reference_valid   <= 1'b0;
    end else begin
      delay_target      <= chosen_delay;
      reference_carrier <= {reference_s2[3] | reference_s2[2], reference_s2[3] | reference_s2[1]};
      reference_valid   <= |reference_s2;
    end
  end

endmodule
