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

ECO 1
-----

The plan of ECO 1, the chunk fault flag of release 1.1 (specification, ECO
1), was read in the same way twice. The first reading, of the first draft of
the plan, found E1-1 to E1-5, and the plan was fixed before any work. The
second reading, of the fixed plan in the specification and the interface
document, by a reader who had no part in either, found R1-1 to R1-6 while the
ECO's scripts were being written. Both readings found the flag's logic sound
in every case that they worked: a fault on row 1 or row 1,023 only,
backpressure held on the last beat, a core reset in mid-chunk, a random start,
the egress filling and draining, and a beat pushed into an empty egress.

Runs of the ECO are named as in its run record (``runs/eco1.rst``). A status
of passes means that the check named passes in the ECO's whole run there
(``make signoff`` in a clean clone, commit ``e2940b9`` for the ECO stages).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1-1
     - The route keeps the wires and guides of the untouched nets and runs
       the detailed router on the block. The routed block holds guides for
       all 58,560 nets, and the router routes every net that has guides over
       its old wires, so ``nets_rerouted`` comes out near 58,560 against a
       goal of 585.
     - high
     - Only the touched nets get guides, their wires are destroyed, and the
       untouched nets keep their wires without guides. A net that stops the
       router with DRT-1231 has its wires destroyed and gets guides, and the
       router runs again.
     - The route passes in the ECO record, with the nets re-routed and the
       markers, and ``nets_rerouted`` in the ECO's sign-off
     - passes
   * - E1-2
     - A new flip-flop's scan link misses the 5 ps hold margin at FF. The
       release's ECO stage adds a buffer and then destroys every wire,
       routes every net again and fills the whole block, which also fails
       ``[frozen] placement``.
     - high
     - The edited block is timed at each corner before its route, a hold
       buffer or resize is part of the edits, and the ECO is routed once by
       its own route. After extraction only SLVT swaps go without a route,
       and a larger change is a new pass of the ECO's own route.
     - The per-corner timing before the route in the ECO record, and the
       slack in the ECO's sign-off
     - passes
   * - E1-3
     - Release 1.0 drives ``m_axis_tdata[613]`` from a tie cell, and fill
       occupies every free site. The new driver leaves the tie cell without
       a load, and new cells need sites that fillers hold. Removing either is
       a removed start cell, which ``[frozen] placement`` fails.
     - medium
     - Only the tie cell and the displaced fillers are removed, each listed
       under ``except`` with the reason, and only their gaps are filled
       again. The ``cells_added`` estimate says whether fillers count.
     - ``frozen`` in the ECO's sign-off
     - passes
   * - E1-4
     - ``nets_rerouted`` misses after three attempts and is listed in
       pending. The verdict is then SIGNOFF OPEN, never PASS, yet the draft
       asked for PASS with the row listed.
     - medium
     - Done is either SIGNOFF PASS, or SIGNOFF OPEN with only rows that three
       well-founded attempts back, and the README then says that release
       1.1 is not signed off. Release 1.0 gives SIGNOFF PASS either way.
     - The ECO's whole sign-off from a clean clone
     - passes
   * - E1-5
     - The draft let the new accumulator register stay off the chains with
       a reason. The block has full scan with 16 chains, and the floorplan
       check fails any flip-flop outside the chains other than a
       synchronizer.
     - medium
     - Every new flip-flop is stitched, at most one into each chain near the
       egress, so that the ``core_clk`` chains stay within one flip-flop of
       each other.
     - The floorplan check and the scan shift check on the ECO'd database
     - passes
   * - R1-1
     - Each new cell goes to the mean of the pins that it connects, but
       most of those pins are on other new cells, which sit at (0, 0) until
       placed. The cone then lands near the south-west corner, about 170 um
       from the ten flip-flops and pin 613, and the new register hangs on a
       clock leaf there.
     - medium
     - Every new cell starts at the centroid of the ten flip-flops that the
       cone reads, and the means are then taken over eight rounds. The
       output buffer goes to the port. The register's clock net is chosen
       after that, from the nearest output-register flip-flop.
     - The places of the new cells in the ECO record (all in the east
       column), and ``clocks`` (port skew, clock-pin slew) in the ECO's
       sign-off
     - fixed in the script
   * - R1-2
     - A hold buffer made in a corner session after the legalization is
       never legalized, and its nets are never seen by the incremental
       global route of the main session.
     - medium
     - The session that makes a hold buffer legalizes it with every other
       cell locked and adds its nets to the list of touched nets. The route
       routes every net on that list (the incremental global route is not
       used, see the ECO record).
     - ``check_placement`` in the fill step, and ``placement`` and
       ``frozen`` in the ECO's sign-off
     - fixed in the script
   * - R1-3
     - The fillers are put back by name, cell and place, without their
       orientation. Rows alternate R0 and MX, so a filler of an MX row put
       back in R0 has its VDD rail on the row's VSS rail.
     - high
     - The list keeps each filler's orientation and placement status, and
       both are restored.
     - ``lvs``, ``drc`` and ``frozen`` in the ECO's sign-off
     - fixed in the script
   * - R1-4
     - The margin of the new output path is argued from the gate count
       alone. With the fault bits of all four rows spread over the east
       edge, the wires could cost the 267 ps of slack at SS.
     - medium
     - The path was timed before the route, and the specification gives
       that figure. The ten flip-flops lie within 13 x 83 um of the east
       column (bit 132 at y = 49 um, bit 130 at y = 132 um).
     - The timing before the route in the ECO record, and ``slack`` in the
       ECO's sign-off
     - fixed in the specification
   * - R1-5
     - The chain is chosen by distance alone, not by clock gate, so a new
       link can join two gated trees. A skew of 30 to 50 ps at FF would need
       several buffers, and the estimate counts one.
     - low
     - No change. The links were timed at each corner before the route, with
       ``scan_en`` free as in the flow. The worst, from the new register to
       the next flip-flop of chain 8 on another gate, has 6.8 ps of hold at
       FF against the 5 ps margin, so no buffer is needed.
     - Hold at FF in the ECO's sign-off (both modes)
     - measured, no change
   * - R1-6
     - The release's configuration allows ``m_axis_tdata[613]`` as a
       constant output, with the reason that bits 159:133 are zero. Copied
       into the ECO's configuration, that reason is false, and it would also
       excuse a tie cell left on the port by a fault of the script.
     - low
     - The ECO's configuration leaves bit 613 out of that entry and gives
       the reason for bits 159:134.
     - ``structure`` in the ECO's sign-off
     - fixed in the configuration

