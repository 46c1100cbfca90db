//==============================================================================
// xcheck_tb.sv
// Control outputs known after reset, four-state
//==============================================================================

`timescale 1ns/1fs

module xcheck_tb;

  //============================================================================
  // Clocks and resets
  //============================================================================
  localparam realtime CORE_PERIOD  = 0.8889;
  localparam realtime LANE_PERIOD  = 4.068;
  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime IDLE_TIME    = 2000.0;
  localparam realtime TRAFFIC_TIME = 6000.0;
  localparam int      MARKER_WORDS = 1024;

  logic       core_clk = 1'b0;
  logic       ctl_clk  = 1'b0;
  logic [3:0] rx_clk   = 4'b0;
  logic       rst_n    = 1'b0;
  logic       checking = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // ctl_clk is core_clk divided by two and rises with it
  always @(posedge core_clk) ctl_clk <= ~ctl_clk;

  // Lane clocks start at different phases, as recovered clocks would
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.37 + 0.91 * lane);
      forever #(LANE_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  //============================================================================
  // Design
  //============================================================================
  logic [3:0][63:0] lane_data  = '0;
  logic [3:0]       lane_valid = '0;
  logic [3:0]       lane_marker = '0;
  logic             out_ready  = 1'b1;
  logic [23:0]      ref_time   = '0;
  logic             ref_sym    = 1'b0;

  logic [11:0] awaddr  = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata   = '0;
  logic        wvalid  = 1'b0;
  logic [11:0] araddr  = '0;
  logic        arvalid = 1'b0;

  wire [127:0] out_data;
  wire         out_valid;
  wire [1:0]   out_carrier;
  wire         out_marker;
  wire         awready;
  wire         wready;
  wire [1:0]   bresp;
  wire         bvalid;
  wire         arready;
  wire [31:0]  rdata;
  wire [1:0]   rresp;
  wire         rvalid;
  wire [15:0]  scan_out;

  leery_cata dut (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rst_core_n    (rst_n),
    .rst_ctl_n     (rst_n),
    .rst_rx0_n     (rst_n),
    .rst_rx1_n     (rst_n),
    .rst_rx2_n     (rst_n),
    .rst_rx3_n     (rst_n),
    .lane0_data    (lane_data[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_marker  (lane_marker[0]),
    .lane1_data    (lane_data[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_marker  (lane_marker[1]),
    .lane2_data    (lane_data[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_marker  (lane_marker[2]),
    .lane3_data    (lane_data[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_marker  (lane_marker[3]),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_carrier   (out_carrier),
    .out_marker    (out_marker),
    .out_ready     (out_ready),
    .ref_time      (ref_time),
    .ref_sym       (ref_sym),
    .err_valid     (1'b0),
    .err_carrier   (2'b0),
    .err_freq      (16'b0),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  //============================================================================
  // Check
  //============================================================================
  // Every control output is checked at both edges of core_clk, which
  // include every ctl_clk edge, and at any change between them.
  wire [24:0] controls = {out_valid, out_marker, out_carrier, awready, wready,
                          arready, bvalid, rvalid, scan_out};
  int unknown_count = 0;
  int sample_count  = 0;

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(out_valid))   names = {names, " out_valid"};
    if ($isunknown(out_marker))  names = {names, " out_marker"};
    if ($isunknown(out_carrier)) names = {names, " out_carrier"};
    if ($isunknown(awready))     names = {names, " s_axi_awready"};
    if ($isunknown(wready))      names = {names, " s_axi_wready"};
    if ($isunknown(arready))     names = {names, " s_axi_arready"};
    if ($isunknown(bvalid))      names = {names, " s_axi_bvalid"};
    if ($isunknown(rvalid))      names = {names, " s_axi_rvalid"};
    if ($isunknown(scan_out))    names = {names, " scan_out"};
    return names;
  endfunction

  task automatic sample(string where);
    if (!checking)
      return;
    sample_count++;
    if ($isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $error("XCHECK unknown control output at %.3f ns (%s):%s", $realtime, where,
               unknown_names());
    end
  endtask

  int transfer_count = 0;
  always @(posedge core_clk) begin
    sample("core_clk rise");
    if (checking && out_valid === 1'b1 && out_ready)
      transfer_count++;
  end
  always @(negedge core_clk) sample("core_clk fall");
  always @(controls) #0 sample("change");

  //============================================================================
  // Stimulus
  //============================================================================
  always @(posedge core_clk) begin
    ref_time <= ref_time + 24'd2;
    ref_sym  <= (ref_time[13:0] == 14'd0);
    if (checking && $realtime > RESET_LENGTH + IDLE_TIME)
      out_ready <= ($urandom_range(0, 3) != 0);
  end

  int word_count [4] = '{0, 0, 0, 0};
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_words
    always @(posedge rx_clk[lane]) begin
      if ($realtime > RESET_LENGTH + IDLE_TIME) begin
        lane_valid[lane]  <= 1'b1;
        lane_data[lane]   <= {$urandom(), $urandom()};
        lane_marker[lane] <= (word_count[lane] % MARKER_WORDS == 0);
        word_count[lane]  <= word_count[lane] + 1;
      end
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge ctl_clk);
    awaddr  <= address;
    wdata   <= value;
    awvalid <= 1'b1;
    wvalid  <= 1'b1;
    fork
      begin
        do @(posedge ctl_clk); while (!awready);
        awvalid <= 1'b0;
      end
      begin
        do @(posedge ctl_clk); while (!wready);
        wvalid <= 1'b0;
      end
    join
    do @(posedge ctl_clk); while (!bvalid);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(posedge ctl_clk);
    araddr  <= address;
    arvalid <= 1'b1;
    do @(posedge ctl_clk); while (!arready);
    arvalid <= 1'b0;
    do @(posedge ctl_clk); while (!rvalid);
  endtask

  initial begin
    // All six resets together, with every clock running
    #(RESET_LENGTH);
    rst_n    = 1'b1;
    checking = 1'b1;
    sample("release");

    // Idle, then registers and lane traffic
    #(IDLE_TIME);
    axi_write(12'h004, 32'h0000_00f7);
    axi_read(12'h000);
    axi_read(12'h00c);
    #(TRAFFIC_TIME);

    if (unknown_count == 0 && sample_count > 0)
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown, %0d output instants",
               sample_count, transfer_count);
    else
      $error("XCHECK FAIL: %0d of %0d samples had an unknown control output",
             unknown_count, sample_count);
    $finish;
  end

endmodule
