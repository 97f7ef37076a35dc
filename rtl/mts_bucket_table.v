// Bucket pointer table of the scatter passes. Each of the 16 pointers adds the
// number of lanes whose digit is its bucket, so the one-cycle update loop is a
// population count and an add with no 16:1 read inside it. A lane's destination
// is its bucket's pointer plus its rank among the lower lanes of the same digit.
// It is registered with the record in front of the FIFO crossbar. The bank
// hits, the slot order within each bank and the write count per bank are
// registered at the same edges in each FIFO.
module mts_bucket_table (
  input clk,
  input reset_n,
  input test_enable,
  input stall_next,
  input table_load,
  input [164:0] prefix,
  input row_valid,
  input [63:0] lane_onehot,
  input [387:0] lane_records,
  output [15:0] next_hits,
  output [11:0] next_writes,
  output [7:0] next_slots,
  output dest_load,
  output reg [31:0] dest_rows,
  output reg [387:0] dest_records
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

  wire advance = row_valid & ~stall;

  // Pointer update
  reg [175:0] pointers;
  wire [175:0] starts = {prefix, 11'd0};
  wire [47:0] increments;

  genvar bucket;
  generate
    for (bucket = 0; bucket < 16; bucket = bucket + 1) begin : buckets
      wire [2:0] lane_0 = {2'd0, lane_onehot[bucket]};
      wire [2:0] lane_1 = {2'd0, lane_onehot[16 + bucket]};
      wire [2:0] lane_2 = {2'd0, lane_onehot[32 + bucket]};
      wire [2:0] lane_3 = {2'd0, lane_onehot[48 + bucket]};

      assign increments[3 * bucket + 2:3 * bucket] = lane_0 + lane_1 + lane_2 + lane_3;
    end
  endgenerate

  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 16; entry = entry + 1) begin
      if (table_load) begin
        pointers[11 * entry +: 11] <= starts[11 * entry +: 11];
      end else if (advance) begin
        pointers[11 * entry +: 11] <= pointers[11 * entry +: 11] + {8'd0, increments[3 * entry +: 3]};
      end
    end
  end

  // Lane destinations
  wire [31:0] rows;
  wire [15:0] bank_onehot;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      wire [15:0] onehot = lane_onehot[16 * lane + 15:16 * lane];
      wire same_0 = (lane > 0) && (|(lane_onehot[15:0] & onehot));
      wire same_1 = (lane > 1) && (|(lane_onehot[31:16] & onehot));
      wire same_2 = (lane > 2) && (|(lane_onehot[47:32] & onehot));
      wire [1:0] rank = {1'b0, same_0} + {1'b0, same_1} + {1'b0, same_2};
      reg [10:0] base;
      integer select;

      always @(*) begin
        base = 11'd0;
        for (select = 0; select < 16; select = select + 1) begin
          base = base | ({11{onehot[select]}} & pointers[11 * select +: 11]);
        end
      end

      wire [10:0] destination = base + {9'd0, rank};

      assign rows[8 * lane + 7:8 * lane] = destination[9:2];
      assign bank_onehot[4 * lane + 3:4 * lane] = 4'd1 << destination[1:0];
    end
  endgenerate

  // Crossbar order
  // The bank bits are the low end of the destination add, so they settle early
  // and the FIFO selects are formed here instead of behind the register.
  wire [15:0] hits;
  wire [11:0] writes;
  wire [7:0] slots;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : banks
      wire [3:0] hit = {bank_onehot[12 + bank], bank_onehot[8 + bank], bank_onehot[4 + bank], bank_onehot[bank]};

      assign hits[4 * bank + 3:4 * bank] = hit;
      assign writes[3 * bank + 2:3 * bank] = {2'd0, hit[0]} + {2'd0, hit[1]} + {2'd0, hit[2]} + {2'd0, hit[3]};
    end

    for (lane = 0; lane < 4; lane = lane + 1) begin : orders
      wire [3:0] own = bank_onehot[4 * lane + 3:4 * lane];
      wire before_0 = (lane > 0) && (|(bank_onehot[3:0] & own));
      wire before_1 = (lane > 1) && (|(bank_onehot[7:4] & own));
      wire before_2 = (lane > 2) && (|(bank_onehot[11:8] & own));

      assign slots[2 * lane + 1:2 * lane] = {1'b0, before_0} + {1'b0, before_1} + {1'b0, before_2};
    end
  endgenerate

  // Destination register
  // The bank hits, the write counts and the slot order are registered in each
  // FIFO, beside the selects that use them, from these next values and at the
  // same edges as the records here.
  assign next_hits = row_valid ? hits : 16'd0;
  assign next_writes = row_valid ? writes : 12'd0;
  assign next_slots = slots;
  assign dest_load = advance;

  wire dest_clk;

  mts_clock_gate dest_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(dest_clk)
  );

  always @(posedge dest_clk) begin
    dest_rows <= rows;
    dest_records <= lane_records;
  end

  // The checks start at the first reset, because a simulation can begin from
  // random register contents. Synthesis reads them as they were, so that its
  // netlist stays the same.
`ifdef SYNTHESIS
  // No pass row meets a table load
  always @(posedge clk) begin
    if (reset_n && table_load) begin
      assert (!row_valid);
    end
  end
`else
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // No pass row meets a table load
  always @(posedge clk) begin
    if (checking && reset_n && table_load) begin
      assert (!row_valid);
    end
  end
`endif

endmodule
