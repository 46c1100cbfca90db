//==============================================================================
// formal_cells.sv
// Reset synchronizer cell for the formal harnesses
//==============================================================================

// Same function as the simulation model in macros/asap7_cells.v, written
// with one asynchronous load, the only form that the RTL reader of the
// formal tools takes. With both pins low SETN wins, as in the Liberty view.

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic load_n;
  logic load_value;
  logic stored_qn;

  assign load_n     = SETN & RESETN;
  assign load_value = SETN;

  always_ff @(posedge CLK or negedge load_n) begin
    if (!load_n)
      stored_qn <= load_value;
    else
      stored_qn <= !D;
  end

  assign QN = load_n ? stored_qn : load_value;

endmodule
