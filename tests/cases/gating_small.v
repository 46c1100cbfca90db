//==============================================================================
// gating_small.v
// Small flat netlist for the clock-gating report test
//==============================================================================

// Three 8-bit registers on core_clk: held keeps its value through a
// multiplexer and no gate, gated sits behind a clock gate, and stage loads
// every cycle.

module leery_cata (core_clk, scan_en, load, data, held);
  input        core_clk;
  input        scan_en;
  input        load;
  input  [7:0] data;
  output [7:0] held;

  wire       load_n;
  wire       gated_clk;
  wire       gated_buffered;
  wire [7:0] held_d;
  wire [7:0] held_qn;
  wire [7:0] gated_qn;
  wire [7:0] stage_qn;

  INVx1_ASAP7_75t_R load_inverter (.A(load), .Y(load_n));
  ICGx1_ASAP7_75t_R \u_unit.u_gate.u_icg  (.CLK(core_clk), .ENA(load), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R gated_buffer (.A(gated_clk), .Y(gated_buffered));

  DFFHQNx1_ASAP7_75t_L \u_unit.held[0]$_DFFE_PP_  (.CLK(core_clk), .D(held_d[0]), .QN(held_qn[0]));
  INVx1_ASAP7_75t_R held_inverter_0 (.A(held_qn[0]), .Y(held[0]));
  AO22x1_ASAP7_75t_R held_mux_0 (.A1(load), .A2(data[0]), .B1(load_n), .B2(held[0]), .Y(held_d[0]));
  DFFHQNx1_ASAP7_75t_L \u_unit.held[1]$_DFFE_PP_  (.CLK(core_clk), .D(held_d[1]), .QN(held_qn[1]));
  INVx1_ASAP7_75t_R held_inverter_1 (.A(held_qn[1]), .Y(held[1]));
  AO22x1_ASAP7_75t_R held_mux_1 (.A1(load), .A2(data[1]), .B1(load_n), .B2(held[1]), .Y(held_d[1]));
  DFFHQNx1_ASAP7_75t_L \u_unit.held[2]$_DFFE_PP_  (.CLK(core_clk), .D(held_d[2]), .QN(held_qn[2]));
  INVx1_ASAP7_75t_R held_inverter_2 (.A(held_qn[2]), .Y(held[2]));
  AO22x1_ASAP7_75t_R held_mux_2 (.A1(load), .A2(data[2]), .B1(load_n), .B2(held[2]), .Y(held_d[2]));
  DFFHQNx1_ASAP7_75t_L \u_unit.held[3]$_DFFE_PP_  (.CLK(core_clk), .D(held_d[3]), .QN(held_qn[3]));
  INVx1_ASAP7_75t_R held_inverter_3 (.A(held_qn[3]), .Y(held[3]));
  AO22x1_ASAP7_75t_R held_mux_3 (.A1(load), .A2(data[3]), .B1(load_n), .B2(held[3]), .Y(held_d[3]));
  DFFHQNx1_ASAP7_75t_L \u_unit.held[4]$_DFFE_PP_  (.CLK(core_clk), .D(held_d[4]), .QN(held_qn[4]));
  INVx1_ASAP7_75t_R held_inverter_4 (.A(held_qn[4]), .Y(held[4]));
  AO22x1_ASAP7_75t_R held_mux_4 (.A1(load), .A2(data[4]), .B1(load_n), .B2(held[4]), .Y(held_d[4]));
  DFFHQNx1_ASAP7_75t_L \u_unit.held[5]$_DFFE_PP_  (.CLK(core_clk), .D(held_d[5]), .QN(held_qn[5]));
  INVx1_ASAP7_75t_R held_inverter_5 (.A(held_qn[5]), .Y(held[5]));
  AO22x1_ASAP7_75t_R held_mux_5 (.A1(load), .A2(data[5]), .B1(load_n), .B2(held[5]), .Y(held_d[5]));
  DFFHQNx1_ASAP7_75t_L \u_unit.held[6]$_DFFE_PP_  (.CLK(core_clk), .D(held_d[6]), .QN(held_qn[6]));
  INVx1_ASAP7_75t_R held_inverter_6 (.A(held_qn[6]), .Y(held[6]));
  AO22x1_ASAP7_75t_R held_mux_6 (.A1(load), .A2(data[6]), .B1(load_n), .B2(held[6]), .Y(held_d[6]));
  DFFHQNx1_ASAP7_75t_L \u_unit.held[7]$_DFFE_PP_  (.CLK(core_clk), .D(held_d[7]), .QN(held_qn[7]));
  INVx1_ASAP7_75t_R held_inverter_7 (.A(held_qn[7]), .Y(held[7]));
  AO22x1_ASAP7_75t_R held_mux_7 (.A1(load), .A2(data[7]), .B1(load_n), .B2(held[7]), .Y(held_d[7]));
  DFFHQNx1_ASAP7_75t_L \u_unit.gated[0]$_DFF_P_  (.CLK(gated_buffered), .D(data[0]), .QN(gated_qn[0]));
  DFFHQNx1_ASAP7_75t_L \u_unit.gated[1]$_DFF_P_  (.CLK(gated_buffered), .D(data[1]), .QN(gated_qn[1]));
  DFFHQNx1_ASAP7_75t_L \u_unit.gated[2]$_DFF_P_  (.CLK(gated_buffered), .D(data[2]), .QN(gated_qn[2]));
  DFFHQNx1_ASAP7_75t_L \u_unit.gated[3]$_DFF_P_  (.CLK(gated_buffered), .D(data[3]), .QN(gated_qn[3]));
  DFFHQNx1_ASAP7_75t_L \u_unit.gated[4]$_DFF_P_  (.CLK(gated_buffered), .D(data[4]), .QN(gated_qn[4]));
  DFFHQNx1_ASAP7_75t_L \u_unit.gated[5]$_DFF_P_  (.CLK(gated_buffered), .D(data[5]), .QN(gated_qn[5]));
  DFFHQNx1_ASAP7_75t_L \u_unit.gated[6]$_DFF_P_  (.CLK(gated_buffered), .D(data[6]), .QN(gated_qn[6]));
  DFFHQNx1_ASAP7_75t_L \u_unit.gated[7]$_DFF_P_  (.CLK(gated_buffered), .D(data[7]), .QN(gated_qn[7]));
  DFFHQNx1_ASAP7_75t_L \u_unit.stage[0]$_DFF_P_  (.CLK(core_clk), .D(gated_qn[0]), .QN(stage_qn[0]));
  DFFHQNx1_ASAP7_75t_L \u_unit.stage[1]$_DFF_P_  (.CLK(core_clk), .D(gated_qn[1]), .QN(stage_qn[1]));
  DFFHQNx1_ASAP7_75t_L \u_unit.stage[2]$_DFF_P_  (.CLK(core_clk), .D(gated_qn[2]), .QN(stage_qn[2]));
  DFFHQNx1_ASAP7_75t_L \u_unit.stage[3]$_DFF_P_  (.CLK(core_clk), .D(gated_qn[3]), .QN(stage_qn[3]));
  DFFHQNx1_ASAP7_75t_L \u_unit.stage[4]$_DFF_P_  (.CLK(core_clk), .D(gated_qn[4]), .QN(stage_qn[4]));
  DFFHQNx1_ASAP7_75t_L \u_unit.stage[5]$_DFF_P_  (.CLK(core_clk), .D(gated_qn[5]), .QN(stage_qn[5]));
  DFFHQNx1_ASAP7_75t_L \u_unit.stage[6]$_DFF_P_  (.CLK(core_clk), .D(gated_qn[6]), .QN(stage_qn[6]));
  DFFHQNx1_ASAP7_75t_L \u_unit.stage[7]$_DFF_P_  (.CLK(core_clk), .D(gated_qn[7]), .QN(stage_qn[7]));

endmodule
