Design review of mts
====================

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. Each row below is a case
that broke the plan, with the fix now in the specification and the testbench
run or flow run that covers it. Rows DR-1 to DR-7 come from the first reading.
Rows R2-1 and R2-2 come from a second reading of the fixed plan, and R2-1
replaces the reset gate that DR-4 had introduced. The same readings found the
bank and row mapping, sort stability, pointer widths, FIFO threshold, tile
parity, row layout, die arithmetic, pin counts, SRAM read path, port budgets
and clock insertion sound.

Testbench runs are named by their plusargs (``test=NAME``). A status of
passes means that the run passes in ``signoff run signoff/mts.toml --only
lock,design,bench`` at the commit that set ``SCATTER_DEPTH`` to 12, and
pending means that the run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - ``m_axis_tready`` falls for one cycle in a compare sweep. With the
       egress transfers held by the stall, the skid never drains and the
       stall never clears, or the same beat is taken twice (257 beats).
     - high
     - The egress output register and skid are never held by the stall and
       move on every handshake. The stall blocks only the push into the
       egress. The egress holds three beats and raises the stall from its
       registered occupancy, so ``m_axis_tready`` stays out of the stall
       path.
     - ``test=backpressure`` (random lows of 1 to 5 cycles, one low across a
       whole sweep, one around beat 250 that overlaps the next pass 1)
     - passes
   * - DR-2
     - The bank input register issues a new read at the edge where the stall
       rises while the holding register still holds an unconsumed row. Two
       reads are in flight and four records are lost per stall cycle.
     - high
     - A stall copy beside each macro gates ``ce_in`` of reads at the pin in
       the cycle the stall rises, so exactly one read is in flight. The one-row
       holding register catches it and is read first when the stall falls.
       Writes are never gated.
     - ``test=conflicts`` (stalls at every offset of the read pipeline),
       ``test=backpressure`` (stalls in the compare sweep), assertion that
       the holding register is never written while full
     - passes
   * - DR-3
     - A core reset alone at ingress beat 100 while the sender goes on. The
       block counts the sender's beat 101 as its beat 1 and every later chunk
       mixes two sender chunks.
     - high
     - ``s_axis_tlast`` ends every ingress chunk. Only 256 beats ending in
       ``s_axis_tlast`` are sorted, a short chunk is dropped and counted, and
       after 256 beats without ``s_axis_tlast`` the block drops beats to the
       next one and counts that chunk.
     - ``test=framing`` (``s_axis_tlast`` at beat 100, at beat 257 and
       missing), ``test=core_reset`` (reset at beat 100 while the sender
       goes on)
     - passes
   * - DR-4
     - ``core_rst_n`` falls 0.3 ns into a cycle. ``s_axis_tready``, reset
       synchronously, stays high to the next edge, where a beat is taken and
       lost. On the control port, AW and W complete at the edge where
       ``cfg_rst_n`` falls and BVALID never comes.
     - medium
     - The plan gated every handshake output with an asynchronously
       asserting synchronizer output. R2-1 replaces that gate. The handshake
       outputs are now gated by the synchronized reset, so a transfer at the
       edges before the domain enters reset completes normally and is lost in
       the reset, and none completes after.
     - ``test=core_reset``, ``test=cfg_reset`` (reset asserted at a random
       phase in traffic, monitor of every handshake, first transfer after
       release)
     - passes
   * - DR-5
     - With ``scan_en`` held at 1 in the flow, no edge passes the ICGs and
       the gated registers are untimed. Held at 0, chain links get no hold
       repair, and a link between two gated branches fails hold at FF once
       the capture clock is about 16 ps late.
     - medium
     - The flow's repair constraints leave ``scan_en`` free. Only the
       sign-off mode files set it by case analysis.
     - Flow run after the clock tree (min-delay paths through the scan inputs
       are reported), sign-off hold in ``shift`` at FF
     - flow part passes: after the tree the flow's report of paths through
       the scan inputs lists them (worst +13.3 ps at FF), and the repair
       after the tree found 2,548 hold endpoints and left none at either
       corner. Sign-off hold in ``shift`` at FF fails in the first whole run
       (commit ``fd39828``): -15.1 ps on ``m_axis_tready`` into the egress
       flags, -9.7 and -9.4 ps from ``scan_in[13]`` and ``scan_in[14]``
       into the first scan inputs of their chains, and 7 links between scan
       flip-flops of different clock gates, within 6.5 ps, among the 27
       endpoints that miss. With the hold margin at global route, the second
       run (commit ``68dc948``) leaves 13 endpoints at FF, worst -4.2 ps, all
       from input ports (four scan-in ports and ``s_axis_tdata``), and no
       link between scan flip-flops. The third run (commit ``da394c9``, ECO at
       ``e9a5594``) and the fourth, from a clean clone at ``e9a5594``, pass
       hold in ``shift`` and ``func`` at every corner, worst +7.2 ps at FF,
       with the clock gates split by tile and the input margin in the flow's
       repair constraints
   * - DR-6
     - The CLEAR toggle is 1 on both sides and ``cfg_rst_n`` pulses alone.
       The cfg copy returns to 0, the core sees a change and clears its
       counters, although a cfg reset alone must leave the core running.
     - medium
     - While either domain is in reset, each toggle receiver loads the
       sender's current value.
     - ``test=toggles`` (each reset alone with every toggle at 0 and at 1),
       ``test=cfg_reset``
     - passes
   * - DR-7
     - With only the bank interfaces in the channels, about 7,000 to 8,000
       um2 of logic lands in the band and east column at 62 to 84% density,
       with about 810 wires across each slice boundary, while the channels
       stay near 7%.
     - medium
     - Lane k, FIFO k and the bank input selects of column k are placed in
       that column's channel next to the band. The band keeps the east-west
       buses, the bucket table and the histogram. Each region has a density
       target.
     - Placement check in CI of each region's density after global placement,
       global route with no overflow in the band and at the channel mouths
     - passes (band 47% against a target of 55% in CI, global route with no
       overflow in the band or at the channel mouths)
   * - R2-1
     - A reset pin falls between edges. With asynchronous assertion, the
       gated handshake outputs (``s_axis_tready``, ``m_axis_tvalid`` and the
       AXI4-Lite ready and valid outputs) fall at that moment, inside the
       neighbours' setup and hold window. A neighbour's register can go
       metastable, or the neighbour can see a transfer that the block did not
       take.
     - high
     - Each reset is synchronized in two flip-flops per domain for assertion
       as well as release, with no asynchronous clear. The handshake outputs
       are gated by that synchronized reset, so every output changes only
       after an edge of its own clock.
     - ``test=core_reset``, ``test=cfg_reset``, ``test=reset_length``
       (resets at their minimum length, alone and together, at each cycle of
       a crossing). The three runs start from random register contents
       (Verilator seeds 7, 8 and 3) with both pins high, and first pulse each
       reset alone and both together at the minimum length (``power_on``).
       Every run checks that the handshake outputs are low while their
       domain is in reset. ``make bench-random-start-bad`` shows the three
       runs failing on a STALLS whose bits 31:16 neither a core reset nor
       CLEAR clears, which every run from zeros passes
     - passes, from random contents since commit ``e8611db``
   * - R2-2
     - A core reset alone in a compare sweep after 100 egress beats. After
       the reset the next chunk sends 256 beats, and a receiver that counts
       256 beats a chunk joins the 100 old beats to 156 new ones.
     - medium
     - A beat whose row 0 has bit 132 (``first``) set always starts a new
       chunk, and the receiver discards any chunk it has not finished. The
       interface document states the rule under Framing. The per-chunk fault
       counts restart on that bit as well.
     - ``test=core_reset`` (reset in a compare sweep, receiver discards the
       partial chunk, next chunk bit-exact)
     - passes
