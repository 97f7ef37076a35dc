Specification of mts
====================

mts sorts a memory trace by address and checks its continuity. It sits between
the trace generator and the permutation-argument block of the proving
accelerator, which carries eight copies of it, one per proving cluster. A chunk
of 1,024 records arrives on a 512-bit stream, four records a beat. We sort it
by address with a stable least-significant-digit radix sort in eight 4-bit
passes, four records a cycle, between two tiles of SRAM. One last sweep then
compares each record with its predecessor and sends the sorted records out on
a 640-bit stream, each widened to a 160-bit row that carries its continuity
results.

The block is hardened in ASAP7 as one flat macro at the 1.1 GHz grade (release
1.3; the 1.0 GHz grade up to release 1.2), with about 48,000
placed cells and eight ``fakeram_256x128`` SRAMs. The ports, registers, framing
and resets as seen from outside are specified in the interface document
(Interface of mts), which the testbench verifies against. This document says
how the block works inside, how it is sized, laid out and clocked, and refers
to the interface document wherever that gives the rule.

Units
-----

===================== ========================================================= ====================
Module                Job                                                       Main state
===================== ========================================================= ====================
``mts``               Top level with the ports, wrappers and units
``mts_ingress``       Stream skid, beat count, framing, load-tile writes        2 x 389 bits
``mts_sequencer``     Sweeps, tile ownership, pass count, barrier, global stall
``mts_bank`` (x8)     One SRAM with its input register, input select, enable    108 + 97 bits
                      gate and one-row holding register
``mts_sort_lanes``    Lane register of the row read, digit select and decode    4 x 117 bits
``mts_bucket_table``  16 pointers of 11 bits, lane destinations, crossbar order 176 + 456 bits
``mts_histogram``     15 counters of 11 bits that hold the prefix sum directly  165 + 45 bits
``mts_scatter_fifo``  One per destination bank, ``SCATTER_DEPTH`` entries of    105 bits an entry
(x4)                  105 bits, four writes and one read a cycle
``mts_compare``       Four continuity lanes in two stages
``mts_egress``        Output register and two-beat skid, never stalled, and     3 x 641 + 1 bits
                      the chunk fault flag
``mts_counters``      Chunk, fault and stall counters, CLEAR receiver
``mts_csr``           AXI4-Lite slave and register file (``cfg_clk``)
``mts_reset_sync``    Two-flip-flop reset synchronizer, one per domain
``mts_clock_gate``    Wrapper of the ICG cell
===================== ========================================================= ====================

``SCATTER_DEPTH`` is a parameter of ``mts``, 12 by default and legal from 4 to
12. Its choice is given under Size and die.

Operation of a chunk
--------------------

A chunk moves through ten sweeps of 256 row cycles each. Records are held in
two tiles (A and B) of four banks each, and a tile holds exactly one chunk.

=============== ============================== ================================ ================
Sweep           Reads                          Writes                           Histogram counts
=============== ============================== ================================ ================
Load            Ingress beats                  Load tile, beat i into row i,    Digit 0
                                               record k into bank k
Pass p (1 to 8) Source tile, one row a cycle   Destination tile, through the    Digit p
                                               scatter FIFOs                    (passes 1 to 7)
Compare         Final tile, one row a cycle    Egress
=============== ============================== ================================ ================

Pass p sorts on digit p-1, which is address bits 4p-1 to 4p-4, so pass 1 uses
bits 3:0 and pass 8 bits 31:28. (The RTL numbers the passes 0 to 7.) Odd
passes read the load tile and write the other one, and even passes the
reverse, so after eight passes the sorted chunk is back in its load tile, which
is then the final tile that the compare sweep reads.

The tiles are used ping-pong. When pass 8 of chunk n issues its read of row
255, the tile that it reads becomes the load tile, so chunk n+1 loads while
chunk n drains, passes its last barrier and is compared out. In the steady
state a chunk therefore costs eight passes and one overlapped sweep. Pass 1 of
chunk n+1 starts once the ingress has handed the chunk over and the compare
sweep of chunk n has issued its row 255. The hand-over comes one cycle after
beat 255 with ``s_axis_tlast`` leaves the ingress skid, and pass 1 issues its
first read two cycles after the compare sweep's row 255. Pass 1 writes the
tile that chunk n was compared from, and the last compare read has left the
macro well before the first FIFO drain reaches it. With chunk n loaded into
tile A, the tiles are used as follows.

========================== ====================== ======================
Phase                      Tile A                 Tile B
========================== ====================== ======================
Load of chunk n            Written by the ingress Compare of chunk n-1
Passes 1, 3, 5, 7 of n     Source                 Destination
Passes 2, 4, 6, 8 of n     Destination            Source
Compare of n, load of n+1  Read by the compare    Written by the ingress
Pass 1 of n+1              Destination            Source
========================== ====================== ======================

Banks and rows
--------------

The record with index n of a chunk lives in bank ``n mod 4`` at row ``n / 4``
of its tile, so a row read returns four consecutive records in order. The load
writes record k of beat i into bank k at row i, which is index 4i+k, so the
loaded chunk is in arrival order. A pass reads the source tile in index order
and writes each record at its destination index, and the compare sweep reads
the sorted chunk in index order.

A bank stores the 97 bits of a record (address, timestamp, value and write) in
bits 96:0 of its 128-bit word. Bits 127:97 are written as zero and never used.
Each SRAM has a single port, and no sweep needs a read and a write of one bank
in the same cycle. A pass only reads its source tile and only writes its
destination tile, and in the overlapped sweep the compare reads one tile while
the load writes the other.

Each ``mts_bank`` registers its inputs in front of the macro: chip enable,
write enable, 8 address bits, 97 data bits and a compare tag, which marks a
read of the compare sweep and travels with it. The bank input select in front
of that register takes one request a cycle, in this order of priority. The
three are exclusive by construction, and the RTL asserts it.

======== ================================= ==================================
Priority Request                           When
======== ================================= ==================================
1        Read of the sequencer's row       The bank is in the read tile and
                                           the stall is low
2        Write of the head of FIFO k       The bank is in the destination
                                           tile and FIFO k is not empty
3        Write of record k of the beat     The bank is in the load tile and a
         leaving the ingress skid          beat leaves the skid
======== ================================= ==================================

The drain and load roles are kept in registers of each bank, one cycle behind
the sequencer. A role changes only at the start of a sweep, several cycles
before its first write.

The SRAM read path takes about 350 ps of the 0.909 ns cycle, of which about 220
ps run from the macro's clock to its read data and the rest are the wire and
the selects in front of the lane register. This figure is an estimate, because
the macro has only a typical view.

Bucket pointer table and histogram
----------------------------------

The bucket pointer table holds 16 pointers of 11 bits. In each cycle of a pass,
lane k gets the destination ``pointer[digit_k] + (number of lanes j < k with
digit_j = digit_k)``, and every pointer adds the number of lanes whose digit is
its bucket. The update loop is thus a population count and an 11-bit add per
pointer, with no 16:1 read inside it. The read of each lane's pointer is an
AND-OR over the one-hot digit and lies outside the loop. A pointer reaches
1,024 after the last record of a full bucket, which is why it has 11 bits.

From each destination the table also forms the crossbar order: the bank (bits
1:0), a one-hot hit of each lane on each bank, the slot of each lane among the
lower lanes that go to the same bank, and the number of writes to each bank.
The bank bits come from the low end of the add and settle early, so these
selects are formed in front of the destination register rather than behind
it. The destination register holds, for each lane, the record, the row (bits
9:2) and the slot, with the hits and write counts.

