//==============================================================================
// fakeregfile_64x64.v
// Simulation model of the two-clock register file
//==============================================================================

// Written from the macro's pins and Liberty view. Write and read use
// nonblocking updates, so a read on the same instant as a write to that
// address returns the old word. The elastic buffer never reads a word before
// the synchronized write pointer covers it, so that case does not arise in
// the design.

module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port, data held between reads
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
