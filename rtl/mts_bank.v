// One SRAM bank of a record tile. The input select picks a row read of the
// sequencer, a drain write from the scatter FIFO or a load write from the
// ingress, by the tile's role, and registers it in front of the macro. A local
// stall copy gates the chip enable of reads at the pin, so the stall stops reads
// in the cycle it rises. The one read already taken by the macro then lands in
// the holding register, which the lanes consume first when the stall falls.
module mts_bank #(
  parameter TILE = 0
) (
  input clk,
  input reset_n,
  input test_enable,
  input stall_next,
  input read_valid,
  input read_tile,
  input [7:0] read_row,
  input read_compare,
  input drain_valid,
  input dest_tile,
  input [7:0] drain_row,
  input [96:0] drain_record,
  input load_valid,
  input load_tile,
  input [7:0] load_row,
  input [96:0] load_record,
  output out_valid,
  output [96:0] out_record,
  output out_compare,
  output [7:0] out_row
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

  // Tile roles
  // Local copies of the write roles, one cycle behind the sequencer. A role
  // changes only at the start of a sweep, several cycles before its first
  // write, so the copies are always current when a write arrives.
  reg drain_here;
  reg load_here;

  always @(posedge clk) begin
    drain_here <= dest_tile == TILE;
    load_here <= load_tile == TILE;
  end

  // Bank input select
  wire read_request = read_valid & (read_tile == TILE) & ~stall;
  wire drain_request = drain_valid & drain_here;
  wire load_request = load_valid & load_here;
  wire write_request = drain_request | load_request;

  // Input register
  // A read waiting at the pins stays in the register while the stall is high.
  // Writes are never held, because the FIFO drains go on under the stall.
  reg enable_input;
  reg write_input;
  reg compare_input;
  reg [7:0] address_input;
  reg [96:0] data_input;

  wire read_waiting = enable_input & ~write_input & stall;
  wire input_load = ~read_waiting;

  always @(posedge clk) begin
    if (!reset_n) begin
      enable_input <= 1'b0;
    end else if (input_load) begin
      enable_input <= read_request | write_request;
    end
  end

  always @(posedge clk) begin
    if (input_load) begin
      write_input <= write_request;
      compare_input <= read_compare;
    end
  end

  always @(posedge clk) begin
    if (input_load && (read_request || write_request)) begin
      address_input <= read_request ? read_row : drain_request ? drain_row : load_row;
    end
  end

  always @(posedge clk) begin
    if (input_load && write_request) begin
      data_input <= drain_request ? drain_record : load_record;
    end
  end

  // Macro
  wire macro_enable = enable_input & (write_input | ~stall);
  wire macro_read = macro_enable & ~write_input;
  wire [127:0] read_data;

  fakeram_256x128 ram (
    .rd_out(read_data),
    .addr_in(address_input),
    .we_in(write_input),
    .wd_in({31'd0, data_input}),
    .clk(clk),
    .ce_in(macro_enable)
  );

  // Read in flight
  reg read_flight;
  reg compare_flight;
  reg [7:0] row_flight;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_flight <= 1'b0;
    end else begin
      read_flight <= macro_read;
    end
  end

  always @(posedge clk) begin
    if (macro_read) begin
      compare_flight <= compare_input;
      row_flight <= address_input;
    end
  end

  // Holding register
  reg holding_full;
  reg holding_compare;
  reg [7:0] holding_row;
  reg [96:0] holding_record;

  wire capture = stall & read_flight;
  wire holding_clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      holding_full <= 1'b0;
    end else if (capture) begin
      holding_full <= 1'b1;
    end else if (!stall) begin
      holding_full <= 1'b0;
    end
  end

  mts_clock_gate holding_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(holding_clk)
  );

  always @(posedge holding_clk) begin
    holding_record <= read_data[96:0];
    holding_compare <= compare_flight;
    holding_row <= row_flight;
  end

  // Read output
  // Zero when no read is valid, so the lanes can merge the two tiles with an OR.
  assign out_valid = holding_full | read_flight;
  assign out_record = ({97{holding_full}} & holding_record) | ({97{read_flight}} & read_data[96:0]);
  assign out_compare = (holding_full & holding_compare) | (read_flight & compare_flight);
  assign out_row = ({8{holding_full}} & holding_row) | ({8{read_flight}} & row_flight);

  // The checks start at the first reset, because a simulation can begin from
  // random register contents. Synthesis reads them as they were, so that its
  // netlist stays the same.
`ifdef SYNTHESIS
  // Holding register never written while full
  always @(posedge clk) begin
    if (reset_n && capture) begin
      assert (!holding_full);
    end
  end

  // One request at a time, no write meets a waiting read, and the holding
  // register and the macro never answer together
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(holding_full && read_flight));
      assert (!(read_request && write_request));
      assert (!(drain_request && load_request));
      assert (!(read_waiting && write_request));
    end
  end
`else
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // Holding register never written while full
  always @(posedge clk) begin
    if (checking && reset_n && capture) begin
      assert (!holding_full);
    end
  end

  // One request at a time, no write meets a waiting read, and the holding
  // register and the macro never answer together
  always @(posedge clk) begin
    if (checking && reset_n) begin
      assert (!(holding_full && read_flight));
      assert (!(read_request && write_request));
      assert (!(drain_request && load_request));
      assert (!(read_waiting && write_request));
    end
  end
`endif

endmodule
