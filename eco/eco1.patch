--- a/model/mts_model.py
+++ b/model/mts_model.py
@@ -182,7 +182,14 @@
     return rows
 
 
+def chunk_fault_row(rows):
+    """Row 1,023 with chunk_fault set when any row of the chunk has a fault."""
+    faulty = any(row_field(row, "raw_fault") or row_field(row, "order_fault") for row in rows)
+    return rows[:-1] + [rows[-1] | (int(faulty) << 133)]
+
+
 def egress_beats(rows):
+    rows = chunk_fault_row(rows)
     beats = []
     for beat_index in range(BEATS_PER_CHUNK):
         data = 0
@@ -200,6 +207,7 @@
         "raw_fault": (130, 1),
         "order_fault": (131, 1),
         "first": (132, 1),
+        "chunk_fault": (133, 1),
     }
     low, width = fields[name]
     return (row >> low) & ((1 << width) - 1)
--- a/rtl/mts_egress.v
+++ b/rtl/mts_egress.v
@@ -68,9 +68,25 @@
     end
   end
 
+  // Chunk fault flag
+  // fault_seen holds the faults of the chunk's beats ahead of the one in the
+  // output register and loads with that register. The first row of a chunk
+  // masks it, so it needs no beat count and no reset: a chunk that a core
+  // reset abandons leaves nothing behind.
+  reg fault_seen;
+
+  wire beat_faults = |{output_beat[611:610], output_beat[451:450], output_beat[291:290], output_beat[131:130]};
+  wire chunk_faults = beat_faults | (fault_seen & ~output_beat[132]);
+
+  always @(posedge clk) begin
+    if (output_load) begin
+      fault_seen <= chunk_faults;
+    end
+  end
+
   // Outputs
   assign m_axis_tvalid = output_full & reset_n;
-  assign m_axis_tdata = output_beat[639:0];
+  assign m_axis_tdata = {output_beat[639:614], output_beat[640] & chunk_faults, output_beat[612:0]};
   assign m_axis_tlast = output_beat[640];
   assign skid_busy = skid_full[0];
 
--- a/tb/mts_tb.sv
+++ b/tb/mts_tb.sv
@@ -176,6 +176,17 @@
   int chunk_order;
   bit model_run;
 
+  // chunk fault flag: faults of the chunk being received, and the cases a run must reach
+  int rx_fault_rows;
+  int rx_fault_row;
+  bit rx_last_held;
+  bit rx_clear_seen;
+  bit previous_known;
+  bit previous_faulty;
+  bit reset_cut_faulty;
+  string cases_wanted[$];
+  int cases_reached[string];
+
   // samples a quarter cycle before each edge
   bit sample_s_tready;
   bit sample_m_tvalid;
@@ -244,9 +255,9 @@
   endfunction
 
   function automatic string row_fields(bit [159:0] row);
-    return $sformatf("addr %08h ts %08h value %08h w %0d same %0d low %04h high %04h raw %0d order %0d first %0d top %07h",
+    return $sformatf("addr %08h ts %08h value %08h w %0d same %0d low %04h high %04h raw %0d order %0d first %0d chunk_fault %0d top %07h",
                      row[31:0], row[63:32], row[95:64], row[96], row[97], row[113:98], row[129:114],
-                     row[130], row[131], row[132], row[159:133]);
+                     row[130], row[131], row[132], row[133], row[159:134]);
   endfunction
 
   // random numbers (xorshift64)
@@ -296,8 +307,9 @@
     return row;
   endfunction
 
-  // stable merge sort by address, then rows of a chunk
+  // stable merge sort by address, then rows of a chunk, with chunk_fault in row 3 of beat 255
   function automatic void push_expected();
+    bit faulty = 1'b0;
     for (int i = 0; i < RECORDS; i++) begin
       sort_records[i] = load_beats[i / 4][128 * (i % 4) +: 128];
       sort_order[i] = i;
@@ -338,7 +350,9 @@
         int row = 4 * j + k;
         bit [127:0] previous = row == 0 ? 128'd0 : sort_records[sort_order[row - 1]];
         beat[160 * k +: 160] = expected_row(sort_records[sort_order[row]], previous, row == 0);
+        faulty = faulty || beat[160 * k + 130] || beat[160 * k + 131];
       end
+      if (j == BEATS - 1) beat[160 * 3 + 133] = faulty;
       expected_queue.push_back(beat);
     end
   endfunction
@@ -367,6 +381,38 @@
     end
   endfunction
 
