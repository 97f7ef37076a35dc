// Digit histogram for the next pass, kept directly as its prefix sum. Counter b
// (1 to 15) counts the records whose digit is below b, which is the start
// pointer of bucket b, so the table loads it at the barrier with no adder tree.
// The load sweep feeds digit 0 of each written beat and a pass feeds the next
// pass's digit of each lane row. Increments are registered before the adds.
module mts_histogram (
  input clk,
  input reset_n,
  input stall_next,
  input table_load,
  input load_valid,
  input load_first,
  input [15:0] load_digits,
  input count_valid,
  input [15:0] lane_next_digits,
  output [164:0] prefix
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

  // Source of the digits
  wire lane_take = count_valid & ~stall;
  wire take = load_valid | lane_take;
  wire [15:0] digits = load_valid ? load_digits : lane_next_digits;

  // Increments
  wire [44:0] increments_in;

  genvar bucket;
  generate
    for (bucket = 1; bucket < 16; bucket = bucket + 1) begin : buckets
      wire [2:0] lane_0 = {2'd0, digits[3:0] < bucket};
      wire [2:0] lane_1 = {2'd0, digits[7:4] < bucket};
      wire [2:0] lane_2 = {2'd0, digits[11:8] < bucket};
      wire [2:0] lane_3 = {2'd0, digits[15:12] < bucket};

      assign increments_in[3 * bucket - 1:3 * bucket - 3] = lane_0 + lane_1 + lane_2 + lane_3;
    end
  endgenerate

  reg increment_valid;
  reg increment_restart;
  reg [44:0] increments;

  always @(posedge clk) begin
    if (!reset_n) begin
      increment_valid <= 1'b0;
    end else begin
      increment_valid <= take;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      increment_restart <= load_valid & load_first;
      increments <= increments_in;
    end
  end

  // Counters
  reg [164:0] counters;
  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 15; entry = entry + 1) begin
      if (table_load) begin
        counters[11 * entry +: 11] <= 11'd0;
      end else if (increment_valid) begin
        counters[11 * entry +: 11] <= (increment_restart ? 11'd0 : counters[11 * entry +: 11]) + {8'd0, increments[3 * entry +: 3]};
      end
    end
  end

  assign prefix = counters;

  // The checks start at the first reset, because a simulation can begin from
  // random register contents. Synthesis reads them as they were, so that its
  // netlist stays the same.
`ifdef SYNTHESIS
  // Load and pass never count together, and a count never meets the clear
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(load_valid && lane_take));
      assert (!(table_load && increment_valid));
    end
  end
`else
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // Load and pass never count together, and a count never meets the clear
  always @(posedge clk) begin
    if (checking && reset_n) begin
      assert (!(load_valid && lane_take));
      assert (!(table_load && increment_valid));
    end
  end
`endif

endmodule
