//==============================================================================
// leery_cata.sv
// Four-carrier receive timing aligner top level
//==============================================================================
module leery_cata #(
  parameter int DEROT_LANES = 4
) (
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,

  input  logic         rst_core_n,
  input  logic         rst_ctl_n,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,

  input  logic [63:0]  lane0_data,
  input  logic         lane0_valid,
  input  logic         lane0_marker,
  input  logic [63:0]  lane1_data,
  input  logic         lane1_valid,
  input  logic         lane1_marker,
  input  logic [63:0]  lane2_data,
  input  logic         lane2_valid,
  input  logic         lane2_marker,
  input  logic [63:0]  lane3_data,
  input  logic         lane3_valid,
  input  logic         lane3_marker,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic [1:0]   out_carrier,
  output logic         out_marker,
  input  logic         out_ready,

  input  logic [23:0]  ref_time,
  input  logic         ref_sym,
  input  logic         err_valid,
  input  logic [1:0]   err_carrier,
  input  logic [15:0]  err_freq,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  //============================================================================
  // Nets
  //============================================================================
  logic                core_reset;
  logic                ctl_reset;
  logic [3:0]          lane_reset;
  logic [3:0]          core_reset_lane;
  logic [3:0]          lane_reset_core;

  logic [3:0]          eb_write_enable;
  logic [3:0][5:0]     eb_write_address;
  logic [3:0][63:0]    eb_write_data;
  logic [3:0]          eb_read_enable;
  logic [3:0][5:0]     eb_read_address;
  logic [3:0][63:0]    eb_read_data;
  logic [3:0][6:0]     write_gray;
  logic [3:0][6:0]     read_gray;
  logic [3:0]          lane_cleared;
  logic [3:0]          core_cleared;
  logic [3:0]          marker_req;
  logic [3:0][5:0]     marker_index;
  logic [3:0]          marker_ack;
  logic [3:0]          eb_overflow;
  logic [3:0]          eb_overflow_sticky;

  logic [3:0]          instant_valid;
  logic [3:0][127:0]   instant_data;
  logic [3:0]          instant_marked;
  logic [3:0]          marker_arrival;
  logic [3:0][23:0]    arrival_time;
  logic [3:0]          carrier_flush;
  logic [3:0]          buffer_open;

  logic [3:0]          write_request;
  logic [3:0]          write_marked;
  logic [3:0]          write_take;
  logic [3:0]          write_grant;
  logic [3:0][8:0]     write_address;
  logic [3:0]          read_grant;
  logic [3:0][8:0]     read_address;
  logic [3:0][127:0]   channel_data;
  logic                read_credit;
  logic                tag_valid;
  logic [1:0]          tag_carrier;
  logic                tag_marked;
  logic [3:0][8:0]     delay_applied;
  logic [3:0]          dl_overflow_sticky;
  logic [3:0]          marker_close_sticky;

  logic                select_valid;
  logic [127:0]        select_data;
  logic [1:0]          select_carrier;
  logic                select_marked;
  logic signed [11:0]  cosine;
  logic signed [11:0]  sine;
  logic                rotated_valid;
  logic [127:0]        rotated_data;
  logic [1:0]          rotated_carrier;
  logic                rotated_marked;

  logic [3:0][27:0]    estimate;
  logic [3:0]          estimate_valid;
  logic [3:0][8:0]     delay_target;
  logic [1:0]          reference_carrier;
  logic                reference_valid;
  logic [3:0][23:0]    frequency_word;

  logic                tl_enable;
  logic                auto_delay;
  logic                fl_enable;
  logic [3:0]          carrier_enable;
  logic [15:0]         gain_p;
  logic [15:0]         gain_i;
  logic [15:0]         gain_f;
  logic [3:0][8:0]     manual_delay;
  logic [3:0]          freq_write;
  logic [3:0][23:0]    freq_write_value;
  logic [11:0]         status_clear;

  //============================================================================
  // Scan ports
  //============================================================================
  // The chains are stitched after synthesis, so the RTL leaves them open.
  logic                unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  //============================================================================
  // Core and control resets
  //============================================================================
  reset_sync u_rst_core (
    .clk       (core_clk),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_rst_ctl (
    .clk       (ctl_clk),
    .arst_n    (rst_ctl_n),
    .test_mode (test_mode),
    .reset     (ctl_reset)
  );

  //============================================================================
  // Lane 0
  //============================================================================
  reset_sync u_rst_rx0 (
    .clk       (rx_clk0),
    .arst_n    (rst_rx0_n),
    .test_mode (test_mode),
    .reset     (lane_reset[0])
  );

  reset_sync u_rst_core_rx0 (
    .clk       (rx_clk0),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_lane[0])
  );

  reset_sync u_rst_rx0_core (
    .clk       (core_clk),
    .arst_n    (rst_rx0_n),
    .test_mode (test_mode),
    .reset     (lane_reset_core[0])
  );

  lane_rx u_lane_rx0 (
    .clk              (rx_clk0),
    .lane_reset       (lane_reset[0]),
    .core_reset       (core_reset_lane[0]),
    .lane_data        (lane0_data),
    .lane_valid       (lane0_valid),
    .lane_marker      (lane0_marker),
    .read_gray        (read_gray[0]),
    .core_cleared     (core_cleared[0]),
    .marker_ack       (marker_ack[0]),
    .eb_write_enable  (eb_write_enable[0]),
    .eb_write_address (eb_write_address[0]),
    .eb_write_data    (eb_write_data[0]),
    .write_gray       (write_gray[0]),
    .lane_cleared     (lane_cleared[0]),
    .marker_req       (marker_req[0]),
    .marker_index     (marker_index[0]),
    .eb_overflow      (eb_overflow[0])
  );

  eb_ram u_eb_ram0 (
    .write_clk     (rx_clk0),
    .write_enable  (eb_write_enable[0]),
    .write_address (eb_write_address[0]),
    .write_data    (eb_write_data[0]),
    .read_clk      (core_clk),
    .read_enable   (eb_read_enable[0]),
    .read_address  (eb_read_address[0]),
    .read_data     (eb_read_data[0])
  );

  lane_drain u_lane_drain0 (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .lane_reset_core    (lane_reset_core[0]),
    .write_gray         (write_gray[0]),
    .lane_cleared       (lane_cleared[0]),
    .marker_req         (marker_req[0]),
    .marker_index       (marker_index[0]),
    .eb_overflow        (eb_overflow[0]),
    .ref_time           (ref_time),
    .eb_read_data       (eb_read_data[0]),
    .status_clear       (status_clear[8]),
    .eb_read_enable     (eb_read_enable[0]),
    .eb_read_address    (eb_read_address[0]),
    .read_gray          (read_gray[0]),
    .core_cleared       (core_cleared[0]),
    .marker_ack         (marker_ack[0]),
    .instant_valid      (instant_valid[0]),
    .instant_data       (instant_data[0]),
    .instant_marked     (instant_marked[0]),
    .marker_arrival     (marker_arrival[0]),
    .arrival_time       (arrival_time[0]),
    .carrier_flush      (carrier_flush[0]),
    .buffer_open        (buffer_open[0]),
    .eb_overflow_sticky (eb_overflow_sticky[0])
  );

  dl_channel u_dl_channel0 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .carrier_flush  (carrier_flush[0]),
    .instant_valid  (instant_valid[0]),
    .instant_data   (instant_data[0]),
    .instant_marked (instant_marked[0]),
    .write_take     (write_take[0]),
    .write_grant    (write_grant[0]),
    .write_address  (write_address[0]),
    .read_grant     (read_grant[0]),
    .read_address   (read_address[0]),
    .write_request  (write_request[0]),
    .write_marked   (write_marked[0]),
    .read_data      (channel_data[0])
  );

  timing_loop u_timing_loop0 (
    .clk            (core_clk),
    .core_reset     (core_reset),
    .carrier_flush  (carrier_flush[0]),
    .enable         (tl_enable),
    .scan_en        (scan_en),
    .gain_p         (gain_p),
    .gain_i         (gain_i),
    .ref_time       (ref_time),
    .ref_sym        (ref_sym),
    .marker_arrival (marker_arrival[0]),
    .arrival_time   (arrival_time[0]),
    .estimate       (estimate[0]),
    .estimate_valid (estimate_valid[0])
  );

  freq_loop #(
    .CARRIER (2'd0)
  ) u_freq_loop0 (
    .clk            (core_clk),
    .carrier_flush  (carrier_flush[0]),
    .enable         (fl_enable),
    .gain           (gain_f),
    .err_valid      (err_valid),
    .err_carrier    (err_carrier),
    .err_freq       (err_freq),
    .write_pulse    (freq_write[0]),
    .write_value    (freq_write_value[0]),
    .frequency_word (frequency_word[0])
  );

  //============================================================================
  // Lane 1
  //============================================================================
  reset_sync u_rst_rx1 (
    .clk       (rx_clk1),
    .arst_n    (rst_rx1_n),
    .test_mode (test_mode),
    .reset     (lane_reset[1])
  );

  reset_sync u_rst_core_rx1 (
    .clk       (rx_clk1),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_lane[1])
  );

  reset_sync u_rst_rx1_core (
    .clk       (core_clk),
    .arst_n    (rst_rx1_n),
    .test_mode (test_mode),
    .reset     (lane_reset_core[1])
  );

  lane_rx u_lane_rx1 (
    .clk              (rx_clk1),
    .lane_reset       (lane_reset[1]),
    .core_reset       (core_reset_lane[1]),
    .lane_data        (lane1_data),
    .lane_valid       (lane1_valid),
    .lane_marker      (lane1_marker),
    .read_gray        (read_gray[1]),
    .core_cleared     (core_cleared[1]),
    .marker_ack       (marker_ack[1]),
    .eb_write_enable  (eb_write_enable[1]),
    .eb_write_address (eb_write_address[1]),
    .eb_write_data    (eb_write_data[1]),
    .write_gray       (write_gray[1]),
    .lane_cleared     (lane_cleared[1]),
    .marker_req       (marker_req[1]),
    .marker_index     (marker_index[1]),
    .eb_overflow      (eb_overflow[1])
  );

  eb_ram u_eb_ram1 (
    .write_clk     (rx_clk1),
    .write_enable  (eb_write_enable[1]),
    .write_address (eb_write_address[1]),
    .write_data    (eb_write_data[1]),
    .read_clk      (core_clk),
    .read_enable   (eb_read_enable[1]),
    .read_address  (eb_read_address[1]),
    .read_data     (eb_read_data[1])
  );

  lane_drain u_lane_drain1 (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .lane_reset_core    (lane_reset_core[1]),
    .write_gray         (write_gray[1]),
    .lane_cleared       (lane_cleared[1]),
    .marker_req         (marker_req[1]),
    .marker_index       (marker_index[1]),
    .eb_overflow        (eb_overflow[1]),
    .ref_time           (ref_time),
    .eb_read_data       (eb_read_data[1]),
    .status_clear       (status_clear[9]),
    .eb_read_enable     (eb_read_enable[1]),
    .eb_read_address    (eb_read_address[1]),
    .read_gray          (read_gray[1]),
    .core_cleared       (core_cleared[1]),
    .marker_ack         (marker_ack[1]),
    .instant_valid      (instant_valid[1]),
    .instant_data       (instant_data[1]),
    .instant_marked     (instant_marked[1]),
    .marker_arrival     (marker_arrival[1]),
    .arrival_time       (arrival_time[1]),
    .carrier_flush      (carrier_flush[1]),
    .buffer_open        (buffer_open[1]),
    .eb_overflow_sticky (eb_overflow_sticky[1])
  );

  dl_channel u_dl_channel1 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .carrier_flush  (carrier_flush[1]),
    .instant_valid  (instant_valid[1]),
    .instant_data   (instant_data[1]),
    .instant_marked (instant_marked[1]),
    .write_take     (write_take[1]),
    .write_grant    (write_grant[1]),
    .write_address  (write_address[1]),
    .read_grant     (read_grant[1]),
    .read_address   (read_address[1]),
    .write_request  (write_request[1]),
    .write_marked   (write_marked[1]),
    .read_data      (channel_data[1])
  );

  timing_loop u_timing_loop1 (
    .clk            (core_clk),
    .core_reset     (core_reset),
    .carrier_flush  (carrier_flush[1]),
    .enable         (tl_enable),
    .scan_en        (scan_en),
    .gain_p         (gain_p),
    .gain_i         (gain_i),
    .ref_time       (ref_time),
    .ref_sym        (ref_sym),
    .marker_arrival (marker_arrival[1]),
    .arrival_time   (arrival_time[1]),
    .estimate       (estimate[1]),
    .estimate_valid (estimate_valid[1])
  );

  freq_loop #(
    .CARRIER (2'd1)
  ) u_freq_loop1 (
    .clk            (core_clk),
    .carrier_flush  (carrier_flush[1]),
    .enable         (fl_enable),
    .gain           (gain_f),
    .err_valid      (err_valid),
    .err_carrier    (err_carrier),
    .err_freq       (err_freq),
    .write_pulse    (freq_write[1]),
    .write_value    (freq_write_value[1]),
    .frequency_word (frequency_word[1])
  );

  //============================================================================
  // Lane 2
  //============================================================================
  reset_sync u_rst_rx2 (
    .clk       (rx_clk2),
    .arst_n    (rst_rx2_n),
    .test_mode (test_mode),
    .reset     (lane_reset[2])
  );

  reset_sync u_rst_core_rx2 (
    .clk       (rx_clk2),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_lane[2])
  );

  reset_sync u_rst_rx2_core (
    .clk       (core_clk),
    .arst_n    (rst_rx2_n),
    .test_mode (test_mode),
    .reset     (lane_reset_core[2])
  );

  lane_rx u_lane_rx2 (
    .clk              (rx_clk2),
    .lane_reset       (lane_reset[2]),
    .core_reset       (core_reset_lane[2]),
    .lane_data        (lane2_data),
    .lane_valid       (lane2_valid),
    .lane_marker      (lane2_marker),
    .read_gray        (read_gray[2]),
    .core_cleared     (core_cleared[2]),
    .marker_ack       (marker_ack[2]),
    .eb_write_enable  (eb_write_enable[2]),
    .eb_write_address (eb_write_address[2]),
    .eb_write_data    (eb_write_data[2]),
    .write_gray       (write_gray[2]),
    .lane_cleared     (lane_cleared[2]),
    .marker_req       (marker_req[2]),
    .marker_index     (marker_index[2]),
    .eb_overflow      (eb_overflow[2])
  );

  eb_ram u_eb_ram2 (
    .write_clk     (rx_clk2),
    .write_enable  (eb_write_enable[2]),
    .write_address (eb_write_address[2]),
    .write_data    (eb_write_data[2]),
    .read_clk      (core_clk),
    .read_enable   (eb_read_enable[2]),
    .read_address  (eb_read_address[2]),
    .read_data     (eb_read_data[2])
  );

  lane_drain u_lane_drain2 (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .lane_reset_core    (lane_reset_core[2]),
    .write_gray         (write_gray[2]),
    .lane_cleared       (lane_cleared[2]),
    .marker_req         (marker_req[2]),
    .marker_index       (marker_index[2]),
    .eb_overflow        (eb_overflow[2]),
    .ref_time           (ref_time),
    .eb_read_data       (eb_read_data[2]),
    .status_clear       (status_clear[10]),
    .eb_read_enable     (eb_read_enable[2]),
    .eb_read_address    (eb_read_address[2]),
    .read_gray          (read_gray[2]),
    .core_cleared       (core_cleared[2]),
    .marker_ack         (marker_ack[2]),
    .instant_valid      (instant_valid[2]),
    .instant_data       (instant_data[2]),
    .instant_marked     (instant_marked[2]),
    .marker_arrival     (marker_arrival[2]),
    .arrival_time       (arrival_time[2]),
    .carrier_flush      (carrier_flush[2]),
    .buffer_open        (buffer_open[2]),
    .eb_overflow_sticky (eb_overflow_sticky[2])
  );

  dl_channel u_dl_channel2 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .carrier_flush  (carrier_flush[2]),
    .instant_valid  (instant_valid[2]),
    .instant_data   (instant_data[2]),
    .instant_marked (instant_marked[2]),
    .write_take     (write_take[2]),
    .write_grant    (write_grant[2]),
    .write_address  (write_address[2]),
    .read_grant     (read_grant[2]),
    .read_address   (read_address[2]),
    .write_request  (write_request[2]),
    .write_marked   (write_marked[2]),
    .read_data      (channel_data[2])
  );

  timing_loop u_timing_loop2 (
    .clk            (core_clk),
    .core_reset     (core_reset),
    .carrier_flush  (carrier_flush[2]),
    .enable         (tl_enable),
    .scan_en        (scan_en),
    .gain_p         (gain_p),
    .gain_i         (gain_i),
    .ref_time       (ref_time),
    .ref_sym        (ref_sym),
    .marker_arrival (marker_arrival[2]),
    .arrival_time   (arrival_time[2]),
    .estimate       (estimate[2]),
    .estimate_valid (estimate_valid[2])
  );

  freq_loop #(
    .CARRIER (2'd2)
  ) u_freq_loop2 (
    .clk            (core_clk),
    .carrier_flush  (carrier_flush[2]),
    .enable         (fl_enable),
    .gain           (gain_f),
    .err_valid      (err_valid),
    .err_carrier    (err_carrier),
    .err_freq       (err_freq),
    .write_pulse    (freq_write[2]),
    .write_value    (freq_write_value[2]),
    .frequency_word (frequency_word[2])
  );

  //============================================================================
  // Lane 3
  //============================================================================
  reset_sync u_rst_rx3 (
    .clk       (rx_clk3),
    .arst_n    (rst_rx3_n),
    .test_mode (test_mode),
    .reset     (lane_reset[3])
  );

  reset_sync u_rst_core_rx3 (
    .clk       (rx_clk3),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_lane[3])
  );

  reset_sync u_rst_rx3_core (
    .clk       (core_clk),
    .arst_n    (rst_rx3_n),
    .test_mode (test_mode),
    .reset     (lane_reset_core[3])
  );

  lane_rx u_lane_rx3 (
    .clk              (rx_clk3),
    .lane_reset       (lane_reset[3]),
    .core_reset       (core_reset_lane[3]),
    .lane_data        (lane3_data),
    .lane_valid       (lane3_valid),
    .lane_marker      (lane3_marker),
    .read_gray        (read_gray[3]),
    .core_cleared     (core_cleared[3]),
    .marker_ack       (marker_ack[3]),
    .eb_write_enable  (eb_write_enable[3]),
    .eb_write_address (eb_write_address[3]),
    .eb_write_data    (eb_write_data[3]),
    .write_gray       (write_gray[3]),
    .lane_cleared     (lane_cleared[3]),
    .marker_req       (marker_req[3]),
    .marker_index     (marker_index[3]),
    .eb_overflow      (eb_overflow[3])
  );

  eb_ram u_eb_ram3 (
    .write_clk     (rx_clk3),
    .write_enable  (eb_write_enable[3]),
    .write_address (eb_write_address[3]),
    .write_data    (eb_write_data[3]),
    .read_clk      (core_clk),
    .read_enable   (eb_read_enable[3]),
    .read_address  (eb_read_address[3]),
    .read_data     (eb_read_data[3])
  );

  lane_drain u_lane_drain3 (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .lane_reset_core    (lane_reset_core[3]),
    .write_gray         (write_gray[3]),
    .lane_cleared       (lane_cleared[3]),
    .marker_req         (marker_req[3]),
    .marker_index       (marker_index[3]),
    .eb_overflow        (eb_overflow[3]),
    .ref_time           (ref_time),
    .eb_read_data       (eb_read_data[3]),
    .status_clear       (status_clear[11]),
    .eb_read_enable     (eb_read_enable[3]),
    .eb_read_address    (eb_read_address[3]),
    .read_gray          (read_gray[3]),
    .core_cleared       (core_cleared[3]),
    .marker_ack         (marker_ack[3]),
    .instant_valid      (instant_valid[3]),
    .instant_data       (instant_data[3]),
    .instant_marked     (instant_marked[3]),
    .marker_arrival     (marker_arrival[3]),
    .arrival_time       (arrival_time[3]),
    .carrier_flush      (carrier_flush[3]),
    .buffer_open        (buffer_open[3]),
    .eb_overflow_sticky (eb_overflow_sticky[3])
  );

  dl_channel u_dl_channel3 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .carrier_flush  (carrier_flush[3]),
    .instant_valid  (instant_valid[3]),
    .instant_data   (instant_data[3]),
    .instant_marked (instant_marked[3]),
    .write_take     (write_take[3]),
    .write_grant    (write_grant[3]),
    .write_address  (write_address[3]),
    .read_grant     (read_grant[3]),
    .read_address   (read_address[3]),
    .write_request  (write_request[3]),
    .write_marked   (write_marked[3]),
    .read_data      (channel_data[3])
  );

  timing_loop u_timing_loop3 (
    .clk            (core_clk),
    .core_reset     (core_reset),
    .carrier_flush  (carrier_flush[3]),
    .enable         (tl_enable),
    .scan_en        (scan_en),
    .gain_p         (gain_p),
    .gain_i         (gain_i),
    .ref_time       (ref_time),
    .ref_sym        (ref_sym),
    .marker_arrival (marker_arrival[3]),
    .arrival_time   (arrival_time[3]),
    .estimate       (estimate[3]),
    .estimate_valid (estimate_valid[3])
  );

  freq_loop #(
    .CARRIER (2'd3)
  ) u_freq_loop3 (
    .clk            (core_clk),
    .carrier_flush  (carrier_flush[3]),
    .enable         (fl_enable),
    .gain           (gain_f),
    .err_valid      (err_valid),
    .err_carrier    (err_carrier),
    .err_freq       (err_freq),
    .write_pulse    (freq_write[3]),
    .write_value    (freq_write_value[3]),
    .frequency_word (frequency_word[3])
  );

  //============================================================================
  // Delay line scheduling
  //============================================================================
  bank_sched #(
    .DEROT_LANES (DEROT_LANES)
  ) u_bank_sched (
    .clk                 (core_clk),
    .core_reset          (core_reset),
    .carrier_flush       (carrier_flush),
    .write_request       (write_request),
    .write_marked        (write_marked),
    .carrier_enable      (carrier_enable),
    .delay_target        (delay_target),
    .read_credit         (read_credit),
    .status_clear        (status_clear[7:0]),
    .write_take          (write_take),
    .write_grant         (write_grant),
    .write_address       (write_address),
    .read_grant          (read_grant),
    .read_address        (read_address),
    .tag_valid           (tag_valid),
    .tag_carrier         (tag_carrier),
    .tag_marked          (tag_marked),
    .delay_applied       (delay_applied),
    .dl_overflow_sticky  (dl_overflow_sticky),
    .marker_close_sticky (marker_close_sticky)
  );

  //============================================================================
  // Read path
  //============================================================================
  read_select u_read_select (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .read_data      (channel_data),
    .tag_valid      (tag_valid),
    .tag_carrier    (tag_carrier),
    .tag_marked     (tag_marked),
    .select_valid   (select_valid),
    .select_data    (select_data),
    .select_carrier (select_carrier),
    .select_marked  (select_marked)
  );

  nco_sincos u_nco_sincos (
    .clk            (core_clk),
    .carrier_flush  (carrier_flush),
    .frequency_word (frequency_word),
    .tag_valid      (tag_valid),
    .tag_carrier    (tag_carrier),
    .cosine         (cosine),
    .sine           (sine)
  );

  derotator #(
    .DEROT_LANES (DEROT_LANES)
  ) u_derotator (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .select_valid    (select_valid),
    .select_data     (select_data),
    .select_carrier  (select_carrier),
    .select_marked   (select_marked),
    .cosine          (cosine),
    .sine            (sine),
    .rotated_valid   (rotated_valid),
    .rotated_data    (rotated_data),
    .rotated_carrier (rotated_carrier),
    .rotated_marked  (rotated_marked)
  );

  out_stage #(
    .DEROT_LANES (DEROT_LANES)
  ) u_out_stage (
    .clk             (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .rotated_valid   (rotated_valid),
    .rotated_data    (rotated_data),
    .rotated_carrier (rotated_carrier),
    .rotated_marked  (rotated_marked),
    .tag_valid       (tag_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_carrier     (out_carrier),
    .out_marker      (out_marker),
    .read_credit     (read_credit)
  );

  //============================================================================
  // Read delays
  //============================================================================
  delay_calc u_delay_calc (
    .clk               (core_clk),
    .core_reset        (core_reset),
    .estimate          (estimate),
    .estimate_valid    (estimate_valid),
    .carrier_enable    (carrier_enable),
    .auto_delay        (auto_delay),
    .manual_delay      (manual_delay),
    .delay_target      (delay_target),
    .reference_carrier (reference_carrier),
    .reference_valid   (reference_valid)
  );

  //============================================================================
  // Register block
  //============================================================================
  axil_regs u_axil_regs (
    .clk                 (ctl_clk),
    .ctl_reset           (ctl_reset),
    .scan_en             (scan_en),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .buffer_open         (buffer_open),
    .reference_carrier   (reference_carrier),
    .reference_valid     (reference_valid),
    .estimate_valid      (estimate_valid),
    .delay_applied       (delay_applied),
    .estimate            (estimate),
    .frequency_word      (frequency_word),
    .dl_overflow_sticky  (dl_overflow_sticky),
    .marker_close_sticky (marker_close_sticky),
    .eb_overflow_sticky  (eb_overflow_sticky),
    .tl_enable           (tl_enable),
    .auto_delay          (auto_delay),
    .fl_enable           (fl_enable),
    .carrier_enable      (carrier_enable),
    .gain_p              (gain_p),
    .gain_i              (gain_i),
    .gain_f              (gain_f),
    .manual_delay        (manual_delay),
    .freq_write          (freq_write),
    .freq_write_value    (freq_write_value),
    .status_clear        (status_clear)
  );

endmodule
