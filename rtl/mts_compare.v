// Four continuity lanes that turn a beat of sorted records into four egress rows.
// Lane k compares record k with record k-1 of the beat, and lane 0 with record 3
// of the previous valid beat. Stage 1 compares addresses and values and selects
// the keys, stage 2 subtracts them. Both stages hold while advance is low.
module mts_compare (
  input clk,
  input reset_n,
  input advance,
  input in_valid,
  input in_first,
  input in_last,
  input [387:0] in_records,
  output out_valid,
  output out_last,
  output [639:0] out_rows
);

  wire take = advance & in_valid;

  // Previous beat's record 3
  reg [95:0] previous_record;

  always @(posedge clk) begin
    if (take) begin
      previous_record <= in_records[386:291];
    end
  end

  // Stage control
  reg valid_compare;
  reg last_compare;
  reg first_compare;
  reg valid_subtract;
  reg last_subtract;

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_compare <= 1'b0;
      valid_subtract <= 1'b0;
    end else if (advance) begin
      valid_compare <= in_valid;
      valid_subtract <= valid_compare;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      last_compare <= in_last;
      first_compare <= in_first;
    end
  end

  always @(posedge clk) begin
    if (advance && valid_compare) begin
      last_subtract <= last_compare;
    end
  end

  assign out_valid = valid_subtract;
  assign out_last = last_subtract;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes

      // Lane inputs
      wire [96:0] record = in_records[97 * lane + 96:97 * lane];
      wire [95:0] previous;

      if (lane == 0) begin : previous_beat
        assign previous = previous_record;
      end else begin : same_beat
        assign previous = in_records[97 * lane - 2:97 * lane - 97];
      end

      wire no_previous = (lane == 0) & in_first;
      wire same_address = record[31:0] == previous[31:0];
      wire value_differs = record[95:64] != previous[95:64];

      // Stage 1: compare and select keys
      reg [96:0] record_compare;
      reg same_compare;
      reg raw_compare;
      reg [31:0] key_compare;
      reg [31:0] previous_key_compare;

      always @(posedge clk) begin
        if (take) begin
          record_compare <= record;
          same_compare <= same_address & ~no_previous;
          raw_compare <= same_address & ~record[96] & value_differs & ~no_previous;
          key_compare <= same_address ? record[63:32] : record[31:0];
          previous_key_compare <= same_address ? previous[63:32] : previous[31:0];
        end
      end

      // Stage 2: subtract keys
      // The sum key + ~previous_key is key - previous_key - 1, and its carry is
      // set exactly when key > previous_key, so a clear carry is an order fault.
      wire [32:0] sum = {1'b0, key_compare} + {1'b0, ~previous_key_compare};
      wire row_first = (lane == 0) & first_compare;
      wire [31:0] difference = row_first ? 32'd0 : sum[31:0];
      wire order_fault = ~sum[32] & ~row_first;

      reg [132:0] row_subtract;

      always @(posedge clk) begin
        if (advance && valid_compare) begin
          row_subtract <= {row_first, order_fault, raw_compare, difference, same_compare, record_compare};
        end
      end

      assign out_rows[160 * lane + 159:160 * lane] = {27'd0, row_subtract};

    end
  endgenerate

endmodule
