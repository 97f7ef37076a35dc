Release 1.3: the 1.1 GHz grade
==============================

Release 1.3 closes the block of release 1.2 at a faster speed grade: ``core_clk``
at 1.1 GHz (0.909 ns) and ``cfg_clk`` at 550 MHz (1.818 ns), with release 1.2's
function, ports, pin places, outline, macro places, power grid, modes, chains
and clock network structure. ``design.json`` gives the periods, and both modes'
constraints, synthesis and the views check read them from there through
``constraints/periods.tcl``. The runs below were made in a build folder of
their own, one stage at a time from the stage that changed; the figures are
from the flow's own reports unless a sign-off run is named.

Placed timing with the clock leads
----------------------------------

Before the tree the clocks are ideal, so placed timing times every clock pin
at the same edge and leaves out what release 1.2's tree does: it brings the
flip-flops' arrivals together and clocks each gate its own delay, and its leaf
buffer's, ahead of its flip-flops, and each SRAM ahead of the registers. The
new report ``make placed-timing`` (``flow/placed_timing.tcl`` and
``flow/path_classes.py``) sets those leads as clock latencies of pins and
times sign-off's functional mode at SS on placement parasitics. It lists the
port slack of each interface and the classes of failing paths, by start and
end (a port, a unit, a unit's gates or SRAMs), with the worst path's cells,
buffers, cell and wire delay and wire length.

The leads are those of release 1.2's final block at SS, read by the stage
figures' new lines on its database and SPEF: gates driving their flip-flops
directly 15.9 to 25.8 ps (mean 20.0), gates through leaf buffers 39.7 to
82.2 ps (mean 65.3), the 24 egress gates 52.2 to 58.6 ps, and the SRAMs 44 to
51 ps in tile A and 64 to 96 ps in tile B. The report takes the two means and
each SRAM's own lead. An estimate from the gates' and leaves' arcs at the
placed loads was tried first and read the leads twice as long (mean 129 ps),
since the tree stage sizes and splits the leaves afterwards; it was dropped.

Release 1.2 at the new grade
----------------------------

Release 1.2's own databases, timed by the stage figures at SS at 1.0 and at
0.909 ns with the flow's constraints (scan enable free), give the starting
point. Port slack is the worst of each interface, in ps:

=============================== ======== ======== ======== ======== ======== ========
Figure                          tree 1.0 tree     grt 1.0  grt      final    final
                                         0.909             0.909    1.0      0.909
=============================== ======== ======== ======== ======== ======== ========
setup WNS                       +8.2     -82.8    +23.8    -67.2    +36.5    -54.5
ingress inputs                  +200.6   +109.6   +143.8   +52.8    +142.8   +51.8
``s_axis_tready``               +131.1   +40.1    +159.2   +68.2    +165.3   +74.3
``m_axis_tready``               +8.2     -82.8    +23.8    -67.2    +44.4    -46.6
egress outputs                  +43.1    -47.9    +40.9    -50.1    +95.0    +4.0
control inputs                  +457.9   +275.9   +440.6   +258.6   +455.0   +273.0
control outputs                 +725.7   +543.7   +713.3   +531.3   +721.2   +539.2
scan inputs                     +157.3   +66.3    +119.2   +28.2    +157.8   +66.8
scan outputs                    +95.4    +4.4     +110.0   +19.0    +124.0   +33.0
=============================== ======== ======== ======== ======== ======== ========

Release 1.2's RTL and flow at 0.909 ns
--------------------------------------

The first trial synthesized and placed the unchanged RTL of release 1.2 with
its flow at the new periods (commit ``c1d17fc`` with the flow's copy of the
constraints fixed in ``b784591``). Scan flip-flops, clock gates, uncertainty
and OCV are in; the leads come from the report above. Placed WNS was -48.4 ps
(TNS -391.0 ps) over 26 endpoints in six classes:

======== ====== ===== ==== ======= ======= ======= ============================================
Worst ps Ends   Cells Bufs Cell ps Wire ps Wire um Class (worst path)
======== ====== ===== ==== ======= ======= ======= ============================================
-48.4    2      8     2    517.1   115.6   234.4   FIFO counts to the bucket table's pointer
                                                   gate (``fifo_2.count[2]`` to ``_77134_/ENA``)
-27.6    19     7     3    269.6   30.3    132.1   ``m_axis_tready`` to the egress gates
-9.6     2      1     1    166.4   35.2    107.9   bucket table to ``scan_out[2]``
-5.2     1      1     1    165.8   43.4    121.2   register file to ``scan_out[15]``
-4.8     1      10    3    559.3   65.3    206.4   bucket table's slot order to a FIFO entry
                                                   gate (the crossbar select)
-3.2     1      3     2    250.2   19.5    113.4   core reset synchronizer to ``m_axis_tvalid``
======== ====== ===== ==== ======= ======= ======= ============================================

Cells count the launch register; cell and wire delay add up along the worst
path, and wire length is the driver-to-load distance added up along it. Port
slack: ingress inputs +172.9, ``s_axis_tready`` +66.7, ``m_axis_tready``
-27.6, egress outputs -3.2 (``m_axis_tvalid``), control +322.2 and +457.0,
scan inputs +158.7 and outputs -9.6 ps.

What limits each class:

- The FIFO counts: the sequencer's drain test compares the four FIFOs'
  counts with zero and loads the bucket table, whose pointer gate takes
  ``table_load`` in its enable. The FIFOs lie around the die, so the path is
  logic depth and 234 um of wire.
- ``m_axis_tready``: the ready went through an input buffer, five cells of
  enable logic and one enable net to 24 gate clones spread over 70 um, which
  are clocked 55 ps ahead of their flip-flops (through leaves).
- The scan outputs and ``m_axis_tvalid``: a single register drives the port
  through one buffer. The buffer was ``HB4xp67``, the kit's delay cell (166 ps
  at SS): release 1.2 freed it for whole flow sessions so that hold repair
  could use it, and the port buffers placed in the same session took it on
  586 outputs and 354 inputs. Release 1.1's final block has ``BUFx2`` on
  all 585 of its output ports, so the delay cell is a likely cause of the
  55 ps that the egress outputs lost between releases 1.1 and 1.2; its part
  was not measured apart.
