//==============================================================================
// axil_regs.sv
// AXI4-Lite control and status registers
//==============================================================================
module axil_regs (
  input  logic             clk,
  input  logic             ctl_reset,
  input  logic             scan_en,

  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  input  logic [3:0]       buffer_open,
  input  logic [1:0]       reference_carrier,
  input  logic             reference_valid,
  input  logic [3:0]       estimate_valid,
  input  logic [3:0][8:0]  delay_applied,
  input  logic [3:0][27:0] estimate,
  input  logic [3:0][23:0] frequency_word,
  input  logic [3:0]       dl_overflow_sticky,
  input  logic [3:0]       marker_close_sticky,
  input  logic [3:0]       eb_overflow_sticky,

  output logic             tl_enable,
  output logic             auto_delay,
  output logic             fl_enable,
  output logic [3:0]       carrier_enable,
  output logic [15:0]      gain_p,
  output logic [15:0]      gain_i,
  output logic [15:0]      gain_f,
  output logic [3:0][8:0]  manual_delay,
  output logic [3:0]       freq_write,
  output logic [3:0][23:0] freq_write_value,
  output logic [11:0]      status_clear
);

  //============================================================================
  // Register map
  //============================================================================
  localparam logic [31:0] ID_VALUE = 32'h4C43_0100;

  localparam logic [9:0] WORD_ID        = 10'h000;
  localparam logic [9:0] WORD_CTRL      = 10'h001;
  localparam logic [9:0] WORD_STATUS    = 10'h002;
  localparam logic [9:0] WORD_STATE     = 10'h003;
  localparam logic [9:0] WORD_TL_KP     = 10'h004;
  localparam logic [9:0] WORD_TL_KI     = 10'h005;
  localparam logic [9:0] WORD_FL_KF     = 10'h006;
  localparam logic [9:0] WORD_DELAY     = 10'h008;
  localparam logic [9:0] WORD_DELAY_APP = 10'h00C;
  localparam logic [9:0] WORD_ARRIVAL   = 10'h010;
  localparam logic [9:0] WORD_FREQ      = 10'h014;

  //============================================================================
  // Request capture
  //============================================================================
  logic        request_clk;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_now;
  logic        read_now;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        unused_address_bits;

  // A write is performed one cycle after both of its channels are held, and a
  // read one cycle after its address is held. Ready stays low until the
  // response has been taken.
  assign s_axi_awready = ~ctl_reset & ~aw_full & ~s_axi_bvalid;
  assign s_axi_wready = ~ctl_reset & ~w_full & ~s_axi_bvalid;
  assign s_axi_arready = ~ctl_reset & ~ar_full & ~s_axi_rvalid;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign write_now = aw_full & w_full;
  assign read_now = ar_full;
  assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  clk_gate u_request_gate (
    .clk       (clk),
    .enable    (ctl_reset | aw_take | w_take | ar_take | read_now),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else if (write_now) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else begin
      aw_full <= aw_full | aw_take;
      w_full  <= w_full | w_take;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_reset)
      s_axi_bvalid <= 1'b0;
    else if (write_now)
      s_axi_bvalid <= 1'b1;
    else if (s_axi_bready)
      s_axi_bvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ctl_reset)
      ar_full <= 1'b0;
    else
      ar_full <= ar_take;
  end

  always_ff @(posedge clk) begin
    if (ctl_reset)
      s_axi_rvalid <= 1'b0;
    else if (read_now)
      s_axi_rvalid <= 1'b1;
    else if (s_axi_rready)
      s_axi_rvalid <= 1'b0;
  end

  // The holding registers load on ready alone, so that the valid inputs reach
  // only the full flags and the clock gate. A load without a transfer leaves
  // its flag clear and is never used.
  always_ff @(posedge request_clk) begin
    if (s_axi_awready)
      write_word <= s_axi_awaddr[11:2];
    if (s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arready)
      read_word <= s_axi_araddr[11:2];
  end

  // A read taken in the same cycle as the last channel of a write samples the
  // registers one edge later, at the edge that performs the write, and so
  // returns the value before it.
  always_ff @(posedge request_clk) begin
    if (ctl_reset)
      s_axi_rdata <= '0;
    else if (read_now)
      s_axi_rdata <= read_value;
  end

  //============================================================================
  // Write decode
  //============================================================================
  logic        write_ctrl;
  logic        write_status;
  logic        write_kp;
  logic        write_ki;
  logic        write_kf;
  logic [3:0]  write_delay;
  logic [3:0]  write_freq;

  assign write_ctrl = write_now & (write_word == WORD_CTRL);
  assign write_status = write_now & (write_word == WORD_STATUS);
  assign write_kp = write_now & (write_word == WORD_TL_KP);
  assign write_ki = write_now & (write_word == WORD_TL_KI);
  assign write_kf = write_now & (write_word == WORD_FL_KF);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_delay[c] = write_now & (write_word == WORD_DELAY + 10'(c));
      write_freq[c] = write_now & (write_word == WORD_FREQ + 10'(c)) & |write_strobe[2:0];
    end
  end

  //============================================================================
  // Settings
  //============================================================================
  // Settings change only on a register write, so they run on a gated clock.
  logic settings_clk;

  clk_gate u_settings_gate (
    .clk       (clk),
    .enable    (ctl_reset | write_now),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (ctl_reset) begin
      tl_enable      <= 1'b1;
      auto_delay     <= 1'b1;
      fl_enable      <= 1'b1;
      carrier_enable <= 4'hF;
    end else if (write_ctrl & write_strobe[0]) begin
      tl_enable      <= write_data[0];
      auto_delay     <= write_data[1];
      fl_enable      <= write_data[2];
      carrier_enable <= write_data[7:4];
    end
  end

  always_ff @(posedge settings_clk) begin
    if (ctl_reset) begin
      gain_p <= 16'h2000;
      gain_i <= 16'h0200;
      gain_f <= 16'h0100;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_kp & write_strobe[b])
          gain_p[8*b +: 8] <= write_data[8*b +: 8];
        if (write_ki & write_strobe[b])
          gain_i[8*b +: 8] <= write_data[8*b +: 8];
        if (write_kf & write_strobe[b])
          gain_f[8*b +: 8] <= write_data[8*b +: 8];
      end
    end
  end

  always_ff @(posedge settings_clk) begin
    if (ctl_reset) begin
      manual_delay <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (write_delay[c] & write_strobe[0])
          manual_delay[c][7:0] <= write_data[7:0];
        if (write_delay[c] & write_strobe[1])
          manual_delay[c][8] <= write_data[8];
      end
    end
  end

  // Bytes without a strobe keep the current frequency word, which is what a
  // read of the register returns. The value has no reset: the core loads it
  // four core edges after the write pulse, and a ctl reset in between must
  // not change what it loads.
  always_ff @(posedge settings_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (write_freq[c] && !ctl_reset) begin
        for (int b = 0; b < 3; b++) begin
          if (write_strobe[b])
            freq_write_value[c][8*b +: 8] <= write_data[8*b +: 8];
          else
            freq_write_value[c][8*b +: 8] <= frequency_word[c][8*b +: 8];
        end
      end
    end
  end

  //============================================================================
  // Pulses to the core
  //============================================================================
  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      freq_write   <= '0;
      status_clear <= '0;
    end else begin
      freq_write         <= write_freq;
      status_clear[7:0]  <= (write_status & write_strobe[0]) ? write_data[7:0] : 8'd0;
      status_clear[11:8] <= (write_status & write_strobe[1]) ? write_data[11:8] : 4'd0;
    end
  end

  //============================================================================
  // Read mux
  //============================================================================
  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID:
        read_value = ID_VALUE;
      WORD_CTRL:
        read_value = {24'd0, carrier_enable, 1'b0, fl_enable, auto_delay, tl_enable};
      WORD_STATUS:
        read_value = {20'd0, eb_overflow_sticky, marker_close_sticky, dl_overflow_sticky};
      WORD_STATE:
        read_value = {20'd0, estimate_valid, 1'b0, reference_valid, reference_carrier, buffer_open};
      WORD_TL_KP:
        read_value = {16'd0, gain_p};
      WORD_TL_KI:
        read_value = {16'd0, gain_i};
      WORD_FL_KF:
        read_value = {16'd0, gain_f};
      default:
        read_value = '0;
    endcase
    for (int c = 0; c < 4; c++) begin
      if (read_word == WORD_DELAY + 10'(c))
        read_value = {23'd0, manual_delay[c]};
      if (read_word == WORD_DELAY_APP + 10'(c))
        read_value = {23'd0, delay_applied[c]};
      if (read_word == WORD_ARRIVAL + 10'(c))
        read_value = {{4{estimate[c][27]}}, estimate[c]};
      if (read_word == WORD_FREQ + 10'(c))
        read_value = {{8{frequency_word[c][23]}}, frequency_word[c]};
    end
  end

endmodule
