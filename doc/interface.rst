Interface of mts
================

The block has two stream ports on ``core_clk``, an AXI4-Lite control port on
``cfg_clk``, one reset for each clock, and the scan ports. Every port is a
scalar or a packed vector, and every output leaves a register or a gate of
registers of its own clock, so an output changes only after a rising edge of
that clock.

Ports
-----

=================== ===== ===== ========= ==============================================
Port                Dir   Width Clock     Description
=================== ===== ===== ========= ==============================================
``core_clk``        in    1               Core clock, 1.1 GHz (1.0 GHz up to release 1.2)
``core_rst_n``      in    1               Core reset, active low
``cfg_clk``         in    1               Control clock, ``core_clk`` divided by two
``cfg_rst_n``       in    1               Control reset, active low
``s_axis_tdata``    in    512   core_clk  Four ingress records, record 0 in bits 127:0
``s_axis_tvalid``   in    1     core_clk  Ingress beat valid
``s_axis_tlast``    in    1     core_clk  Last beat of a chunk
``s_axis_tready``   out   1     core_clk  Ingress beat accepted
``m_axis_tdata``    out   640   core_clk  Four egress rows, row 0 in bits 159:0
``m_axis_tvalid``   out   1     core_clk  Egress beat valid
``m_axis_tlast``    out   1     core_clk  Last beat of a chunk (beat 255)
``m_axis_tready``   in    1     core_clk  Egress beat taken by the receiver
``s_axil_awaddr``   in    8     cfg_clk   Write address (byte address)
``s_axil_awvalid``  in    1     cfg_clk   Write address valid
``s_axil_awready``  out   1     cfg_clk   Write address ready
``s_axil_wdata``    in    32    cfg_clk   Write data
``s_axil_wstrb``    in    4     cfg_clk   Write byte strobes
``s_axil_wvalid``   in    1     cfg_clk   Write data valid
``s_axil_wready``   out   1     cfg_clk   Write data ready
``s_axil_bresp``    out   2     cfg_clk   Write response, always OKAY (0)
``s_axil_bvalid``   out   1     cfg_clk   Write response valid
``s_axil_bready``   in    1     cfg_clk   Write response ready
``s_axil_araddr``   in    8     cfg_clk   Read address (byte address)
``s_axil_arvalid``  in    1     cfg_clk   Read address valid
``s_axil_arready``  out   1     cfg_clk   Read address ready
``s_axil_rdata``    out   32    cfg_clk   Read data
``s_axil_rresp``    out   2     cfg_clk   Read response, always OKAY (0)
``s_axil_rvalid``   out   1     cfg_clk   Read data valid
``s_axil_rready``   in    1     cfg_clk   Read data ready
``scan_en``         in    1               Scan shift enable, 0 in functional operation
``scan_in``         in    16              Scan chain inputs
``scan_out``        out   16              Scan chain outputs, tied low in the RTL
=================== ===== ===== ========= ==============================================

Both streams follow AXI4-Stream. A transfer takes place at a rising edge of
``core_clk`` where valid and ready are both high. ``m_axis_tvalid`` never falls
and ``m_axis_tdata`` and ``m_axis_tlast`` never change while a beat waits for
``m_axis_tready``. The block does not wait for ``m_axis_tready`` before raising
``m_axis_tvalid``, and ``s_axis_tready`` does not wait for ``s_axis_tvalid``.

Ingress record
--------------

Record k of a beat is ``s_axis_tdata[128k+127:128k]``.

======== ============= ======================================
Bits     Field         Description
======== ============= ======================================
31:0     address       Word address
63:32    timestamp     Access time, unsigned
95:64    value         Value read or written
96       write         1 for a write, 0 for a read
127:97   (ignored)     Not stored
======== ============= ======================================

Records of a chunk are numbered 0 to 1,023 in arrival order (beat i carries
records 4i to 4i+3). The sender is expected to deliver them in timestamp
order, but the block does not rely on it. Arrival order breaks ties in the sort
and is the order used for the continuity checks between equal addresses.

Egress row
----------

Row k of a beat is ``m_axis_tdata[160k+159:160k]``. Beat j of a chunk carries
rows 4j to 4j+3 of the sorted chunk, that is, the records sorted by address,
with equal addresses kept in arrival order.

