//==============================================================================
// nco_sincos.sv
// Per-carrier NCO with sine and cosine pipeline
//==============================================================================

module nco_sincos (
  input  logic               clk,
  input  logic [3:0]         carrier_flush,
  input  logic [3:0][23:0]   frequency_word,
  input  logic               tag_valid,
  input  logic [1:0]         tag_carrier,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  //============================================================================
  // Phase accumulators
  //============================================================================
  logic [3:0][23:0] phase;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (carrier_flush[c]) begin
        phase[c] <= '0;
      end else if (tag_valid && tag_carrier == 2'(c)) begin
        phase[c] <= phase[c] + frequency_word[c];
      end
    end
  end

  //============================================================================
  // Phase code, edge 1
  //============================================================================
  logic        code_valid;
  logic [11:0] phase_code;

  always_ff @(posedge clk) begin
    code_valid <= tag_valid;
    if (tag_valid) begin
      phase_code <= phase[tag_carrier][23:12];
    end
  end

  //============================================================================
  // Table lookup, edge 2
  //============================================================================
  logic [10:0] direct_lookup;
  logic [10:0] mirrored_lookup;
  logic        table_valid;
  logic [1:0]  quadrant;
  logic [10:0] direct;
  logic [10:0] mirrored;

  sincos_table u_direct_table (
    .index     (phase_code[9:0]),
    .magnitude (direct_lookup)
  );

  sincos_table u_mirrored_table (
    .index     (~phase_code[9:0]),
    .magnitude (mirrored_lookup)
  );

  always_ff @(posedge clk) begin
    table_valid <= code_valid;
    if (code_valid) begin
      quadrant <= phase_code[11:10];
      direct <= direct_lookup;
      mirrored <= mirrored_lookup;
    end
  end

  //============================================================================
  // Quadrant fold, edge 3
  //============================================================================
  // Held until the next instant, because two derotator passes read it.
  logic signed [11:0] direct_signed;
  logic signed [11:0] mirrored_signed;

  assign direct_signed = signed'({1'b0, direct});
  assign mirrored_signed = signed'({1'b0, mirrored});

  always_ff @(posedge clk) begin
    if (table_valid) begin
      case (quadrant)
        2'd0: begin
          cosine <= mirrored_signed;
          sine <= direct_signed;
        end
        2'd1: begin
          cosine <= -direct_signed;
          sine <= mirrored_signed;
        end
        2'd2: begin
          cosine <= -mirrored_signed;
          sine <= -direct_signed;
        end
        default: begin
          cosine <= direct_signed;
          sine <= -mirrored_signed;
        end
      endcase
    end
  end

endmodule