+  // chunk fault cases, printed once each
+
+  function automatic void reach(string name);
+    if (!cases_reached.exists(name)) begin
+      $display("case %s reached (chunk %0d, core cycle %0d)", name, rx_done, core_cycle);
+      cases_reached[name] = 0;
+    end
+    cases_reached[name]++;
+  endfunction
+
+  function automatic void want(string name);
+    cases_wanted.push_back(name);
+  endfunction
+
+  // called at the take of beat 255, whose rows have just been checked
+  function automatic void chunk_fault_cases();
+    bit faulty = rx_fault_rows > 0;
+    bit single = rx_fault_rows == 1;
+    if (!faulty) reach("chunk_fault_clean");
+    if (single && rx_fault_row == 1) reach("chunk_fault_row1");
+    if (single && rx_fault_row == RECORDS - 1) reach("chunk_fault_row1023");
+    if (single && rx_fault_row >= RECORDS - 4 && rx_fault_row < RECORDS - 1) reach("chunk_fault_beat255");
+    if (previous_known && previous_faulty && faulty) reach("chunk_fault_consecutive");
+    if (previous_known && previous_faulty && !faulty) reach("chunk_fault_clean_after_faulty");
+    if (faulty && rx_last_held) reach("chunk_fault_held_last");
+    if (reset_cut_faulty && !faulty) reach("chunk_fault_reset_clean");
+    if (faulty && rx_clear_seen) reach("chunk_fault_clear");
+    reset_cut_faulty = 1'b0;
+    previous_known = 1'b1;
+    previous_faulty = faulty;
+  endfunction
+
   // egress receiver, which never resets
   function automatic void egress_take(bit [639:0] data, bit last);
     bit [639:0] expected;
@@ -378,6 +424,10 @@
       if (core_rst_n && core_high_edges > 2) rx_reset_seen = 1'b0;
       chunk_raw = 0;
       chunk_order = 0;
+      rx_fault_rows = 0;
+      rx_fault_row = -1;
+      rx_last_held = 1'b0;
+      rx_clear_seen = 1'b0;
     end
     if (expected_queue.size() == 0) begin
       fail($sformatf("egress beat with no chunk expected: row 0 %s", row_fields(data[159:0])));
@@ -396,7 +446,12 @@
       chunk_order += int'(expected[160 * k + 131]);
       model_raw += 32'(expected[160 * k + 130]);
       model_order += 32'(expected[160 * k + 131]);
+      if (expected[160 * k + 130] || expected[160 * k + 131]) begin
+        rx_fault_rows++;
+        rx_fault_row = 4 * rx_beat + k;
+      end
     end
+    if (rx_beat == BEATS - 1) chunk_fault_cases();
     foreach (event_chunk[i]) begin
       if (event_chunk[i] == rx_done && event_beat[i] == rx_beat) ready_low_left = event_length[i];
     end
@@ -446,6 +501,8 @@
     if (verbose) $display("core cycle %0d: core_rst_n falls", core_cycle);
     core_low_edges = 0;
     core_fall_count++;
+    if (rx_beat != 0 && rx_fault_rows > 0) reset_cut_faulty = 1'b1;
+    previous_known = 1'b0;
     rx_reset_seen = 1'b1;
     accept_watch = 1'b0;
     if (send_flush_on_reset) send_queue.delete();
@@ -504,6 +561,7 @@
       else if (sample_m_tdata != pending_data || sample_m_tlast != pending_last) fail("m_axis_tdata or m_axis_tlast changed before a handshake");
     end
     pending_egress = sample_m_tvalid && !m_axis_tready;
+    if (pending_egress && sample_m_tlast && !exempt) rx_last_held = 1'b1;
     pending_data = sample_m_tdata;
     pending_last = sample_m_tlast;
 
@@ -713,6 +771,7 @@
         aw_done = 1'b1;
         aw_edge = cfg_cycle;
         aw_core_edge = core_cycle;
+        if (address[7:2] == ADDR_CTRL[7:2] && strobe[0] && data[1] && rx_beat != 0) rx_clear_seen = 1'b1;
       end
       if (s_axil_wvalid && ready_w) w_done = 1'b1;
       if (s_axil_bready && valid_b) begin
@@ -1157,6 +1216,38 @@
     end
   endfunction
 