For example, with bucket 3 at 100 and bucket 7 at 500, a row whose lanes carry
digits 3, 7, 3 and 3 gets the destinations 100, 500, 101 and 102. They fall in
banks 0, 0, 1 and 2 at rows 25, 125, 25 and 25, so FIFO 0 takes two entries
in that cycle, lane 0 in slot 0 and lane 1 in slot 1. Bucket 3 then points at
103 and bucket 7 at 501.

Lanes below come first within a bucket, and the source rows are read in index
order, so records with one digit keep their source order in every pass. The
eight passes therefore sort the chunk by address and keep equal addresses in
arrival order, as the interface document requires (Egress row).

The histogram holds the start pointers of the next pass directly. Counter b,
for b from 1 to 15, counts the records whose digit is below b, which is where
bucket b starts, and bucket 0 always starts at 0, so there are 15 counters of
11 bits and no prefix-sum cycles. During the load the counters take digit 0 of
each beat that leaves the ingress skid, restarting at beat 0 of each chunk.
During pass p they take digit p of each lane row (not in pass 8, and never the
compare rows). The increments (0 to 4 for each counter) are registered first
and added one edge later. At the start of each pass the table loads its
pointers from the counters and the counters clear.

Pass pipeline
-------------

A pass moves one row of four records a cycle through the following stages.
Each stage register loads at an edge at which the stall register was low in
the cycle before (an unstalled edge), except where the last column says
otherwise.

======== ========================================== ==================================
Stage    Register loaded at the edge                Input
======== ========================================== ==================================
Issue    Sequencer row counter                      Advances on unstalled edges
S1       Bank input registers of the source tile    Read request of the input select
S2       Macro read, read-in-flight flag            Input register, ``ce_in`` gated
                                                    for reads by the stall
S3       Lane register                              Read data or holding register,
                                                    digit select by pass and 4-to-16
                                                    decode, next digit for the
                                                    histogram
S4       Destination register, pointer update,      Pointer by one-hot AND-OR plus
         histogram increments                       rank, crossbar order
S5       Scatter FIFO entries                       Write pointer rotated by the slot
Drain    Bank input register of the destination     FIFO head, at every edge that the
         tile                                       FIFO is not empty, stall or not
Write    Macro write                                Input register, never gated
======== ========================================== ==================================

A pass ends with a barrier. The sequencer stops issuing after row 255 and
counts four unstalled edges, at the fourth of which the last row reaches the
FIFOs. It then waits until every FIFO is empty, and at the next edge it starts
the next pass: the table loads its pointers, the histogram clears, the pass
count advances and the tiles swap roles. The first read enters the input
registers at the edge after that. The gap between the last read of one pass
and the first read of the next is thus 6 cycles plus the time that the fullest
FIFO needs to drain, about 10 cycles on random addresses. After pass 8 the
same barrier leads to the compare sweep, with no table load.

Scatter FIFOs and the global stall
----------------------------------

Each destination bank has a FIFO of ``SCATTER_DEPTH`` entries. An entry is 105
bits, the 97-bit record and the 8-bit row. Up to four lanes can write one FIFO
in a cycle, in lane order, into the slots after the write pointer, and each
FIFO drains one entry a cycle into its bank of the destination tile. Both
pointers are one-hot rings, so a depth that is not a power of two needs no
modulo logic.

The global stall is one register in ``mts_sequencer``, with a copy in the
ingress, in every bank, in the lanes, in the bucket table, in the histogram and
in every FIFO. All copies load the same next value at the same edge, and each is
marked to be kept, since synthesis would otherwise merge them into one. The
next value is high when any FIFO will hold more than ``SCATTER_DEPTH - 3``
entries after the coming edge, or when the egress skid-busy flip-flop is set.
The stall register is then high after that edge and blocks the FIFO writes at
the next one. A FIFO left with ``SCATTER_DEPTH - 3`` entries raises no stall,
and it can still take four writes at the next edge because it also drains one
there (``SCATTER_DEPTH - 3 + 4 - 1 = SCATTER_DEPTH``). An empty FIFO has at
least four places. No FIFO can overflow, and the RTL asserts it.

While the stall is high, the following hold and the following go on.

=========================================== ============================================
Held by the stall                           Not held
=========================================== ============================================
The row issue of the sequencer              FIFO drains and the destination-tile writes
Bank input registers that hold a read, and  Bank input registers that take writes
``ce_in`` of reads at the macro pin
Lane register, bucket table, destination    Egress output register and skid, which move
register and FIFO writes                    on every handshake
Histogram counting of lane rows             The ingress port side
Beats leaving the ingress skid (so no load
write and no count)
``mts_compare`` and the push into the
egress
=========================================== ============================================

``s_axis_tready`` is not forced low by the stall. It is a register and falls
once the two-beat ingress skid is full, at most two beats after the stall has
stopped beats leaving it. Because the FIFOs drain and the egress drains while
the receiver takes beats, the stall always clears. The stall reaches its loads
mainly through the enables of clock gates, so its fanout is a few hundred pins
rather than every flip-flop. ``m_axis_tready`` feeds only the egress and never
the stall path.

On uniformly random addresses each bank receives Binomial(4, 1/4) records a
cycle, so short runs of conflicts are common, and at the planned depth the
stall costs about nine cycles a pass (see Throughput). Adversarial addresses
can send all four lanes to one bank in every cycle, which makes a pass up to
four times longer but never overflows a FIFO.

SRAM reads under the stall
--------------------------

The SRAM model drives unknown read data after a clock edge without an enable,
so no stage relies on a macro holding its output. A read goes through three
edges. The bank input register takes the read at edge t, the macro reads at
edge t+1, and the lane register takes the read data at edge t+2.

A stall copy beside each macro gates ``ce_in`` of a read at the pin, after the
input register, so the stall stops reads in the cycle it rises. Writes are never
gated there, because FIFO drains must go on and a write leaves no data in
flight. Exactly one read is then in flight, the one that the macro took at the
edge where the stall rose. A one-row holding register per bank catches it at
the next edge, and when the stall falls the lane register takes the holding
register first, while the input register, held during the stall, issues the
next read.

======== ====== ============================ ================= ===============
Edge     Stall  Input register               Macro reads       Lane register
======== ====== ============================ ================= ===============
s-1      0      row r                        row r-1           row r-2
s        0      row r+1                      row r             row r-1
s+1      1      row r+1 (held)               none, ce gated    row r-1 (held),
                                                               holding takes r
s+2      1      row r+1 (held)               none              row r-1 (held)
f+1      0      row r+2                      row r+1           row r (holding)
f+2      0      row r+3                      row r+2           row r+1
======== ====== ============================ ================= ===============

The stall column gives the stall register in the cycle before the edge. The
stall was set at edge s, stayed high for the cycles up to edge f, and fell at
f. The holding register is written only at the first edge of a stall, and it
has always been emptied by the time it is written again, so it is never
written while full. The same mechanism serves the final tile in the compare
sweep when the egress stalls the core. The RTL asserts that the holding
register is never written while full, that it never holds a row while another
read is in flight, and that no write request meets an input register that
holds a read under the stall.

The last read of pass 8 can still wait in an input register under a stall
when its tile has already passed to the ingress. The ingress is held by the
same stall, so its first write never overtakes that read.

Continuity lanes
----------------

The compare sweep reads the final tile through stages S1 to S3 of the pass
pipeline, with the compare tag set in the bank input registers. Bank 0 of each
tile also carries the row number with its read, which marks row 0 as the
chunk's first beat and row 255 as its last at the lane register. The tags keep
compare rows and pass rows apart in the shared lane register, so the compare
sweep needs no barrier of its own. The lane register feeds ``mts_compare`` when
it holds a compare row. Lane k compares record k of the beat with record k-1,
and lane 0 compares record 0 with record 3 of the previous beat, which a
register keeps. The rules for each field are given in the interface document
(Egress row), and the hardware forms them as follows.