======== ================= =================================================
Bits     Field             Description
======== ================= =================================================
96:0     record            Bits 96:0 of the ingress record
97       same_address      Address equals the previous row's address
113:98   limb_low          Bits 15:0 of the difference minus one
129:114  limb_high         Bits 31:16 of the difference minus one
130      raw_fault         Read-after-write fault
131      order_fault       Ordering fault
132      first             First row of a chunk
133      chunk_fault       The chunk has a fault, in row 3 of its last beat
                           (below)
159:134  (zero)            Always 0
======== ================= =================================================

The previous row of row r is row r-1 of the same chunk. For every row but the
first, the difference is taken modulo 2^32, on the timestamps when
``same_address`` is 1 and on the addresses when it is 0:

* ``difference = current - previous - 1`` (32 bits, wrapping);
* ``order_fault`` is 1 when ``current <= previous`` (unsigned), which is the
  case where ``current - previous`` is zero or wraps;
* ``raw_fault`` is 1 when ``same_address`` is 1, the row's write bit is 0 and
  its value differs from the previous row's value.

Note that the limbs are given even when ``order_fault`` is set, and that for a
sorted chunk the address difference is at least one. Row 0 of a chunk has no
previous row. Its ``same_address``, limbs and fault bits are 0, and ``first`` is
1. Row 0 of beat 0 is the only row with ``first`` set.

``chunk_fault`` lets the receiver drop a faulty chunk at its end without
counting rows. It is 1 in row 3 of the beat with ``m_axis_tlast``
(``m_axis_tdata[613]``) when ``raw_fault`` or ``order_fault`` is 1 in any row
of that chunk, that last row included. In every other row and beat it is 0. It
depends only on the rows of the chunk, so the counters, CLEAR and RUN do not
change it. A chunk that a core reset cuts short sends no last beat and so
carries no flag, and the chunk after it starts clean. For example, a chunk
whose only fault is ``order_fault`` in row 1 (beat 0) carries ``chunk_fault`` =
1 in beat 255, and a clean chunk after it carries 0. Like every data bit,
``chunk_fault`` holds while ``m_axis_tvalid`` is high and ``m_axis_tready`` is
low. Release 1.1 added the flag by ECO 1, and release 1.0 drives bit 133 of
every row to 0.

Framing
-------

A chunk is 256 beats. Only a chunk of exactly 256 beats whose beat 255 carries
``s_axis_tlast`` is sorted and sent. Every other chunk is dropped whole and
counts one framing fault:

* ``s_axis_tlast`` on beat i < 255 ends the chunk there, and the next beat
  starts a new chunk;
* beat 255 without ``s_axis_tlast`` makes the chunk too long, and the block
  accepts and drops every beat up to and including the next one with
  ``s_axis_tlast``; the beat after that starts a new chunk.

After any upset the first beat with ``s_axis_tlast`` therefore realigns the
block with the sender. A core reset puts the ingress between chunks, so the
next beat accepted after the reset starts a chunk. If the sender was in
mid-chunk, the rest of its chunk is short, is dropped at its ``s_axis_tlast``
and counts one framing fault (the counters were cleared by the reset, so
FRAMING then reads 1). Each egress chunk is exactly 256 beats with
``m_axis_tlast`` on beat 255, except a chunk cut short by a core reset.

A receiver of the egress stream must take a beat whose row 0 has ``first`` set
as the start of a new chunk, and discard any chunk that it has not finished.
This is the only way the receiver learns that a core reset abandoned a chunk,
because the abandoned chunk never sends ``m_axis_tlast``.

Flow of chunks
--------------

The ingress accepts beats while ``RUN`` is 1 and a record tile is free. A chunk
whose first beat has been accepted is accepted to its end even if ``RUN``
falls, and is then sorted and sent. While ``RUN`` is 0 no new chunk starts, so
``s_axis_tready`` is low between chunks. The egress sends each chunk as soon as
it is sorted. The egress keeps ``m_axis_tvalid`` high for the whole of a chunk
unless ``m_axis_tready`` backpressure fills its buffer, in which case the core
stalls and resumes without loss when the receiver takes beats again.

Registers
---------

The register file is on ``cfg_clk``. Addresses are byte addresses, and bits
1:0 of the address are ignored. Reads of an address that is not listed return
0, writes to it are ignored, and every response is OKAY. A write needs
``s_axil_wstrb[0]`` to change ``CTRL``. The write address and data channels are
accepted together: ``s_axil_awready`` and ``s_axil_wready`` rise in the same
cycle once both valids are high and no write response is pending.