+  // Distinct addresses that rise with the sorted row, in a random arrival order, so the
+  // sorted row of each record is known. A fault on row r gives rows r-1 and r one address.
+  // The later arrival then sorts to row r and carries the fault: a read of another value
+  // after a later timestamp (raw), or a write at an equal timestamp (order).
+  function automatic void make_placed(int fault_row, bit order);
+    int arrival[RECORDS];
+    int earlier;
+    int later;
+    for (int i = 0; i < RECORDS; i++) arrival[i] = i;
+    for (int i = RECORDS - 1; i > 0; i--) begin
+      int j = random_below(i + 1);
+      int swap = arrival[i];
+      arrival[i] = arrival[j];
+      arrival[j] = swap;
+    end
+    make_uniform(BEATS);
+    for (int row = 0; row < RECORDS; row++) records[arrival[row]][31:0] = {10'(row), 22'(random32())};
+    if (fault_row <= 0) return;
+    earlier = arrival[fault_row - 1] < arrival[fault_row] ? arrival[fault_row - 1] : arrival[fault_row];
+    later = arrival[fault_row - 1] < arrival[fault_row] ? arrival[fault_row] : arrival[fault_row - 1];
+    records[later][31:0] = records[earlier][31:0];
+    if (order) begin
+      records[later][63:32] = records[earlier][63:32];
+      records[later][96] = 1'b1;
+    end else begin
+      records[earlier][32] = 1'b0;
+      records[later][63:32] = records[earlier][63:32] + 32'd1;
+      records[later][95:64] = records[earlier][95:64] ^ 32'd1;
+      records[later][96] = 1'b0;
+    end
+  endfunction
+
   // gap_style 0: none; 1: random gaps, some long
   function automatic int gap_for(int gap_style, int beat, int beats);
     int draw;
@@ -1216,6 +1307,7 @@
   // runs
 
   task automatic test_workload();
+    want("chunk_fault_clean");
     check_bubbles = 1'b1;
     start_run();
     queue_uniform(6);
@@ -1232,6 +1324,7 @@
   endtask
 
   task automatic test_dense();
+    want("chunk_fault_consecutive");
     check_bubbles = 1'b1;
     start_run();
     for (int variant = 0; variant < 3; variant++) begin
@@ -1255,10 +1348,34 @@
     event_chunk.push_back(2);
     event_beat.push_back(248);
     event_length.push_back(60);
+    event_chunk.push_back(2);
+    event_beat.push_back(254);
+    event_length.push_back(40);
     event_chunk.push_back(3);
     event_beat.push_back(252);
     event_length.push_back(25);