============ ================= ==================================================
Bits         Field             Formed by
============ ================= ==================================================
96:0         record            The record as read from the final tile
97           same_address      A 32-bit equality compare of the two addresses
113:98       limb_low          Bits 15:0 of one 32-bit adder, current plus the
                               inverse of previous, which equals current minus
                               previous minus one modulo 2^32. The adder's
                               operands are the timestamps when same_address is
                               1 and the addresses when it is 0.
129:114      limb_high         Bits 31:16 of the same adder
130          raw_fault         same_address, and write is 0, and the two values
                               differ (a 32-bit inequality compare)
131          order_fault       The inverse of the adder's carry out, because the
                               carry is 1 exactly when current is greater than
                               previous
132          first             Row 0 of beat 0 of a chunk, which also forces bits
                               131:97 to zero
133          chunk_fault       0 from the lanes. The egress sets it in row 3 of
                               a chunk's last beat (see Chunk fault flag).
159:134      (zero)            Constant 0
============ ================= ==================================================

The lanes run in two stages, and every register of both loads only while the
stall is low. At the first stage edge each lane registers its record,
same_address, raw_fault and the two selected keys, and the register of the
previous beat's record 3 loads at the same edge. For row 0 of a chunk's first
beat, same_address and raw_fault are forced to 0 there. At the second stage
edge each lane forms the sum and the carry, and row 0 of a chunk gets zero
limbs, no order fault and ``first`` set. A beat taken at edge n is at the
outputs after edge n+1, and it is pushed into the egress at the next edge at
which the stall is low.

The egress has three places, the output register and two skid places, filled
from the output register back. Every handshake moves the beats forward by one
place, so the egress never waits for the stall. The skid-busy flip-flop is set
while the egress holds two beats or more, and the stall register follows it
one edge later. The 641-bit data selects of the egress take only occupancy
flip-flops, so ``m_axis_tready`` reaches only their load enables. A beat pushed
into an empty egress is on the port right after its edge. ``m_axis_tvalid`` is
gated by the core's synchronized reset, a register of the same domain. Bits
159:133 of every row enter the egress as constant 0, so synthesis removes
their flip-flops, and bit 133 of row 3 leaves it as the chunk fault flag.

Chunk fault flag
----------------

The permutation-argument block that takes the egress stream drops a faulty
chunk at its end. So that it need not count fault rows itself, the egress
marks the chunk's last beat with ``chunk_fault``, bit 133 of row 3 of the beat
with ``m_axis_tlast`` (``m_axis_tdata[613]``). The flag is 1 when any row of
the chunk, that last row included, has ``raw_fault`` or ``order_fault`` set,
and it is 0 in every other row and beat. The interface document gives the rule
as the receiver sees it (Egress row). ECO 1 added the flag in release 1.1 (see
ECO 1 below).

The flag is formed at the egress output register, so the compare lanes and
everything ahead of them know nothing of it. The register ``fault_seen`` in
``mts_egress`` holds the OR of the fault bits of the chunk's beats ahead of
the one in the output register. It loads with the output register, from the
beat that is leaving it.

.. code-block:: text

   beat_faults  = OR of bits 130 and 131 of rows 0 to 3 of the output register
   chunk_faults = beat_faults | (fault_seen & ~first of row 0)
   fault_seen   <= chunk_faults            at each load of the output register
   chunk_fault  = tlast of the output register & chunk_faults

============== ==== ===================== ===== ===================================
Register       Bits Clock and enable      Reset Holds
============== ==== ===================== ===== ===================================
``fault_seen`` 1    ``core_clk``, loads   none  A fault in an earlier beat of the
                    with the output             chunk in the output register
                    register
============== ==== ===================== ===== ===================================

The first row of a chunk masks whatever ``fault_seen`` holds, so the register
needs neither a beat count nor a reset. A chunk that a core reset abandons
leaves its faults in ``fault_seen``, and the next chunk's first beat discards
them. For example, a chunk whose only fault is ``order_fault`` in row 1 sets
``fault_seen`` when beat 0 leaves the output register, and the register stays
set until beat 255, which carries the flag. The first beat of the next chunk
then ignores it. Because the register loads only with the output register,
and that register loads only when it is empty or its beat is taken, the flag
holds while the receiver holds ``m_axis_tready`` low, as every data bit must.
The counters, CLEAR and RUN do not reach it.

The flag is the only data output with logic between the output register and
the pin. Its path starts at the ten output-register flip-flops that it reads
(bits 130, 131, 290, 291, 450, 451, 610, 611, 132 and 640) and at
``fault_seen``, and it takes the port budget of ``m_axis_*`` like every other
egress output (Clocks and modes). In release 1.1 the path was four gates and
the port buffer deep, and it made ``m_axis_tdata[613]`` the latest egress
output, 333.8 ps after the mean clock arrival at SS against 318.4 ps for the
latest other one, which left 157.2 ps of the budget.

Verification of the flag
~~~~~~~~~~~~~~~~~~~~~~~~

The reference model forms the flag, and so does the testbench's own model of
the interface, against which every row of every beat is compared, so each run
checks the flag. The cases below are spread over the existing runs. Each run
names the cases that it must reach, the testbench prints a case once when a
chunk's last beat first reaches it, and a run fails if one of its cases is not
reached.

=================================== ================================= ======================
Case                                Chunk at its last beat            Runs
=================================== ================================= ======================
``chunk_fault_clean``               No fault row                      workload,
                                                                      backpressure,
                                                                      cfg_reset,
                                                                      reset_length
``chunk_fault_row1``                One fault, on row 1               backpressure, gaps
``chunk_fault_row1023``             One fault, on row 1,023           backpressure, framing
``chunk_fault_beat255``             One fault, on row 1,020, 1,021    backpressure, framing
                                    or 1,022
``chunk_fault_consecutive``         Faulty, after a faulty chunk      dense, backpressure,
                                                                      gaps, registers,
                                                                      clear_race
``chunk_fault_clean_after_faulty``  Clean, after a faulty chunk       backpressure, gaps,
                                                                      framing, registers,
                                                                      toggles, coherent
``chunk_fault_held_last``           Faulty, with the last beat held   backpressure,
                                    by ``m_axis_tready`` low          clear_race
``chunk_fault_reset_clean``         Clean, after a core reset cut a   core_reset
                                    faulty chunk short
``chunk_fault_clear``               Faulty, with CLEAR written while  clear_race
                                    it was received
=================================== ================================= ======================

ECO 1
~~~~~

Release 1.1 made this change as an ECO on the routed and filled database of
release 1.0, whose RTL and scripts stayed as they were. A script replaced the
tie cell that held ``m_axis_tdata[613]`` low with one scan flip-flop and eight
gates beside the output register, stitched the flip-flop into one scan chain,
routed only the touched nets and the nets whose wires crossed the new cells,
and put the fillers back. The pin kept its place, edge and layer. The ECO had
a sign-off configuration of its own with the limits of release 1.0, a
comparison with release 1.0's routed database, and goals of at most 585
re-routed nets and 20 added cells, which it met with 49 nets and 9 cells. The
run record "ECO 1: the chunk fault flag on the routed block" gives the method,
the route trials and the figures before and after. From release 1.2 on, the
flag is part of the RTL and is synthesized, placed and routed with the rest of
the block.

Framing and the ingress
-----------------------

