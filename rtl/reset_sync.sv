//==============================================================================
// reset_sync.sv
// Reset synchronizer with test mode bypass
//==============================================================================

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_qn;
  logic stage2_qn;
  logic bypass_reset;
  (* keep *) logic test_assert;
  logic pipe1;
  logic pipe2;

  // ---------------------------------------------------------------------------
  // Asynchronous assert stages
  // ---------------------------------------------------------------------------
  // The cell output is inverted. Stage 1 is cleared through SETN (QN low) and
  // stage 2 is preset through RESETN (QN high), so the two chain without an
  // inverter and stage 2 gives the active-high reset directly.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  // Test-mode bypass
  // The port reaches the domain only through an AND with test_mode that is
  // kept as its own gate. A plain mux was mapped to one gate whose port input
  // stays live with test_mode at 0, which the crossing check rejects.
  assign test_assert = test_mode & ~arst_n;
  assign bypass_reset = test_assert | (~test_mode & stage2_qn);

  // ---------------------------------------------------------------------------
  // Synchronous assert stages
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    pipe1 <= bypass_reset;
    pipe2 <= pipe1;
  end

  assign reset = test_assert | (~test_mode & pipe2);

endmodule