-    queue_uniform(4);
+    event_chunk.push_back(3);
+    event_beat.push_back(254);
+    event_length.push_back(15);
+    event_chunk.push_back(1);
+    event_beat.push_back(254);
+    event_length.push_back(20);
+
+    // single faults on rows 1, 1,023 and 1,022, with a clean chunk after the first
+    want("chunk_fault_row1");
+    want("chunk_fault_clean_after_faulty");
+    want("chunk_fault_clean");
+    want("chunk_fault_row1023");
+    want("chunk_fault_held_last");
+    want("chunk_fault_beat255");
+    want("chunk_fault_consecutive");
+    make_placed(1, 1'b1);
+    queue_chunk(0);
+    queue_uniform(1);
+    make_placed(RECORDS - 1, 1'b0);
+    queue_chunk(0);
+    make_placed(RECORDS - 2, 1'b1);
+    queue_chunk(0);
     wait_drained(30000, "backpressure");
     check_counters("backpressure");
     axi_read(ADDR_STALLS, stalls, ok);
@@ -1268,8 +1385,12 @@
   task automatic test_gaps();
     check_bubbles = 1'b1;
     start_run();
+    want("chunk_fault_row1");
+    want("chunk_fault_consecutive");
+    want("chunk_fault_clean_after_faulty");
     for (int c = 0; c < 3; c++) begin
-      make_uniform(BEATS);
+      if (c == 0) make_placed(1, 1'b0);
+      else make_uniform(BEATS);
       if (c == 1) for (int i = 0; i < RECORDS; i++) records[i][31:0] = {26'h2A5_0F3C, 6'(random_below(64))};
       queue_chunk(1);
     end
@@ -1281,7 +1402,13 @@
   task automatic test_framing();
     check_bubbles = 1'b1;
     start_run();
-    queue_uniform(1);
+    want("chunk_fault_beat255");
+    want("chunk_fault_clean_after_faulty");
+    want("chunk_fault_row1023");
+
+    // full chunks: one fault on row 1,020, none, one fault on row 1,023
+    make_placed(RECORDS - 4, 1'b0);
+    queue_chunk(0);
     make_uniform(100);
     queue_beats(100, 99, 0);
     queue_uniform(1);
@@ -1293,7 +1420,8 @@
     queue_beats(700, 699, 0);
     make_uniform(1);
     queue_beats(1, 0, 0);
-    queue_uniform(1);
+    make_placed(RECORDS - 1, 1'b1);
+    queue_chunk(0);
     wait_drained(20000, "framing, faulty chunks");
     if (model_framing != 5 || model_chunks != 3) fail("framing: model counts are not 5 faults and 3 chunks");
     check_counters("framing, faulty chunks");
@@ -1341,9 +1469,12 @@
     low_percent = 4;
     low_shortest = 1;
     low_longest = 3;
-    queue_uniform(6);
+    want("chunk_fault_reset_clean");
+    make_faulty();
+    queue_chunk(0);
+    queue_uniform(5);
 
-    // minimum length while both streams move
+    // minimum length while both streams move, inside the faulty chunk
     beat = random_range(100, 160);
     `WAIT_CORE(rx_beat >= beat, 8000, "core reset 1, egress")
     core_cycles(random_below(5));
@@ -1384,6 +1515,7 @@
   task automatic test_cfg_reset();
     bit [31:0] value;
     bit ok;
+    want("chunk_fault_clean");
     start_run();
     low_percent = 3;
     low_shortest = 1;
@@ -1438,6 +1570,7 @@
 
   // variants: core alone, cfg alone, both; falling in either core cycle of a cfg_clk cycle
   task automatic test_reset_length();
+    want("chunk_fault_clean");
     start_run();
     for (int variant = 0; variant < 6; variant++) begin
       int done = rx_done;
@@ -1589,8 +1722,10 @@
     wait_drained(8000, "registers, third chunk");
     check_counters("registers, third chunk");
 
-    // RUN falling inside a chunk takes effect at its end
-    make_uniform(BEATS);
+    // RUN falling inside a chunk takes effect at its end; the chunk has one fault, on row 518
+    want("chunk_fault_consecutive");
+    want("chunk_fault_clean_after_faulty");
+    make_placed(518, 1'b0);
     queue_chunk(0);
     send_queue[100].gap = 16'd300;
     queue_uniform(1);
@@ -1642,8 +1777,10 @@
   task automatic test_toggles();
     start_run();
 
-    // cfg reset: CLEAR toggle 0, RUN 1
-    queue_uniform(1);
+    // cfg reset: CLEAR toggle 0, RUN 1; one fault, on row 4, ahead of a clean chunk
+    want("chunk_fault_clean_after_faulty");
+    make_placed(4, 1'b1);
+    queue_chunk(0);
     wait_drained(8000, "toggles, chunk 1");
     cfg_reset_quiet("cfg reset, toggle 0, RUN 1");
     wait_drained(8000, "toggles, chunk 2");
@@ -1792,6 +1929,9 @@
     longint second_edge;
     bit [31:0] first;
     bit [31:0] second;
+    want("chunk_fault_clear");
+    want("chunk_fault_consecutive");
+    want("chunk_fault_held_last");
     start_run();
 
     // stall high in every cycle around the CLEAR
@@ -1950,6 +2090,7 @@
   task automatic test_coherent();
     longint carry_edge;
     longint target;
+    want("chunk_fault_clean_after_faulty");
     start_run();
 
     // nine faulty chunks, read while they leave
@@ -2127,6 +2268,15 @@
     chunk_raw = 0;
     chunk_order = 0;
     model_run = 1'b0;
+    rx_fault_rows = 0;
+    rx_fault_row = -1;
+    rx_last_held = 1'b0;
+    rx_clear_seen = 1'b0;
+    previous_known = 1'b0;
+    previous_faulty = 1'b0;
+    reset_cut_faulty = 1'b0;
+    cases_wanted.delete();
+    cases_reached.delete();
     sample_s_tready = 1'b0;
     sample_m_tvalid = 1'b0;
     sample_m_tlast = 1'b0;
@@ -2223,6 +2373,9 @@
     // nothing left over
     core_cycles(50);
     if (expected_queue.size() != 0 || rx_beat != 0) fail($sformatf("%0d expected beats never arrived", expected_queue.size() + rx_beat));
+    foreach (cases_wanted[i]) begin
+      if (!cases_reached.exists(cases_wanted[i])) fail($sformatf("case %s not reached", cases_wanted[i]));
+    end
     $display("%s: %0d chunks received, %0d chunk starts, %0d core cycles", test_name, rx_done, chunk_starts, core_cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
