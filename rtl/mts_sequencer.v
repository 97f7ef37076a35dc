// Sweep sequencer and global stall. A loaded chunk runs eight passes, each
// reading its source tile one row a cycle and ending in a barrier that waits
// for the pipeline and every scatter FIFO to empty, and then a compare sweep of
// its final tile. The tiles alternate between chunks, so the load of the next
// chunk overlaps the compare sweep, and its first pass waits for the last row.
module mts_sequencer (
  input clk,
  input reset_n,
  input [3:0] fifo_stall_request,
  input [3:0] fifo_valid,
  input skid_busy,
  input chunk_loaded,
  input beat_last_taken,
  input ingress_in_chunk_next,
  output stall_next,
  output reg stall,
  output read_valid,
  output reg read_tile,
  output reg [7:0] read_row,
  output reg read_compare,
  output reg dest_tile,
  output reg load_tile,
  output reg load_free,
  output reg [2:0] pass,
  output table_load,
  output reg busy
);

  // Global stall
  // Every copy of the stall takes this same next value at the same edge.
  assign stall_next = (|fifo_stall_request) | skid_busy;

  (* keep *)
  always @(posedge clk) begin
    if (!reset_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Sweep state
  reg reading;
  reg draining;
  reg [2:0] flush;
  reg ready;
  reg ready_tile;
  reg [1:0] sending;

  wire issue = reading & ~stall;
  wire last_issue = issue & (read_row == 8'd255);
  wire flushed = flush == 3'd4;
  wire drained = draining & flushed & ~(|fifo_valid);
  wire idle = ~reading & ~draining;

  wire start_chunk = idle & ready;
  wire start_pass = drained & (pass != 3'd7);
  wire start_compare = drained & (pass == 3'd7);
  wire pass_done = last_issue & ~read_compare;
  wire free_tile = pass_done & (pass == 3'd7);

  assign read_valid = reading;
  assign table_load = start_chunk | start_pass;

  // Row issue
  always @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      draining <= 1'b0;
    end else if (start_chunk || start_pass || start_compare) begin
      reading <= 1'b1;
      draining <= 1'b0;
    end else if (last_issue) begin
      reading <= 1'b0;
      draining <= ~read_compare;
    end
  end

  always @(posedge clk) begin
    if (start_chunk || start_pass || start_compare) begin
      read_row <= 8'd0;
    end else if (issue) begin
      read_row <= read_row + 8'd1;
    end
  end

  // Barrier
  // The last row reaches the FIFOs four unstalled edges after its issue, and
  // the next pass may read once every FIFO has written its last entry.
  always @(posedge clk) begin
    if (last_issue) begin
      flush <= 3'd0;
    end else if (draining && !stall && !flushed) begin
      flush <= flush + 3'd1;
    end
  end

  // Pass and tiles
  always @(posedge clk) begin
    if (!reset_n) begin
      pass <= 3'd0;
      read_compare <= 1'b0;
    end else if (start_chunk) begin
      pass <= 3'd0;
      read_compare <= 1'b0;
    end else if (start_pass) begin
      pass <= pass + 3'd1;
    end else if (start_compare) begin
      read_compare <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (start_chunk) begin
      read_tile <= ready_tile;
      dest_tile <= ~ready_tile;
    end else if (start_pass) begin
      read_tile <= ~read_tile;
      dest_tile <= ~dest_tile;
    end else if (start_compare) begin
      read_tile <= dest_tile;
    end
  end

  // Load tile ownership
  // Pass 8 reads the tile that the next chunk loads, so the ingress gets it as
  // soon as the last row read of that pass has been issued.
  always @(posedge clk) begin
    if (!reset_n) begin
      load_free <= 1'b1;
      load_tile <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (chunk_loaded) begin
        load_free <= 1'b0;
        ready <= 1'b1;
      end else if (free_tile) begin
        load_free <= 1'b1;
        load_tile <= read_tile;
      end
      if (start_chunk) begin
        ready <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (chunk_loaded) begin
      ready_tile <= load_tile;
    end
  end

  // Chunks on their way to the egress
  always @(posedge clk) begin
    if (!reset_n) begin
      sending <= 2'd0;
    end else if (start_compare && !beat_last_taken) begin
      sending <= sending + 2'd1;
    end else if (beat_last_taken && !start_compare) begin
      sending <= sending - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ingress_in_chunk_next | chunk_loaded | ready | ~idle | (sending != 2'd0);
    end
  end

  // The checks start at the first reset, because a simulation can begin from
  // random register contents. Synthesis reads them as they were, so that its
  // netlist stays the same.
`ifdef SYNTHESIS
  // Tile hand-offs never collide
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(chunk_loaded && free_tile));
      assert (!(chunk_loaded && !load_free));
      assert (!(beat_last_taken && sending == 2'd0));
    end
  end
`else
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // Tile hand-offs never collide
  always @(posedge clk) begin
    if (checking && reset_n) begin
      assert (!(chunk_loaded && free_tile));
      assert (!(chunk_loaded && !load_free));
      assert (!(beat_last_taken && sending == 2'd0));
    end
  end
`endif

endmodule
