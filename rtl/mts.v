// Memory-trace sort and continuity block
module mts #(
  parameter SCATTER_DEPTH = 12
) (
  input core_clk,
  input core_rst_n,
  input cfg_clk,
  input cfg_rst_n,
  input [511:0] s_axis_tdata,
  input s_axis_tvalid,
  input s_axis_tlast,
  output s_axis_tready,
  output [639:0] m_axis_tdata,
  output m_axis_tvalid,
  output m_axis_tlast,
  input m_axis_tready,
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
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Resets
  wire core_reset_n;
  wire cfg_reset_n;

  mts_reset_sync core_reset_sync (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n)
  );

  mts_reset_sync cfg_reset_sync (
    .clk(cfg_clk),
    .reset_in_n(cfg_rst_n),
    .reset_out_n(cfg_reset_n)
  );

  // Sequencer
  wire stall;
  wire stall_next;
  wire read_valid;
  wire read_tile;
  wire [7:0] read_row;
  wire read_compare;
  wire dest_tile;
  wire load_tile;
  wire load_free;
  wire [2:0] pass;
  wire table_load;
  wire busy;
  wire [3:0] fifo_valid;
  wire [3:0] fifo_stall_request;
  wire skid_busy;
  wire chunk_loaded;
  wire in_chunk;
  wire in_chunk_next;
  wire beat_taken = m_axis_tvalid & m_axis_tready;
  wire beat_last_taken = beat_taken & m_axis_tlast;

  mts_sequencer sequencer (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .fifo_stall_request(fifo_stall_request),
    .fifo_valid(fifo_valid),
    .skid_busy(skid_busy),
    .chunk_loaded(chunk_loaded),
    .beat_last_taken(beat_last_taken),
    .ingress_in_chunk_next(in_chunk_next),
    .stall_next(stall_next),
    .stall(stall),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_row(read_row),
    .read_compare(read_compare),
    .dest_tile(dest_tile),
    .load_tile(load_tile),
    .load_free(load_free),
    .pass(pass),
    .table_load(table_load),
    .busy(busy)
  );

  // Ingress
  wire run;
  wire run_seen;
  wire load_valid;
  wire load_first;
  wire [7:0] load_row;
  wire [387:0] load_records;
  wire [15:0] load_digits;
  wire framing_fault;

  mts_ingress ingress (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .run(run),
    .load_free(load_free),
    .run_seen(run_seen),
    .load_valid(load_valid),
    .load_first(load_first),
    .load_row(load_row),
    .load_records(load_records),
    .load_digits(load_digits),
    .chunk_loaded(chunk_loaded),
    .framing_fault(framing_fault),
    .in_chunk_next(in_chunk_next),
    .in_chunk(in_chunk)
  );

  // Record tiles
  wire [7:0] bank_valid;
  wire [775:0] bank_records;
  wire [1:0] bank_compare;
  wire [15:0] bank_row;
  wire [31:0] fifo_rows;
  wire [387:0] fifo_records;

  mts_bank #(
    .TILE(0)
  ) bank_a0 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_row(read_row),
    .read_compare(read_compare),
    .drain_valid(fifo_valid[0]),
    .dest_tile(dest_tile),
    .drain_row(fifo_rows[7:0]),
    .drain_record(fifo_records[96:0]),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_row(load_row),
    .load_record(load_records[96:0]),
    .out_valid(bank_valid[0]),
    .out_record(bank_records[96:0]),
    .out_compare(bank_compare[0]),
    .out_row(bank_row[7:0])
  );

  mts_bank #(
    .TILE(0)
  ) bank_a1 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_row(read_row),
    .read_compare(read_compare),
    .drain_valid(fifo_valid[1]),
    .dest_tile(dest_tile),
    .drain_row(fifo_rows[15:8]),
    .drain_record(fifo_records[193:97]),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_row(load_row),
    .load_record(load_records[193:97]),
    .out_valid(bank_valid[1]),
    .out_record(bank_records[193:97]),
    .out_compare(),
    .out_row()
  );

  mts_bank #(
    .TILE(0)
  ) bank_a2 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_row(read_row),
    .read_compare(read_compare),
    .drain_valid(fifo_valid[2]),
    .dest_tile(dest_tile),
    .drain_row(fifo_rows[23:16]),
    .drain_record(fifo_records[290:194]),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_row(load_row),
    .load_record(load_records[290:194]),
    .out_valid(bank_valid[2]),
    .out_record(bank_records[290:194]),
    .out_compare(),
    .out_row()
  );

  mts_bank #(
    .TILE(0)
  ) bank_a3 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_row(read_row),
    .read_compare(read_compare),
    .drain_valid(fifo_valid[3]),
    .dest_tile(dest_tile),
    .drain_row(fifo_rows[31:24]),
    .drain_record(fifo_records[387:291]),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_row(load_row),
    .load_record(load_records[387:291]),
    .out_valid(bank_valid[3]),
    .out_record(bank_records[387:291]),
    .out_compare(),
    .out_row()
  );

  mts_bank #(
    .TILE(1)
  ) bank_b0 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_row(read_row),
    .read_compare(read_compare),
    .drain_valid(fifo_valid[0]),
    .dest_tile(dest_tile),
    .drain_row(fifo_rows[7:0]),
    .drain_record(fifo_records[96:0]),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_row(load_row),
    .load_record(load_records[96:0]),
    .out_valid(bank_valid[4]),
    .out_record(bank_records[484:388]),
    .out_compare(bank_compare[1]),
    .out_row(bank_row[15:8])
  );

  mts_bank #(
    .TILE(1)
  ) bank_b1 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_row(read_row),
    .read_compare(read_compare),
    .drain_valid(fifo_valid[1]),
    .dest_tile(dest_tile),
    .drain_row(fifo_rows[15:8]),
    .drain_record(fifo_records[193:97]),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_row(load_row),
    .load_record(load_records[193:97]),
    .out_valid(bank_valid[5]),
    .out_record(bank_records[581:485]),
    .out_compare(),
    .out_row()
  );

  mts_bank #(
    .TILE(1)
  ) bank_b2 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_row(read_row),
    .read_compare(read_compare),
    .drain_valid(fifo_valid[2]),
    .dest_tile(dest_tile),
    .drain_row(fifo_rows[23:16]),
    .drain_record(fifo_records[290:194]),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_row(load_row),
    .load_record(load_records[290:194]),
    .out_valid(bank_valid[6]),
    .out_record(bank_records[678:582]),
    .out_compare(),
    .out_row()
  );

  mts_bank #(
    .TILE(1)
  ) bank_b3 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_row(read_row),
    .read_compare(read_compare),
    .drain_valid(fifo_valid[3]),
    .dest_tile(dest_tile),
    .drain_row(fifo_rows[31:24]),
    .drain_record(fifo_records[387:291]),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_row(load_row),
    .load_record(load_records[387:291]),
    .out_valid(bank_valid[7]),
    .out_record(bank_records[775:679]),
    .out_compare(),
    .out_row()
  );

  // Sort lanes
  wire sort_valid;
  wire count_valid;
  wire [63:0] lane_onehot;
  wire [15:0] lane_next_digits;
  wire [387:0] lane_records;
  wire compare_valid;
  wire compare_first;
  wire compare_last;

  mts_sort_lanes sort_lanes (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .pass(pass),
    .bank_valid(bank_valid),
    .bank_records(bank_records),
    .bank_compare(bank_compare),
    .bank_row(bank_row),
    .sort_valid(sort_valid),
    .count_valid(count_valid),
    .lane_onehot(lane_onehot),
    .lane_next_digits(lane_next_digits),
    .lane_records(lane_records),
    .compare_valid(compare_valid),
    .compare_first(compare_first),
    .compare_last(compare_last)
  );

  // Histogram and bucket table
  wire [164:0] prefix;
  wire [15:0] next_hits;
  wire [11:0] next_writes;
  wire [7:0] next_slots;
  wire dest_load;
  wire [31:0] dest_rows;
  wire [387:0] dest_records;

  mts_histogram histogram (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .stall_next(stall_next),
    .table_load(table_load),
    .load_valid(load_valid),
    .load_first(load_first),
    .load_digits(load_digits),
    .count_valid(count_valid),
    .lane_next_digits(lane_next_digits),
    .prefix(prefix)
  );

  mts_bucket_table bucket_table (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .table_load(table_load),
    .prefix(prefix),
    .row_valid(sort_valid),
    .lane_onehot(lane_onehot),
    .lane_records(lane_records),
    .next_hits(next_hits),
    .next_writes(next_writes),
    .next_slots(next_slots),
    .dest_load(dest_load),
    .dest_rows(dest_rows),
    .dest_records(dest_records)
  );

  // Scatter FIFOs

  mts_scatter_fifo #(
    .DEPTH(SCATTER_DEPTH),
    .BANK(0)
  ) fifo_0 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .next_hits(next_hits),
    .next_writes(next_writes),
    .next_slots(next_slots),
    .dest_load(dest_load),
    .dest_rows(dest_rows),
    .dest_records(dest_records),
    .head_valid(fifo_valid[0]),
    .head_row(fifo_rows[7:0]),
    .head_record(fifo_records[96:0]),
    .stall_request(fifo_stall_request[0])
  );

  mts_scatter_fifo #(
    .DEPTH(SCATTER_DEPTH),
    .BANK(1)
  ) fifo_1 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .next_hits(next_hits),
    .next_writes(next_writes),
    .next_slots(next_slots),
    .dest_load(dest_load),
    .dest_rows(dest_rows),
    .dest_records(dest_records),
    .head_valid(fifo_valid[1]),
    .head_row(fifo_rows[15:8]),
    .head_record(fifo_records[193:97]),
    .stall_request(fifo_stall_request[1])
  );

  mts_scatter_fifo #(
    .DEPTH(SCATTER_DEPTH),
    .BANK(2)
  ) fifo_2 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .next_hits(next_hits),
    .next_writes(next_writes),
    .next_slots(next_slots),
    .dest_load(dest_load),
    .dest_rows(dest_rows),
    .dest_records(dest_records),
    .head_valid(fifo_valid[2]),
    .head_row(fifo_rows[23:16]),
    .head_record(fifo_records[290:194]),
    .stall_request(fifo_stall_request[2])
  );

  mts_scatter_fifo #(
    .DEPTH(SCATTER_DEPTH),
    .BANK(3)
  ) fifo_3 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .stall_next(stall_next),
    .next_hits(next_hits),
    .next_writes(next_writes),
    .next_slots(next_slots),
    .dest_load(dest_load),
    .dest_rows(dest_rows),
    .dest_records(dest_records),
    .head_valid(fifo_valid[3]),
    .head_row(fifo_rows[31:24]),
    .head_record(fifo_records[387:291]),
    .stall_request(fifo_stall_request[3])
  );

  // Continuity lanes and egress
  wire compare_out_valid;
  wire compare_out_last;
  wire [639:0] compare_out_rows;
  wire egress_push = compare_out_valid & ~stall;

  mts_compare compare (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .advance(~stall),
    .in_valid(compare_valid),
    .in_first(compare_first),
    .in_last(compare_last),
    .in_records(lane_records),
    .out_valid(compare_out_valid),
    .out_last(compare_out_last),
    .out_rows(compare_out_rows)
  );

  mts_egress egress (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .push(egress_push),
    .push_rows(compare_out_rows),
    .push_last(compare_out_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .skid_busy(skid_busy)
  );

  // Counters and register file
  wire clear_toggle;
  wire [31:0] chunks;
  wire [31:0] framing;
  wire [31:0] raw_faults;
  wire [31:0] order_faults;
  wire [31:0] stalls;
  wire [10:0] last_chunk_raw;
  wire [10:0] last_chunk_order;

  mts_counters counters (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .cfg_reset_seen_n(cfg_reset_n),
    .clear_toggle(clear_toggle),
    .beat_taken(beat_taken),
    .beat_last(m_axis_tlast),
    .beat_first(m_axis_tdata[132]),
    .beat_raw({m_axis_tdata[610], m_axis_tdata[450], m_axis_tdata[290], m_axis_tdata[130]}),
    .beat_order({m_axis_tdata[611], m_axis_tdata[451], m_axis_tdata[291], m_axis_tdata[131]}),
    .framing_fault(framing_fault),
    .stall(stall),
    .chunks(chunks),
    .framing(framing),
    .raw_faults(raw_faults),
    .order_faults(order_faults),
    .stalls(stalls),
    .last_chunk_raw(last_chunk_raw),
    .last_chunk_order(last_chunk_order)
  );

  mts_csr csr (
    .clk(cfg_clk),
    .reset_n(cfg_reset_n),
    .core_reset_seen_n(core_reset_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .run(run),
    .clear_toggle(clear_toggle),
    .run_seen(run_seen),
    .busy(busy),
    .in_chunk(in_chunk),
    .chunks(chunks),
    .framing(framing),
    .raw_faults(raw_faults),
    .order_faults(order_faults),
    .stalls(stalls),
    .last_chunk_raw(last_chunk_raw),
    .last_chunk_order(last_chunk_order)
  );

endmodule