The ingress takes beats into a two-beat skid, a head register that feeds the
tile writes and the histogram directly and a spare register that takes a beat
only while the head is held. Only the 97 stored bits of each record and
``s_axis_tlast`` are kept. ``s_axis_tready`` is a ready register gated by the
core's synchronized reset. The ready register is set for the next cycle when
the skid will hold at most one beat after the coming edge and either the port
is inside a chunk or a new chunk may start. A new chunk may start when RUN is
seen in the core, the load tile is free, no chunk was handed over in this
cycle or the one before, and the skid will be empty. Between chunks the port
therefore opens only once the skid has emptied and the load tile is known to
be free, and inside a chunk only the room in the skid counts. A chunk that has
started is accepted to its end.

A beat leaves the head at an unstalled edge, and the framing rule of the
interface document (Framing) is applied there.

============================================ ==================================================
Beat leaving the head                        Action
============================================ ==================================================
Not dropping, ``s_axis_tlast``, beat 255     Written, chunk handed over one cycle later
Not dropping, ``s_axis_tlast``, beat < 255   Written, framing fault, the count returns to 0 and
                                             the next beat starts a chunk
Not dropping, no ``s_axis_tlast``, beat 255  Written, framing fault, dropping starts
Not dropping, otherwise                      Written into row ``beat_count`` of the load tile,
                                             counted by the histogram
Dropping                                     Discarded, ``s_axis_tlast`` ends the dropping
============================================ ==================================================

The framing fault is a registered one-cycle pulse at the beat where the fault
is found, so a chunk that is too long counts once, at its beat 255. A chunk that
is dropped has already been written into the load tile. The tile stays with the
ingress and the next chunk overwrites it, and the histogram restarts at that
chunk's first beat.

Control and status
------------------

``mts_csr`` is the AXI4-Lite slave and register file on ``cfg_clk``, and
``mts_counters`` keeps the counters on ``core_clk``. The register map, the
acceptance of writes and the outcomes of requests that meet are given in the
interface document (Registers, Requests that meet). The timing of each step is
as follows, with cfg edges for the port and core edges for the counters.

=================== ===========================================================
Step                Timing
=================== ===========================================================
Write               ``s_axil_awready`` and ``s_axil_wready`` are one register.
                    They rise together in the cycle after an edge that sees both
                    valids with no write response pending, and stay high for one
                    cycle. ``s_axil_bvalid`` rises after the handshake edge and
                    stays high until ``s_axil_bready``. A write takes at least
                    three cfg cycles, and the next ready rises one cycle after
                    the B handshake edge at the earliest.
Read                ``s_axil_arready`` rises for one cycle in the cycle after an
                    edge that sees ``s_axil_arvalid`` with no read response
                    pending. ``s_axil_rdata`` loads at the AR handshake edge, and
                    ``s_axil_rvalid`` rises after it and stays high until
                    ``s_axil_rready``.
Value read          The core registers as they were after the core edge one
                    core cycle before the AR handshake edge. STATUS bit 3 is the inverse of
                    the core's synchronized reset.
CTRL write          Needs ``s_axil_wstrb[0]``. CTRL loads at the AW and W
                    handshake edge: RUN takes ``s_axil_wdata[0]``, and
                    ``s_axil_wdata[1]`` set flips the CLEAR toggle.
Beat counts         CHUNKS, RAW_FAULTS, ORDER_FAULTS and LAST_CHUNK change at the
                    core edge after the beat's handshake edge, because the beat
                    events are registered first.
Other counts        FRAMING and STALLS change at the edge that samples the
                    framing fault pulse or the stall register high.
CLEAR               A CLEAR whose AW and W handshake is at cfg edge w zeroes
                    every counter and LAST_CHUNK at the next core edge, one core
                    cycle later. Beats taken at edge w and framing or stall
                    events sampled at the next core edge, one core cycle later,
                    are lost, and every later event counts.
Per-chunk sums      Restart at each chunk's first row and are neither cleared
                    nor reset, so the first chunk that completes after a CLEAR
                    reports all its rows in LAST_CHUNK.
STATUS bit 1        A register of the OR of bit 2's terms (the port inside a
                    chunk, a beat in the ingress skid, a beat count other than
                    0, dropping), a hand-over, a chunk waiting for pass 1, a
                    sweep in progress, and chunks on their way out, which count
                    from the start of their compare sweep to the handshake of
                    their beat with ``m_axis_tlast``. Bits 1 and 2 rise at the
                    same edge.
STATUS bit 2        A register of the OR of the port inside a chunk, a beat in
                    the ingress skid, a beat count other than 0, and dropping.
=================== ===========================================================

``s_axil_rdata``, ``m_axis_tdata`` and ``m_axis_tlast`` have no reset and are
unknown in a four-state simulation until their first transfer. Every handshake
and status output is known after reset.

Resets
------

Each reset pin is taken into its own domain by ``mts_reset_sync``, two
flip-flops in series without an asynchronous clear, so assertion and release
are both synchronized. Every other register of the domain uses that
synchronized reset (``core_reset_n`` or ``cfg_reset_n``) synchronously, or has
no reset. The handshake outputs of each domain are gated by its synchronized
reset, so no output changes between edges when a pin moves, and no port
accepts or offers a transfer while the logic behind it is in reset.

A core reset alone abandons the chunks in flight, clears the core state, zeroes
the counters and LAST_CHUNK at the first core edge with the synchronized reset
low, and leaves the ingress between chunks. ``s_axis_tready`` and
``m_axis_tvalid`` are low while the core is in reset. An egress chunk that was
cut short never sends ``m_axis_tlast``, and the receiver learns of it from the
``first`` bit of the next chunk (interface document, Framing). The register
file keeps RUN, so the core takes the next chunk as soon as its reset ends.
The CLEAR receiver loads the cfg toggle while the core is in reset, so no clear
follows the reset.

A cfg reset alone clears the register file (RUN falls to 0) and the AXI4-Lite
slave, whose ready and valid outputs are low from the edge where the
synchronized reset falls. The core finishes the chunks it has accepted, keeps
counting, and then waits for RUN. The CLEAR toggle returns to 0 on the cfg
side, and the core's receiver ignores the change while the cfg reset is seen,
so no clear fires either. A CLEAR whose AW and W handshake is at the edge where
the cfg domain enters reset is lost, and one at an earlier edge clears the
counters.

Both resets may be asserted together, in either order and with any overlap.
Each domain enters and leaves reset by its own synchronizer, and the toggle
receivers follow the sender while either domain is in reset, so no command is
fired by any order of release. After both ends the core waits for RUN.

The interface document gives the minimum reset length (Resets), four rising
edges of the domain's own clock with the pin low. The example shows a
core reset of exactly that length, with the first stage of the synchronizer
going metastable at the first edge and settling to 1, which is the worst
case.

====== ========== ============== ================ =============================
Edge   Pin before First stage    ``core_reset_n`` Effect at the edge
       the edge   after the edge after the edge
====== ========== ============== ================ =============================
e1     0          1 (metastable, 1                A transfer completes normally
                  settles to 1)
e2     0          0              1                A transfer completes normally
e3     0          0              0                Last transfer, outputs low
                                                  after it
e4     0          0              0                Registers with a reset clear
e5     1          1              0                Registers clear again
e6     1          1              1                Registers clear a third time
e7     1          1              1                First edge out of reset
====== ========== ============== ================ =============================

