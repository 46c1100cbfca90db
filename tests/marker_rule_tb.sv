//==============================================================================
// marker_rule_tb.sv
// Marker rule cases driven on the bank scheduler
//==============================================================================

`timescale 1ns/1fs

module marker_rule_tb;

  //============================================================================
  // Scheduler
  //============================================================================
  logic            clk = 1'b0;
  logic            core_reset = 1'b1;
  logic [3:0]      carrier_flush = '0;
  logic [3:0]      write_request = '0;
  logic [3:0]      write_marked = '0;
  logic [3:0]      carrier_enable = '0;
  logic [3:0][8:0] delay_target = '0;
  logic            read_credit = 1'b0;
  logic [7:0]      status_clear = '0;
  logic [3:0]      write_take;
  logic [3:0]      write_grant;
  logic [3:0][8:0] write_address;
  logic [3:0]      read_grant;
  logic [3:0][8:0] read_address;
  logic            tag_valid;
  logic [1:0]      tag_carrier;
  logic            tag_marked;
  logic [3:0][8:0] delay_applied;
  logic [3:0]      dl_overflow_sticky;
  logic [3:0]      marker_close_sticky;

  bank_sched #(
    .DEROT_LANES (4)
  ) dut (
    .clk                 (clk),
    .core_reset          (core_reset),
    .carrier_flush       (carrier_flush),
    .write_request       (write_request),
    .write_marked        (write_marked),
    .carrier_enable      (carrier_enable),
    .delay_target        (delay_target),
    .read_credit         (read_credit),
    .status_clear        (status_clear),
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

  always #0.5 clk = ~clk;

  //============================================================================
  // Errors
  //============================================================================
  string case_name = "reset";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns [marker_rule_tb] %s: %s", $realtime, case_name, message);
  endfunction

  //============================================================================
  // Read monitor
  //============================================================================
  // Inputs change and outputs are sampled at the falling edge.
  int reads [4] = '{default: 0};
  int marked_reads [4][$];

  always @(negedge clk) begin
    if (!core_reset && tag_valid) begin
      if (tag_marked)
        marked_reads[tag_carrier].push_back(reads[tag_carrier]);
      reads[tag_carrier]++;
    end
  end

  //============================================================================
  // Writes
  //============================================================================
  // The request is held until write_take answers it; the scheduler ignores it
  // in the cycle of write_take, so every write takes two cycles.
  task automatic put(int c, bit marked, bit with_credit = 1'b0);
    @(negedge clk);
    write_request[c] = 1'b1;
    write_marked[c] = marked;
    if (with_credit)
      read_credit = 1'b1;
    do @(negedge clk); while (!write_take[c]);
    write_request[c] = 1'b0;
    write_marked[c] = 1'b0;
  endtask

  task automatic drain(int c, int count);
    @(negedge clk);
    read_credit = 1'b1;
    while (reads[c] < count)
      @(negedge clk);
    read_credit = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  function automatic void expect_marks(int c, int expected [$]);
    if (marked_reads[c] != expected)
      fail($sformatf("marked reads of carrier %0d at %p, expected %p", c, marked_reads[c], expected));
  endfunction

  function automatic void expect_close(int c, bit expected);
    if (marker_close_sticky[c] !== expected)
      fail($sformatf("MARKER_CLOSE[%0d] is %b, expected %b", c, marker_close_sticky[c], expected));
  endfunction

  //============================================================================
  // Cases
  //============================================================================
  // Carrier 0: marked instant 1 written in the cycle that grants the held
  // marker at instant 0, so instant 1 is recorded.
  task automatic same_cycle_case();
    case_name = "same_cycle";
    put(0, 1'b1);
    put(0, 1'b1, 1'b1);
    if (!(write_grant[0] && read_grant[0] && tag_valid && tag_carrier == 2'd0 && tag_marked))
      fail($sformatf("write and marked grant not in one cycle: write_grant %b read_grant %b tag %b/%0d/%b",
                     write_grant[0], read_grant[0], tag_valid, tag_carrier, tag_marked));
    read_credit = 1'b0;
    put(0, 1'b0);
    drain(0, 3);
    expect_marks(0, '{0, 1});
    expect_close(0, 1'b0);
  endtask

  // Carrier 1: marked instant 3 written while instant 0 is held and unread
  task automatic close_case();
    case_name = "close";
    put(1, 1'b1);
    put(1, 1'b0);
    put(1, 1'b0);
    put(1, 1'b1);
    @(negedge clk);
    expect_close(1, 1'b1);
    drain(1, 4);
    expect_marks(1, '{0});
  endtask

  // Carrier 2: marked instant 2 written after instant 0 was read
  task automatic plain_case();
    case_name = "plain";
    put(2, 1'b1);
    put(2, 1'b0);
    drain(2, 2);
    put(2, 1'b1);
    put(2, 1'b0);
    drain(2, 4);
    expect_marks(2, '{0, 2});
    expect_close(2, 1'b0);
  endtask

  // Carrier 3: the line fills, one instant is dropped, and the next marked
  // instant finds the marker pointer free after the line is read out.
  task automatic overflow_case();
    case_name = "overflow";
    put(3, 1'b1);
    repeat (512) put(3, 1'b0);
    if (dl_overflow_sticky[3] !== 1'b1)
      fail("no DL_OVERFLOW after a write to a full line");
    drain(3, 512);
    put(3, 1'b1);
    drain(3, 513);
    expect_marks(3, '{0, 512});
    expect_close(3, 1'b0);
  endtask

  //============================================================================
  // Main
  //============================================================================
  initial begin
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    carrier_enable = 4'b1111;
    repeat (2) @(negedge clk);

    same_cycle_case();
    close_case();
    plain_case();
    overflow_case();

    repeat (4) @(negedge clk);
    $display("SUMMARY marker_rule_tb: reads %0d %0d %0d %0d, errors %0d", reads[0], reads[1], reads[2], reads[3], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
