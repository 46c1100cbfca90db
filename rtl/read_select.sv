//==============================================================================
// read_select.sv
// Carrier select register for the read path
//==============================================================================

module read_select (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [3:0][127:0] read_data,
  input  logic              tag_valid,
  input  logic [1:0]        tag_carrier,
  input  logic              tag_marked,
  output logic              select_valid,
  output logic [127:0]      select_data,
  output logic [1:0]        select_carrier,
  output logic              select_marked
);

  //============================================================================
  // Tag delay
  //============================================================================
  // The valid bits carry no reset: the scheduler holds tag_valid low through
  // every core reset, which clears them well before the reset ends.
  logic [1:0]       tag_valid_delay;
  logic [1:0][1:0]  tag_carrier_delay;
  logic [1:0]       tag_marked_delay;

  always_ff @(posedge clk) begin
    tag_valid_delay <= {tag_valid_delay[0], tag_valid};
    tag_carrier_delay <= {tag_carrier_delay[0], tag_carrier};
    tag_marked_delay <= {tag_marked_delay[0], tag_marked};
  end

  //============================================================================
  // Select register
  //============================================================================
  logic select_clock;

  clk_gate u_select_gate (
    .clk       (clk),
    .enable    (tag_valid_delay[1]),
    .scan_en   (scan_en),
    .gated_clk (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_data <= read_data[tag_carrier_delay[1]];
    select_carrier <= tag_carrier_delay[1];
    select_marked <= tag_marked_delay[1];
  end

  always_ff @(posedge clk) begin
    select_valid <= tag_valid_delay[1];
  end

endmodule