The four edges are needed for three reasons. The synchronizer must capture the
low level even if its first stage goes metastable at one edge, which costs one
edge. The synchronized reset must then last long enough to clear every register
of the domain, and it is low at three edges in this worst case (e4 to e6), two
more than a register with a synchronous reset needs. Last, the other domain
must see the reset at one of its own edges. A core reset that is low for three
core cycles spans at least one ``cfg_clk`` edge, because the ``cfg_clk`` edges
fall on every other ``core_clk`` edge. A cfg reset is low for at least three
``cfg_clk`` cycles, which is six core edges. That is how the cfg side shows
the core reset in STATUS, and how each toggle receiver sees the other domain's
reset and loads the sender's reset value.

Crossing between cfg_clk and core_clk
-------------------------------------

``cfg_clk`` is ``core_clk`` divided by two at the top, with rising edges aligned
at the ports, so the two clocks are related and every path between them is
timed, not synchronized. Each such path has one core cycle (0.909 ns at the
1.1 GHz grade) in either
direction. Control crosses as levels or toggles and never as single-cycle
pulses, because a core pulse can fall between two cfg edges and a cfg pulse
lasts two core cycles.

======================================== =============== ========================
Signal                                   Direction       Kind
======================================== =============== ========================
RUN                                      cfg to core     Level, taken at a chunk
                                                         boundary
CLEAR                                    cfg to core     Toggle
``cfg_reset_n`` as seen by the core      cfg to core     Level
RUN as seen, busy, inside a chunk        core to cfg     Levels (STATUS)
``core_reset_n`` as seen by the cfg side core to cfg     Level (STATUS bit 3)
Counters and LAST_CHUNK                  core to cfg     Levels, loaded at the AR
                                                         handshake
======================================== =============== ========================

A CLEAR write flips the cfg toggle. The core's receiver loads the toggle at
every core edge, and a difference between the two clears every counter. While
the cfg side is in reset a difference is ignored, and while the core is in
reset the counters are held at zero anyway, so the receiver follows the sender
and a reset of one domain alone never fires a command. The core sees
``cfg_reset_n`` directly on a timed path, within one core cycle, which is in
time because the cfg toggle returns to 0 only at the next cfg edge.

Scan
----

The block has full scan with 16 chains, 15 on ``core_clk`` and one on
``cfg_clk``. The 15 core chains are balanced in length to within one
flip-flop, 797 or 798 each at depth 12, so a full shift takes about 4.0 us at
5.0 ns. The cfg chain holds all 38 scan flip-flops of the cfg domain. Chains never mix clocks, so no lockup latches are needed.

Synthesis maps the flip-flops to cells with a scan twin, and our own OpenROAD
script swaps in ``SDFHx1`` and stitches the chains by location after global
placement, once the clock gates are built, since the stock replacement fails on
ASAP7. Each chain runs north through one half of a slab of equal count and back
south through the other, and within each half it takes the flip-flops of one
clock gate together, and within a gate those of one leaf, since a link between
two gates' trees is a hold path with the skew between them. ``SDFHx1`` has only
a QN output, so each link inverts, and the shift simulation counts the
inversions. The synchronizer flip-flops stay out of the chains, and no chain
ends on a first synchronizer stage. Every ICG (``ICGx1_ASAP7_75t_L`` behind
``mts_clock_gate``, which the flow swaps for a larger SLVT gate, and the copies
of split gates) has its test enable tied to ``scan_en``, so the gated registers
shift.

The scan ports stand in the RTL with the outputs tied low and the inputs
unread, so the RTL and the layout have the same ports. They are listed as
inserted in the sign-off configuration. ``scan_en`` changes only between
shift and capture, and has one shift period to reach every SE pin and
clock-gate test enable. The functional mode holds it at 0 by case analysis.
The shift mode leaves it free, so that sign-off times that change against the
shift period with the port's shift budget, and the functional paths at the
shift period too. The flow's repair constraints leave it free as well, so that
both the functional and the shift paths get setup and hold repair, and give
its paths five core cycles, counted in periods of the launching ``core_clk``.

Clocks and modes
----------------

The block is built for a speed grade. Release 1.3 is the 1.1 GHz grade:
``core_clk`` at 1.1 GHz (0.909 ns) and ``cfg_clk`` at 550 MHz (1.818 ns),
still divided by two from the same source at the top and synchronous to
``core_clk``. Releases 1.0 to 1.2 are the 1.0 GHz grade (1.0 and 2.0 ns). A
block closed at the 1.1 GHz grade also serves the 1.0 GHz grade, since the
limits give the longest periods allowed and every other limit holds in
absolute terms. ``design.json`` gives the grade's periods, and the
constraints of both modes read them from there.

===== ================ ================ ==================================
Mode  ``core_clk``     ``cfg_clk``      ``scan_en``
===== ================ ================ ==================================
func  0.909 ns         1.818 ns         0
shift 5.0 ns           5.0 ns           free (1 while shifting)
===== ================ ================ ==================================

Both modes use 30 ps of setup and 8 ps of hold uncertainty. Setup and hold are
checked at SS (0.63 V, 100 C) and hold also at FF, and power and IR drop are
taken at TT. Each port has a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load, 10
fF on the egress outputs, with minimum delays of 0. The port budgets count from
the mean clock arrival at the registers.

======================================= ===== ========= ============================
Ports                                   Mode  Clock     Budget outside the block
======================================= ===== ========= ============================
``s_axis_*`` (inputs and tready)        func  core_clk  0.40 ns
``m_axis_*`` (outputs and tready)       func  core_clk  0.50 ns
``s_axil_*``                            func  cfg_clk   1.0 ns
``scan_*``                              func  core_clk  0.5 ns
Every port                              shift both      2.0 ns
======================================= ===== ========= ============================

The return handshakes (``s_axis_tready`` and ``m_axis_tready``) take the budget
of their interface, since they cross the same abutment or channel.

Throughput
----------

The target is the specification's limit of 3,300 cycles a chunk in the steady
state on the uniformly random-address trace. The limit counts cycles, so it
does not change with the grade: 3,300 cycles are 3.3 us at 1.0 GHz and 3.0 us
at 1.1 GHz. The workload run measures 2,388 cycles a chunk, 2.39 us at 1.0 GHz
and 2.17 us at 1.1 GHz. A pass costs 256 cycles for its
rows, the cycles that the stall holds, the pipeline fill before its first FIFO
write and the barrier. In the steady state a chunk costs eight passes and the
overlapped sweep, in which the compare sweep of one chunk and the load of the
next run together and the longer of the two counts.

The reference model estimates this cycle by cycle. For each pass it takes the
real destinations of a chunk of uniformly random 32-bit addresses, writes one
row of four records a cycle into the four bank FIFOs unless the stall holds
it, drains one entry a cycle from each FIFO, and raises the stall from the
occupancy after each edge by the rule above. Its settings follow the RTL's
pipeline and barrier (see Pass pipeline).

============== ===== ===========================================================
Setting        Value Meaning
============== ===== ===========================================================
Fill           4     Edges from the start of a pass to its first FIFO write
                     (stages S1 to S4), and from the last read to the last
                     FIFO write
Stall          3, 1  A FIFO stalls when it holds more than ``SCATTER_DEPTH - 3``
                     entries after an edge, and the stall holds the writes of
                     the next edge
Barrier        1     Edges from the last FIFO drain to the start of the next
                     pass
Compare sweep  257   Edges from the start of the compare sweep to the start of
                     the next pass 1 (256 reads, then pass 1 two cycles after
                     row 255)
Load           260   Edges from the last read of pass 8 to the earliest start
                     of the next pass 1, with a beat every cycle
============== ===== ===========================================================

With a sender that never pauses, the compare sweep is the longer side of the
overlapped sweep by a few cycles, because the load starts as soon as pass 8
has issued its last read, ahead of that pass's barrier.

