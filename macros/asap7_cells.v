//==============================================================================
// asap7_cells.v
// Simulation models of kit cells used in RTL
//==============================================================================

// Zero-delay models written from the cells' Liberty functions, for RTL
// simulation only. Synthesis and layout take the kit's own views.

// ---------------------------------------------------------------------------
// Flip-flop with asynchronous set and reset, inverted output
// ---------------------------------------------------------------------------
// QN follows !D on the rising clock. RESETN low forces QN high, SETN low
// forces QN low, and SETN wins when both are low. The forced value is also
// driven by level, so a reset held from time zero acts before any edge.
module DFFASRHQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  reg stored_qn;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      stored_qn <= 1'b0;
    else if (!RESETN)
      stored_qn <= 1'b1;
    else
      stored_qn <= !D;
  end

  assign QN = !SETN ? 1'b0 : (!RESETN ? 1'b1 : stored_qn);

endmodule

// ---------------------------------------------------------------------------
// Integrated clock gate, latch open while CLK is low
// ---------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
