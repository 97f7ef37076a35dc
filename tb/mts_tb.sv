`timescale 1ns/1ps

// Top-level testbench of mts, checked against its own model of the interface
module mts_tb;

  typedef struct packed {
    bit [15:0] gap;
    bit last;
    bit [511:0] data;
  } beat_t;

  localparam int RECORDS = 1024;
  localparam int BEATS = 256;
  localparam int HISTORY = 4096;
  localparam int NO_BEAT = 1000;

  localparam bit [7:0] ADDR_CTRL = 8'h00;
  localparam bit [7:0] ADDR_STATUS = 8'h04;
  localparam bit [7:0] ADDR_CHUNKS = 8'h08;
  localparam bit [7:0] ADDR_FRAMING = 8'h0C;
  localparam bit [7:0] ADDR_RAW_FAULTS = 8'h10;
  localparam bit [7:0] ADDR_ORDER_FAULTS = 8'h14;
  localparam bit [7:0] ADDR_STALLS = 8'h18;
  localparam bit [7:0] ADDR_LAST_CHUNK = 8'h1C;
  localparam bit [7:0] ADDR_ID = 8'h20;
  localparam bit [31:0] ID_VALUE = 32'h4D54_5301;

  // design ports
  bit core_clk;
  bit cfg_clk;
  bit core_rst_n;
  bit cfg_rst_n;
  bit [511:0] s_axis_tdata;
  bit s_axis_tvalid;
  bit s_axis_tlast;
  wire s_axis_tready;
  wire [639:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  bit m_axis_tready;
  bit [7:0] s_axil_awaddr;
  bit s_axil_awvalid;
  wire s_axil_awready;
  bit [31:0] s_axil_wdata;
  bit [3:0] s_axil_wstrb;
  bit s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  bit s_axil_bready;
  bit [7:0] s_axil_araddr;
  bit s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  bit s_axil_rready;
  wire [15:0] scan_out;

  mts dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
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
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int unsigned seed;
  real period;
  bit [63:0] random_state;
  int errors;
  bit monitors_on;
  bit verbose;
  longint watchdog_cycles;

  // clock bookkeeping
  realtime core_edge_time;
  realtime cfg_edge_time;
  longint core_cycle;
  longint cfg_cycle;
  bit cfg_phase;

  // reset bookkeeping
  int core_low_edges;
  int core_high_edges;
  int cfg_low_edges;
  int cfg_high_edges;
  int core_fall_count;
  int cfg_fall_count;
  bit core_was_reset;
  bit cfg_was_reset;
  string power_on;

  // sender
  beat_t send_queue[$];
  bit send_hold;
  bit send_drop_in_reset;
  bit send_flush_on_reset;
  bit ingress_took;

  // ingress model
  bit [511:0] load_beats[BEATS];
  int load_count;
  bit load_dropping;
  int chunk_starts;
  bit no_start;
  bit accept_watch;
  int accept_wait;

  // expected egress beats
  bit [639:0] expected_queue[$];

  // receiver
  bit receiver_on;
  int rx_beat;
  int rx_done;
  bit rx_reset_seen;
  longint tlast_cycle[$];
  bit check_bubbles;
  bit egress_took;
  bit pending_egress;
  bit [639:0] pending_data;
  bit pending_last;

  // backpressure
  int low_percent;
  int low_shortest;
  int low_longest;
  int ready_low_left;
  int valid_cycles;
  int pulse_period[16];
  int pulse_length[16];
  int long_low_chunk;
  int long_low_length;
  bit long_low_armed;
  int event_chunk[$];
  int event_beat[$];
  int event_length[$];

  // counter model
  bit [31:0] model_chunks;
  bit [31:0] model_framing;
  bit [31:0] model_raw;
  bit [31:0] model_order;
  bit [31:0] model_last_chunk;
  int chunk_raw;
  int chunk_order;
  bit model_run;

  // chunk fault flag: faults of the chunk being received, and the cases a run must reach
  int rx_fault_rows;
  int rx_fault_row;
  bit rx_last_held;
  bit rx_clear_seen;
  bit previous_known;
  bit previous_faulty;
  bit reset_cut_faulty;
  string cases_wanted[$];
  int cases_reached[string];

  // samples a quarter cycle before each edge
  bit sample_s_tready;
  bit sample_m_tvalid;
  bit sample_m_tlast;
  bit [639:0] sample_m_tdata;
  bit sample_awready;
  bit sample_wready;
  bit sample_bvalid;
  bit sample_arready;
  bit sample_rvalid;

  // AXI4-Lite master
  int axi_writes_active;
  int axi_reads_active;
  longint aw_edge;
  longint ar_edge;
  bit axi_ready_random;
  bit background_on;
  bit axi_hold_in_reset;
  longint aw_core_edge;
  longint ar_core_edge;

  // beats placed at planned core edges; send_at is -1 to send freely and 0 to hold
  longint send_at;
  longint ingress_edge;
  int gate_beat;
  bit gate_on;
  longint gate_take_at;

  // model after each core edge, for reads and CLEARs that land among events
  bit [31:0] history_chunks[HISTORY];
  bit [31:0] history_framing[HISTORY];
  bit [31:0] history_raw[HISTORY];
  bit [31:0] history_order[HISTORY];
  bit [31:0] history_last_chunk[HISTORY];
  bit history_egress[HISTORY];

  // counter reads
  bit stalls_seen;
  bit [31:0] stalls_value;
  longint stalls_edge;
  longint stalls_steady_from;
  int reads_done;
  bit reading;
  bit carry_reads;
  bit [7:0] carry_address;
  int carries_done;

  // record generation
  bit [127:0] records[$];
  bit [31:0] timestamp_now;
  bit [127:0] sort_records[RECORDS];
  int sort_order[RECORDS];
  int sort_scratch[RECORDS];
  int pass_order[RECORDS];
  int pass_next[RECORDS];
  bit [3:0] pass_digit[RECORDS];
  bit [31:0] pass_address[RECORDS];
  bit conflict_beat[BEATS];

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [%s seed %0d] core cycle %0d: %s", test_name, seed, core_cycle, message);
  endfunction

  function automatic string row_fields(bit [159:0] row);
    return $sformatf("addr %08h ts %08h value %08h w %0d same %0d low %04h high %04h raw %0d order %0d first %0d chunk_fault %0d top %07h",
                     row[31:0], row[63:32], row[95:64], row[96], row[97], row[113:98], row[129:114],
                     row[130], row[131], row[132], row[133], row[159:134]);
  endfunction

  // random numbers (xorshift64)

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_bit();
    bit [31:0] value = random32();
    return value[0];
  endfunction

  // reference rows

  function automatic bit [159:0] expected_row(bit [127:0] current, bit [127:0] previous, bit first);
    bit [159:0] row = '0;
    bit same;
    bit [31:0] now_value;
    bit [31:0] before_value;
    bit [31:0] difference;
    row[96:0] = current[96:0];
    if (first) begin
      row[132] = 1'b1;
      return row;
    end
    same = current[31:0] == previous[31:0];
    now_value = same ? current[63:32] : current[31:0];
    before_value = same ? previous[63:32] : previous[31:0];
    difference = now_value - before_value - 32'd1;
    row[97] = same;
    row[113:98] = difference[15:0];
    row[129:114] = difference[31:16];
    row[130] = same && !current[96] && current[95:64] != previous[95:64];
    row[131] = now_value <= before_value;
    return row;
  endfunction

  // stable merge sort by address, then rows of a chunk, with chunk_fault in row 3 of beat 255
  function automatic void push_expected();
    bit faulty = 1'b0;
    for (int i = 0; i < RECORDS; i++) begin
      sort_records[i] = load_beats[i / 4][128 * (i % 4) +: 128];
      sort_order[i] = i;
    end
    for (int width = 1; width < RECORDS; width = width * 2) begin
      for (int low = 0; low < RECORDS; low = low + 2 * width) begin
        int middle = low + width;
        int high = low + 2 * width;
        int i = low;
        int j = middle;
        int k = low;
        while (i < middle && j < high) begin
          if (sort_records[sort_order[j]][31:0] < sort_records[sort_order[i]][31:0]) begin
            sort_scratch[k] = sort_order[j];
            j++;
          end else begin
            sort_scratch[k] = sort_order[i];
            i++;
          end
          k++;
        end
        while (i < middle) begin
          sort_scratch[k] = sort_order[i];
          i++;
          k++;
        end
        while (j < high) begin
          sort_scratch[k] = sort_order[j];
          j++;
          k++;
        end
        for (int n = low; n < high; n++) sort_order[n] = sort_scratch[n];
      end
    end
    for (int j = 0; j < BEATS; j++) begin
      bit [639:0] beat = '0;
      for (int k = 0; k < 4; k++) begin
        int row = 4 * j + k;
        bit [127:0] previous = row == 0 ? 128'd0 : sort_records[sort_order[row - 1]];
        beat[160 * k +: 160] = expected_row(sort_records[sort_order[row]], previous, row == 0);
        faulty = faulty || beat[160 * k + 130] || beat[160 * k + 131];
      end
      if (j == BEATS - 1) beat[160 * 3 + 133] = faulty;
      expected_queue.push_back(beat);
    end
  endfunction

  // ingress model: framing of accepted beats
  function automatic void ingress_take(bit [511:0] data, bit last);
    if (load_dropping) begin
      if (last) load_dropping = 1'b0;
      return;
    end
    if (load_count == 0) begin
      chunk_starts++;
      if (verbose) $display("core cycle %0d: ingress chunk start %0d", core_cycle, chunk_starts);
      if (no_start) fail("a chunk started while RUN was 0");
    end
    load_beats[load_count] = data;
    load_count++;
    if (last) begin
      if (load_count == BEATS) push_expected();
      else model_framing++;
      load_count = 0;
    end else if (load_count == BEATS) begin
      model_framing++;
      load_dropping = 1'b1;
      load_count = 0;
    end
  endfunction

  // chunk fault cases, printed once each

  function automatic void reach(string name);
    if (!cases_reached.exists(name)) begin
      $display("case %s reached (chunk %0d, core cycle %0d)", name, rx_done, core_cycle);
      cases_reached[name] = 0;
    end
    cases_reached[name]++;
  endfunction

  function automatic void want(string name);
    cases_wanted.push_back(name);
  endfunction

  // called at the take of beat 255, whose rows have just been checked
  function automatic void chunk_fault_cases();
    bit faulty = rx_fault_rows > 0;
    bit single = rx_fault_rows == 1;
    if (!faulty) reach("chunk_fault_clean");
    if (single && rx_fault_row == 1) reach("chunk_fault_row1");
    if (single && rx_fault_row == RECORDS - 1) reach("chunk_fault_row1023");
    if (single && rx_fault_row >= RECORDS - 4 && rx_fault_row < RECORDS - 1) reach("chunk_fault_beat255");
    if (previous_known && previous_faulty && faulty) reach("chunk_fault_consecutive");
    if (previous_known && previous_faulty && !faulty) reach("chunk_fault_clean_after_faulty");
    if (faulty && rx_last_held) reach("chunk_fault_held_last");
    if (reset_cut_faulty && !faulty) reach("chunk_fault_reset_clean");
    if (faulty && rx_clear_seen) reach("chunk_fault_clear");
    reset_cut_faulty = 1'b0;
    previous_known = 1'b1;
    previous_faulty = faulty;
  endfunction

  // egress receiver, which never resets
  function automatic void egress_take(bit [639:0] data, bit last);
    bit [639:0] expected;
    if (data[132] && rx_beat != 0) begin
      if (!rx_reset_seen) fail($sformatf("chunk %0d cut off at beat %0d by a new first row without a core reset", rx_done, rx_beat));
      rx_beat = 0;
    end
    if (rx_beat == 0) begin
      if (core_rst_n && core_high_edges > 2) rx_reset_seen = 1'b0;
      chunk_raw = 0;
      chunk_order = 0;
      rx_fault_rows = 0;
      rx_fault_row = -1;
      rx_last_held = 1'b0;
      rx_clear_seen = 1'b0;
    end
    if (expected_queue.size() == 0) begin
      fail($sformatf("egress beat with no chunk expected: row 0 %s", row_fields(data[159:0])));
      return;
    end
    expected = expected_queue.pop_front();
    for (int k = 0; k < 4; k++) begin
      if (data[160 * k +: 160] != expected[160 * k +: 160]) begin
        fail($sformatf("chunk %0d beat %0d row %0d: expected %s; got %s", rx_done, rx_beat, k,
                       row_fields(expected[160 * k +: 160]), row_fields(data[160 * k +: 160])));
      end
    end
    if (last != (rx_beat == BEATS - 1)) fail($sformatf("chunk %0d beat %0d: m_axis_tlast %0d", rx_done, rx_beat, last));
    for (int k = 0; k < 4; k++) begin
      chunk_raw += int'(expected[160 * k + 130]);
      chunk_order += int'(expected[160 * k + 131]);
      model_raw += 32'(expected[160 * k + 130]);
      model_order += 32'(expected[160 * k + 131]);
      if (expected[160 * k + 130] || expected[160 * k + 131]) begin
        rx_fault_rows++;
        rx_fault_row = 4 * rx_beat + k;
      end
    end
    if (rx_beat == BEATS - 1) chunk_fault_cases();
    foreach (event_chunk[i]) begin
      if (event_chunk[i] == rx_done && event_beat[i] == rx_beat) ready_low_left = event_length[i];
    end
    rx_beat++;
    if (rx_beat == BEATS) begin
      rx_beat = 0;
      rx_done++;
      model_chunks++;
      model_last_chunk = {5'd0, 11'(chunk_order), 5'd0, 11'(chunk_raw)};
      tlast_cycle.push_back(core_cycle);
      if (verbose) $display("core cycle %0d: egress chunk %0d received", core_cycle, rx_done);
      if (long_low_chunk == rx_done) long_low_armed = 1'b1;
    end
  endfunction

  // clocks: cfg_clk at twice the period, rising edges aligned

  task automatic run_clocks();
    forever begin
      #(period / 2.0);
      core_edge_time = $realtime;
      core_cycle++;
      cfg_phase = cfg_clk;
      if (!cfg_clk) begin
        cfg_edge_time = $realtime;
        cfg_cycle++;
      end
      cfg_clk = !cfg_clk;
      core_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  // outputs move only at their own clock edges
  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tdata) begin
    if (monitors_on && $realtime != core_edge_time) fail($sformatf("a core output changed at %0.3f ns, between core_clk edges", $realtime));
  end

  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready or s_axil_rvalid or s_axil_rdata or s_axil_rresp) begin
    if (monitors_on && $realtime != cfg_edge_time) fail($sformatf("an AXI4-Lite output changed at %0.3f ns, between cfg_clk edges", $realtime));
  end

  // reset pins

  always @(negedge core_rst_n) begin
    if (verbose) $display("core cycle %0d: core_rst_n falls", core_cycle);
    core_low_edges = 0;
    core_fall_count++;
    if (rx_beat != 0 && rx_fault_rows > 0) reset_cut_faulty = 1'b1;
    previous_known = 1'b0;
    rx_reset_seen = 1'b1;
    accept_watch = 1'b0;
    if (send_flush_on_reset) send_queue.delete();
  end

  // the core forgets every chunk it holds and its counters
  always @(posedge core_rst_n) begin
    if (verbose) $display("core cycle %0d: core_rst_n rises", core_cycle);
    core_high_edges = 0;
    expected_queue.delete();
    load_count = 0;
    load_dropping = 1'b0;
    model_chunks = 0;
    model_framing = 0;
    model_raw = 0;
    model_order = 0;
    model_last_chunk = 0;
    accept_watch = model_run && !no_start;
    accept_wait = 0;
  end

  always @(negedge cfg_rst_n) begin
    if (verbose) $display("core cycle %0d: cfg_rst_n falls", core_cycle);
    cfg_low_edges = 0;
    cfg_fall_count++;
  end

  always @(posedge cfg_rst_n) begin
    if (verbose) $display("core cycle %0d: cfg_rst_n rises", core_cycle);
    cfg_high_edges = 0;
    model_run = 1'b0;
    no_start = 1'b1;
  end

  // core_clk side: handshakes, sender and receiver

  task automatic core_edge();
    bit closed;
    bit ingress_handshake;
    bit egress_handshake;
    bit exempt;
    if (!core_rst_n) core_low_edges++;
    else if (core_high_edges < 1000) core_high_edges++;
    closed = (!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= 2);
    if (!core_rst_n && core_low_edges >= 3) core_was_reset = 1'b1;
    ingress_handshake = s_axis_tvalid && sample_s_tready;
    egress_handshake = sample_m_tvalid && m_axis_tready;
    if (closed && ingress_handshake) fail("ingress handshake while the core is in reset");
    if (closed && egress_handshake) fail("egress handshake while the core is in reset");
    if (closed && (sample_s_tready || sample_m_tvalid)) fail("s_axis_tready or m_axis_tvalid high while the core is in reset");

    // egress beat held until taken, from the first core reset on
    exempt = !core_was_reset || !core_rst_n || core_high_edges <= 3;
    if (pending_egress && !exempt) begin
      if (!sample_m_tvalid) fail("m_axis_tvalid fell before a handshake");
      else if (sample_m_tdata != pending_data || sample_m_tlast != pending_last) fail("m_axis_tdata or m_axis_tlast changed before a handshake");
    end
    pending_egress = sample_m_tvalid && !m_axis_tready;
    if (pending_egress && sample_m_tlast && !exempt) rx_last_held = 1'b1;
    pending_data = sample_m_tdata;
    pending_last = sample_m_tlast;

    if (check_bubbles && rx_beat != 0 && !sample_m_tvalid && !exempt && !rx_reset_seen) begin
      fail($sformatf("m_axis_tvalid low inside chunk %0d before beat %0d without backpressure", rx_done, rx_beat));
    end

    // first beat after a core reset
    if (accept_watch) begin
      if (ingress_handshake) begin
        accept_watch = 1'b0;
      end else if (core_rst_n && core_high_edges > 2 && s_axis_tvalid) begin
        accept_wait++;
        if (accept_wait > 16) begin
          fail("ingress beat offered after a core reset not accepted within 16 cycles");
          accept_watch = 1'b0;
        end
      end
    end

    ingress_took = ingress_handshake;
    egress_took = egress_handshake;
    if (ingress_handshake) ingress_edge = core_cycle;
    if (ingress_handshake) ingress_take(s_axis_tdata, s_axis_tlast);
    if (egress_handshake) egress_take(sample_m_tdata, sample_m_tlast);
  endtask

  function automatic void idle_ingress();
    s_axis_tvalid = 1'b0;
    for (int k = 0; k < 16; k++) s_axis_tdata[32 * k +: 32] = random32();
    s_axis_tlast = random_bit();
  endfunction

  task automatic core_drive();
    bit holding;
    bit quiet;

    // sender
    if (ingress_took && send_queue.size() > 0) void'(send_queue.pop_front());
    quiet = send_drop_in_reset && (!core_rst_n || core_high_edges < 2);
    holding = s_axis_tvalid && !ingress_took && send_queue.size() > 0 && !quiet;
    // a framing fault that carries FRAMING into bit 8 waits for a planned read
    if (carry_reads && !holding && send_at < 0 && send_queue.size() > 0 && model_framing[7:0] == 8'hFF) send_at = 0;
    if (!holding) begin
      if (send_queue.size() > 0 && !send_hold && !quiet && (send_at < 0 || core_cycle + 1 == send_at)) begin
        if (send_queue[0].gap > 0) begin
          send_queue[0].gap = send_queue[0].gap - 16'd1;
          idle_ingress();
        end else begin
          s_axis_tdata = send_queue[0].data;
          s_axis_tlast = send_queue[0].last;
          s_axis_tvalid = 1'b1;
        end
      end else begin
        idle_ingress();
      end
    end

    // receiver
    if (long_low_armed && sample_m_tvalid) begin
      ready_low_left = long_low_length;
      long_low_armed = 1'b0;
    end
    if (ready_low_left == 0 && sample_m_tvalid) begin
      int chunk = rx_done < 16 ? rx_done : 15;
      valid_cycles++;
      if (pulse_period[chunk] > 0 && valid_cycles % pulse_period[chunk] == 0) ready_low_left = pulse_length[chunk];
      else if (low_percent > 0 && random_below(100) < low_percent) ready_low_left = random_range(low_shortest, low_longest);
    end
    if (ready_low_left > 0) begin
      m_axis_tready = 1'b0;
      ready_low_left--;
    end else begin
      m_axis_tready = receiver_on;
    end

    // egress held from beat gate_beat on, or before a beat that carries a counter
    // into bit 8 or ends a chunk, but for one beat at gate_take_at
    if (gate_beat >= 0 && rx_beat == gate_beat) gate_on = 1'b1;
    if (carry_reads && !gate_on && expected_queue.size() > 0) begin
      carry_address = beat_carry();
      gate_on = carry_address != 0;
    end
    if (gate_on) m_axis_tready = core_cycle + 1 == gate_take_at;
  endtask

  // register whose bits above 7 the next egress beat changes, or that a chunk end changes
  function automatic bit [7:0] beat_carry();
    bit [31:0] raw = model_raw;
    bit [31:0] order = model_order;
    for (int k = 0; k < 4; k++) begin
      raw += 32'(expected_queue[0][160 * k + 130]);
      order += 32'(expected_queue[0][160 * k + 131]);
    end
    if (raw[31:8] != model_raw[31:8]) return ADDR_RAW_FAULTS;
    if (order[31:8] != model_order[31:8]) return ADDR_ORDER_FAULTS;
    if (rx_beat == BEATS - 1) return model_chunks[0] ? ADDR_LAST_CHUNK : ADDR_CHUNKS;
    return '0;
  endfunction

  function automatic int slot(longint cycle);
    return int'(cycle % HISTORY);
  endfunction

  function automatic void note_history();
    int i = slot(core_cycle);
    history_chunks[i] = model_chunks;
    history_framing[i] = model_framing;
    history_raw[i] = model_raw;
    history_order[i] = model_order;
    history_last_chunk[i] = model_last_chunk;
    history_egress[i] = egress_took;
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge core_clk);
      core_edge();
      note_history();
      #(period * 0.25);
      core_drive();
      #(period * 0.5);
      sample_s_tready = s_axis_tready;
      sample_m_tvalid = m_axis_tvalid;
      sample_m_tlast = m_axis_tlast;
      sample_m_tdata = m_axis_tdata;
    end
  endtask

  // cfg_clk side: handshake rules

  task automatic cfg_edge();
    bit closed;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    if (!cfg_rst_n) cfg_low_edges++;
    else if (cfg_high_edges < 1000) cfg_high_edges++;
    closed = (!cfg_rst_n && cfg_low_edges >= 3) || (cfg_rst_n && cfg_high_edges <= 2);
    if (!cfg_rst_n && cfg_low_edges >= 3) cfg_was_reset = 1'b1;
    aw_handshake = s_axil_awvalid && sample_awready;
    w_handshake = s_axil_wvalid && sample_wready;
    b_handshake = s_axil_bready && sample_bvalid;
    ar_handshake = s_axil_arvalid && sample_arready;
    r_handshake = s_axil_rready && sample_rvalid;
    if (closed && (aw_handshake || w_handshake || b_handshake || ar_handshake || r_handshake)) begin
      fail("AXI4-Lite handshake while the cfg domain is in reset");
    end
    if (closed && (sample_awready || sample_wready || sample_bvalid || sample_arready || sample_rvalid)) begin
      fail("an AXI4-Lite ready or valid output high while the cfg domain is in reset");
    end
    if (!cfg_was_reset) return;
    if (aw_handshake != w_handshake) fail("write address and write data not accepted together");
    if (sample_awready != sample_wready) fail("s_axil_awready and s_axil_wready differ");
    if (sample_awready && sample_bvalid) fail("write channels ready while a write response is pending");
    if (b_handshake && axi_writes_active == 0) fail("write response with no write outstanding");
    if (r_handshake && axi_reads_active == 0) fail("read data with no read outstanding");
  endtask

  task automatic cfg_loop();
    forever begin
      @(posedge cfg_clk);
      cfg_edge();
      #(period * 1.5);
      sample_awready = s_axil_awready;
      sample_wready = s_axil_wready;
      sample_bvalid = s_axil_bvalid;
      sample_arready = s_axil_arready;
      sample_rvalid = s_axil_rvalid;
    end
  endtask

  // AXI4-Lite accesses; lead > 0 puts AW first, lead < 0 puts W first. An access stays
  // open through the first two cfg_clk edges after cfg_rst_n falls, where it may still finish.

  task automatic axi_write(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobe, input int lead, output bit ok);
    int aw_delay = lead < 0 ? -lead : 0;
    int w_delay = lead > 0 ? lead : 0;
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit ready_aw;
    bit ready_w;
    bit valid_b;
    bit [1:0] response;
    int cycles = 0;
    int resets = cfg_fall_count;
    ok = 1'b0;
    axi_writes_active++;
    @(posedge cfg_clk);
    #(period * 0.5);
    forever begin
      s_axil_awvalid = !aw_done && aw_delay == 0;
      s_axil_awaddr = s_axil_awvalid ? address : 8'(random32());
      s_axil_wvalid = !w_done && w_delay == 0;
      s_axil_wdata = s_axil_wvalid ? data : random32();
      s_axil_wstrb = s_axil_wvalid ? strobe : 4'(random32());
      s_axil_bready = axi_ready_random ? random_bit() : 1'b1;
      #(period);
      ready_aw = s_axil_awready;
      ready_w = s_axil_wready;
      valid_b = s_axil_bvalid;
      response = s_axil_bresp;
      @(posedge cfg_clk);
      if (s_axil_awvalid && ready_aw) begin
        aw_done = 1'b1;
        aw_edge = cfg_cycle;
        aw_core_edge = core_cycle;
        if (address[7:2] == ADDR_CTRL[7:2] && strobe[0] && data[1] && rx_beat != 0) rx_clear_seen = 1'b1;
      end
      if (s_axil_wvalid && ready_w) w_done = 1'b1;
      if (s_axil_bready && valid_b) begin
        if (!(aw_done && w_done)) fail("write response before the write was accepted");
        if (response != 2'b00) fail($sformatf("write to 0x%02h answered with bresp %0d", address, response));
        ok = 1'b1;
      end
      #(period * 0.5);
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
      if (ok) break;
      if (!axi_hold_in_reset && !cfg_rst_n && cfg_low_edges >= 2) break;
      if (!axi_hold_in_reset && resets != cfg_fall_count && cfg_rst_n) break;
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("write to 0x%02h not finished after 64 cfg_clk cycles", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    axi_writes_active--;
  endtask

  task automatic axi_read(input bit [7:0] address, output bit [31:0] data, output bit ok);
    bit ar_done = 1'b0;
    bit ready_ar;
    bit valid_r;
    bit [31:0] read_data;
    bit [1:0] response;
    int cycles = 0;
    int resets = cfg_fall_count;
    ok = 1'b0;
    data = '0;
    axi_reads_active++;
    @(posedge cfg_clk);
    #(period * 0.5);
    forever begin
      s_axil_arvalid = !ar_done;
      s_axil_araddr = !ar_done ? address : 8'(random32());
      s_axil_rready = axi_ready_random ? random_bit() : 1'b1;
      #(period);
      ready_ar = s_axil_arready;
      valid_r = s_axil_rvalid;
      read_data = s_axil_rdata;
      response = s_axil_rresp;
      @(posedge cfg_clk);
      if (s_axil_arvalid && ready_ar) begin
        ar_done = 1'b1;
        ar_edge = cfg_cycle;
        ar_core_edge = core_cycle;
      end
      if (s_axil_rready && valid_r) begin
        if (!ar_done) fail("read data before the read address was accepted");
        if (response != 2'b00) fail($sformatf("read of 0x%02h answered with rresp %0d", address, response));
        data = read_data;
        ok = 1'b1;
      end
      #(period * 0.5);
      if (ok) break;
      if (!axi_hold_in_reset && !cfg_rst_n && cfg_low_edges >= 2) break;
      if (!axi_hold_in_reset && resets != cfg_fall_count && cfg_rst_n) break;
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("read of 0x%02h not finished after 64 cfg_clk cycles", address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    axi_reads_active--;
  endtask

  // two reads in a row, the second offered while the first response waits for rready
  task automatic axi_read_pair(input bit [7:0] first, input bit [7:0] second, input int hold,
                               output bit [31:0] first_data, output bit [31:0] second_data);
    int issued = 0;
    int returned = 0;
    int seen = 0;
    int cycles = 0;
    bit ready_ar;
    bit valid_r;
    bit [31:0] read_data;
    bit [1:0] response;
    first_data = '0;
    second_data = '0;
    axi_reads_active += 2;
    @(posedge cfg_clk);
    #(period * 0.5);
    forever begin
      s_axil_arvalid = issued < 2;
      s_axil_araddr = issued == 0 ? first : second;
      s_axil_rready = seen >= hold;
      #(period);
      ready_ar = s_axil_arready;
      valid_r = s_axil_rvalid;
      read_data = s_axil_rdata;
      response = s_axil_rresp;
      @(posedge cfg_clk);
      if (s_axil_arvalid && ready_ar) issued++;
      if (valid_r) seen++;
      if (s_axil_rready && valid_r) begin
        if (response != 2'b00) fail($sformatf("pipelined read answered with rresp %0d", response));
        if (returned == 0) first_data = read_data;
        else second_data = read_data;
        returned++;
      end
      #(period * 0.5);
      if (returned == 2) break;
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("pipelined reads: %0d addresses taken, %0d responses after 64 cfg_clk cycles", issued, returned));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    axi_reads_active -= 2;
  endtask

  // two writes in a row, the second offered while the first response waits for bready
  task automatic axi_write_pair(input bit [7:0] address, input bit [31:0] first, input bit [31:0] second, input int hold);
    int accepted = 0;
    int responses = 0;
    int seen = 0;
    int cycles = 0;
    bit ready_aw;
    bit ready_w;
    bit valid_b;
    bit [1:0] response;
    axi_writes_active += 2;
    @(posedge cfg_clk);
    #(period * 0.5);
    forever begin
      s_axil_awvalid = accepted < 2;
      s_axil_wvalid = accepted < 2;
      s_axil_awaddr = address;
      s_axil_wdata = accepted == 0 ? first : second;
      s_axil_wstrb = 4'hF;
      s_axil_bready = seen >= hold;
      #(period);
      ready_aw = s_axil_awready;
      ready_w = s_axil_wready;
      valid_b = s_axil_bvalid;
      response = s_axil_bresp;
      @(posedge cfg_clk);
      if (s_axil_awvalid && ready_aw) accepted++;
      if (valid_b) seen++;
      if (s_axil_bready && valid_b) begin
        if (response != 2'b00) fail($sformatf("pipelined write answered with bresp %0d", response));
        responses++;
      end
      #(period * 0.5);
      if (responses == 2) break;
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("pipelined writes: %0d accepted, %0d responses after 64 cfg_clk cycles", accepted, responses));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    axi_writes_active -= 2;
  endtask

  task automatic check_register(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] value;
    bit ok;
    axi_read(address, value, ok);
    if (!ok) fail($sformatf("%s: read of 0x%02h did not complete", what, address));
    else if ((value & mask) != (expected & mask)) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value & mask, expected & mask));
  endtask

  task automatic check_counters(input string what);
    check_register(ADDR_CHUNKS, model_chunks, '1, {what, ", CHUNKS"});
    check_register(ADDR_FRAMING, model_framing, '1, {what, ", FRAMING"});
    check_register(ADDR_RAW_FAULTS, model_raw, '1, {what, ", RAW_FAULTS"});
    check_register(ADDR_ORDER_FAULTS, model_order, '1, {what, ", ORDER_FAULTS"});
    check_register(ADDR_LAST_CHUNK, model_last_chunk, '1, {what, ", LAST_CHUNK"});
  endtask

  // CTRL write with the model's view of RUN and CLEAR
  task automatic write_ctrl(input bit [31:0] value, input bit [3:0] strobe = 4'hF, input int lead = 0);
    bit ok;
    if (strobe[0] && value[0]) no_start = 1'b0;
    axi_write(ADDR_CTRL, value, strobe, lead, ok);
    if (!ok) fail("CTRL write did not complete");
    if (verbose) $display("core cycle %0d: CTRL written 0x%08h strobe %h", core_cycle, value, strobe);
    if (ok && strobe[0]) begin
      model_run = value[0];
      if (value[0]) no_start = 1'b0;
      if (value[1]) begin
        repeat (8) @(posedge core_clk);
        model_chunks = 0;
        model_framing = 0;
        model_raw = 0;
        model_order = 0;
        model_last_chunk = 0;
      end
      if (!value[0]) begin
        repeat (12) @(posedge core_clk);
        no_start = 1'b1;
      end
    end
  endtask

  task automatic start_run();
    write_ctrl(32'h1);
    check_register(ADDR_CTRL, 32'h1, '1, "RUN written");
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  `define WAIT_CORE(condition, limit, what) \
    begin \
      int waited = 0; \
      while (!(condition) && waited < (limit)) begin \
        @(posedge core_clk); \
        waited++; \
      end \
      if (!(condition)) fail($sformatf("%s: condition not met after %0d cycles", what, limit)); \
    end

  // everything sent, sorted and received
  task automatic wait_drained(input int limit, input string what);
    `WAIT_CORE(send_queue.size() == 0 && !s_axis_tvalid && load_count == 0 && !load_dropping
               && expected_queue.size() == 0 && rx_beat == 0, limit, what)
    core_cycles(40);
  endtask

  // the core holds no chunk; the sender may still offer one
  task automatic wait_idle(input int limit, input string what);
    `WAIT_CORE(load_count == 0 && !load_dropping && expected_queue.size() == 0 && rx_beat == 0, limit, what)
    core_cycles(40);
  endtask

  // Resets fall at a random phase inside a cycle and stay low for exactly the given edges.
  // The pulse returns 1 ps after the rise so that the pin bookkeeping has run.

  function automatic real random_phase();
    int picoseconds = random_range(40, 960);
    if (picoseconds == 250 || picoseconds == 500 || picoseconds == 750) picoseconds += 3;
    return real'(picoseconds) / 1000.0;
  endfunction

  // wanted_phase 0: the core cycle that starts at a cfg_clk edge; 1: the other one; -1: either
  task automatic core_reset_pulse(input int low_edges, input int wanted_phase);
    real phase = random_phase();
    do @(posedge core_clk); while (wanted_phase >= 0 && cfg_phase != wanted_phase[0]);
    #(period * phase);
    core_rst_n = 1'b0;
    #(period * low_edges);
    core_rst_n = 1'b1;
    #0.001;
  endtask

  task automatic cfg_reset_pulse(input int low_edges, input int core_cycle_in_cfg);
    real phase = random_phase();
    int offset = core_cycle_in_cfg < 0 ? random_below(2) : core_cycle_in_cfg;
    @(posedge cfg_clk);
    #(period * (real'(offset) + phase));
    cfg_rst_n = 1'b0;
    #(2.0 * period * low_edges);
    cfg_rst_n = 1'b1;
    #0.001;
  endtask

  // Power-on from random register contents. The pins start high, so the block runs from
  // whatever it holds until the first pulse. Each step pulses the core reset, the cfg
  // reset or both at the minimum length, and only the handshake rules are judged until
  // both domains have been reset.
  task automatic power_on_resets(input string steps);
    string items[$];
    split_list(steps, items);
    core_cycles(random_range(4, 40));
    foreach (items[i]) begin
      if (items[i] == "core") begin
        core_reset_pulse(4, random_below(2));
      end else if (items[i] == "cfg") begin
        cfg_reset_pulse(4, -1);
      end else if (items[i] == "both") begin
        fork
          core_reset_pulse(4, random_below(2));
          cfg_reset_pulse(4, -1);
        join
      end else begin
        fail($sformatf("unknown power-on step %s", items[i]));
      end
      cfg_cycles(4);
      if (verbose) $display("core cycle %0d: power-on step %s done", core_cycle, items[i]);
      if (core_was_reset && sample_m_tvalid) fail($sformatf("power-on, %s: m_axis_tvalid high with no chunk loaded", items[i]));
      core_cycles(random_range(4, 40));
    end
    if (!core_was_reset || !cfg_was_reset) fail($sformatf("power-on %s leaves a domain without a reset", steps));
  endtask

  // record and chunk generation

  function automatic bit [127:0] record(bit [31:0] address, bit [31:0] timestamp, bit [31:0] value, bit write);
    bit [127:0] result;
    result[31:0] = address;
    result[63:32] = timestamp;
    result[95:64] = value;
    result[96] = write;
    result[127:97] = 31'(random32());
    return result;
  endfunction

  function automatic void make_uniform(int beats);
    records.delete();
    for (int i = 0; i < 4 * beats; i++) begin
      timestamp_now += 32'(random_range(1, 3));
      records.push_back(record(random32(), timestamp_now, random32(), random_bit()));
    end
  endfunction

  // few addresses, wrapping, equal and falling timestamps, reads that disagree
  function automatic void make_dense(int variant);
    bit [31:0] pool[8];
    bit [31:0] last_value[8];
    bit [31:0] timestamp;
    pool[0] = 32'h0000_0000;
    pool[1] = 32'hFFFF_FFFF;
    pool[2] = 32'h0000_0001;
    pool[3] = 32'hFFFF_FFFE;
    pool[4] = 32'h7FFF_FFFF;
    pool[5] = 32'h8000_0000;
    pool[6] = 32'h0000_FFFF;
    pool[7] = 32'h0001_0000;
    for (int a = 0; a < 8; a++) last_value[a] = 32'(random_below(4));
    records.delete();
    if (variant == 0) begin
      records.push_back(record(32'h0000_0000, 32'hFFFF_FFFF, 32'd5, 1'b1));
      records.push_back(record(32'h0000_0000, 32'h0000_0000, 32'd5, 1'b0));
      records.push_back(record(32'h0000_0000, 32'h0000_0000, 32'd6, 1'b0));
      records.push_back(record(32'h0000_0000, 32'hFFFF_FFFF, 32'd6, 1'b1));
      records.push_back(record(32'hFFFF_FFFF, 32'h0000_0000, 32'd1, 1'b0));
      records.push_back(record(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd1, 1'b0));
      records.push_back(record(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd2, 1'b0));
      records.push_back(record(32'hFFFF_FFFF, 32'h0000_0000, 32'd2, 1'b1));
      timestamp = 32'hFFFF_FE80;
      while (records.size() < RECORDS) begin
        int slot = random_below(8);
        int kind = random_below(10);
        bit write = random_bit();
        bit [31:0] value;
        if (kind < 6) timestamp += 32'(random_range(1, 4));
        else if (kind == 8) timestamp -= 32'(random_below(16));
        else if (kind == 9) timestamp += 32'h0001_0000 + 32'(random_below(65536));
        if (write) begin
          value = 32'(random_below(4));
          last_value[slot] = value;
        end else begin
          value = random_bit() ? last_value[slot] : 32'(random_below(4));
        end
        records.push_back(record(pool[slot], timestamp, value, write));
      end
    end else if (variant == 1) begin
      for (int i = 0; i < RECORDS; i++) begin
        int slot = random_below(16) == 0 ? 0 : 1;
        bit write = random_below(4) == 0;
        bit [31:0] value = write ? 32'(random_below(3)) : (random_bit() ? last_value[slot] : 32'(random_below(3)));
        if (write) last_value[slot] = value;
        records.push_back(record(pool[slot], random32(), value, write));
      end
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        int slot = random_bit() ? 0 : 1;
        bit write = random_below(3) == 0;
        bit [31:0] value = write ? random32() : (random_below(4) != 0 ? last_value[slot] : random32());
        if (write) last_value[slot] = value;
        records.push_back(record(pool[slot], 32'h1234_5678, value, write));
      end
    end
  endfunction

  // Bank conflicts are built pass by pass. Every bucket holds a multiple of four records,
  // so every bucket starts in bank 0, and a beat of four equal digits lands in four banks.
  // Conflict beats use the digit groups 0-3, 4-7, 8-11 and 12-15 in turn, one digit per
  // lane, so conflict beats 4m to 4m+3 of a pass all go to bank m mod 4: sixteen records
  // into one FIFO in four cycles.
  // mode 0: every beat of every pass conflicts; 1: bursts at shifting offsets; 2: none
  function automatic void make_conflict(int mode, int shift);
    for (int i = 0; i < RECORDS; i++) begin
      pass_order[i] = i;
      pass_address[i] = '0;
    end
    for (int pass = 0; pass < 8; pass++) begin
      int conflicts = 0;
      int used = 0;
      int count[16];
      int start[16];
      for (int j = 0; j < BEATS; j++) conflict_beat[j] = mode == 0;
      if (mode == 1) begin
        for (int m = 0; m < 12; m++) begin
          int first = 3 + 29 * m + 3 * pass + shift;
          int length = 1 + (m + pass + shift) % 8;
          for (int j = first; j < first + length && j < BEATS; j++) conflict_beat[j] = 1'b1;
        end
      end
      for (int j = 0; j < BEATS; j++) conflicts += int'(conflict_beat[j]);
      for (int j = BEATS - 1; j >= 0 && conflicts % 16 != 0; j--) begin
        if (!conflict_beat[j]) begin
          conflict_beat[j] = 1'b1;
          conflicts++;
        end
      end
      for (int j = 0; j < BEATS; j++) begin
        if (conflict_beat[j]) begin
          int rotation = random_below(4);
          for (int k = 0; k < 4; k++) pass_digit[pass_order[4 * j + k]] = 4'(4 * (used % 4) + (k + rotation) % 4);
          used++;
        end else begin
          bit [3:0] digit = 4'(random_below(16));
          for (int k = 0; k < 4; k++) pass_digit[pass_order[4 * j + k]] = digit;
        end
      end
      for (int i = 0; i < RECORDS; i++) pass_address[i][4 * pass +: 4] = pass_digit[i];
      for (int d = 0; d < 16; d++) count[d] = 0;
      for (int i = 0; i < RECORDS; i++) count[pass_digit[i]]++;
      start[0] = 0;
      for (int d = 1; d < 16; d++) start[d] = start[d - 1] + count[d - 1];
      for (int p = 0; p < RECORDS; p++) begin
        int r = pass_order[p];
        pass_next[start[pass_digit[r]]] = r;
        start[pass_digit[r]]++;
      end
      for (int p = 0; p < RECORDS; p++) pass_order[p] = pass_next[p];
    end
    records.delete();
    for (int i = 0; i < RECORDS; i++) begin
      timestamp_now += 32'(random_range(1, 2));
      records.push_back(record(pass_address[i], timestamp_now, random32(), random_bit()));
    end
  endfunction

  // Distinct addresses that rise with the sorted row, in a random arrival order, so the
  // sorted row of each record is known. A fault on row r gives rows r-1 and r one address.
  // The later arrival then sorts to row r and carries the fault: a read of another value
  // after a later timestamp (raw), or a write at an equal timestamp (order).
  function automatic void make_placed(int fault_row, bit order);
    int arrival[RECORDS];
    int earlier;
    int later;
    for (int i = 0; i < RECORDS; i++) arrival[i] = i;
    for (int i = RECORDS - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      int swap = arrival[i];
      arrival[i] = arrival[j];
      arrival[j] = swap;
    end
    make_uniform(BEATS);
    for (int row = 0; row < RECORDS; row++) records[arrival[row]][31:0] = {10'(row), 22'(random32())};
    if (fault_row <= 0) return;
    earlier = arrival[fault_row - 1] < arrival[fault_row] ? arrival[fault_row - 1] : arrival[fault_row];
    later = arrival[fault_row - 1] < arrival[fault_row] ? arrival[fault_row] : arrival[fault_row - 1];
    records[later][31:0] = records[earlier][31:0];
    if (order) begin
      records[later][63:32] = records[earlier][63:32];
      records[later][96] = 1'b1;
    end else begin
      records[earlier][32] = 1'b0;
      records[later][63:32] = records[earlier][63:32] + 32'd1;
      records[later][95:64] = records[earlier][95:64] ^ 32'd1;
      records[later][96] = 1'b0;
    end
  endfunction

  // gap_style 0: none; 1: random gaps, some long
  function automatic int gap_for(int gap_style, int beat, int beats);
    int draw;
    if (gap_style == 0) return 0;
    if (beat == 0) return 10;
    if (beat == beats - 1) return 7;
    if (beat == 128) return 300;
    draw = random_below(100);
    if (draw < 25) return random_range(1, 4);
    if (draw < 29) return random_range(5, 40);
    return 0;
  endfunction

  // records as beats, tlast on beat last_index (none if negative)
  function automatic void queue_beats(int beats, int last_index, int gap_style);
    for (int j = 0; j < beats; j++) begin
      beat_t beat;
      beat.data = '0;
      for (int k = 0; k < 4; k++) beat.data[128 * k +: 128] = records[(4 * j + k) % records.size()];
      beat.last = j == last_index;
      beat.gap = 16'(gap_for(gap_style, j, beats));
      send_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_chunk(int gap_style);
    queue_beats(BEATS, BEATS - 1, gap_style);
  endfunction

  function automatic void queue_uniform(int chunks);
    for (int c = 0; c < chunks; c++) begin
      make_uniform(BEATS);
      queue_chunk(0);
    end
  endfunction

  // background AXI4-Lite traffic until a cfg reset
  task automatic axi_background();
    bit [31:0] value;
    bit ok;
    while (background_on && cfg_rst_n) begin
      int pick = random_below(6);
      if (pick == 0) begin
        axi_write(ADDR_CTRL, 32'h1, 4'hF, random_range(-2, 2), ok);
      end else if (pick == 1) begin
        axi_read(ADDR_ID, value, ok);
        if (ok && value != ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
      end else if (pick == 2) begin
        axi_read(ADDR_CTRL, value, ok);
        if (ok && value != 32'h1) fail($sformatf("CTRL reads 0x%08h while RUN is 1", value));
      end else begin
        axi_read(8'(4 * random_below(9)), value, ok);
      end
    end
  endtask

  // runs

  task automatic test_workload();
    want("chunk_fault_clean");
    check_bubbles = 1'b1;
    start_run();
    queue_uniform(6);
    wait_drained(30000, "workload");
    if (tlast_cycle.size() >= 6) begin
      longint span = tlast_cycle[5] - tlast_cycle[1];
      $display("workload: m_axis_tlast at core cycles %0d %0d %0d %0d %0d %0d", tlast_cycle[0], tlast_cycle[1],
               tlast_cycle[2], tlast_cycle[3], tlast_cycle[4], tlast_cycle[5]);
      $display("FIGURE chunk_cycles %0d", (span + 2) / 4);
    end else begin
      fail("workload: fewer than six chunks received");
    end
    check_counters("workload");
  endtask

  task automatic test_dense();
    want("chunk_fault_consecutive");
    check_bubbles = 1'b1;
    start_run();
    for (int variant = 0; variant < 3; variant++) begin
      make_dense(variant);
      queue_chunk(0);
    end
    wait_drained(20000, "dense");
    if (model_raw == 0 || model_order == 0) fail("dense: the chunks held no faults");
    check_counters("dense");
  endtask

  task automatic test_backpressure();
    bit [31:0] stalls;
    bit ok;
    start_run();
    low_percent = 8;
    low_shortest = 1;
    low_longest = 5;
    long_low_chunk = 1;
    long_low_length = 450;
    event_chunk.push_back(2);
    event_beat.push_back(248);
    event_length.push_back(60);
    event_chunk.push_back(2);
    event_beat.push_back(254);
    event_length.push_back(40);
    event_chunk.push_back(3);
    event_beat.push_back(252);
    event_length.push_back(25);
    event_chunk.push_back(3);
    event_beat.push_back(254);
    event_length.push_back(15);
    event_chunk.push_back(1);
    event_beat.push_back(254);
    event_length.push_back(20);

    // single faults on rows 1, 1,023 and 1,022, with a clean chunk after the first
    want("chunk_fault_row1");
    want("chunk_fault_clean_after_faulty");
    want("chunk_fault_clean");
    want("chunk_fault_row1023");
    want("chunk_fault_held_last");
    want("chunk_fault_beat255");
    want("chunk_fault_consecutive");
    make_placed(1, 1'b1);
    queue_chunk(0);
    queue_uniform(1);
    make_placed(RECORDS - 1, 1'b0);
    queue_chunk(0);
    make_placed(RECORDS - 2, 1'b1);
    queue_chunk(0);
    wait_drained(30000, "backpressure");
    check_counters("backpressure");
    axi_read(ADDR_STALLS, stalls, ok);
    if (!ok || stalls == 0) fail("backpressure: STALLS is 0");
  endtask

  task automatic test_gaps();
    check_bubbles = 1'b1;
    start_run();
    want("chunk_fault_row1");
    want("chunk_fault_consecutive");
    want("chunk_fault_clean_after_faulty");
    for (int c = 0; c < 3; c++) begin
      if (c == 0) make_placed(1, 1'b0);
      else make_uniform(BEATS);
      if (c == 1) for (int i = 0; i < RECORDS; i++) records[i][31:0] = {26'h2A5_0F3C, 6'(random_below(64))};
      queue_chunk(1);
    end
    wait_drained(20000, "gaps");
    check_counters("gaps");
  endtask

  // Short chunks use tlast on beat 100 (index 99), beat 255 (index 254) and beat 1 (index 0).
  task automatic test_framing();
    check_bubbles = 1'b1;
    start_run();
    want("chunk_fault_beat255");
    want("chunk_fault_clean_after_faulty");
    want("chunk_fault_row1023");

    // full chunks: one fault on row 1,020, none, one fault on row 1,023
    make_placed(RECORDS - 4, 1'b0);
    queue_chunk(0);
    make_uniform(100);
    queue_beats(100, 99, 0);
    queue_uniform(1);
    make_uniform(255);
    queue_beats(255, 254, 0);
    make_uniform(257);
    queue_beats(257, 256, 0);
    make_uniform(700);
    queue_beats(700, 699, 0);
    make_uniform(1);
    queue_beats(1, 0, 0);
    make_placed(RECORDS - 1, 1'b1);
    queue_chunk(0);
    wait_drained(20000, "framing, faulty chunks");
    if (model_framing != 5 || model_chunks != 3) fail("framing: model counts are not 5 faults and 3 chunks");
    check_counters("framing, faulty chunks");

    // core reset once ingress beat index 100 is taken
    queue_uniform(3);
    `WAIT_CORE(load_count == 101, 4000, "framing, beat 100")
    core_reset_pulse(6, -1);
    wait_drained(20000, "framing, after the core reset");
    if (model_framing != 1 || model_chunks != 2) fail("framing: the model does not see 1 fault and 2 chunks after the reset");
    check_counters("framing, after the core reset");
  endtask

  task automatic test_conflicts();
    bit [31:0] stalls;
    bit ok;
    start_run();
    pulse_period[0] = 7;
    pulse_length[0] = 1;
    pulse_period[1] = 11;
    pulse_length[1] = 2;
    pulse_period[2] = 13;
    pulse_length[2] = 4;
    make_conflict(0, 0);
    queue_chunk(0);
    wait_drained(16000, "conflicts, worst case");
    axi_read(ADDR_STALLS, stalls, ok);
    $display("conflicts: STALLS %0d after the worst-case chunk, core cycle %0d", stalls, core_cycle);
    if (!ok || stalls < 1024) fail($sformatf("conflicts: only %0d stall cycles in the worst-case chunk", stalls));
    make_conflict(1, 0);
    queue_chunk(0);
    make_conflict(1, 1);
    queue_chunk(0);
    wait_drained(30000, "conflicts");
    check_counters("conflicts");
  endtask

  task automatic test_core_reset();
    int done;
    int starts;
    int beat;
    bit [31:0] value;
    bit ok;
    start_run();
    low_percent = 4;
    low_shortest = 1;
    low_longest = 3;
    want("chunk_fault_reset_clean");
    make_faulty();
    queue_chunk(0);
    queue_uniform(5);

    // minimum length while both streams move, inside the faulty chunk
    beat = random_range(100, 160);
    `WAIT_CORE(rx_beat >= beat, 8000, "core reset 1, egress")
    core_cycles(random_below(5));
    core_reset_pulse(4, -1);
    done = rx_done;
    `WAIT_CORE(rx_done > done, 8000, "core reset 1, next chunk")
    core_cycles(20);
    check_register(ADDR_FRAMING, model_framing, '1, "core reset 1, FRAMING");
    check_register(ADDR_CHUNKS, model_chunks, '1, "core reset 1, CHUNKS");

    // long reset while sorting; the sender stays quiet and offers again in the first cycle after it
    starts = chunk_starts;
    `WAIT_CORE(chunk_starts > starts && load_count == 0, 8000, "core reset 2, chunk loaded")
    core_cycles(300 + random_below(600));
    send_drop_in_reset = 1'b1;
    fork
      core_reset_pulse(40, -1);
      begin
        core_cycles(8);
        axi_read(ADDR_STATUS, value, ok);
        if (!ok || !value[3]) fail($sformatf("STATUS reads 0x%08h during a core reset", value));
      end
    join
    `WAIT_CORE(core_high_edges > 20, 100, "core reset 2, release")
    send_drop_in_reset = 1'b0;

    // random time and length
    core_cycles(random_below(3000));
    core_reset_pulse(random_range(4, 12), random_below(2));
    done = rx_done;
    queue_uniform(2);
    wait_drained(30000, "core reset, end");
    if (rx_done < done + 2) fail("core reset 3: fewer than two chunks after recovery");
    check_counters("core reset, end");
    check_register(ADDR_STATUS, 32'h1, '1, "core reset, STATUS");
  endtask

  task automatic test_cfg_reset();
    bit [31:0] value;
    bit ok;
    want("chunk_fault_clean");
    start_run();
    low_percent = 3;
    low_shortest = 1;
    low_longest = 4;
    queue_uniform(5);

    // reset alone during a read or write, both streams moving
    background_on = 1'b1;
    fork
      axi_background();
    join_none
    `WAIT_CORE(rx_beat >= 60, 8000, "cfg reset 1, egress")
    `WAIT_CORE(axi_reads_active + axi_writes_active > 0, 100, "cfg reset 1, access")
    core_cycles(random_below(4));
    background_on = 1'b0;
    fork
      cfg_reset_pulse(random_range(4, 7), -1);
      begin
        `WAIT_CORE(!cfg_rst_n && cfg_low_edges >= 3, 100, "cfg reset 1, in reset")
        axi_hold_in_reset = 1'b1;
        axi_read(ADDR_CTRL, value, ok);
        axi_hold_in_reset = 1'b0;
      end
    join
    if (!ok) fail("cfg reset 1: the read offered during the reset did not complete after it");
    else if (value != 0) fail($sformatf("cfg reset 1: CTRL reads 0x%08h", value));
    wait_idle(20000, "cfg reset 1, accepted chunks");
    core_cycles(400);
    check_counters("cfg reset 1");
    check_register(ADDR_STATUS, 32'h0, '1, "cfg reset 1, STATUS");
    write_ctrl(32'h1);

    // reset alone with the write address waiting for its data
    `WAIT_CORE(rx_beat >= 30, 8000, "cfg reset 2, egress")
    fork
      axi_write(ADDR_CTRL, 32'h1, 4'hF, 6, ok);
      begin
        cfg_cycles(2);
        cfg_reset_pulse(4, -1);
      end
      begin
        `WAIT_CORE(!cfg_rst_n && cfg_low_edges >= 3, 100, "cfg reset 2, in reset")
        axi_hold_in_reset = 1'b1;
        write_ctrl(32'h1);
        axi_hold_in_reset = 1'b0;
      end
    join
    check_register(ADDR_CTRL, 32'h1, '1, "cfg reset 2, CTRL");
    wait_drained(30000, "cfg reset, end");
    check_counters("cfg reset, end");
  endtask

  // variants: core alone, cfg alone, both; falling in either core cycle of a cfg_clk cycle
  task automatic test_reset_length();
    want("chunk_fault_clean");
    start_run();
    for (int variant = 0; variant < 6; variant++) begin
      int done = rx_done;
      bit core_involved = variant != 2 && variant != 3;
      bit cfg_involved = variant >= 2;
      string what = $sformatf("reset variant %0d", variant);
      queue_uniform(2);
      `WAIT_CORE(rx_done > done, 12000, what)
      core_cycles(random_below(2500));
      send_flush_on_reset = core_involved;
      case (variant)
        0: core_reset_pulse(4, 0);
        1: core_reset_pulse(4, 1);
        2: cfg_reset_pulse(4, 0);
        3: cfg_reset_pulse(4, 1);
        4: fork
             core_reset_pulse(4, 0);
             begin
               core_cycles(1);
               cfg_reset_pulse(4, 1);
             end
           join
        default: fork
             cfg_reset_pulse(4, 0);
             begin
               core_cycles(3);
               core_reset_pulse(4, 1);
             end
           join
      endcase
      send_flush_on_reset = 1'b0;
      cfg_cycles(4);
      if (!core_involved) wait_idle(20000, what);
      core_cycles(20);
      check_counters(what);
      if (core_involved) check_register(ADDR_STALLS, 32'h0, '1, {what, ", STALLS"});
      check_register(ADDR_CTRL, cfg_involved ? 32'h0 : 32'h1, '1, {what, ", CTRL"});
      check_register(ADDR_STATUS, cfg_involved ? 32'h0 : 32'h1, '1, {what, ", STATUS"});
      check_register(ADDR_ID, ID_VALUE, '1, {what, ", ID"});
      if (cfg_involved) write_ctrl(32'h1);
    end
    queue_uniform(1);
    wait_drained(12000, "reset length, end");
    check_counters("reset length, end");
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] stalls;
    bit [31:0] first_data;
    bit [31:0] second_data;
    bit ok;

    // reset values
    check_register(ADDR_CTRL, 32'h0, '1, "reset CTRL");
    check_register(ADDR_STATUS, 32'h0, '1, "reset STATUS");
    check_register(ADDR_CHUNKS, 32'h0, '1, "reset CHUNKS");
    check_register(ADDR_FRAMING, 32'h0, '1, "reset FRAMING");
    check_register(ADDR_RAW_FAULTS, 32'h0, '1, "reset RAW_FAULTS");
    check_register(ADDR_ORDER_FAULTS, 32'h0, '1, "reset ORDER_FAULTS");
    check_register(ADDR_STALLS, 32'h0, '1, "reset STALLS");
    check_register(ADDR_LAST_CHUNK, 32'h0, '1, "reset LAST_CHUNK");
    check_register(ADDR_ID, ID_VALUE, '1, "ID");
    check_register(8'h23, ID_VALUE, '1, "ID, address bits 1:0 ignored");
    check_register(8'h24, 32'h0, '1, "unmapped 0x24");
    check_register(8'h40, 32'h0, '1, "unmapped 0x40");
    check_register(8'hFC, 32'h0, '1, "unmapped 0xFC");

    // CTRL writes, strobes and channel order
    axi_ready_random = 1'b1;
    write_ctrl(32'h1, 4'hF, 3);
    check_register(ADDR_CTRL, 32'h1, '1, "CTRL after AW before W");
    write_ctrl(32'h0, 4'hE, 0);
    check_register(ADDR_CTRL, 32'h1, '1, "CTRL after a write with wstrb[0] low");
    write_ctrl(32'hFFFF_FFFC, 4'hF, -3);
    check_register(ADDR_CTRL, 32'h0, '1, "CTRL after W before AW");
    write_ctrl(32'hFFFF_FFFD, 4'hF, 0);
    check_register(ADDR_CTRL, 32'h1, '1, "CTRL other bits read 0");
    check_register(8'h02, 32'h1, '1, "CTRL, address bits 1:0 ignored");
    axi_write(ADDR_ID, 32'h0, 4'hF, 0, ok);
    check_register(ADDR_ID, ID_VALUE, '1, "ID after a write");
    axi_write(ADDR_CHUNKS, 32'h5555_5555, 4'hF, 0, ok);
    check_register(ADDR_CHUNKS, 32'h0, '1, "CHUNKS after a write");
    axi_write(8'h30, 32'hFFFF_FFFF, 4'hF, -1, ok);
    check_register(8'h30, 32'h0, '1, "unmapped 0x30 after a write");
    check_register(ADDR_CTRL, 32'h1, '1, "CTRL after writes elsewhere");
    axi_ready_random = 1'b0;

    // a second access offered while a response waits
    axi_read_pair(ADDR_ID, ADDR_CTRL, 5, first_data, second_data);
    if (first_data != ID_VALUE || second_data != 32'h1) begin
      fail($sformatf("pipelined reads of ID and CTRL return 0x%08h and 0x%08h", first_data, second_data));
    end
    axi_write_pair(ADDR_CTRL, 32'h0, 32'h1, 5);
    model_run = 1'b1;
    check_register(ADDR_CTRL, 32'h1, '1, "CTRL after two pipelined writes");
    core_cycles(10);
    check_register(ADDR_STATUS, 32'h1, '1, "STATUS running and idle");

    // a chunk without bank conflicts or backpressure never stalls
    write_ctrl(32'h3);
    make_conflict(2, 0);
    queue_chunk(0);
    wait_drained(8000, "registers, first chunk");
    check_counters("registers, first chunk");
    check_register(ADDR_STALLS, 32'h0, '1, "STALLS without conflicts or backpressure");

    // STATUS inside a chunk and while sorting
    make_dense(0);
    queue_chunk(0);
    send_queue[20].gap = 16'd200;
    `WAIT_CORE(load_count == 20, 2000, "registers, 20 beats")
    core_cycles(20);
    check_register(ADDR_STATUS, 32'h7, '1, "STATUS inside a chunk");
    `WAIT_CORE(load_count == 0, 2000, "registers, chunk loaded")
    core_cycles(100);
    check_register(ADDR_STATUS, 32'h3, '1, "STATUS while sorting");

    // backpressure across the whole sweep
    long_low_length = 400;
    long_low_armed = 1'b1;
    `WAIT_CORE(ready_low_left > 0, 4000, "registers, egress held")
    core_cycles(50);
    check_register(ADDR_STATUS, 32'h3, '1, "STATUS while the egress is held");
    wait_drained(12000, "registers, second chunk");
    check_counters("registers, second chunk");
    axi_read(ADDR_STALLS, stalls, ok);
    if (!ok || stalls < 300) fail($sformatf("STALLS reads %0d after 400 cycles of backpressure", stalls));
    check_register(ADDR_STATUS, 32'h1, '1, "STATUS idle again");

    // CLEAR only with wstrb[0]
    write_ctrl(32'h2, 4'hE, 0);
    core_cycles(10);
    check_counters("registers, CLEAR without wstrb[0]");
    check_register(ADDR_STALLS, stalls, '1, "STALLS kept without wstrb[0]");
    write_ctrl(32'h3);
    check_counters("registers, CLEAR");
    check_register(ADDR_STALLS, 32'h0, '1, "STALLS after CLEAR");
    check_register(ADDR_CTRL, 32'h1, '1, "CTRL after CLEAR");

    // RUN low holds a chunk back
    write_ctrl(32'h0);
    core_cycles(10);
    check_register(ADDR_STATUS, 32'h0, '1, "STATUS with RUN 0");
    make_dense(1);
    queue_chunk(0);
    core_cycles(300);
    write_ctrl(32'h1);
    wait_drained(8000, "registers, third chunk");
    check_counters("registers, third chunk");

    // RUN falling inside a chunk takes effect at its end; the chunk has one fault, on row 518
    want("chunk_fault_consecutive");
    want("chunk_fault_clean_after_faulty");
    make_placed(518, 1'b0);
    queue_chunk(0);
    send_queue[100].gap = 16'd300;
    queue_uniform(1);
    `WAIT_CORE(load_count == 100, 2000, "registers, RUN inside a chunk")
    write_ctrl(32'h0);
    wait_idle(8000, "registers, chunk after RUN fell");
    core_cycles(200);
    check_register(ADDR_STATUS, 32'h0, '1, "STATUS after RUN fell inside a chunk");
    write_ctrl(32'h1);
    wait_drained(8000, "registers, chunk held by RUN");
    check_counters("registers, RUN inside a chunk");

    // write and read in the same cycle
    fork
      write_ctrl(32'h0);
      axi_read(ADDR_CTRL, value, ok);
    join
    if (!ok) fail("CTRL read beside a write did not complete");
    else if (aw_edge == ar_edge && value != 32'h1) fail($sformatf("CTRL read in the cycle of a write returns 0x%08h, not the old value", value));
    else if (value != 32'h0 && value != 32'h1) fail($sformatf("CTRL read beside a write returns 0x%08h", value));
    check_register(ADDR_CTRL, 32'h0, '1, "CTRL after the write beside a read");

    // busy with every chunk that the ingress shows, from idle and behind a chunk held at its last beat
    write_ctrl(32'h1);
    wait_drained(2000, "registers, before the busy trials");
    for (int offset = 1; offset <= 4; offset++) status_busy_trial(offset, 1'b0);
    wait_drained(8000, "registers, busy trials from idle");
    gate_beat = BEATS - 1;
    make_uniform(BEATS);
    queue_chunk(0);
    for (int offset = 1; offset <= 4; offset++) status_busy_trial(offset, 1'b1);
    gate_beat = -1;
    gate_on = 1'b0;
    wait_drained(8000, "registers, busy trials");
    check_counters("registers, busy trials");
  endtask

  // Interface of mts (Registers) counts a chunk that is loading as busy, so STATUS never
  // shows bit 2 (ingress inside a chunk) without bit 1. The first beat of a chunk is taken
  // offset core edges before the AR handshake of a STATUS read, from idle or at the edge
  // that takes the last beat of the chunk before it.
  task automatic status_busy_trial(input int offset, input bit behind);
    string what;
    longint read_edge;
    longint taken;
    bit [31:0] value;
    if (behind) what = $sformatf("STATUS read %0d edges after a first beat taken with the last beat before it", offset);
    else what = $sformatf("STATUS read %0d edges after a first beat from idle", offset);
    if (behind) begin
      `WAIT_CORE(gate_on && sample_m_tvalid && send_queue.size() == 0 && !s_axis_tvalid, 8000, what)
    end else begin
      wait_drained(8000, what);
    end
    send_at = 0;
    make_uniform(BEATS);
    queue_chunk(0);
    core_cycles(4);
    @(posedge cfg_clk);
    read_edge = core_cycle + 6;
    send_at = read_edge - offset;
    if (behind) gate_take_at = read_edge - offset;
    read_timed(ADDR_STATUS, value, taken);
    if (taken != read_edge) fail($sformatf("%s: read taken at core edge %0d, expected %0d", what, taken, read_edge));
    else if (ingress_edge != read_edge - offset) fail($sformatf("%s: first beat not taken at core edge %0d", what, read_edge - offset));
    else if (behind && tlast_cycle[$] != read_edge - offset) fail($sformatf("%s: last beat not taken at core edge %0d", what, read_edge - offset));
    else if (value[2] && !value[1]) fail($sformatf("%s: STATUS reads 0x%08h, ingress inside a chunk but not busy", what, value));
    else if (offset >= 3 && value[2:0] != 3'b111) fail($sformatf("%s: STATUS reads 0x%08h, expected RUN, busy and inside a chunk", what, value));
    if (verbose) $display("core cycle %0d: %s: STATUS 0x%08h", core_cycle, what, value);
    send_at = -1;
    gate_take_at = -1;
    gate_on = 1'b0;
  endtask

  // a reset of one domain with RUN and the CLEAR toggle at either value fires no command
  task automatic cfg_reset_quiet(input string what);
    send_hold = 1'b1;
    queue_uniform(1);
    cfg_reset_pulse(random_range(4, 6), -1);
    cfg_cycles(4);
    check_counters(what);
    check_register(ADDR_CTRL, 32'h0, '1, {what, ", CTRL"});
    check_register(ADDR_STATUS, 32'h0, '1, {what, ", STATUS"});
    send_hold = 1'b0;
    core_cycles(300);
    write_ctrl(32'h1);
  endtask

  task automatic core_reset_quiet(input string what);
    send_hold = 1'b1;
    core_reset_pulse(random_range(4, 8), random_below(2));
    cfg_cycles(4);
    check_counters(what);
    check_register(ADDR_STALLS, 32'h0, '1, {what, ", STALLS"});
    check_register(ADDR_CTRL, 32'(model_run), '1, {what, ", CTRL"});
    check_register(ADDR_STATUS, 32'(model_run), '1, {what, ", STATUS"});
    send_hold = 1'b0;
  endtask

  task automatic test_toggles();
    start_run();

    // cfg reset: CLEAR toggle 0, RUN 1; one fault, on row 4, ahead of a clean chunk
    want("chunk_fault_clean_after_faulty");
    make_placed(4, 1'b1);
    queue_chunk(0);
    wait_drained(8000, "toggles, chunk 1");
    cfg_reset_quiet("cfg reset, toggle 0, RUN 1");
    wait_drained(8000, "toggles, chunk 2");

    // cfg reset: CLEAR toggle 1, RUN 1
    write_ctrl(32'h3);
    queue_uniform(1);
    wait_drained(8000, "toggles, chunk 3");
    check_counters("toggles, one CLEAR");
    cfg_reset_quiet("cfg reset, toggle 1, RUN 1");
    wait_drained(8000, "toggles, chunk 4");

    // cfg reset: CLEAR toggle 0 after two writes, RUN 0
    write_ctrl(32'h3);
    write_ctrl(32'h3);
    check_counters("toggles, two CLEARs");
    write_ctrl(32'h0);
    cfg_reset_quiet("cfg reset, toggle 0, RUN 0");
    wait_drained(8000, "toggles, chunk 5");

    // core reset: CLEAR toggle 0, RUN 1
    core_reset_quiet("core reset, toggle 0, RUN 1");

    // core reset: CLEAR toggle 1, RUN 1
    write_ctrl(32'h3);
    queue_uniform(1);
    wait_drained(8000, "toggles, chunk 6");
    core_reset_quiet("core reset, toggle 1, RUN 1");

    // core reset: CLEAR toggle 1, RUN 0
    write_ctrl(32'h0);
    core_reset_quiet("core reset, toggle 1, RUN 0");
    queue_uniform(1);
    core_cycles(300);
    write_ctrl(32'h1);
    wait_drained(8000, "toggles, chunk 7");
    check_counters("toggles, end");
  endtask

  // CLEAR and counter reads among events

  // one address and one timestamp, so every row after the first has an ordering
  // fault; the values alternate, so three reads in four have a read-after-write fault
  function automatic void make_faulty();
    bit [31:0] address = random32();
    bit [31:0] timestamp = random32();
    records.delete();
    for (int i = 0; i < RECORDS; i++) records.push_back(record(address, timestamp, 32'(i % 2), i % 4 == 1));
  endfunction

  // The counters restart at core edge clear_edge + 1. A beat counts one edge after its
  // handshake and a framing fault two edges after its beat, so those up to clear_edge
  // and clear_edge - 1 are gone.
  function automatic void apply_clear(longint clear_edge);
    model_chunks -= history_chunks[slot(clear_edge)];
    model_raw -= history_raw[slot(clear_edge)];
    model_order -= history_order[slot(clear_edge)];
    model_framing -= history_framing[slot(clear_edge - 1)];
    if (tlast_cycle.size() == 0 || tlast_cycle[$] <= clear_edge) model_last_chunk = '0;
  endfunction

  // A CTRL write of RUN and CLEAR, taken at a core edge known beforehand. From the cfg_clk
  // edge x awaited here, axi_write offers both channels after edge x + 2, the slave raises
  // its ready after x + 4 and takes the write at x + 6. A planned ingress or egress beat
  // is placed at an offset from that edge.
  task automatic clear_planned(input int take_offset, input int send_offset, output longint clear_edge);
    bit ok;
    @(posedge cfg_clk);
    clear_edge = core_cycle + 6;
    if (take_offset != NO_BEAT) gate_take_at = clear_edge + take_offset;
    if (send_offset != NO_BEAT) send_at = clear_edge + send_offset;
    axi_write(ADDR_CTRL, 32'h3, 4'hF, 0, ok);
    if (!ok) fail("CLEAR write did not complete");
    else if (aw_core_edge != clear_edge) fail($sformatf("CLEAR write taken at core edge %0d, expected %0d", aw_core_edge, clear_edge));
    if (verbose) $display("core cycle %0d: CLEAR taken at core edge %0d", core_cycle, clear_edge);
  endtask

  task automatic read_timed(input bit [7:0] address, output bit [31:0] value, output longint taken);
    bit ok;
    axi_read(address, value, ok);
    taken = ar_core_edge;
    if (!ok) fail($sformatf("read of 0x%02h did not complete", address));
  endtask

  // beat 255 of a faulty chunk taken at offset edges from the CLEAR
  task automatic clear_beat_trial(input int offset);
    string what = $sformatf("beat 255 at CLEAR %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    longint clear_edge;
    int raw_rows = 0;
    int order_rows = 0;
    bit [31:0] last_chunk;
    bit counted = offset > 0;
    `WAIT_CORE(gate_on && sample_m_tvalid && expected_queue.size() > 0, 8000, what)
    core_cycles(20);
    check_counters({what, ", before"});
    for (int k = 0; k < 4; k++) begin
      raw_rows += int'(expected_queue[0][160 * k + 130]);
      order_rows += int'(expected_queue[0][160 * k + 131]);
    end
    last_chunk = {5'd0, 11'(chunk_order + order_rows), 5'd0, 11'(chunk_raw + raw_rows)};
    clear_planned(offset, NO_BEAT, clear_edge);
    core_cycles(6);
    if (tlast_cycle.size() == 0 || tlast_cycle[$] != clear_edge + offset) fail($sformatf("%s: beat 255 not taken at core edge %0d", what, clear_edge + offset));
    check_register(ADDR_CHUNKS, counted ? 32'd1 : 32'd0, '1, {what, ", CHUNKS"});
    check_register(ADDR_RAW_FAULTS, counted ? 32'(raw_rows) : 32'd0, '1, {what, ", RAW_FAULTS"});
    check_register(ADDR_ORDER_FAULTS, counted ? 32'(order_rows) : 32'd0, '1, {what, ", ORDER_FAULTS"});
    check_register(ADDR_LAST_CHUNK, counted ? last_chunk : 32'd0, '1, {what, ", LAST_CHUNK"});
    check_register(ADDR_FRAMING, 32'd0, '1, {what, ", FRAMING"});
    apply_clear(clear_edge);
    gate_take_at = -1;
    gate_on = 1'b0;
  endtask

  // a one-beat chunk whose framing fault is sampled at offset edges from the CLEAR
  task automatic clear_framing_trial(input int offset);
    string what = $sformatf("framing fault at CLEAR %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    longint clear_edge;
    make_uniform(1);
    queue_beats(1, 0, 0);
    `WAIT_CORE(send_queue.size() == 0 && !s_axis_tvalid, 200, what)
    core_cycles(10);
    check_counters({what, ", before"});
    send_at = 0;
    make_uniform(1);
    queue_beats(1, 0, 0);
    clear_planned(NO_BEAT, offset - 1, clear_edge);
    core_cycles(10);
    if (ingress_edge != clear_edge + offset - 1) fail($sformatf("%s: beat not taken at core edge %0d", what, clear_edge + offset - 1));
    send_at = -1;
    check_register(ADDR_FRAMING, offset > 0 ? 32'd1 : 32'd0, '1, {what, ", FRAMING"});
    apply_clear(clear_edge);
    check_counters({what, ", after"});
  endtask

  // Interface of mts (Requests that meet) says that a counter reads 0 after a CLEAR that
  // meets its event, and that the event is lost, but not at which core edge a CLEAR acts.
  // The edges come from Specification of mts (Control and status): a CLEAR written at cfg
  // edge w zeroes the counters at the next core edge, a beat counts one core edge after
  // its handshake, and a framing fault or a stall cycle at the edge that samples it.
  // The framing fault of a beat is sampled two edges after the beat, as Framing and the
  // ingress in the same document describes the skid head and the registered fault pulse.
  task automatic test_clear_race();
    int offsets[5] = '{1, 2, 0, -1, -2};
    longint clear_edge;
    longint first_edge;
    longint second_edge;
    bit [31:0] first;
    bit [31:0] second;
    want("chunk_fault_clear");
    want("chunk_fault_consecutive");
    want("chunk_fault_held_last");
    start_run();

    // stall high in every cycle around the CLEAR
    make_faulty();
    queue_chunk(0);
    gate_beat = 100;
    `WAIT_CORE(gate_on, 6000, "clear_race, egress held")
    core_cycles(40);
    read_timed(ADDR_STALLS, first, first_edge);
    read_timed(ADDR_STALLS, second, second_edge);
    if (second - first != 32'(second_edge - first_edge)) fail($sformatf("STALLS rose by %0d in %0d cycles with the egress held", second - first, second_edge - first_edge));
    clear_planned(NO_BEAT, NO_BEAT, clear_edge);
    read_timed(ADDR_STALLS, first, first_edge);
    if (first != 32'(first_edge - clear_edge - 2)) begin
      fail($sformatf("stall in every cycle: STALLS reads %0d at core edge %0d, CLEAR at %0d, expected %0d",
                     first, first_edge, clear_edge, first_edge - clear_edge - 2));
    end
    apply_clear(clear_edge);
    check_counters("stall in every cycle");
    gate_on = 1'b0;
    gate_beat = -1;

    // beats in every cycle around the CLEAR
    `WAIT_CORE(rx_beat >= 180, 2000, "clear_race, egress sweep")
    clear_planned(NO_BEAT, NO_BEAT, clear_edge);
    for (longint cycle = clear_edge - 1; cycle <= clear_edge + 1; cycle++) begin
      if (!history_egress[slot(cycle)]) fail($sformatf("beats in every cycle: no egress beat at core edge %0d", cycle));
    end
    wait_drained(4000, "clear_race, first chunk");
    apply_clear(clear_edge);
    if (model_chunks != 1 || model_raw == 0 || model_raw >= 767) fail("beats in every cycle: the CLEAR did not land inside the sweep");
    check_counters("beats in every cycle");

    // beat 255 of each chunk before, at and after the CLEAR
    gate_beat = BEATS - 1;
    for (int i = 0; i < 5; i++) begin
      make_faulty();
      queue_chunk(0);
    end
    foreach (offsets[i]) clear_beat_trial(offsets[i]);
    gate_beat = -1;
    wait_drained(12000, "clear_race, beat trials");
    check_counters("clear_race, beat trials");

    // framing faults before, at and after the CLEAR
    foreach (offsets[i]) clear_framing_trial(offsets[i]);
  endtask

  // Every read must return the counter as it was after the core edge one core cycle before
  // the AR handshake (Specification of mts, Control and status). The bench model gives that
  // value for the beat counters and FRAMING. STALLS rises by at most one a cycle, and by
  // exactly one a cycle while the egress is held.
  task automatic coherent_read(input bit [7:0] address);
    bit [31:0] value;
    bit [31:0] expected;
    longint taken;
    string name;
    read_timed(address, value, taken);
    reads_done++;
    case (address)
      ADDR_CHUNKS: begin
        name = "CHUNKS";
        expected = history_chunks[slot(taken - 2)];
      end
      ADDR_FRAMING: begin
        name = "FRAMING";
        expected = history_framing[slot(taken - 3)];
      end
      ADDR_RAW_FAULTS: begin
        name = "RAW_FAULTS";
        expected = history_raw[slot(taken - 2)];
      end
      ADDR_ORDER_FAULTS: begin
        name = "ORDER_FAULTS";
        expected = history_order[slot(taken - 2)];
      end
      ADDR_LAST_CHUNK: begin
        name = "LAST_CHUNK";
        expected = history_last_chunk[slot(taken - 2)];
      end
      default: begin
        name = "STALLS";
        expected = value;
        if (stalls_seen) begin
          bit [31:0] step = value - stalls_value;
          longint cycles = taken - stalls_edge;
          bit steady = stalls_steady_from >= 0 && stalls_edge - 1 >= stalls_steady_from;
          if (step > 32'(cycles) || (steady && step != 32'(cycles))) begin
            fail($sformatf("STALLS read 0x%08h at core edge %0d after 0x%08h at %0d%s", value, taken, stalls_value, stalls_edge,
                           steady ? " with the stall high in every cycle" : ""));
          end
        end
        stalls_seen = 1'b1;
        stalls_value = value;
        stalls_edge = taken;
      end
    endcase
    if (value != expected) fail($sformatf("%s read 0x%08h at core edge %0d, but held 0x%08h after edge %0d", name, value, taken, expected, taken - 1));
  endtask

  // A read placed on a carry that the bench holds back: the beat or the framing fault
  // lands so that the counter carries at the edge that the read samples, one edge
  // before it, or one edge after it, in turn.
  task automatic carry_read();
    int offset = carries_done % 3 == 0 ? 0 : carries_done % 3 == 1 ? -1 : 1;
    longint read_edge;
    longint beat_edge;
    bit framing = send_at == 0;
    if (!framing) `WAIT_CORE(sample_m_tvalid, 100, "coherent, held beat")
    @(posedge cfg_clk);
    read_edge = core_cycle + 6;
    if (framing) begin
      beat_edge = read_edge - 3 + offset;
      send_at = beat_edge;
      coherent_read(ADDR_FRAMING);
      if (ingress_edge != beat_edge) fail($sformatf("coherent: framing beat not taken at core edge %0d", beat_edge));
      send_at = -1;
    end else begin
      beat_edge = read_edge - 2 + offset;
      gate_take_at = beat_edge;
      coherent_read(carry_address);
      if (!history_egress[slot(beat_edge)]) fail($sformatf("coherent: held beat not taken at core edge %0d", beat_edge));
      gate_take_at = -1;
      gate_on = 1'b0;
    end
    if (ar_core_edge != read_edge) fail($sformatf("coherent: read taken at core edge %0d, expected %0d", ar_core_edge, read_edge));
    carries_done++;
  endtask

  // reads at a random spacing, so that they fall at every phase of the carries
  task automatic coherent_reads(input bit [5:0] mask);
    int next = 0;
    while (reading) begin
      if (send_at == 0 || (gate_on && gate_take_at < 0 && carry_address != 0 && sample_m_tvalid)) begin
        carry_read();
      end else if (mask[next]) begin
        if (random_bit()) @(posedge cfg_clk);
        coherent_read(ADDR_CHUNKS + 8'(4 * next));
      end
      next = (next + 1) % 6;
    end
  endtask

  task automatic stalls_reads_until(input longint last);
    while (core_cycle < last) begin
      if (random_bit()) @(posedge cfg_clk);
      coherent_read(ADDR_STALLS);
    end
  endtask

  // The carries are limited by the run's length. STALLS crosses bit 15 to 16 after 65,536
  // held cycles. RAW_FAULTS, ORDER_FAULTS and FRAMING would need 130,000 to 200,000 more
  // cycles each to get there, so ORDER_FAULTS and FRAMING stop after the carry from bit 12
  // to 13, RAW_FAULTS after bit 11 to 12 and CHUNKS after bit 2 to 3. No counter reaches
  // bit 31.
  task automatic test_coherent();
    longint carry_edge;
    longint target;
    want("chunk_fault_clean_after_faulty");
    start_run();

    // nine faulty chunks, read while they leave
    for (int i = 0; i < 9; i++) begin
      make_faulty();
      queue_chunk(0);
    end
    reading = 1'b1;
    carry_reads = 1'b1;
    fork
      coherent_reads(6'b111111);
      begin
        wait_drained(30000, "coherent, faulty chunks");
        reading = 1'b0;
      end
    join
    if (model_order < 32'h2000 || model_raw < 32'h1000 || model_chunks < 8) fail("coherent: the faulty chunks did not reach their carries");

    // one-beat chunks, each a framing fault
    for (int i = 0; i < 8200; i++) begin
      make_uniform(1);
      queue_beats(1, 0, 0);
    end
    reading = 1'b1;
    fork
      coherent_reads(6'b000010);
      begin
        wait_drained(30000, "coherent, framing faults");
        reading = 1'b0;
      end
    join
    carry_reads = 1'b0;
    if (model_framing < 32'h2000) fail("coherent: FRAMING did not reach 0x2000");

    // STALLS across 0xFFFF with the egress held
    make_uniform(BEATS);
    queue_chunk(0);
    gate_beat = 40;
    `WAIT_CORE(gate_on, 6000, "coherent, egress held")
    core_cycles(40);
    stalls_steady_from = core_cycle;
    coherent_read(ADDR_STALLS);
    if (stalls_value > 32'hF000) fail($sformatf("coherent: STALLS already 0x%08h", stalls_value));
    carry_edge = stalls_edge - 1 + longint'(32'h1_0000 - stalls_value);
    stalls_reads_until(carry_edge - 24);

    // the first read after the carry samples the carry edge or the one after it
    @(posedge cfg_clk);
    target = carry_edge + 1 + (carry_edge + 1 - core_cycle) % 2;
    while (core_cycle < target - 6) @(posedge cfg_clk);
    coherent_read(ADDR_STALLS);
    if (stalls_edge != target || stalls_value < 32'h1_0000 || stalls_value > 32'h1_0001) begin
      fail($sformatf("coherent: STALLS read 0x%08h at core edge %0d, planned for %0d just after the carry", stalls_value, stalls_edge, target));
    end
    stalls_reads_until(carry_edge + 200);
    gate_on = 1'b0;
    gate_beat = -1;
    stalls_steady_from = -1;
    wait_drained(6000, "coherent, held chunk");
    coherent_read(ADDR_STALLS);
    check_counters("coherent, end");
    $display("coherent: %0d reads, %0d on carries; STALLS 0x%08h, FRAMING 0x%08h, RAW_FAULTS 0x%08h, ORDER_FAULTS 0x%08h, CHUNKS %0d",
             reads_done, carries_done, stalls_value, model_framing, model_raw, model_order, model_chunks);
  endtask

  function automatic void split_list(input string text, ref string items[$]);
    for (int start = 0; start < text.len(); ) begin
      int stop = start;
      while (stop < text.len() && text[stop] != ",") stop++;
      items.push_back(text.substr(start, stop - 1));
      start = stop + 1;
    end
  endfunction

  task automatic run_test(input string name);
    if (name == "workload") test_workload();
    else if (name == "dense") test_dense();
    else if (name == "backpressure") test_backpressure();
    else if (name == "gaps") test_gaps();
    else if (name == "framing") test_framing();
    else if (name == "conflicts") test_conflicts();
    else if (name == "core_reset") test_core_reset();
    else if (name == "cfg_reset") test_cfg_reset();
    else if (name == "reset_length") test_reset_length();
    else if (name == "registers") test_registers();
    else if (name == "toggles") test_toggles();
    else if (name == "clear_race") test_clear_race();
    else if (name == "coherent") test_coherent();
    else fail($sformatf("unknown test %s", name));
  endtask

  // watchdog
  task automatic watchdog();
    #(period * real'(watchdog_cycles));
    fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    errors = 0;
    monitors_on = 1'b0;
    core_edge_time = -1.0;
    cfg_edge_time = -1.0;
    core_cycle = 0;
    cfg_cycle = 0;
    cfg_phase = 1'b0;
    core_low_edges = 0;
    core_high_edges = 1000;
    cfg_low_edges = 0;
    cfg_high_edges = 1000;
    core_fall_count = 0;
    cfg_fall_count = 0;
    core_was_reset = 1'b0;
    cfg_was_reset = 1'b0;
    send_queue.delete();
    send_hold = 1'b0;
    send_drop_in_reset = 1'b0;
    send_flush_on_reset = 1'b0;
    ingress_took = 1'b0;
    load_count = 0;
    load_dropping = 1'b0;
    chunk_starts = 0;
    no_start = 1'b1;
    accept_watch = 1'b0;
    accept_wait = 0;
    expected_queue.delete();
    receiver_on = 1'b0;
    rx_beat = 0;
    rx_done = 0;
    rx_reset_seen = 1'b0;
    tlast_cycle.delete();
    check_bubbles = 1'b0;
    egress_took = 1'b0;
    pending_egress = 1'b0;
    pending_data = '0;
    pending_last = 1'b0;
    low_percent = 0;
    low_shortest = 1;
    low_longest = 1;
    ready_low_left = 0;
    valid_cycles = 0;
    for (int i = 0; i < 16; i++) begin
      pulse_period[i] = 0;
      pulse_length[i] = 0;
    end
    long_low_chunk = -1;
    long_low_length = 0;
    long_low_armed = 1'b0;
    event_chunk.delete();
    event_beat.delete();
    event_length.delete();
    model_chunks = 0;
    model_framing = 0;
    model_raw = 0;
    model_order = 0;
    model_last_chunk = 0;
    chunk_raw = 0;
    chunk_order = 0;
    model_run = 1'b0;
    rx_fault_rows = 0;
    rx_fault_row = -1;
    rx_last_held = 1'b0;
    rx_clear_seen = 1'b0;
    previous_known = 1'b0;
    previous_faulty = 1'b0;
    reset_cut_faulty = 1'b0;
    cases_wanted.delete();
    cases_reached.delete();
    sample_s_tready = 1'b0;
    sample_m_tvalid = 1'b0;
    sample_m_tlast = 1'b0;
    sample_m_tdata = '0;
    sample_awready = 1'b0;
    sample_wready = 1'b0;
    sample_bvalid = 1'b0;
    sample_arready = 1'b0;
    sample_rvalid = 1'b0;
    axi_writes_active = 0;
    axi_reads_active = 0;
    aw_edge = -1;
    ar_edge = -2;
    axi_ready_random = 1'b0;
    background_on = 1'b0;
    axi_hold_in_reset = 1'b0;
    aw_core_edge = -1;
    ar_core_edge = -1;
    send_at = -1;
    ingress_edge = -1;
    gate_beat = -1;
    gate_on = 1'b0;
    gate_take_at = -1;
    stalls_seen = 1'b0;
    stalls_value = '0;
    stalls_edge = -1;
    stalls_steady_from = -1;
    reads_done = 0;
    reading = 1'b0;
    carry_reads = 1'b0;
    carry_address = '0;
    carries_done = 0;
    records.delete();

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("power_on=%s", power_on)) power_on = "";
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), ~32'(seed)};
    repeat (8) void'(random32());
    timestamp_now = random32();
    watchdog_cycles = 100000;
    for (int i = 0; i + 8 <= test_name.len(); i++) if (test_name.substr(i, i + 7) == "coherent") watchdog_cycles = 200000;
    $display("run test=%s seed=%0d period_ns=%0.3f%s", test_name, seed, period, power_on == "" ? "" : {" power_on=", power_on});

    // For a power-on from random contents the pins start high, which is no release
    if (power_on != "") begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      #0.001;
      core_high_edges = 1000;
      cfg_high_edges = 1000;
    end

    fork
      run_clocks();
      core_loop();
      cfg_loop();
      watchdog();
    join_none

    // power-on reset of both domains, from time 0 or from random contents
    @(posedge core_clk);
    monitors_on = 1'b1;
    if (power_on == "") begin
      cfg_cycles(6);
      #(period * 0.37);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      cfg_cycles(4);
    end else begin
      power_on_resets(power_on);
    end
    receiver_on = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    cfg_cycles(2);
    if (power_on != "") begin
      check_counters("power-on");
      check_register(ADDR_STALLS, 32'h0, '1, "power-on, STALLS");
      check_register(ADDR_CTRL, 32'h0, '1, "power-on, CTRL");
      check_register(ADDR_STATUS, 32'h0, '1, "power-on, STATUS");
      check_register(ADDR_ID, ID_VALUE, '1, "power-on, ID");
    end

    // a comma-separated list runs its tests in turn
    begin
      string tests[$];
      split_list(test_name, tests);
      foreach (tests[i]) run_test(tests[i]);
    end

    // nothing left over
    core_cycles(50);
    if (expected_queue.size() != 0 || rx_beat != 0) fail($sformatf("%0d expected beats never arrived", expected_queue.size() + rx_beat));
    foreach (cases_wanted[i]) begin
      if (!cases_reached.exists(cases_wanted[i])) fail($sformatf("case %s not reached", cases_wanted[i]));
    end
    $display("%s: %0d chunks received, %0d chunk starts, %0d core cycles", test_name, rx_done, chunk_starts, core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