- The crossbar select: the slot order is registered once in the bucket table
  and fans out to the four FIFOs' selects through two buffers before five
  levels of select logic.

Fixes at placement
------------------

Each class was fixed at its cause, one trial at a time from the stage that
changed, and judged by ``make placed-timing`` (WNS and port slack in ps):

===== ============================================================ ====== ======== ======== ======
Trial Change                                                        WNS    m_axis   Egress   Scan
                                                                           tready   outputs  outputs
===== ============================================================ ====== ======== ======== ======
1     release 1.2's RTL and flow at 0.909 ns                        -48.4  -27.6    -3.2     -9.6
2     RTL: FIFO occupancy flag, egress enables with the ready last  -20.9  -20.9    -7.1     +1.1
      (``d55d10e``); flow: egress gates direct with enable copies,
      each chain ending on the flip-flop nearest its ``scan_out``
3     the delay cell only for hold repair and the input port        -26.6  -7.4     +30.1    +103.8
      buffers
4     RTL: each FIFO registers its own hits, write count and slot   -13.3  -13.3    +56.1    +104.7
      order; the egress valid from a register of its own
      (``adff2b4``)
5     RTL: the egress occupancy kept apart from that register       +5.6   +5.6     +32.3    +102.2
      (``d787b69``)
6     egress parts of 32 flip-flops on an ``ICGx8DC``               -23.4  -23.4    +32.0    +102.2
===== ============================================================ ====== ======== ======== ======

- Trial 2 left the FIFO counts and the scan outputs behind, and the egress
  ready at -20.9 ps: the egress gates now drove their flip-flops directly,
  but ``m_axis_tdata[613]`` and every output still ended on a delay cell.