The table was made by ``python3 model/mts_model.py estimate --chunks 500
--seed 1``, which runs 500 chunks (4,000 passes) at each depth. Issue is the
edges from the first to the last FIFO write of a pass and stalls is the part
of it that the stall held. A pass adds the fill, the drain of the fullest
FIFO and the barrier to that, and peak is the highest FIFO occupancy seen.

===== ====== ====== ====== ============= ============= ====
Depth Issue  Stalls Pass   Chunk (mean)  Chunk (worst) Peak
===== ====== ====== ====== ============= ============= ====
4     530.3  274.3  537.4  4,556         4,625         4
5     377.2  121.2  384.6  3,334         3,410         5
6     312.8  56.8   320.8  2,823         2,890         6
7     280.8  24.8   289.4  2,573         2,613         7
8     265.0  9.0    274.2  2,450         2,478         8
9     258.5  2.5    268.1  2,402         2,422         9
10    256.4  0.4    266.5  2,389         2,399         9
11    256.0  0.0    266.3  2,387         2,395         10
12    256.0  0.0    266.3  2,387         2,395         10
===== ====== ====== ====== ============= ============= ====

Without any stall a chunk costs 9 x 256 cycles and about 80 cycles of fill,
barriers and drain, which is the 2,387 of depths 11 and 12. At the planned
depth of 8 the model gives about 2,450 cycles, 26% under the target. Depth 5
misses the target and depth 6 meets it with 14% of margin. The depths that the
throughput allows are those whose worst modelled chunk stays under the target,
which is 6 to 12. The plan's lower bound of 8 came from the stricter stall
threshold of ``SCATTER_DEPTH - 4``.

The estimate leaves out the following, so the workload run of the testbench
(``FIGURE chunk_cycles``) is the measured figure.

* Egress backpressure, since it takes ``m_axis_tready`` as always high, and
  gaps from the sender, since it takes a beat every cycle in the load.
* The ingress skid and the stall on the load side. It takes the load as 260
  cycles from the last read of pass 8, without the stalls of that pass's last
  rows.
* The first chunk after idle, which has no overlapped sweep. It gives only
  the steady state.

Size and die
------------

The die is a rectangle whose height is 1.25 times its width. Its core area is
the synthesized standard-cell area, scan flip-flops included, plus the eight
macros of 1,404.5 um2 each (11,236 um2), divided by the starting utilization
of 0.54. The core sits 2.16 um inside the die on every side, which keeps the
edge rails off the die boundary and leaves room for the pins. The plan's first
estimate of 6,500 to 8,500 um2 of cells gives a core of 32,800 to 36,500 um2.
The trial synthesis below measured 7,423 um2 of cells at depth 12, and the
floorplan is worked out at the resulting core of 170.2 by 213.8 um. Once set
at RTL freeze, the size is never grown.

The cell count was planned at about 50,000 placed cells. Of these, about
10,500 are flip-flops at depth 8 (the ingress skid 778, the banks about 1,820, the
lanes about 470, the table and histogram about 840, the FIFOs about 3,440, the
compare about 1,290, the egress about 1,600 once its constant bits are gone,
and the counters, register file and sequencer about 300). About 4,300 more are
hold buffers at the 107 used inputs of each macro, which need 50 ps of hold at
every corner (an estimate, from the typical-only view). Since release 1.2 that
hold comes mainly from clocking each SRAM ahead of its input registers (see
Clock trees). Each entry of
``SCATTER_DEPTH`` adds 420 flip-flops and their write multiplexers.

``SCATTER_DEPTH`` is chosen at the trial synthesis. Among the depths that the
throughput allows (see Throughput), we take the one whose placed cell count
comes nearest 50,000. If no depth comes near, the planned size is corrected in
this document. Logic is never added or removed to reach a size.

Size at trial synthesis
~~~~~~~~~~~~~~~~~~~~~~~

The trial synthesis and placement ran at depths 8 and 12 with the flow of this
repository (``make detail_place``). Cells are counted without taps, and the
placed count includes the port buffers and the repair of the placed stage.

========================================== ============ ============
Figure                                     Depth 8      Depth 12
========================================== ============ ============
Cells after synthesis (buffers included)   40,488       48,943
Standard-cell area after synthesis (um2)   5,887        7,423
Scan allowance, SDFHx1 for DFFHQNx1 (um2)  750          875
Flip-flops                                 10,287       11,999
Placed cells                               39,931       47,755
Placed standard-cell area (um2)            6,863        8,391
Die width and height (um)                  167.6 x      174.5 x
                                           209.5        218.2
Placed setup WNS at the slow corner (ps)   +138.5       +136.4
========================================== ============ ============

Each step of depth adds about 1,950 placed cells, so depth 12, the deepest
that is legal, comes nearest 50,000, and ``SCATTER_DEPTH`` is set to 12. Even
there the block has about 47,800 placed cells, 4.5% under the plan, so the
planned size of the block is corrected to about 48,000 placed cells. The
locked ceiling of the specification (100,000 cells) is not affected.

At depth 12 the core is 170.208 x 213.840 um inside a die of 174.528 x
218.160 um, with 7,423 um2 of cells, 875 um2 of scan allowance and 11,236 um2
of macros at a utilization of 0.537 (the die is rounded to whole rows and
sites).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``d326a0c``, the last commit that changed the
units. At freeze ``SCATTER_DEPTH`` is 12, synthesis gives 48,943 cells
(7,423 um2) and placement 47,755 cells. The outline is fixed at a die of
174.528 x 218.160 um around a core of 170.208 x 213.840 um, from the
starting utilization of 0.54 and a height 1.25 times the width, and it is
never grown. The project's outline check compares every database with it.
After freeze, a change to the RTL needs a reason from a report, a review or a
failing test, and its commit message names that reason.

Floorplan
---------

The data flow runs from west to east. Beats enter on the west edge, are written
into the tiles, are scattered between the tiles in the middle, and leave
sorted on the east edge.

::

   north +--------------------------------------------------------+
         | ch0 | A0 | ch1 | A1 | ch2 | A2 | ch3 | A3 |  east      |
         |     |    |     |    |     |    |     |    |  column    |
   west  | band: ingress, buses, bucket table, histogram,| compare,|  east
   (in)  |       sequencer                               | egress  |  (out)
         | ch0 | B0 | ch1 | B1 | ch2 | B2 | ch3 | B3 |  counters, |
         |     |    |     |    |     |    |     |    |  register  |
   south +--------------------------------------------------------+
           clock, reset, AXI4-Lite and scan pins below the channels

Tile A is a row of four macros flush with the north edge of the core and tile
B a row of four flush with the south edge. Each macro is 16.72 um wide and 84
um tall with all its pins on its west edge on M4, so every macro stands in
orientation R0 with a channel to its west, and A_k sits straight above B_k. In
R0 the read-data pins lie on the lower 37 um of the macro edge and the
write-data, address and control pins above them, so in tile A the read data
faces the band and in tile B the write data does. Macros get a small halo, and
soft placement blockages go only where global route shows overflow.

The band between the rows is 213.84 - 2 x 84 = 45.84 um tall. It carries the
east-west buses (the ingress records to every bank, the lane records to every
FIFO and to the compare, about 810 wires across each slice boundary), and
holds the bucket table, the histogram, the sequencer and, at its west end, the
ingress skid. Its horizontal tracks on M4 and M6 number about 1,670, so the
buses take about half of them, which is why the band is kept sparse.

Each column k is a slice. Channel k holds the interface logic of banks A_k and
B_k beside their pins, and lane k, FIFO k and the bank input selects of A_k and
B_k next to the band, in both the north and the south half. The east column
holds the compare lanes and the egress registers beside the egress pins, and
the counters and the register file at its south end. The four channels have
one width, and the east column is one and a half channels wide, so at the
core width of 170.2 um the channels are about 18.8 um and the east column
about 28.2 um wide.