Release 1.2
-----------

The plan of release 1.2, the power and area recovery on release 1.1's
outline with ECO 1 folded into the RTL, was read once for faults against the
budgets and release 1.1's records before any work, and the five findings
below were fixed in the plan. Runs are named as in the release's run record
(``runs/release-1.2.rst``). A status of passes means that the check or figure
named passes in the release's whole run there.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - PA-1
     - Gates that drive their tiles directly multiply the gates. An
       ``ICGx3`` reaches the clock-pin slew limit near 7 fF at SS, so 700
       to 2,000 gates would add about 3 pF of clock pins, 320 to 410 um2
       and a taller tree, and the goals counted only what is removed.
     - high
     - A gate is split only where its flip-flops spread too far, and drives
       them directly or through one leaf buffer. The cells come from the
       Liberty models first (``ICGx5`` and ``BUFx8`` in SLVT), and the goals
       count what the gates add: power at most 73.0 mW, clock network at
       most 7.5 mW, cell area at most 9,500 um2, no dummy loads.
     - The clock-tree trials (Gate cells and leaves), the figures of the
       whole run, ``goals`` in the sign-off
     - passes
   * - PA-2
     - The +20 ps goal for the ingress enables does not follow from the
       clock-side fix. A gate at its load takes 25 to 48 ps at SS, so
       clocking it nearer its flip-flops gains 0 to 10 ps.
     - high
     - The path was budgeted at SS at the clock tree first (-0.1 ps), and
       the enables now come from registers in the RTL, with the path report
       as the reason. The locked testbench passes on it.
     - Ingress gate enables, in the record; the whole run's figures
     - passes
   * - PA-3
     - The stitch keeps each gate's flip-flops together, so scan links
       between gates grow with the gates, and the hold buffer goal left
       them out.
     - medium
     - Each chain is ordered by gate and, within a gate, by leaf, and the
       hold buffers are counted by class (logic, SRAM, scan, data) at the
       tree, at global route and on the final block.
     - The hold buffer table of the record
     - passes
   * - PA-4
     - The repair margin was to be derived from the tree that release 1.2
       replaces. A 5% error on a 100 ps unshared clock path at FF is 5 ps,
       all of the spare beyond the uncertainty.
     - medium
     - The first run keeps the 10 ps and 15 ps margins, is routed and
       extracted, and the margin is cut only by the worst error of the
       estimate at a single endpoint at FF that this run shows.
     - The margin's derivation in the record (worst error +24.0 ps, so
       no cut), hold at FF in the sign-off
     - measured, margins kept
   * - PA-5
     - Folding ECO 1 into the RTL breaks the CI and ``make signoff``: the
       patch fails on changes already present, and the frozen check would
       compare release 1.2's tree with release 1.0's.
     - medium
     - The ECO 1 steps, ``eco/`` and the ECO's sign-off configuration left
       the CI and the Makefile in the commit that folds the patch, and the
       release's goals stand in its own configuration with the locked
       limits.
     - The CI on the landing that folds the patch
     - passes