======= ============== ==== ======= ================================================
Offset  Name           Type Reset   Description
======= ============== ==== ======= ================================================
0x00    CTRL           RW   0       Bit 0 RUN. Bit 1 CLEAR: writing 1 clears every
                                    counter, and it reads 0. Other bits read 0.
0x04    STATUS         RO   0       Bit 0 RUN as seen by the core, one core cycle
                                    after the CTRL write, also inside a chunk. Bit 1
                                    busy: the core holds a chunk (loading, sorting or
                                    sending).
                                    Bit 2 ingress inside a chunk. Bit 3 core reset
                                    active. Other bits 0.
0x08    CHUNKS         RO   0       Chunks sent in full (``m_axis_tlast`` taken)
0x0C    FRAMING        RO   0       Framing faults
0x10    RAW_FAULTS     RO   0       Rows sent with ``raw_fault`` set
0x14    ORDER_FAULTS   RO   0       Rows sent with ``order_fault`` set
0x18    STALLS         RO   0       Core cycles with the global stall high
0x1C    LAST_CHUNK     RO   0       Bits 10:0 rows with ``raw_fault`` in the last
                                    chunk sent in full, bits 26:16 rows with
                                    ``order_fault`` in it
0x20    ID             RO   const   0x4D545301
======= ============== ==== ======= ================================================

Every counter is 32 bits, counts on ``core_clk`` and wraps. Counters are reset
by a core reset and cleared by CLEAR, and a cfg reset leaves them alone. A fault
bit counts when its row is taken by the receiver, so the counters match the
rows that were delivered.

Requests that meet
------------------

============================================== ==============================================
Case                                           Outcome
============================================== ==============================================
Equal addresses in one beat or one chunk       Kept in arrival order (stable sort)
Equal digits in one beat                       Lanes below come first in the bucket
Several lanes to one bank FIFO in one cycle    All are written in lane order in that cycle
A scatter FIFO that could not take four more   Global stall from the next cycle until it can
Egress backpressure                            Egress holds its beat, stalls the core once its
                                               buffer holds a beat; no beat is lost or repeated
CTRL written while a chunk runs                RUN takes effect at the next chunk boundary
CLEAR in the cycle a counter would count       A CLEAR whose AW and W handshake is at cfg
                                               edge w zeroes the counters at the next core
                                               edge, one core cycle later. The counter reads
                                               0 afterwards; beats taken at edge w and
                                               framing faults or stall cycles sampled at the
                                               next core edge, one core cycle later, are lost
A counter read while it changes                Its value after the core edge one core cycle
                                               before the AR handshake edge; all 32 bits from
                                               that edge
Write and read in the same cycle               Independent; a read of CTRL returns the old
                                               value
A reset of one domain while the other runs     See Resets
============================================== ==============================================

Resets
------

Each reset is taken into its own clock domain by a two-stage synchronizer, for
its assertion as well as its release, so no output changes between clock edges
when a reset pin moves. The domain is in reset from the second or third rising
edge of its clock after the pin falls until the second or third rising edge
after it rises. While it is in reset, its handshake outputs are low
(``s_axis_tready`` and ``m_axis_tvalid`` for the core, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid`` for
cfg), so no port accepts or offers a transfer. A transfer at an edge before the
domain enters reset (the first two edges after the pin falls, or three if the
first synchronizer stage goes metastable) completes normally, and its data is
then lost in the reset.

The minimum reset length is four rising edges of the domain's own clock with
the pin low: four ``core_clk`` cycles for ``core_rst_n`` and four ``cfg_clk``
cycles for ``cfg_rst_n``. This lets the synchronizer capture the level even if
its first stage goes metastable at one edge, holds the domain in reset for at
least two of its cycles, and lets the other domain see the reset at one of its
own edges. Both resets may be asserted together, in either order.

A core reset alone abandons the chunks in flight (the one loading and the one
being sorted or sent), clears the core state and the counters, and leaves the
ingress between chunks (see Framing). The register file keeps its values, so
the core runs again as soon as its reset ends if RUN is 1.

A cfg reset alone clears the register file (RUN falls to 0) and the AXI4-Lite
slave. The core finishes every chunk that it has accepted and then waits for
RUN. No CLEAR command is issued by a reset of either domain.