======== ============================================== =============
Region   Extent (core of 170.2 x 213.8 um)              Area (um2)
======== ============================================== =============
Channel  18.8 um wide, west of each macro, both rows    3,160 each
Band     45.8 um tall, full width                       7,800
East     28.2 um wide, east of A3 and B3, both rows     4,740
Macros   8 x 16.72 x 84 um                              11,236
======== ============================================== =============

The placer is free to put any cell anywhere outside the halos, so the regions
are held by density targets rather than fences. The free area of the core is
25,160 um2, and the placed cells fill 33% of it on average. In the trial
placement at depth 12 the band was at 47% of its free area, the channels at
14%, 39%, 39% and 48% (channel 0 lies west of the first column, away from most
of the logic), and the east column at 33%, and a global route of the placed
design showed no overflow (see the run records). The clock tree and the hold
buffers at the macro inputs are expected to add about 15% to the cells, so the
target of every region is that measured density with the growth on top,
rounded up to 5%.

======== ================================== ============= ======
Region   Contents                           Trial density Target
======== ================================== ============= ======
Channel  Bank interfaces, lane, FIFO,       14% to 48%    55%
         input selects, hold buffers
Band     Ingress, table, histogram,         47%           55%
         sequencer, bus repeaters
East     Compare, egress, counters,         33%           55%
         register file
======== ================================== ============= ======

The placement check in CI holds each region to its target
(``BAND_DENSITY_MAX``, ``CHANNEL_DENSITY_MAX`` and ``EAST_DENSITY_MAX`` in the
flow's settings).

Pins
~~~~

======== ============================================= ===== ====== =================
Edge     Ports                                         Pins  Layer  Mean spacing
======== ============================================= ===== ====== =================
West     ``s_axis_*``                                  516   M4     0.40 um
East     ``m_axis_*``                                  643   M4     0.32 um
South    ``core_clk``, ``cfg_clk``, ``core_rst_n``,    135   M5     0.74 um in the
         ``cfg_rst_n``, ``s_axil_*``, ``scan_*``                    gaps
North    none (tile A is flush with it)                0
======== ============================================= ===== ====== =================

On the south edge the pins sit in the gaps between the macros of tile B, below
the channels and the east column (about 98 um in all). Both clock pins sit in
the middle of the gap nearest the middle of the edge, which is below channel 2.
The pin placer puts each of the remaining pins on its edge next to its logic
after a first placement, so the AXI4-Lite pins come below the register file at
the south end of the east column.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails along the rows. Straps on M5 (vertical) and M6
(horizontal) cover the core and the macros, and the M5 straps over each macro
join its M4 supply stripes. Straps on M7 carry the block's supply pins. M8
and M9 stay empty for the top. The top is assumed to cross the block with VDD
and VSS straps on M8 every 20 um for each net, VDD at y = 5 + 20k um and VSS
at y = 15 + 20k um from the die's lower edge, so the IR analysis feeds each
rail only where its own M7 straps meet those lines (11 lines and 16 straps, 176
feed points for each rail). Each SRAM counts with 3.5 mW
on top of its Liberty power, and since that Liberty is typical only, the SRAM
power is an estimate. The limit is the specification's 3% of the supply per
rail.

Clock trees
-----------

Both clock pins enter on the south edge near the middle. Each drives a tree
that reaches every flip-flop, ICG and SRAM clock pin within 350 ps at SS, to
match the neighbours on the shared tree, with at most 60 ps of slew at every
clock pin at TT. The flow builds the nets below the clock gates itself at
placement, the tree builder adds the tree above them, and the SRAM clock pins
are hung on the finished tree.

Synthesis gives each enable one clock gate, and some groups spread far: a
scatter FIFO entry's 105 flip-flops lie in a strip up to 160 um tall, next to
the logic that reads each bit. After timing-driven placement, each gate's
flip-flops are cut into leaves by median cuts along the longer side until a
leaf spans at most 30 um and holds at most 32 flip-flops. A gate with at most
16 flip-flops within 20 um drives them directly. Any other gate drives a
``BUFx8`` leaf buffer at the centroid of each leaf, and where its leaves spread
over more than 70 um or number more than six, they are cut the same way into
parts and the gate is cloned once a part, with the same clock, enable and test
enable. Each gate and copy is placed at the centroid of what it drives. Every
flip-flop is thus reached from its gate directly or through exactly one
buffer.

The cells are chosen from the Liberty models at SS. A gate is an ``ICGx5``, or
an ``ICGx3`` where it drives at most eight flip-flops directly. An ``ICGx5``
reaches 60 ps of output slew near 27 fF at SS (41 fF at TT), about 16 clock
pins with their wire, which sets the limit for a gate that drives its
flip-flops directly. A ``BUFx8`` reaches it near 40 fF at SS. Every gate and
buffer of the clock trees is SLVT.

At the clock-tree stage the tree builder (``clock_tree_synthesis``) is given
only the nets of the two clock ports. Its sinks are then the clock pins of the
gates and the ungated registers. It builds the tree above the gates from
``BUFx8``, ``BUFx12`` and ``BUFx16f`` with a ``BUFx16f`` at the root, clusters
the ungated registers into leaves of up to 40 within 50 um, and leaves the
gated nets as they were built. It adds no dummy loads.

Two steps follow. First, every buffer or gate whose clock pins see more than
45 ps of slew at SS in the placement estimate is swapped for the next larger
cell (``BUFx8``, ``BUFx12``, ``BUFx16f``, ``BUFx24``, and ``ICGx3``,
``ICGx5``, ``ICGx8DC``). A ``BUFx24`` that is still too slow is split in two
by a median cut of its clock pins. The 15 ps below the 60 ps limit covers the
error of the estimate. Second, the branches are balanced, since the builder
balances the clock pins of the gates but not what lies below them. A branch is
a gate with its leaves, or one of the builder's leaf buffers, and its arrival
is the mean clock arrival at its registers at SS. Every branch earlier than
the 90th percentile gets ``BUFx2`` delay buffers at its input (about 18 ps
each at SS), in up to three rounds.

Each SRAM needs 50 ps of hold at its inputs at every corner. Its clock pin is
taken off the net before the tree is built, because the builder would put the
macros on a tree of their own, and afterwards the pin gets a ``BUFx12`` of its
own beside it. We call the SRAM's lead at a corner the earliest clock arrival
at its input registers less the latest arrival at its clock pin, as a hold
check takes them, and we aim at a lead of at least 20 ps at SS and 10 ps at FF
on the routed block. The buffer hangs on the latest net ahead of the clock
gates that has a load within 40 um of the pin and still leaves a lead of 50 ps
at SS and 25 ps at FF at the tree stage. The 30 and 15 ps over the aim cover
the change from the placement estimate to the routed block. Where no net
within 40 um does, the buffer hangs on the one that leaves the largest lead at
FF, and hold repair covers the rest. The buffer's delay is taken as 30 ps at SS
and 15 ps at FF at first and then as measured, and ``BUFx2`` delay buffers
ahead of it take up what both corners leave over their leads. The SRAM clock
arrival is an estimate, because the macro has only a typical view.

Releases 1.2 and 1.3 chose the feed at SS alone, against the mean of only
three of each SRAM's 108 input registers, because the register names with
brackets were not found. In release 1.3 ``bank_b0`` then led its data
registers by 5 ps at FF, which set the block's worst hold path (+4.998 ps).

The ``cfg_clk`` tree is small and is given the insertion delay of the
``core_clk`` tree by a chain of buffers at its root, so that the timed paths
between the domains see little skew.

Hold is repaired in three steps: at both corners with a margin of 10 ps after
the tree, again at both corners with 10 ps on the global route's estimate, and
at FF with 5 ps on the extracted block in the ECO stage. The global route's
margin comes from the hold estimate error, which is its slack at FF less the
extracted slack, endpoint by endpoint (``make hold-error``). On release 1.3's
whole run, 12,901 endpoints lay within 30 ps of a hold miss as extracted. Their
error had a 99th percentile of +6.6 ps, a 99.9th of +13.2 ps and a worst of
+20.3 ps, and 45 of them erred by more than 10 ps. A 10 ps margin thus covers
all but a few tens of endpoints, and the ECO stage repairs those on the
extracted block, where the estimate no longer errs (7 hold buffers in release
1.3). A margin that covered the worst error would put hold buffers on about a
thousand endpoints whose estimate was right. At 15 ps, release 1.3's block took
3,036 hold buffers and missed setup by 22.2 ps at SS on the ingress inputs,
behind three delay cells. The repair may use the kit's delay cell ``HB4xp67``
(LVT), which the don't-use list bars with the other ``*xp*`` cells and the
flow frees, since at FF one delays as much as two or three ``BUFx2``. Setup is
repaired with a margin of 15 ps after the tree and 10 ps at global route,
because a gate is clocked ahead of its flip-flops by its own delay and that of
its leaf buffer, so the paths into the gate enables end early. The ECO stage
repairs setup at SS again on the extracted block, with a 5 ps margin, after an
incremental global route that gives the repair's moves their router state,
and without buffer removal, which stopped the tool on this block.

``m_axis_tready`` reaches the egress gates' enables through one cell: the RTL
keeps each egress load enable's early term and taken term as nets, and the
flow gives every egress gate and copy an ``AO21x1`` of its own beside it, the
ready and the taken term into the AND and the early term into the OR, and
removes the synthesized enable cells that no gate takes. Synthesis had built
one enable with the ready four cells deep. The placement check holds the
rule. For the same
reason the two gates of the ingress skid take no enable from
``s_axis_tvalid``, which arrived too late at their copies spread over the skid
registers. Their enables are the skid's load conditions with
``s_axis_tready`` in place of a beat taken. A skid register then also loads
when no beat is offered, and it is never read, since its valid flag stays low.

Release 1.1 cloned every gate whose flip-flops spanned more than 35 um once a
35 um tile, which gave 596 gates with two buffer levels below each and 827
dummy loads, and its clock network drew 10.7 mW at TT on the workload (see the
run records).

Clock nets route on M4 to M7. We keep M4 in the range because the SRAM clock
pins are on M4 and the leaf nets reach about 12,000 flip-flop pins, which
from M5 would each need a via stack through M2 to M4 in the crowded channels.
The nets above the leaves (the trunk and branches, the nets into the clock
gates and those from the gates to their leaf buffers) take a non-default rule
of double spacing, and the leaf nets keep the default rule. The rule does not
double the width, because wide wires meet the vias in shapes that break the
kit's rectangle-only rule on M4 and M5. The tree is estimated with the M5 wire
resistance, which M4 matches within 5%.

Spare cells
-----------

The block carries groups of spare cells in its base layers, so that a later
change of a few gates and a flip-flop can be made in the metal layers alone.
A group holds these cells, all LVT, the x1 cells that synthesis uses, since
the platform's don't-use list bars the ``xp`` cells for their pin access:

==================  =========  ==============================================
Cell                Per group  Connection
==================  =========  ==============================================
``SDFHx1``          1          D, SE and SI tied low, output on no net,
                               on no chain, clocked above the clock gates
``NAND2x1``         2          inputs tied low
``NOR2x1``          2          inputs tied low
``INVx1``           2          input tied low
``AOI22x1``         1          inputs tied low
``OAI22x1``         1          inputs tied low
``XOR2x1``          1          inputs tied low
``BUFx4``           1          input tied low, strong enough for a port
``TIELOx1``         2          ties, 12 loads each
==================  =========  ==============================================

A group is 1.46 um2 in two rows of 2.6 and 2.8 um. Two groups hold enough for
ECO 1's change (a flip-flop, two AND4, an AND3, an OR2, a NOR2, two inverters
and a port buffer). Each AND4 is a NOR2 of two NAND2, the AND3 and the OR2
take a NOR2 and an inverter each, and where the two-input gates run out an
AOI22 serves as NAND2 or inverter and an OAI22 as NOR2, with one input pair
held high by a spare inverter of a tie. The ``BUFx4`` serves as port buffer.

