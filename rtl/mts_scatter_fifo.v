// Scatter FIFO of one destination bank. Up to four lanes write it in a cycle,
// in lane order, into the slots that follow the write pointer, and it drains
// one entry a cycle into its bank of the destination tile. Both pointers are
// one-hot rings, so a depth that is not a power of two needs no modulo logic.
// The stall request is taken from the occupancy after the coming edge.
module mts_scatter_fifo #(
  parameter DEPTH = 8,
  parameter BANK = 0
) (
  input clk,
  input reset_n,
  input test_enable,
  input stall_next,
  input [15:0] next_hits,
  input [11:0] next_writes,
  input [7:0] next_slots,
  input dest_load,
  input [31:0] dest_rows,
  input [387:0] dest_records,
  output head_valid,
  output [7:0] head_row,
  output [96:0] head_record,
  output stall_request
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

  // Destination register of this bank
  // The bucket table's lane hits and write count for this bank, and the slot
  // order of the lanes, loaded at the edges that load the table's records.
  // Each FIFO keeps its own copy of the slot order beside its selects.
  reg [3:0] hit;
  reg [2:0] dest_writes;
  reg [7:0] dest_slots;

  always @(posedge clk) begin
    if (!reset_n) begin
      hit <= 4'd0;
      dest_writes <= 3'd0;
    end else if (!stall) begin
      hit <= next_hits[4 * BANK + 3:4 * BANK];
      dest_writes <= next_writes[3 * BANK + 2:3 * BANK];
    end
  end

  wire slots_clk;

  mts_clock_gate slots_gate (
    .clk(clk),
    .enable(dest_load),
    .test_enable(test_enable),
    .gated_clk(slots_clk)
  );

  (* keep *)
  always @(posedge slots_clk) begin
    dest_slots <= next_slots;
  end

  // Lanes for this bank
  wire [2:0] writes = stall ? 3'd0 : dest_writes;
  wire [419:0] lane_entries;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      assign lane_entries[105 * lane + 104:105 * lane] = {dest_rows[8 * lane + 7:8 * lane], dest_records[97 * lane + 96:97 * lane]};
    end
  endgenerate

  // Write pointer rotations
  reg [DEPTH - 1:0] write_pointer;
  reg [DEPTH - 1:0] read_pointer;
  wire [DEPTH - 1:0] rotated [0:4];

  genvar step;
  genvar slot;
  generate
    for (step = 0; step < 5; step = step + 1) begin : rotations
      for (slot = 0; slot < DEPTH; slot = slot + 1) begin : slots
        assign rotated[step][slot] = write_pointer[(slot + 2 * DEPTH - step) % DEPTH];
      end
    end
  endgenerate

  // Lane slots
  wire [DEPTH - 1:0] select_0 = hit[0] ? rotated[{1'b0, dest_slots[1:0]}] : {DEPTH{1'b0}};
  wire [DEPTH - 1:0] select_1 = hit[1] ? rotated[{1'b0, dest_slots[3:2]}] : {DEPTH{1'b0}};
  wire [DEPTH - 1:0] select_2 = hit[2] ? rotated[{1'b0, dest_slots[5:4]}] : {DEPTH{1'b0}};
  wire [DEPTH - 1:0] select_3 = hit[3] ? rotated[{1'b0, dest_slots[7:6]}] : {DEPTH{1'b0}};

  // Storage
  wire [105 * DEPTH - 1:0] head_parts;

  genvar place;
  generate
    for (place = 0; place < DEPTH; place = place + 1) begin : entries
      wire [3:0] writer = {select_3[place], select_2[place], select_1[place], select_0[place]};
      wire entry_clk;
      reg [104:0] write_data;
      reg [104:0] data;
      integer source;

      always @(*) begin
        write_data = 105'd0;
        for (source = 0; source < 4; source = source + 1) begin
          write_data = write_data | ({105{writer[source]}} & lane_entries[105 * source +: 105]);
        end
      end

      mts_clock_gate entry_gate (
        .clk(clk),
        .enable((|writer) & ~stall),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= write_data;
      end

      assign head_parts[105 * place + 104:105 * place] = {105{read_pointer[place]}} & data;
    end
  endgenerate

  // Head of the queue
  reg [104:0] head;
  integer part;

  always @(*) begin
    head = 105'd0;
    for (part = 0; part < DEPTH; part = part + 1) begin
      head = head | head_parts[105 * part +: 105];
    end
  end

  assign head_row = head[104:97];
  assign head_record = head[96:0];

  // Occupancy
  // The FIFO drains whenever it holds an entry, because the bank input select
  // of the destination tile always takes the head. occupied repeats
  // count != 0 in a register of its own, loaded from the next count, so that
  // the read and the sequencer's drain test take no compare behind the count.
  reg [3:0] count;
  reg occupied;
  wire read = occupied;
  wire [3:0] count_next = count + {1'b0, writes} - {3'd0, read};

  always @(posedge clk) begin
    if (!reset_n) begin
      count <= 4'd0;
      occupied <= 1'b0;
      write_pointer <= {{(DEPTH - 1){1'b0}}, 1'b1};
      read_pointer <= {{(DEPTH - 1){1'b0}}, 1'b1};
    end else begin
      count <= count_next;
      occupied <= count_next != 4'd0;
      write_pointer <= rotated[writes];
      if (read) begin
        read_pointer <= {read_pointer[DEPTH - 2:0], read_pointer[DEPTH - 1]};
      end
    end
  end

  assign head_valid = read;

  // The stall acts one cycle after this request, so the FIFO must still take
  // a row of four in that cycle. A FIFO that holds an entry also drains one in
  // it, so up to DEPTH - 3 entries leave room for four writes.
  assign stall_request = count_next > DEPTH - 3;

  // The checks start at the first reset, because a simulation can begin from
  // random register contents. Synthesis reads them as they were, so that its
  // netlist stays the same.
`ifdef SYNTHESIS
  // No overflow, and the occupied flag equal to a nonzero count
  always @(posedge clk) begin
    if (reset_n) begin
      assert (count_next <= DEPTH);
      assert (occupied == (count != 4'd0));
    end
  end
`else
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // No overflow, and the occupied flag equal to a nonzero count
  always @(posedge clk) begin
    if (checking && reset_n) begin
      assert (count_next <= DEPTH);
      assert (occupied == (count != 4'd0));
    end
  end
`endif

endmodule
