//==============================================================================
// cell_model.sv
// Reset synchronizer cell with asynchronous set and reset
//==============================================================================

// Same function as the cell's Liberty view: one asynchronous load, SETN wins
// with both pins low, and the output follows the load at once. The first edge
// after a load ends may still keep the loaded value, because the release can
// fall inside the recovery window.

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
  logic released;
  logic settle_choice;

  free_choice u_settle (
    .value (settle_choice)
  );

  assign load_n     = SETN & RESETN;
  assign load_value = SETN;

  always_ff @(posedge CLK or negedge load_n) begin
    if (!load_n) begin
      stored_qn <= load_value;
      released  <= 1'b1;
    end else begin
      stored_qn <= (released & settle_choice) ? stored_qn : !D;
      released  <= 1'b0;
    end
  end

  assign QN = load_n ? stored_qn : load_value;

endmodule
