// Egress output register with a two-beat skid behind it, three places in all.
// Beats fill the places from the output register back, and every handshake
// moves them forward by one, so the queue never waits for the stall. The
// stall register follows skid_busy one cycle later, and the third place holds
// the one push that arrives in that cycle.
module mts_egress (
  input clk,
  input reset_n,
  input push,
  input [639:0] push_rows,
  input push_last,
  output [639:0] m_axis_tdata,
  output m_axis_tvalid,
  output m_axis_tlast,
  input m_axis_tready,
  output skid_busy
);

  reg output_full;
  reg [1:0] skid_full;
  reg [640:0] output_beat;
  reg [640:0] skid_beat_0;
  reg [640:0] skid_beat_1;

  wire [640:0] push_beat = {push_last, push_rows};
  wire taken = m_axis_tvalid & m_axis_tready;

  // Occupancy
  // Kept as its own flip-flops, so that synthesis does not merge output_full
  // with the valid register below.
  wire shift_down = taken & ~push;
  wire shift_up = push & ~taken;

  (* keep *)
  always @(posedge clk) begin
    if (!reset_n) begin
      output_full <= 1'b0;
      skid_full <= 2'b00;
    end else if (shift_down) begin
      output_full <= skid_full[0];
      skid_full <= {1'b0, skid_full[1]};
    end else if (shift_up) begin
      output_full <= 1'b1;
      skid_full <= {skid_full[0], output_full};
    end
  end

  // Valid register
  // A copy of output_full for the valid output and the handshake, kept as its
  // own flip-flop, so that synthesis cannot build the load enables from the
  // handshake: the ready then stays the last input of each enable's logic.
  reg valid_register;

  (* keep *)
  always @(posedge clk) begin
    if (!reset_n) begin
      valid_register <= 1'b0;
    end else if (shift_down) begin
      valid_register <= skid_full[0];
    end else if (shift_up) begin
      valid_register <= 1'b1;
    end
  end

  // Beat moves
  // The data selects use only occupancy registers, so m_axis_tready reaches
  // the load enables alone and not the 641-bit multiplexers. Each enable is
  // an early term or a taken term and m_axis_tready, with both terms kept as
  // nets, so that the layout can build each enable as one AND-OR cell beside
  // each of the place's clock gates, with the ready as its last input. Both
  // terms come from registers and the push. A skid place that is empty after
  // the edge may load the push beat that the output register takes: it stays
  // empty, so no output changes.
  wire output_full_ready = output_full & reset_n;
  (* keep *) wire output_load_early = ~output_full & (skid_full[0] | push);
  (* keep *) wire output_load_taken = output_full_ready & (skid_full[0] | push);
  (* keep *) wire skid_load_0_early = (push & ~skid_full[0]) | (~output_full & skid_full[0] & (skid_full[1] | push));
  (* keep *) wire skid_load_0_taken = output_full_ready & skid_full[0] & (skid_full[1] | push);
  (* keep *) wire skid_load_1_early = push & skid_full[0] & ~skid_full[1];
  (* keep *) wire skid_load_1_taken = push & skid_full[1] & output_full_ready;

  wire output_load = output_load_early | (output_load_taken & m_axis_tready);
  wire skid_load_0 = skid_load_0_early | (skid_load_0_taken & m_axis_tready);
  wire skid_load_1 = skid_load_1_early | (skid_load_1_taken & m_axis_tready);

  always @(posedge clk) begin
    if (output_load) begin
      output_beat <= skid_full[0] ? skid_beat_0 : push_beat;
    end
  end

  always @(posedge clk) begin
    if (skid_load_0) begin
      skid_beat_0 <= skid_full[1] ? skid_beat_1 : push_beat;
    end
  end

  always @(posedge clk) begin
    if (skid_load_1) begin
      skid_beat_1 <= push_beat;
    end
  end

  // Chunk fault flag
  // fault_seen holds the faults of the chunk's beats ahead of the one in the
  // output register and loads with that register. The first row of a chunk
  // masks it, so it needs no beat count and no reset: a chunk that a core
  // reset abandons leaves nothing behind.
  reg fault_seen;

  wire beat_faults = |{output_beat[611:610], output_beat[451:450], output_beat[291:290], output_beat[131:130]};
  wire chunk_faults = beat_faults | (fault_seen & ~output_beat[132]);

  always @(posedge clk) begin
    if (output_load) begin
      fault_seen <= chunk_faults;
    end
  end

  // Outputs
  assign m_axis_tvalid = valid_register & reset_n;
  assign m_axis_tdata = {output_beat[639:614], output_beat[640] & chunk_faults, output_beat[612:0]};
  assign m_axis_tlast = output_beat[640];
  assign skid_busy = skid_full[0];

  // The checks start at the first reset, because a simulation can begin from
  // random register contents. Synthesis reads them as they were, so that its
  // netlist stays the same.
`ifdef SYNTHESIS
  // No push into a full queue
  always @(posedge clk) begin
    if (reset_n && push) begin
      assert (!(output_full && skid_full[1]));
    end
  end

  // Waiting beat held
  always @(posedge clk) begin
    if (m_axis_tvalid && !m_axis_tready) begin
      assert (!output_load);
    end
  end

  // Valid copy equal to the occupancy
  always @(posedge clk) begin
    if (reset_n) begin
      assert (valid_register == output_full);
    end
  end
`else
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // No push into a full queue
  always @(posedge clk) begin
    if (checking && reset_n && push) begin
      assert (!(output_full && skid_full[1]));
    end
  end

  // Waiting beat held
  always @(posedge clk) begin
    if (checking && m_axis_tvalid && !m_axis_tready) begin
      assert (!output_load);
    end
  end

  // Valid copy equal to the occupancy
  always @(posedge clk) begin
    if (checking && reset_n) begin
      assert (valid_register == output_full);
    end
  end
`endif

endmodule
