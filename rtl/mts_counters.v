// Chunk, fault and stall counters on core_clk, read by the register file as
// levels. Egress beat events are registered before they count, so
// m_axis_tready reaches one gate and a flip-flop here, and a beat counts one
// cycle after its handshake. A change of the CLEAR toggle clears the counters,
// except while either domain is in reset, when the receiver only follows it.
module mts_counters (
  input clk,
  input reset_n,
  input cfg_reset_seen_n,
  input clear_toggle,
  input beat_taken,
  input beat_last,
  input beat_first,
  input [3:0] beat_raw,
  input [3:0] beat_order,
  input framing_fault,
  input stall,
  output [31:0] chunks,
  output [31:0] framing,
  output [31:0] raw_faults,
  output [31:0] order_faults,
  output [31:0] stalls,
  output [10:0] last_chunk_raw,
  output [10:0] last_chunk_order
);

  // Clear toggle receiver
  // The receiver loads the toggle at every edge, so it matches the sender when
  // either domain leaves reset. A difference is a command only while cfg is out
  // of reset, because a cfg reset returns the toggle to 0.
  reg clear_seen;

  always @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  wire clear = (clear_toggle ^ clear_seen) & cfg_reset_seen_n;
  wire restart = ~reset_n | clear;

  // Beat events
  // Nothing is taken while the core is in reset, so these need no reset.
  reg taken_event;
  reg last_event;
  reg first_event;
  reg [3:0] raw_event;
  reg [3:0] order_event;

  always @(posedge clk) begin
    taken_event <= beat_taken;
    last_event <= beat_taken & beat_last;
    first_event <= beat_taken & beat_first;
    raw_event <= beat_raw & {4{beat_taken}};
    order_event <= beat_order & {4{beat_taken}};
  end

  wire [2:0] raw_rows = {2'd0, raw_event[0]} + {2'd0, raw_event[1]} + {2'd0, raw_event[2]} + {2'd0, raw_event[3]};
  wire [2:0] order_rows = {2'd0, order_event[0]} + {2'd0, order_event[1]} + {2'd0, order_event[2]} + {2'd0, order_event[3]};

  // Totals
  reg [31:0] chunk_count;
  reg [31:0] framing_count;
  reg [31:0] raw_count;
  reg [31:0] order_count;
  reg [31:0] stall_count;

  always @(posedge clk) begin
    if (restart) begin
      chunk_count <= 32'd0;
    end else if (last_event) begin
      chunk_count <= chunk_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      framing_count <= 32'd0;
    end else if (framing_fault) begin
      framing_count <= framing_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      raw_count <= 32'd0;
    end else if (taken_event) begin
      raw_count <= raw_count + {29'd0, raw_rows};
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      order_count <= 32'd0;
    end else if (taken_event) begin
      order_count <= order_count + {29'd0, order_rows};
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      stall_count <= 32'd0;
    end else if (stall) begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // Per-chunk fault rows
  // The running sums restart on the first beat and are never cleared, so a
  // CLEAR inside a chunk still leaves the whole chunk in LAST_CHUNK.
  reg [10:0] chunk_raw;
  reg [10:0] chunk_order;
  reg [10:0] last_raw;
  reg [10:0] last_order;

  wire [10:0] chunk_raw_sum = (first_event ? 11'd0 : chunk_raw) + {8'd0, raw_rows};
  wire [10:0] chunk_order_sum = (first_event ? 11'd0 : chunk_order) + {8'd0, order_rows};

  always @(posedge clk) begin
    if (taken_event) begin
      chunk_raw <= chunk_raw_sum;
      chunk_order <= chunk_order_sum;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      last_raw <= 11'd0;
      last_order <= 11'd0;
    end else if (last_event) begin
      last_raw <= chunk_raw_sum;
      last_order <= chunk_order_sum;
    end
  end

  assign chunks = chunk_count;
  assign framing = framing_count;
  assign raw_faults = raw_count;
  assign order_faults = order_count;
  assign stalls = stall_count;
  assign last_chunk_raw = last_raw;
  assign last_chunk_order = last_order;

endmodule
