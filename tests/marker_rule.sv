//==============================================================================
// marker_rule.sv
// Marker rule checks bound to the bank scheduler
//==============================================================================

`timescale 1ns/1fs

module marker_rule (
  input logic            clk,
  input logic            core_reset,
  input logic [3:0]      carrier_flush,
  input logic [3:0]      carrier_enable,
  input logic [3:0]      write_marked,
  input logic [3:0]      write_grant,
  input logic [3:0]      read_grant,
  input logic [3:0][9:0] write_pointer,
  input logic [3:0][9:0] read_pointer,
  input logic [3:0][9:0] marker_pointer,
  input logic [3:0]      marker_valid,
  input logic [3:0]      marker_close_sticky
);

  //============================================================================
  // State of the previous cycle
  //============================================================================
  // The grant registers load at the edge that decides, so a write or a read
  // of cycle k is seen in write_grant and read_grant after that edge, beside
  // the pointers that the same edge wrote.
  logic            primed = 1'b0;
  logic            last_reset;
  logic [3:0]      last_idle;
  logic [3:0]      last_marked;
  logic [3:0][9:0] last_write_pointer;
  logic [3:0][9:0] last_read_pointer;
  logic [3:0][9:0] last_marker_pointer;
  logic [3:0]      last_marker_valid;
  logic [3:0]      last_close;

  longint checks = 0;
  longint marked_writes = 0;
  longint same_cycle = 0;
  longint closes = 0;
  longint failures = 0;

  function automatic void report(int c, string message);
    failures++;
    if (failures <= 20)
      $display("ERROR %0.3f ns [marker_rule] carrier %0d %s", $realtime, c, message);
  endfunction

  //============================================================================
  // Rule at every core edge
  //============================================================================
  always @(posedge clk) begin
    if (primed) begin
      for (int c = 0; c < 4; c++) begin
        logic marked_write;
        logic marker_granted;
        logic close_rose;

        // Reset, flush or disable, judged only when known
        if (last_reset !== 1'b0 || last_idle[c] !== 1'b0) begin
          if (last_reset === 1'b1 || last_idle[c] === 1'b1)
            assert (marker_valid[c] === 1'b0)
              else report(c, "marker pointer still valid after a reset or flush");
          continue;
        end

        checks++;
        marked_write = write_grant[c] & last_marked[c];
        marker_granted = read_grant[c] & last_marker_valid[c] & (last_read_pointer[c] == last_marker_pointer[c]);
        close_rose = marker_close_sticky[c] & ~last_close[c];
        if (marked_write === 1'b1)
          marked_writes++;

        // Recorded: pointer free, or the held marker granted in the same cycle
        if (marked_write === 1'b1 && (last_marker_valid[c] === 1'b0 || marker_granted === 1'b1)) begin
          if (marker_granted === 1'b1)
            same_cycle++;
          assert (marker_valid[c] === 1'b1 && marker_pointer[c] === last_write_pointer[c])
            else report(c, $sformatf("marked write at %0d not recorded (valid %b, pointer %0d, held %b at %0d, granted %b)",
                                     last_write_pointer[c], marker_valid[c], marker_pointer[c],
                                     last_marker_valid[c], last_marker_pointer[c], marker_granted));
          assert (close_rose === 1'b0)
            else report(c, $sformatf("MARKER_CLOSE set by the recorded marked write at %0d", last_write_pointer[c]));
        end

        // Close: the held marker unread and not granted in that cycle
        else if (marked_write === 1'b1) begin
          closes++;
          assert (marker_valid[c] === 1'b1 && marker_pointer[c] === last_marker_pointer[c])
            else report(c, $sformatf("close at %0d moved the held marker (valid %b, pointer %0d, held at %0d)",
                                     last_write_pointer[c], marker_valid[c], marker_pointer[c],
                                     last_marker_pointer[c]));
          assert (marker_close_sticky[c] === 1'b1)
            else report(c, $sformatf("marked write at %0d against the held marker at %0d left MARKER_CLOSE clear",
                                     last_write_pointer[c], last_marker_pointer[c]));
        end

        // Held marker granted, nothing written
        else if (marker_granted === 1'b1) begin
          assert (marker_valid[c] === 1'b0)
            else report(c, $sformatf("marker pointer at %0d still valid after its grant", last_marker_pointer[c]));
          assert (close_rose === 1'b0)
            else report(c, "MARKER_CLOSE set with no marked write");
        end

        // Neither
        else begin
          assert (marker_valid[c] === last_marker_valid[c]
                  && (last_marker_valid[c] === 1'b0 || marker_pointer[c] === last_marker_pointer[c]))
            else report(c, $sformatf("marker pointer changed with no marked write or grant (valid %b to %b, pointer %0d to %0d)",
                                     last_marker_valid[c], marker_valid[c], last_marker_pointer[c], marker_pointer[c]));
          assert (close_rose === 1'b0)
            else report(c, "MARKER_CLOSE set with no marked write");
        end
      end
    end

    primed <= 1'b1;
    last_reset <= core_reset;
    last_idle <= carrier_flush | ~carrier_enable;
    last_marked <= write_marked;
    last_write_pointer <= write_pointer;
    last_read_pointer <= read_pointer;
    last_marker_pointer <= marker_pointer;
    last_marker_valid <= marker_valid;
    last_close <= marker_close_sticky;
  end

  // Printed after the bench's last line, so judges skip lines of this prefix
  final
    $display("MARKER_RULE checks %0d, marked writes %0d, same-cycle %0d, closes %0d, failures %0d",
             checks, marked_writes, same_cycle, closes, failures);

endmodule

bind bank_sched marker_rule u_marker_rule (
  .clk                 (clk),
  .core_reset          (core_reset),
  .carrier_flush       (carrier_flush),
  .carrier_enable      (carrier_enable),
  .write_marked        (write_marked),
  .write_grant         (write_grant),
  .read_grant          (read_grant),
  .write_pointer       (write_pointer),
  .read_pointer        (read_pointer),
  .marker_pointer      (marker_pointer),
  .marker_valid        (marker_valid),
  .marker_close_sticky (marker_close_sticky)
);
