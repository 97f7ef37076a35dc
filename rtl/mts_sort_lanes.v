// Lane registers behind the two record tiles. Lane k takes bank k of whichever
// tile returned a read, so one row of four consecutive records enters the lanes
// at a time. In front of the registers the pass's digit is selected and decoded
// to one-hot for the bucket table, and the next pass's digit is picked for the
// histogram.
module mts_sort_lanes (
  input clk,
  input reset_n,
  input test_enable,
  input stall_next,
  input [2:0] pass,
  input [7:0] bank_valid,
  input [775:0] bank_records,
  input [1:0] bank_compare,
  input [15:0] bank_row,
  output sort_valid,
  output count_valid,
  output [63:0] lane_onehot,
  output [15:0] lane_next_digits,
  output [387:0] lane_records,
  output compare_valid,
  output compare_first,
  output compare_last
);

  // Stall copy
  // Kept as its own flip-flop, so that synthesis does not merge the copies.
  reg stall;

  (* keep *)
  always @(posedge clk) begin
    if (!reset_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Row from the tile that read
  // A bank drives zeros while it has no read, so the tiles merge with an OR.
  wire row_in_valid = bank_valid[0] | bank_valid[4];
  wire row_in_compare = bank_compare[0] | bank_compare[1];
  wire [7:0] row_in = bank_row[7:0] | bank_row[15:8];

  wire [387:0] records_in;
  wire [15:0] digits_in;
  wire [15:0] next_digits_in;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : selects
      wire [96:0] tile_a = bank_records[97 * lane + 96:97 * lane];
      wire [96:0] tile_b = bank_records[97 * (lane + 4) + 96:97 * (lane + 4)];
      wire [96:0] record = tile_a | tile_b;
      wire [6:0] digit_low = {2'b00, pass, 2'b00};
      wire [6:0] next_low = {2'b00, pass + 3'd1, 2'b00};

      assign records_in[97 * lane + 96:97 * lane] = record;
      assign digits_in[4 * lane + 3:4 * lane] = record[digit_low +: 4];
      assign next_digits_in[4 * lane + 3:4 * lane] = record[next_low +: 4];
    end
  endgenerate

  // Digit decode
  wire [63:0] onehot_in;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : decodes
      assign onehot_in[16 * lane + 15:16 * lane] = 16'd1 << digits_in[4 * lane + 3:4 * lane];
    end
  endgenerate

  // Lane registers
  reg row_valid;
  reg row_compare;
  reg row_first;
  reg row_last;
  reg [387:0] records;
  reg [63:0] onehot;
  reg [15:0] next_digits;

  always @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
    end else if (!stall) begin
      row_valid <= row_in_valid;
    end
  end

  wire lane_clk;

  mts_clock_gate lane_gate (
    .clk(clk),
    .enable(row_in_valid & ~stall),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  always @(posedge lane_clk) begin
    row_compare <= row_in_compare;
    row_first <= row_in == 8'd0;
    row_last <= row_in == 8'd255;
    records <= records_in;
    onehot <= onehot_in;
    next_digits <= next_digits_in;
  end

  // Outputs
  assign sort_valid = row_valid & ~row_compare;
  assign count_valid = sort_valid & (pass != 3'd7);
  assign lane_onehot = onehot;
  assign lane_next_digits = next_digits;
  assign lane_records = records;
  assign compare_valid = row_valid & row_compare;
  assign compare_first = row_first;
  assign compare_last = row_last;

  // The checks start at the first reset, because a simulation can begin from
  // random register contents. Synthesis reads them as they were, so that its
  // netlist stays the same.
`ifdef SYNTHESIS
  // Both tiles never answer at once
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(bank_valid[0] && bank_valid[4]));
      assert (bank_valid[3:0] == {4{bank_valid[0]}});
      assert (bank_valid[7:4] == {4{bank_valid[4]}});
    end
  end
`else
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // Both tiles never answer at once
  always @(posedge clk) begin
    if (checking && reset_n) begin
      assert (!(bank_valid[0] && bank_valid[4]));
      assert (bank_valid[3:0] == {4{bank_valid[0]}});
      assert (bank_valid[7:4] == {4{bank_valid[4]}});
    end
  end
`endif

endmodule
