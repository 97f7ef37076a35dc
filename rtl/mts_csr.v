// AXI4-Lite slave and register file on cfg_clk. A write is taken when its
// address and data are both valid and no response is pending, and a read
// registers its data at the address handshake. Every ready and valid output
// comes from a register and is low while cfg is in reset.
module mts_csr (
  input clk,
  input reset_n,
  input core_reset_seen_n,
  input [7:0] s_axil_awaddr,
  input s_axil_awvalid,
  output s_axil_awready,
  input [31:0] s_axil_wdata,
  input [3:0] s_axil_wstrb,
  input s_axil_wvalid,
  output s_axil_wready,
  output [1:0] s_axil_bresp,
  output s_axil_bvalid,
  input s_axil_bready,
  input [7:0] s_axil_araddr,
  input s_axil_arvalid,
  output s_axil_arready,
  output [31:0] s_axil_rdata,
  output [1:0] s_axil_rresp,
  output s_axil_rvalid,
  input s_axil_rready,
  output run,
  output clear_toggle,
  input run_seen,
  input busy,
  input in_chunk,
  input [31:0] chunks,
  input [31:0] framing,
  input [31:0] raw_faults,
  input [31:0] order_faults,
  input [31:0] stalls,
  input [10:0] last_chunk_raw,
  input [10:0] last_chunk_order
);

  // Register offsets, in words
  localparam [5:0] CTRL = 6'h00;
  localparam [5:0] STATUS = 6'h01;
  localparam [5:0] CHUNKS = 6'h02;
  localparam [5:0] FRAMING = 6'h03;
  localparam [5:0] RAW_FAULTS = 6'h04;
  localparam [5:0] ORDER_FAULTS = 6'h05;
  localparam [5:0] STALLS = 6'h06;
  localparam [5:0] LAST_CHUNK = 6'h07;
  localparam [5:0] ID = 6'h08;
  localparam [31:0] ID_VALUE = 32'h4D545301;

  // Write channels
  reg write_ready;
  reg write_response;

  wire write_taken = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  wire response_taken = s_axil_bvalid & s_axil_bready;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_response & ~write_ready;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_response <= 1'b0;
    end else if (write_taken) begin
      write_response <= 1'b1;
    end else if (response_taken) begin
      write_response <= 1'b0;
    end
  end

  assign s_axil_awready = write_ready & reset_n;
  assign s_axil_wready = write_ready & reset_n;
  assign s_axil_bvalid = write_response & reset_n;
  assign s_axil_bresp = 2'b00;

  // Control register
  reg run_bit;
  reg clear_bit;

  wire control_write = write_taken & (s_axil_awaddr[7:2] == CTRL) & s_axil_wstrb[0];

  always @(posedge clk) begin
    if (!reset_n) begin
      run_bit <= 1'b0;
      clear_bit <= 1'b0;
    end else if (control_write) begin
      run_bit <= s_axil_wdata[0];
      clear_bit <= clear_bit ^ s_axil_wdata[1];
    end
  end

  assign run = run_bit;
  assign clear_toggle = clear_bit;

  // Read channels
  reg read_ready;
  reg read_response;
  reg [31:0] read_data;

  wire read_taken = s_axil_arready & s_axil_arvalid;
  wire data_taken = s_axil_rvalid & s_axil_rready;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid & ~read_response & ~read_ready;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      read_response <= 1'b0;
    end else if (read_taken) begin
      read_response <= 1'b1;
    end else if (data_taken) begin
      read_response <= 1'b0;
    end
  end

  // Read multiplexer
  reg [31:0] read_value;

  always @(*) begin
    case (s_axil_araddr[7:2])
      CTRL: read_value = {31'd0, run_bit};
      STATUS: read_value = {28'd0, ~core_reset_seen_n, in_chunk, busy, run_seen};
      CHUNKS: read_value = chunks;
      FRAMING: read_value = framing;
      RAW_FAULTS: read_value = raw_faults;
      ORDER_FAULTS: read_value = order_faults;
      STALLS: read_value = stalls;
      LAST_CHUNK: read_value = {5'd0, last_chunk_order, 5'd0, last_chunk_raw};
      ID: read_value = ID_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (read_taken) begin
      read_data <= read_value;
    end
  end

  assign s_axil_arready = read_ready & reset_n;
  assign s_axil_rvalid = read_response & reset_n;
  assign s_axil_rdata = read_data;
  assign s_axil_rresp = 2'b00;

endmodule
