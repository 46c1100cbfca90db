//==============================================================================
// leery_cata_lanes2.sv
// Testbench configuration with two derotator lanes
//==============================================================================

config leery_cata_lanes2;
  design work.leery_cata_tb;
  instance leery_cata_tb.dut use #(.DEROT_LANES(2));
endconfig