- Trial 3 moved the worst class to the crossbar select (-26.6 ps, 11 cells
  and 175 um of wire): the select is as close to failing as placement makes
  it, since the slot order crosses the die to four FIFOs.
- Trial 4 fixed the select. Synthesis, though, merged the egress occupancy
  register into the new valid register, since both load the same values, and
  built the output register's load enable from the handshake again, two
  cells behind the ready.
- Trial 5 passes the placement gate: no negative slack at SS with the leads
  modelled. Its 151 egress gates are 16 flip-flops each.
- Trial 6 tried parts of 32 flip-flops on the larger gate cell to halve the
  egress gates. The ``ICGx8DC``'s enable needs 76 ps of setup at SS against
  about 40 ps for an ``ICGx5``, so the ready lost 29 ps, and it was dropped.

Clock tree
----------

The tree stage was tried on trial 5's placement, judged by the stage figures
at the tree (placement parasitics, the flow's constraints, SS unless named;
clock power at TT with the flow's default activity). Release 1.2's own tree
stage read 7.79 mW of clock power at 1.0 GHz in the same report, 3.10 mW of it
above the gates, and 1,546 hold buffers.

===== ========================================= ======= ======== ======== ======= ======= ========
Trial Balancing                                 Balance Clock mW Above    Ready   Egress  Hold
                                                buffers at TT    gates mW ps      outputs buffers
                                                                                  ps
===== ========================================= ======= ======== ======== ======= ======= ========
T1    ``BUFx2`` chain at each branch head       686     10.10    4.58     +18.3   +38.2   2,029
T2    driver's cell shared by a net's heads     352     10.70    5.14     +11.1   +39.3   2,068
T3    ``BUFx4`` shared by up to 8 heads within  382     9.77     4.22     +28.5   +43.2   2,301
      20 um, every step
T4    the same, all but one step                416     9.74     4.20     +16.3   +38.8   1,953
T5    T4 with the egress branches 10 ps late    430     9.80     4.26     +28.7   +39.4   2,164
===== ========================================= ======= ======== ======== ======= ======= ========

- T1: the 151 egress gates drive their flip-flops directly, so they are
  clocked about 45 ps later than the gates with leaves, and each got about
  2.4 balance buffers of its own. Clock power above the gates rose by 1.17 mW
  over release 1.2's tree scaled to 1.1 GHz, most of it in those buffers.
  Setup at SS +18.3 ps, hold at FF +4.0 ps.
- T2 shared the delay of all heads on one of the builder's nets through one
  buffer of that net's driver cell: fewer buffers, but larger ones driving
  many gate pins, more power, and hold at FF -9.3 ps.
- T3 shared it through ``BUFx4`` in clusters of up to 8 heads. A ``BUFx4``
  under 8 gates delays more than a step of 18 ps, so some branches came out
  33 ps late: the ready gained, and the late egress flip-flops cost 272 more
  hold buffers.
- T4 shares all but one step and lets the next rounds add the rest, with one
  buffer for each whole step still missing. The branches end between 15.6 ps
  before and 18.3 ps after the target, but the ready is at +16.3 ps, short of
  the +20 ps that the plan sets for each egress port class at the tree.
- T5 balances the egress branches 10 ps later than the others: useful skew
  that moves slack from the egress outputs (+38.8 ps, at ``m_axis_tvalid``,
  whose register is not behind an egress gate) to the ready, at the cost of
  211 hold buffers. Both egress classes are over +20 ps. This is the flow of
  the whole run.

T5 at the tree: setup at SS +28.7 ps, hold at FF +5.3 ps; insertion of
``core_clk`` at SS 213.9 to 337.4 ps, clock-pin slew at TT at most 37.8 ps;
egress gate leads 22.9 to 34.1 ps against 52 to 59 ps in release 1.2; cell
area 8,832.5 um2 in 51,367 cells; 2,164 hold buffers (logic 1,451, SRAM 0,
scan 525, data 188). The leaf sizing with the leaves' wire at M3 made 57 leaf
drivers larger and left no clock pin over 45 ps at SS.
