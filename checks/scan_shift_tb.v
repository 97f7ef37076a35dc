// Scan shift through every chain of the mts netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam HISTORY = 8192;
  localparam HALF_PERIOD = 2.5;

  reg clock = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Length and inversion parity of each chain, two words a chain
  reg [31:0] chain_table [0:2*CHAINS-1];
  reg [CHAINS-1:0] sent [0:HISTORY-1];
  reg [CHAINS-1:0] seen [0:HISTORY-1];
  reg [31:0] state [0:CHAINS-1];

  integer cycles;
  integer cycle;
  integer chain;
  integer length;
  integer parity;
  integer compared;
  integer wrong;
  integer unknown;
  integer failed;
  integer delay;
  integer followed;
  integer candidates;
  integer inverted;
  integer best_delay;
  integer best_parity;
  reg [8*256-1:0] table_path;

  wire [639:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axis_tready;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;

  // Both clocks at the shift period, functional inputs held at 0
  mts dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .cfg_clk(clock),
    .cfg_rst_n(1'b1),
    .s_axis_tdata(512'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .s_axil_awaddr(8'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr(8'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clock = ~clock;

  // One xorshift generator a chain
  function [31:0] next_state;
    input [31:0] value;
    reg [31:0] mixed;
    begin
      mixed = value ^ (value << 13);
      mixed = mixed ^ (mixed >> 17);
      next_state = mixed ^ (mixed << 5);
    end
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan_shift_tb: FAIL: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > HISTORY) begin
      $display("scan_shift_tb: FAIL: +cycles=N missing or over %0d", HISTORY);
      $finish;
    end
    $readmemh(table_path, chain_table);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end

    // Shift: new bits at the falling edge, outputs read there after the rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][16];
      end
      sent[cycle] = scan_in;
      @(posedge clock);
      @(negedge clock);
      seen[cycle] = scan_out;
    end

    // After the rising edge of cycle c, the last flip-flop of a chain of
    // length L holds the bit sent in cycle c-L+1, once per flip-flop inverted.
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_table[2*chain];
      parity = chain_table[2*chain+1] & 1;
      compared = 0;
      wrong = 0;
      unknown = 0;
      for (cycle = length - 1; cycle < cycles; cycle = cycle + 1) begin
        compared = compared + 1;
        if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1) begin
          unknown = unknown + 1;
        end else if (seen[cycle][chain] !== (sent[cycle-length+1][chain] ^ parity[0])) begin
          wrong = wrong + 1;
        end
      end
      if (length < 1 || compared < 64) begin
        $display("scan_shift_tb: chain %0d length %0d: FAIL: only %0d bits to compare", chain, length, compared);
        failed = failed + 1;
      end else if (wrong == 0 && unknown == 0) begin
        $display("scan_shift_tb: chain %0d length %0d parity %0d: pass, %0d bits", chain, length, parity, compared);
      end else begin
        // Chain length and parity that the output does follow, for the diagnosis
        best_delay = 0;
        best_parity = 0;
        for (delay = 1; delay < cycles - 64 && best_delay == 0; delay = delay + 1) begin
          followed = 0;
          inverted = 0;
          candidates = 0;
          for (cycle = delay - 1; cycle < cycles; cycle = cycle + 1) begin
            candidates = candidates + 1;
            if (seen[cycle][chain] === sent[cycle-delay+1][chain]) begin
              followed = followed + 1;
            end
            if (seen[cycle][chain] === ~sent[cycle-delay+1][chain]) begin
              inverted = inverted + 1;
            end
          end
          if (followed == candidates) begin
            best_delay = delay;
            best_parity = 0;
          end else if (inverted == candidates) begin
            best_delay = delay;
            best_parity = 1;
          end
        end
        if (best_delay != 0) begin
          $display("scan_shift_tb: chain %0d length %0d parity %0d: FAIL: %0d of %0d bits wrong, %0d unknown; the output follows length %0d parity %0d",
                   chain, length, parity, wrong, compared, unknown, best_delay, best_parity);
        end else begin
          $display("scan_shift_tb: chain %0d length %0d parity %0d: FAIL: %0d of %0d bits wrong, %0d unknown",
                   chain, length, parity, wrong, compared, unknown);
        end
        failed = failed + 1;
      end
    end
    $display("scan_shift_tb: %0d cycles, %0d of %0d chains failed", cycles, failed, CHAINS);
    $finish;
  end

endmodule