The groups stand on a grid fitted to the floorplan:

- a column down the middle of each channel west of an SRAM column, one group
  every 24 um from 12 um above the core's south edge (nine a column);
- two groups in the band between the SRAM rows over each SRAM column, at a
  quarter and three quarters of the band's height;
- two columns in the east column (compare, egress, the register file and the
  counters), at a quarter and three quarters of its width, each every 24 um
  and the second half a pitch higher, so that this column has twice the
  density of the channels.

That makes 62 groups, 90.4 um2. The two groups nearest the register file's
flip-flops are on ``cfg_clk`` and the rest on ``core_clk``. Every flip-flop
has a whole group within 30 um (Manhattan, to the farthest point of the
group's cells), and the placement check counts the groups and their reach.

The flow places the groups after global placement and before the gate split,
the scan stitch and the tree. Each group takes the freest window of its size
within 3 um and ten rows of its grid node, as the placed cells fill it, and
is legalized with the rest. The script creates the cells, connects their
supplies, ties every input low but the flip-flop's clock, puts that clock on
its domain's port net, and only then sets ``dont_touch`` on the gates and
ties, because odb refuses to connect a pin of a ``dont_touch`` cell. The
flip-flop stays free of ``dont_touch``, because the tree stage moves its
clock pin.

A spare flip-flop is clocked above the clock gates. There its next state is
the constant of its D, and the sign-off command's equivalence check decides
it, while it left 56 of the 62 undecided below the gates or with their clocks
tied (release 1.5 record, Spare flip-flops). The tree stage takes the spare
clock pins off the port nets before the tree builder, as it does the SRAM
clock pins, and once the branches are balanced and ``cfg_clk`` is delayed
gives each a ``BUFx4`` clock buffer of its own (``spare_g<N>_clock``), placed
where a tree net of its domain passes nearest (the net's buffer or a load:
buffer, clock gate or ungated flip-flop) and hung on that net. The net takes
one pin and a short wire, and the wire to the spare, up to about 50 um in the
east column's north part, has a driver of its own. A spare flip-flop is never
a sink of the tree builder: a builder leaf that drove a few gates and a lone
spare would be balanced on the spare's early arrival, which would delay every
gate below it by 55 to 90 ps. The spare flip-flops are on no chain, and their
outputs on no net.

A metal-only change reconnects spare pins and routes only the touched nets,
with every cell of the release in place, fill included (``[frozen]``
``base_layers``). It clears ``dont_touch`` on the cells that it reconnects.
Almost every register of the block is gated, so a spare flip-flop that takes
a gated register's job has its clock pin moved in metal to the leaf net of
that register's group, as ECO 1's flip-flop hung on its gate's leaf, leaving
its clock buffer with no load, and its SE and SI are joined to ``scan_en``
and into a chain in metal, as ECO 1's flip-flop was stitched into chain 8. A hold
mux on an ungated clock would add an AOI22 and an inverter to the ready's
path, which has +25.3 ps at SS in release 1.5. Such a change therefore keeps
``base_layers`` in its ``[frozen]`` table and not ``clock_tree``.