Release 1.3
-----------

The plan of release 1.3, the 1.1 GHz grade on release 1.2's outline, pins and
function, was read once for faults against the budgets and release 1.2's
records before it was issued, and the four findings below were fixed in the
plan. Runs are named as in the release's run record
(``runs/release-1.3.rst``). The release is signed off by its second whole
run at ``3b7206f``, and a status names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - GR-1
     - The egress input and outputs end on the same gated registers:
       ``m_axis_tready`` decides the enables of the gates that clock the
       places launching ``m_axis_tdata``, so moving the branch's clock moves
       slack between them, and their sum (about -42.5 ps at 0.909 ns) is
       fixed by structure.
     - high
     - The egress gates drive their flip-flops directly, cloned to the gate
       cell's load limit, each with its own AND-OR cell of the ready and the
       enable's two terms, which the RTL keeps as nets; the output port
       buffers are plain buffers. Each egress
       port class is to have at least +20 ps at SS at the clock tree.
     - Port slack by interface at placement, tree, global route and the
       final block in the record (Before and after)
     - at the tree the ready has +27.5 ps and the outputs +39.5 ps at SS
       (tree trial T6, the second whole run's tree); on the final block the
       ready's worst path has +14.8 ps at sign-off and the outputs +73.8 ps
       (second whole run); in release 1.5 the placement check's
       ``egress_enables`` holds the AND-OR cell, and at sign-off of its
       second whole run the ready has +25.3 ps and the outputs +58.9 ps at
       SS (Release 1.5 record, Egress enables, Sign-off)
   * - GR-2
     - Data selects in place of the egress gates: about 1,590 flip-flops
       clocked every cycle cost about 208 um2 and 1 mW of clock power, and
       ``m_axis_tready`` would fan out to 1,590 selects through about three
       more buffer levels.
     - high
     - Dropped from the plan. The chosen egress is costed in area and clock
       power at placement and at the tree.
     - Cell area and clock power at placement and at the tree in the record
     - no select variant was built or run; with the direct egress gates
       the first whole run missed the clock power goal by 0.34 mW, mostly in
       the tree builder's ``BUFx16f`` leaves above them; with those leaves
       started as ``BUFx4`` the second whole run meets it at 5.29 mW (Second
       attempt, Second whole run)
   * - GR-3
     - 8,851 um2 and 7% of upsizing leave 29 um2 under the 9,500 um2 goal,
       so the hold buffers that their own limit allows and the RTL changes
       do not fit.
     - medium
     - The 649 um2 are shared out before the run: about 440 um2 for
       upsizing, 150 um2 for the RTL changes, 45 um2 for further hold
       buffers, each checked at placement.
     - Cell area by cause at placement, tree and final block in the record
     - second whole run: total 8,841.0 um2, 659 um2 under the goal; RTL
       -19.6 um2, hold buffers -40.7 um2, the rest +50.5 um2, each inside
       its share (the first whole run's hold buffers took +87.6 um2, twice
       their share)
   * - GR-4
     - A placement gate of about 5% of the period admits -45 ps, while the
       records show at most +28 ps won from the clock tree to the final
       block.
     - medium
     - The grade goes on to the clock tree only with no negative slack at SS
       at placement, with the gates' and SRAMs' leads modelled (make
       placed-timing).
     - Placed WNS with the leads in the run table before the tree stage
     - passes: trial 5, +5.6 ps with no failing endpoint, then the tree

Release 1.4
-----------

The plan of release 1.4, release 1.3 rebuilt with spare cells in its base
layers, was read once for faults against the requirements, the plan and
release 1.3's records and scripts before it was issued, and the four findings
below were fixed in the plan. Runs are named as in the release's run record
(``runs/release-1.4.rst``), and a status names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SP-1
     - A spare flip-flop on a builder leaf becomes a balance head of its
       own: its early arrival puts three to five ``BUFx2`` on the leaf's
       input, which delays every gate below it by 55 to 90 ps, near 380 ps
       of insertion at SS, and the egress outputs fall to about -15 ps at
       the tree. A leaf for each spare instead costs 0.6 to 0.7 mW.
     - high
     - A spare flip-flop joins the gate of its nearest gated flip-flop before
       the split and is never a sink of the tree builder.
     - Insertion, the egress port classes and clock power at the tree,
       against release 1.3 (Before and after)
     - passes: no spare flip-flop is a builder sink; at the tree the ready
       has +32.2 ps and the egress outputs +41.6 ps, clock power above the
       gates is 3.36 mW against 3.30, and insertion reaches 358.5 ps against
       338.2, at a leaf behind a builder leaf kept as ``BUFx4``; on the final
       block insertion is 184.1 to 331.7 ps at SS (Whole run, Before and
       after). Release 1.5 replaces the fix: each spare flip-flop hangs
       above the gates through a clock buffer of its own, still never a
       builder sink, and insertion is 81.1 to 335.6 ps at SS (Release 1.5
       record, Spare flip-flops, Sign-off)
   * - SP-2
     - An ungated spare flip-flop cannot take a gated register's job at
       0.909 ns: its hold mux (an AOI22 and an inverter, 65 to 100 ps at SS)
       would sit on the ready's path, which has +14.8 ps, and a metal-only
       change cannot size it back.
     - medium
     - A change moves the spare's clock pin in metal to the leaf net of the
       register group that it joins, so its ``[frozen]`` table keeps
       ``base_layers`` and not ``clock_tree``; the specification says so
       (Spare cells).
     - The sign-off of a later metal-only change
     - open: no such change has been made
   * - SP-3
     - ``dont_touch`` set before the pins are connected stops the spare
       script's own connections, and tying every spare input also ties the
       flip-flop's SE, which stops the scan stitch and the placement check's
       scan enable item.
     - low
     - The script creates each cell, connects supplies, ties, clock, SE and
       SI, then sets ``dont_touch`` on gates and ties only; SE stays on
       ``scan_en``.
     - The placed database's chains and scan enables in CI, the scan shift
       check
     - passes: the placement check's chains, scan enable and spares items in
       CI at ``68d7792``, and the whole run's scan shift check (16 chains,
       the spares on them). Since release 1.5 the spare flip-flops have SE
       and SI tied low and are on no chain; the placement check judges them
       with the spare groups, and the own check ``scan-enable`` counts their
       SE pins apart
       (Release 1.5 record, Spare flip-flops)
   * - SP-4
     - The draft's ``NAND2xp5``, ``NOR2xp33``, ``AOI22xp5``, ``OAI22xp5``
       and ``XOR2xp5`` are on the platform's don't-use list, which is there
       for pin access, and no ``xp`` cell but ``HB4xp67`` has been routed
       on this block.
     - low
     - The x1 cells that synthesis uses; a group is then 1.46 um2 and 62
       groups 90.4 um2.
     - Router markers on spare cells in the whole run
     - passes: detailed route and the ECO's route left no marker on the
       block (Whole run)
