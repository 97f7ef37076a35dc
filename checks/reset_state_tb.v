// Four-state check of the control outputs of mts after both resets
`timescale 1ns/1ps

module reset_state_tb;

  localparam RESET_EDGES = 4;
  localparam IDLE_CYCLES = 400;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg core_judged = 1'b0;
  reg cfg_judged = 1'b0;

  wire s_axis_tready;
  wire [639:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [15:0] scan_out;

  integer core_samples = 0;
  integer cfg_samples = 0;
  integer core_unknown = 0;
  integer cfg_unknown = 0;

  // Idle inputs, functional mode
  mts dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(512'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .s_axil_awaddr(8'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(8'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // core_clk at 1.0 ns and cfg_clk at 2.0 ns, rising edges aligned
  initial begin
    #0.5;
    forever begin
      core_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.5;
    forever begin
      cfg_clk = 1'b1;
      #1.0;
      cfg_clk = 1'b0;
      #1.0;
    end
  end

  // Both pins low from the start for four rising edges of their own clock.
  // Outputs are judged from the falling edge after the fourth edge on, when
  // the synchronizer has taken the reset in even at its latest.
  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_judged = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_judged = 1'b1;
  end

  function known;
    input [15:0] value;
    begin
      known = (^value === 1'b0) || (^value === 1'b1);
    end
  endfunction

  // Outputs move only after rising edges, so each falling edge of core_clk sees them settled
  always @(negedge core_clk) begin
    if (core_judged) begin
      core_samples = core_samples + 1;
      if (!known({s_axis_tready, m_axis_tvalid})) begin
        if (core_unknown < 5) begin
          $display("reset_state_tb: %0t ns: core output unknown: s_axis_tready %b m_axis_tvalid %b",
                   $time / 1000, s_axis_tready, m_axis_tvalid);
        end
        core_unknown = core_unknown + 1;
      end
    end
    if (cfg_judged) begin
      cfg_samples = cfg_samples + 1;
      if (!known({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp})) begin
        if (cfg_unknown < 5) begin
          $display("reset_state_tb: %0t ns: cfg output unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   $time / 1000, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp);
        end
        cfg_unknown = cfg_unknown + 1;
      end
    end
  end

  initial begin
    wait (core_judged && cfg_judged);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;
    $display("reset_state_tb: core outputs: %0d samples, %0d unknown", core_samples, core_unknown);
    $display("reset_state_tb: cfg outputs: %0d samples, %0d unknown", cfg_samples, cfg_unknown);
    if (core_samples > 0 && cfg_samples > 0 && core_unknown == 0 && cfg_unknown == 0) begin
      $display("reset_state_tb: pass");
    end else begin
      $display("reset_state_tb: FAIL");
    end
    $finish;
  end

endmodule
