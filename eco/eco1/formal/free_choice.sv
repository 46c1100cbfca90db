//==============================================================================
// free_choice.sv
// Free input bit for the synchronizer and cell models
//==============================================================================

module free_choice (
  output logic value
);

  assign value = $anyseq;

endmodule
