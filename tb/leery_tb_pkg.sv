//==============================================================================
// leery_tb_pkg.sv
// Testbench constants, stimulus data and arithmetic
//==============================================================================

package leery_tb_pkg;

  //============================================================================
  // Register map
  //============================================================================

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_STATE     = 12'h00C;
  localparam logic [11:0] ADDR_TL_KP     = 12'h010;
  localparam logic [11:0] ADDR_TL_KI     = 12'h014;
  localparam logic [11:0] ADDR_FL_KF     = 12'h018;
  localparam logic [11:0] ADDR_DELAY     = 12'h020;
  localparam logic [11:0] ADDR_DELAY_APP = 12'h030;
  localparam logic [11:0] ADDR_ARRIVAL   = 12'h040;
  localparam logic [11:0] ADDR_FREQ      = 12'h050;

  localparam logic [31:0] ID_VALUE       = 32'h4C43_0100;
  localparam logic [31:0] CTRL_RESET     = 32'h0000_00F7;
  localparam logic [31:0] TL_KP_RESET    = 32'h0000_2000;
  localparam logic [31:0] TL_KI_RESET    = 32'h0000_0200;
  localparam logic [31:0] FL_KF_RESET    = 32'h0000_0100;

  localparam int CTRL_TL_ENABLE  = 0;
  localparam int CTRL_AUTO_DELAY = 1;
  localparam int CTRL_FL_ENABLE  = 2;

  //============================================================================
  // Design figures
  //============================================================================

  localparam int CARRIERS    = 4;
  localparam int DL_INSTANTS = 512;
  localparam int DELAY_CAP   = 400;

  // Clock periods in ns
  localparam real CORE_PERIOD_NS = 0.8889;
  localparam real LANE_PERIOD_NS = 4.068;
  localparam real REF_INSTANT_NS = 1000.0 / 122.88;

  // Minimum reset lengths
  localparam real RESET_MIN_NS      = 70.0;
  localparam int  RESET_MIN_CTL_CYC = 10;

  // Output stalls: longest low time without loss, the long-run share of low
  // cycles, and the high time needed after a low time L (L or 8 L)
  localparam int  STALL_LIMIT_CYCLES   = 1000;
  localparam real LOW_SHARE_FOUR_LANES = 0.50;
  localparam real LOW_SHARE_TWO_LANES  = 0.11;
  localparam int  HIGH_FACTOR_FOUR     = 1;
  localparam int  HIGH_FACTOR_TWO      = 8;

  // Pin-to-pin bounds of a marked instant, beyond its read delay
  localparam real LATENCY_MIN_NS = 0.0;
  localparam real LATENCY_MAX_NS = 150.0;

  // A lane marker sent this long after its reset ends must be taken
  localparam real REOPEN_NS = 300.0;

  // Throughput floor in instants per 10,000 core cycles
  localparam real THROUGHPUT_FLOOR = 4369.0;

  //============================================================================
  // Stimulus data
  //============================================================================

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Every eighth antenna is driven to a full-scale corner so that the
  // derotator saturates now and then.
  function automatic logic [127:0] instant_data(logic [31:0] seed, int carrier, int unsigned index);
    logic [127:0] data;
    logic [31:0]  h;
    for (int antenna = 0; antenna < 4; antenna++) begin
      h = mix32(seed ^ (32'(carrier) * 32'h9E37_79B9) ^ (index * 32'h85EB_CA6B) ^ (32'(antenna) * 32'h27D4_EB2F));
      h = mix32(h ^ index);
      if (h[31:29] == 3'b000) begin
        h[15:0]  = h[28] ? 16'h8000 : 16'h7FFF;
        h[31:16] = h[27] ? 16'h8000 : 16'h7FFF;
      end
      data[32*antenna +: 32] = h;
    end
    return data;
  endfunction

  //============================================================================
  // Derotation
  //============================================================================

  function automatic int saturate16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic logic [127:0] derotate_with(logic [127:0] data, logic [23:0] sincos);
    logic [127:0] result;
    int cosine;
    int sine;
    int in_i;
    int in_q;
    int sum_i;
    int sum_q;
    cosine = int'($signed(sincos[23:12]));
    sine   = int'($signed(sincos[11:0]));
    for (int antenna = 0; antenna < 4; antenna++) begin
      in_i  = int'($signed(data[32*antenna +: 16]));
      in_q  = int'($signed(data[32*antenna+16 +: 16]));
      sum_i = in_i * cosine + in_q * sine;
      sum_q = in_q * cosine - in_i * sine;
      result[32*antenna +: 16]    = 16'(saturate16((sum_i + 1024) >>> 11));
      result[32*antenna+16 +: 16] = 16'(saturate16((sum_q + 1024) >>> 11));
    end
    return result;
  endfunction

endpackage
