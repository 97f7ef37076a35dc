// Ingress stream skid, framing and load-tile writes. Beats enter a two-beat
// skid whose room, with the framing at the port, sets the registered
// s_axis_tready, and leave it one a cycle while the stall is low. A beat that
// leaves is written into row beat_count of the load tile and counted by the
// histogram, unless its chunk is being dropped. Only a chunk of 256 beats that
// ends in tlast is handed to the sequencer, and any other counts a fault.
module mts_ingress (
  input clk,
  input reset_n,
  input test_enable,
  input stall_next,
  input [511:0] s_axis_tdata,
  input s_axis_tvalid,
  input s_axis_tlast,
  output s_axis_tready,
  input run,
  input load_free,
  output reg run_seen,
  output load_valid,
  output load_first,
  output [7:0] load_row,
  output [387:0] load_records,
  output [15:0] load_digits,
  output reg chunk_loaded,
  output reg framing_fault,
  output in_chunk_next,
  output reg in_chunk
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

  always @(posedge clk) begin
    if (!reset_n) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= run;
    end
  end

  // Port handshake
  reg ready;

  assign s_axis_tready = ready & reset_n;

  wire take = s_axis_tvalid & s_axis_tready;

  wire [388:0] beat_in = {
    s_axis_tlast,
    s_axis_tdata[480:384],
    s_axis_tdata[352:256],
    s_axis_tdata[224:128],
    s_axis_tdata[96:0]
  };

  // Skid
  // The head register feeds the tile writes directly, and the spare register
  // takes a beat only while the head is held, so the long wires to the banks
  // start at a flip-flop.
  reg head_valid;
  reg spare_valid;
  reg [388:0] head;
  reg [388:0] spare;

  wire move = head_valid & ~stall;
  wire head_free = move | ~head_valid;
  wire spare_load = take & (head_free ? spare_valid : 1'b1);

  // The skid registers load whenever the port is ready, offered a beat or
  // not, so their clock gate enables come from registers alone and not from
  // s_axis_tvalid, which arrives late at the gates. A register loaded
  // without a beat is never read, since its valid flag stays low.
  wire head_enable = head_free & (spare_valid | s_axis_tready);
  wire spare_enable = s_axis_tready & (head_free ? spare_valid : 1'b1);
  wire [1:0] skid_count = {1'b0, head_valid} + {1'b0, spare_valid};
  wire [1:0] skid_count_next = skid_count + {1'b0, take} - {1'b0, move};

  always @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | take;
      end
      spare_valid <= spare_load | (spare_valid & ~head_free);
    end
  end

  wire head_clk;
  wire spare_clk;

  mts_clock_gate head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  mts_clock_gate spare_gate (
    .clk(clk),
    .enable(spare_enable),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
  );

  always @(posedge head_clk) begin
    head <= spare_valid ? spare : beat_in;
  end

  always @(posedge spare_clk) begin
    spare <= beat_in;
  end

  wire head_last = head[388];

  // Framing
  reg [7:0] beat_count;
  reg dropping;

  wire beat_end = beat_count == 8'd255;
  wire write_beat = move & ~dropping;
  wire handover = write_beat & head_last & beat_end;
  wire fault = write_beat & (head_last ^ beat_end);

  always @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= 8'd0;
      dropping <= 1'b0;
    end else if (move) begin
      if (dropping) begin
        dropping <= ~head_last;
      end else if (head_last) begin
        beat_count <= 8'd0;
      end else begin
        beat_count <= beat_count + 8'd1;
        dropping <= beat_end;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      chunk_loaded <= 1'b0;
      framing_fault <= 1'b0;
    end else begin
      chunk_loaded <= handover;
      framing_fault <= fault;
    end
  end

  // Registered ready
  // Between chunks the port opens only once the skid is empty and the tile is
  // known to be free, so a new chunk never enters behind one that is about to
  // take the tile away. Inside a chunk only the room in the skid counts.
  reg port_in_chunk;

  wire port_in_chunk_next = take ? ~s_axis_tlast : port_in_chunk;
  wire start_allowed = run_seen & load_free & ~handover & ~chunk_loaded & (skid_count_next == 2'd0);
  wire ready_next = (skid_count_next != 2'd2) & (port_in_chunk_next | start_allowed);

  always @(posedge clk) begin
    if (!reset_n) begin
      port_in_chunk <= 1'b0;
      ready <= 1'b0;
    end else begin
      port_in_chunk <= port_in_chunk_next;
      ready <= ready_next;
    end
  end

  // Inside a chunk
  // The sequencer's busy takes the same next value, so STATUS bits 1 and 2
  // rise at the same edge.
  assign in_chunk_next = port_in_chunk | head_valid | spare_valid | (beat_count != 8'd0) | dropping;

  always @(posedge clk) begin
    if (!reset_n) begin
      in_chunk <= 1'b0;
    end else begin
      in_chunk <= in_chunk_next;
    end
  end

  // Load-tile write
  assign load_valid = write_beat;
  assign load_first = beat_count == 8'd0;
  assign load_row = beat_count;
  assign load_records = head[387:0];
  assign load_digits = {head[294:291], head[197:194], head[100:97], head[3:0]};

  // The checks start at the first reset, because a simulation can begin from
  // random register contents. Synthesis reads them as they were, so that its
  // netlist stays the same.
`ifdef SYNTHESIS
  // Skid never overflows
  always @(posedge clk) begin
    if (reset_n && take) begin
      assert (!(spare_valid && !head_free));
    end
  end
`else
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // Skid never overflows
  always @(posedge clk) begin
    if (checking && reset_n && take) begin
      assert (!(spare_valid && !head_free));
    end
  end
`endif

endmodule
