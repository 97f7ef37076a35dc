// Counter properties of mts_counters, from any start state
module mts_counters_proof (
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
  input stall
);

  wire [31:0] chunks;
  wire [31:0] framing;
  wire [31:0] raw_faults;
  wire [31:0] order_faults;
  wire [31:0] stalls;
  wire [10:0] last_chunk_raw;
  wire [10:0] last_chunk_order;

  mts_counters counters (
    .clk(clk),
    .reset_n(reset_n),
    .cfg_reset_seen_n(cfg_reset_seen_n),
    .clear_toggle(clear_toggle),
    .beat_taken(beat_taken),
    .beat_last(beat_last),
    .beat_first(beat_first),
    .beat_raw(beat_raw),
    .beat_order(beat_order),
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

  // Inputs one edge back
  // The counters start anywhere, and so do their event registers, so the
  // expectation is built from inputs seen here and checked from the third step on.
  reg history = 1'b0;
  reg toggle_before;
  reg taken_before;
  reg last_before;
  reg [3:0] raw_before;
  reg [3:0] order_before;

  always @(posedge clk) begin
    history <= 1'b1;
    toggle_before <= clear_toggle;
    taken_before <= beat_taken;
    last_before <= beat_last;
    raw_before <= beat_raw;
    order_before <= beat_order;
  end

  function automatic [31:0] rows(input [3:0] flags);
    rows = {31'd0, flags[0]} + {31'd0, flags[1]} + {31'd0, flags[2]} + {31'd0, flags[3]};
  endfunction

  // A CLEAR is a change of the toggle while cfg is out of reset
  wire clear = clear_toggle != toggle_before && cfg_reset_seen_n;
  wire restart = !reset_n || clear;

  // Increments that the next edge adds
  wire [31:0] chunks_step = {31'd0, taken_before && last_before};
  wire [31:0] framing_step = {31'd0, framing_fault};
  wire [31:0] raw_step = taken_before ? rows(raw_before) : 32'd0;
  wire [31:0] order_step = taken_before ? rows(order_before) : 32'd0;
  wire [31:0] stalls_step = {31'd0, stall};

  reg checked = 1'b0;

  always @(posedge clk) begin
    checked <= history;
  end

  mts_counter_check chunks_check (.clk(clk), .checked(checked), .restart(restart), .clear(clear), .count(chunks), .step(chunks_step));
  mts_counter_check framing_check (.clk(clk), .checked(checked), .restart(restart), .clear(clear), .count(framing), .step(framing_step));
  mts_counter_check raw_check (.clk(clk), .checked(checked), .restart(restart), .clear(clear), .count(raw_faults), .step(raw_step));
  mts_counter_check order_check (.clk(clk), .checked(checked), .restart(restart), .clear(clear), .count(order_faults), .step(order_step));
  mts_counter_check stalls_check (.clk(clk), .checked(checked), .restart(restart), .clear(clear), .count(stalls), .step(stalls_step));

endmodule

// One counter against its last edge: it adds its increment modulo 2^32, and CLEAR
// or a core reset zeroes it
module mts_counter_check (
  input clk,
  input checked,
  input restart,
  input clear,
  input [31:0] count,
  input [31:0] step
);

  reg restart_before;
  reg clear_before;
  reg [31:0] count_before;
  reg [31:0] step_before;

  always @(posedge clk) begin
    restart_before <= restart;
    clear_before <= clear;
    count_before <= count;
    step_before <= step;
  end

  always @* begin
    if (checked) begin
      counted: assert (count == (restart_before ? 32'd0 : count_before + step_before));
      if (clear_before) begin
        cleared: assert (count == 32'd0);
      end
    end
    clear_reached: cover (checked && clear_before && count_before != 32'd0);
    wrap_reached: cover (checked && !restart_before && &count_before && step_before != 32'd0);
  end

  // A count of one flips bit b when the bits below it are all ones, and clears them
  genvar b;
  generate
    for (b = 1; b < 32; b = b + 1) begin : carry
      always @* begin
        if (checked && !restart_before && step_before == 32'd1 && &count_before[b - 1:0]) begin
          assert (count[b] != count_before[b] && count[b - 1:0] == 0);
        end
        cover (checked && !restart_before && step_before == 32'd1 && &count_before[b - 1:0] && !count_before[b] && count[b]);
      end
    end
  endgenerate

endmodule
