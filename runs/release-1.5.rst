Release 1.5: STATUS busy, scan_en in sign-off, the spare flip-flops
===================================================================

Release 1.5 is release 1.4 with three repairs, laid out together in whole
runs of the flow, of which the second is the release: STATUS bit 1 (busy) rises with bit 2, sign-off times ``scan_en`` in the
shift mode, and the spare flip-flops are built so that the equivalence check
decides them. Ports, pin places, outline, macro places, power grid, modes,
periods and the spare grid are release 1.4's. The figures are from the
flow's own reports unless a sign-off run is named.

The first whole run, at ``95bf61d``, routed the block with no router
marker, but read setup at SS -31.2 ps as routed, all on ``m_axis_tready``'s
paths to the egress gates' enables, and stopped in the ECO stage, whose new
setup repair crashed. A scratch sign-off of its routed block passed
``equiv`` with every register decided, the spare flip-flops among them, and
timed ``scan_en`` in the shift mode. Two changes followed from that run: the
egress enables are built as one ``AO21`` each, and the ECO stage repairs
setup at SS after an incremental global route. The second whole run, at
``63268da`` with the ECO stage of ``06a0842``, gave SIGNOFF PASS with setup
at SS +9.3 ps and hold at FF +1.6 ps: **release 1.5 is signed off** and is
the signed-off 1.1 GHz release. Its figures are in ``signoff.csv``
(Second whole run, Sign-off).

STATUS busy
-----------

``mts_sequencer`` registered ``busy`` from the ingress's ``in_chunk``, itself
a register of the ingress's inside-a-chunk terms, so bit 1 lagged bit 2 by
one core edge. The locked bench's registers test now ends with busy trials:
the first beat of a chunk is taken 1 to 4 core edges before a STATUS read's
AR handshake, from idle and at the edge that takes the last beat of the chunk
before it.

- On the RTL of release 1.4 (``signoff run --only bench``, commit
  ``3a6d188`` with the new bench): 15 of 16 runs passed; ``registers`` failed
  with "STATUS read 2 edges after a first beat from idle: STATUS reads
  0x00000005, ingress inside a chunk but not busy".
- The sequencer now takes the ingress's unregistered inside-a-chunk term
  (``in_chunk_next``), the value that loads ``in_chunk``, so both bits rise
  at the same edge. At ``f416664``: bench 16 of 16, and the function sign-off
  (lock, design, bench, coverage, mutants) passed, chunk time 2,388 cycles as
  before.

scan_en in sign-off
-------------------

Release 1.4's shift mode held ``scan_en`` at 1 by case analysis and the
functional mode at 0, so no sign-off mode timed a path from the port. The
flow's repair constraints gave its paths ``set_multicycle_path -setup 5``,
which counts periods of the capturing clock: 8,181 ps to the ``cfg_clk``
flip-flops and gates (core_clk launch at 909 ps, capture five cfg_clk periods
on), against the five core cycles that their comment gave.

- The shift mode now leaves ``scan_en`` free, so sign-off times it from the
  port to every SE pin and clock-gate test enable against the 5 ns shift
  period with the 2.0 ns shift budget, and times the functional paths at the
  shift period too. The flow's multicycle counts launching periods
  (``-start 5``, hold ``-start 4``).
- The own check ``scan-enable`` (``checks/scan_enable.tcl``) reads both sets
  of constraints on a database. On the placed block of ``0cfc0c2``: 12,375
  test enable pins timed from ``scan_en`` in each, with 5,000 ps of setup
  relationship in the shift mode and 4,545 ps in the flow, and 0 of hold,
  for ``core_clk`` and ``cfg_clk`` alike; the 62 spare flip-flops' SE pins
  are tied low and counted apart.
- It fails on the shift mode with the case analysis put back ("12375 of
  12375 test enable pins have no timed path from scan_en") and on the old
  multicycle ("setup relationship 8181.0 ps from scan_en to
  csr.clear_bit$_SDFFE_PN0P_/SE (cfg_clk), 4545.0 ps expected"), in CI and in
  ``make own-checks-bad``.
- ``signoff run --early`` on the placed block passed with the new shift mode
  (exceptions, constrained and sdc, 64,049 timed endpoints).

Spare flip-flops
----------------

Release 1.4 put each spare flip-flop below the clock gate of its nearest
gated flip-flop, with D tied low, SE on ``scan_en`` and SI on a chain, and
``equiv`` left 56 of the 62 undecided. ``make spare-trial`` writes copies of
a database with the spare flip-flops connected otherwise
(``flow/spare_trial.tcl``) and runs ``signoff run --only equiv`` on each from
a scratch configuration in the build folder. It ran on the placed database
(``3_3_place_gp``) of release 1.4's spare scripts with the busy repair and
the new constraints: commit ``0cfc0c2``, with ``flow/spare_trial.mk``,
``flow/spare_trial.tcl`` and the Makefile's include of ``d03e837``. Each
check took 51 to 53 s on 3 threads.

=============== ================================== ==================== =====================
Variant         Clock pin                          SE and SI            equiv
=============== ================================== ==================== =====================
``built``       below a clock gate (release 1.4)   ``scan_en``, chain   56 of 12,076 undecided
``tied``        below a clock gate                 tied low             the same 56
``all_tied``    tied low                           tied low             the same 56
``root``        the clock port's net               ``scan_en``, chain   6 of 6 items passed
``tied_root``   the clock port's net               tied low             6 of 6 items passed
=============== ================================== ==================== =====================

So the scan pins play no part; the clock does. With the clock above every
gate, a spare flip-flop's next state is its D, the constant 0 with
``scan_en`` held low, and ``equiv`` decides it; below a gate the next state
depends on the enable, and with the clock tied it is the flip-flop's own
value. The six that were decided in release 1.4's connection are
``spare_g1``, ``g11``, ``g51``, ``g52``, ``g58`` and ``g61``. They share
their gates with undecided ones (``spare_g0`` and ``g1`` both hang below
``bank_b0.holding_gate.icg``), and why the check decided them was not found.
The row ``mts:equiv:registers`` was therefore not a fault of the command.

The flow now builds the spare flip-flops with D, SE and SI tied low and the
output on no net, off the chains, and clocks them above the gates: the clock
pin waits on its domain's port net through placement, and the tree stage
takes it off before the tree builder and hangs it, after the balance and the
``cfg_clk`` delay, on the tree net that passes nearest.

Where a spare flip-flop hangs was settled in four trials at the tree stage,
all from the same placed database (the whole run's, byte for byte), with the
stage figures of the tree (``make figures FIGURES_STAGE=4_cts``: placement
parasitics, one corner a session). T2 and T3 ran from edits of
``flow/cts.tcl`` that were not committed; their rules are given here.

===== ===================================================== ======== ======= ========== ============= ======= ========
Trial Rule                                                  Setup at Hold at Clock-pin  Insertion at  Hold    Clock
                                                            SS (ps)  FF (ps) slew at TT SS (ps)       buffers above
                                                                             (ps)                             gates
                                                                                                              (mW)
===== ===================================================== ======== ======= ========== ============= ======= ========
T1    nearest clock gate or ungated flip-flop pin, spares   +7.1     n/a     59.4       202.5 to      1,587   3.40
      among them, hung directly (``d03e837``)                                           353.9
T2    nearest point of a net of the builder's buffers, one  +41.2    +7.8    53.3       102.3 to      1,377   3.86
      spare a net, then the drivers of those nets sized or                              366.3
      split as the leaves are
T3    nearest point of any tree net but the port nets, the  +7.0     n/a     124.2      71.2 to       1,617   3.48
      SRAM feeds and other spares; directly within 10 um,                               356.6
      else through a ``BUFx4`` of its own
T4    as T3, every spare through a ``BUFx4`` of its own     +0.4     +2.9    37.1       95.1 to       1,608   3.63
      (``95bf61d``, the whole run's)                                                    356.4
===== ===================================================== ======== ======= ========== ============= ======= ========

- T1 hung three east spares one behind the other on one balance net, up to
  24 um apart, and ``spare_g61_dff`` was the slowest clock pin.
- T2 needed 14 more leaf drivers made larger and 15 builder leaves split
  after the balance, for spare pins up to 56 um from the nearest builder net
  in the east column's north part, where no tree net passes within 25 um.
- T3's slowest pin was ``spare_g57_dff``, hung directly 4.5 um from a load of
  a trunk net (``clknet_3_3__leaf_core_clk``): the trunk's own slew, which no
  register had shown before.
- T4 leaves the tree as balanced, with one buffer pin and a short wire on
  each chosen net. Its setup is the egress ready's path to an egress gate's
  enable, as in T1 and T3; T2's +41.2 ps on the same path came with its
  split leaves, and the change is not understood beyond that.
- On the whole run's tree (T4), the 62 spare clock buffers are among its
  1,473 tree buffers, and ``make own-spares`` passes (62 groups, 806 cells).

First whole run
---------------

``make signoff NUM_CORES=8 RECORD=1`` ran in a clean clone at ``95bf61d``
with an empty home folder and an empty build folder, from 01:50. Two earlier
starts of the whole run, at ``d03e837`` and ``732c8d3``, were stopped before or in
their tree stage, when the trials above changed the tree's spare rule. During
the tree stage the clone was brought to ``08a59b7`` (the spare checks and list
leave out the spare clock buffers), and during the detailed route to
``192c04d`` (the ECO stage's setup repair, below); the commits between change
no input of a stage that had run by then.

- Placement: the placed database is byte for byte the development build's,
  and the tree stage's equals T4's.
- Leaf split (``5_0_leaves``): 3 leaf buffers split, no clock pin over 62 ps
  at SS left.
- Global route: no overflow. Its stage figures (global-route parasitics, one
  corner a session) read setup at SS -32.3 ps (TNS -435.3 ps), all on
  ``m_axis_tready``'s paths to the egress gates' enables and to
  ``sequencer.sending``, hold at FF -3.5 ps, clock-pin slew at TT 53.0 ps,
  1,819 hold buffers and 8,894.3 um2 of cells.
- The stage's own repair had ended at +8.3 ps with its 10 ps margin
  (``repair_timing`` on both corners in one session), before its last
  incremental route, the legalization and the final global route. On the
  final route the ready's buffer ``wire12315`` (``BUFx24``) takes 99.8 ps,
  most of it the wire from ``wire15007`` (42 loads, 56 fF), and the egress
  gate ``_75953__direct6`` is clocked at 254 ps (early clock, 5% derate)
  against the 334.7 ps reference pin of the port budget. Release 1.4's
  global route read the ready at +21.7 ps.
- The ECO stage had no setup repair, so ``192c04d`` gives it one at SS on the
  extracted block (``repair_timing -setup -setup_margin 5``), after the slew
  repair and before the hold repair at FF; the whole run's clone took it
  before its detailed route ended.

- Detailed route: 0 markers after 8 optimization iterations (29,824 after
  the first, 5,331 after the second), in 2 h 4 min on 8 threads; a CI run
  shared the machine for half an hour of it. Release 1.4's took 51 min.
- ECO stage, TT session, as routed: setup +46.3 ps, hold +0.2 ps, clock-pin
  slew at most 54.0 ps, none over 60 ps; one leaf driver made larger.
- ECO stage, SS session, as routed: setup -31.2 ps (TNS -561.2 ps, 48
  endpoints), hold +4.4 ps, 3 pins over the slew limit; two drivers swapped
  to SLVT for slew. ``repair_timing -setup`` then stopped with signal 11 in
  the rebuffer move (``GlobalRouter::getPinGridPositions``): a session read
  from the routed database has no global route. Run again by hand on the
  same input and SPEF, it stopped with ``-skip_buffering`` in the buffer
  removal's slew estimate, and with ``-skip_buffer_removal`` as well in the
  size-up move's ``swapMaster`` (``GlobalRouter::addDirtyNet``). The whole
  run ended there with exit status 2 after 3 h 3 min, and ``9e3176e``
  reverts the stage to what it was.

Sign-off of the first routed block
----------------------------------

``signoff run --only equiv,structure,slack,constrained,clocks`` ran on the
filled block before the ECO (``6_1_fill.odb``), from a scratch
configuration in the build folder that differs from ``signoff/mts.toml``
only in that database:

- ``equiv`` passed 6 of 6 items: "12020 of 12020 registers' next states
  proved equal to the synthesised netlist", with no undecided point, so the
  spare flip-flops above the gates are decided.
- ``structure`` passed 7 of 7 items, the spare gates' constant outputs and
  tied inputs among the listed ones (114 and 161).
- ``slack`` passed 33 of 36 items. In the shift mode ``scan_en`` is timed:
  at SS its worst setup slack is +2,036 ps, to the ``cfg_clk`` clock gate
  ``_75973_``'s test enable, against the 5 ns period with the 2.0 ns budget
  (``set_input_delay 2.0 -max`` on ``scan_en`` in the effective SDC), and
  setup in the shift mode is +92.4 ps at worst (the ``cfg_rst_n`` bound). The
  three misses are setup in the functional mode at SS, -30.3 ps on
  ``m_axis_tready`` to ``_75953__direct6/ENA`` (38 endpoints), and hold at FF
  in both modes, -3.6 ps on a scan link into ``sort_lanes.records[129]/SI``
  (3 endpoints), which the ECO stage's hold repair at FF is there to take.
- ``constrained`` passed 19 of 19 items and ``clocks`` 16 of 16: 12,090
  clock pins on the tree in both modes, the spare flip-flops among them;
  clock-pin slew at TT 54.0 ps at most (limit 60); port skew at SS 22.9 ps
  on ``core_clk`` (limit 45.5 ps).
- Verdict of the scratch run: SIGNOFF FAIL (4 passed, ``slack`` failed).

Egress enables
--------------

The first whole run's setup miss was ``m_axis_tready``'s path to the egress
gates' enables. The RTL writes each egress load enable as an early term or a
taken term and the ready, with both terms kept as nets, so that the ready is
the last input of the enable's cell. Synthesis built ``skid_load_1`` from
other terms with the ready four cells deep (``INVx1``, ``OR3x1``,
``OA21x2``, ``NOR2x1``) and ``output_load`` two deep, and the flow copied
those cells beside each egress gate part. On the first run's global route
the four cells took 85 ps of the path to ``_75953__direct6/ENA``.

``flow/clock_gates.tcl`` now gives each egress gate part an ``AO21x1`` of
the ready and the two kept nets, beside its gate, and removes the
synthesized enable cells that no gate takes (151 cells built, 6 removed).
The placement check's new item ``egress_enables`` requires it: it passes on
the new placement (151 gates), and fails on the first run's placement (101
gates whose enable came from a copied ``NOR2x1`` or ``AND2x2``) and on the
planted fault ``enable_deep`` (two inverters between an ``AO21`` and its
gate).

- Placed timing at SS (``make placed-timing``, the same placement
  otherwise): the ready +10.5 ps before, +39.4 ps after; the egress
  outputs +52.2 and +52.5 ps; no other port class changed.
- ``signoff run --only equiv`` on the new placed block, from a scratch
  configuration: 6 of 6 items passed.
- The ready's worst path then runs to ``sequencer.sending[1]``, through the
  last-beat handshake and the chunk counter's logic (seven cells after the
  input buffer). In the second whole run's tree stage report (both corners
  in one session) it has +19.6 ps at SS and the nearest gate enable +44.3 ps
  (first run's tree: +0.4 ps on a gate enable); the stage figures (one
  corner a session) read the ready at +9.1 ps.

ECO setup repair
----------------

The ECO stage's SS session now starts an incremental global route and then
runs ``repair_timing -setup -setup_margin 5 -skip_buffer_removal``
(``06a0842``). The global route gives the size-up and buffer moves the
router state that they ask for; buffer removal stays out, since its slew
estimate stopped with signal 11 in ``Resizer::stitchTrees`` on the ready's
buffers with the global route started too.

A scratch build ran the ECO stage on the first whole run's filled block
(``6_1_fill.odb``) on 4 threads:

- SS as routed -31.2 ps; after its repair, before routing, +8.6 ps (3
  buffers, 3 clones, 5 cells larger, 7 cells to their SLVT twins).
- FF as routed, after TT and SS: hold -13.2 ps (4 endpoints); 53 hold
  buffers brought it to +5.0 ps before routing.
- The ECO route took 295 nets; its first scratch pass stopped on a pin
  without an access point, and the second pass, with that pin's net listed,
  routed in 54 minutes.
- After the ECO (extracted, one corner a session): setup SS +12.3 ps, TT
  +99.9 ps, FF +136.2 ps; hold SS +24.7 ps, TT +12.6 ps, FF +3.2 ps;
  clock-pin slew at TT 52.2 ps.

Second whole run
----------------

``make signoff NUM_CORES=8 RECORD=1`` ran in a clean clone at ``63268da``
with an empty home folder and an empty build folder. Before its ECO stage
the clone was brought to ``06a0842`` (the placement check's
``egress_enables`` and the ECO stage's setup repair); the commits between
change no input of a stage that had run by then.

============================== ======== ================================================
Stage                          Time (s) Result
============================== ======== ================================================
Synthesis                      114      48,456 cells, 12,020 registers
Floorplan and power grid       111
Placement (timing-driven,      838      the placed database byte for byte the
spares, gates, scan, resize)            development build's
Clock tree                     831      1,500 tree buffers, 1,647 hold buffers
Leaf split                     824      2 leaf buffers split
Global route                   679      no overflow
Detailed route                 7,046    0 markers
Fill                           59
ECO stage                      2,979    below
GDS and stage reports          173
============================== ======== ================================================

- Clock tree, stage figures (placement parasitics, one corner a session):
  setup at SS +9.1 ps on ``m_axis_tready``, hold at FF +8.6 ps, clock-pin
  slew at TT 37.1 ps, insertion at SS 95.1 to 356.4 ps, 8,833.3 um2 of
  cells. The stage's own report, both corners in one session, reads the
  ready +19.6 ps to ``sequencer.sending[1]`` and +44.3 ps to the nearest
  gate enable.
- Global route, stage figures (global-route parasitics): setup at SS
  -1.1 ps on ``m_axis_tready`` (the first run: -32.3 ps), hold at FF +2.9 ps,
  clock-pin slew at TT 55.0 ps, insertion at SS 95.8 to 367.0 ps, 1,934 hold
  buffers, 8,886.6 um2 of cells. The stage's own report read setup at SS
  +15.2 ps, from ``fifo_2.dest_slots[7]`` to
  ``fifo_2.entries[0].entry_gate.icg_part1/ENA``.
- Detailed route: 0 markers in 1 h 57 min on 8 threads.
- ECO stage (``flow/reports/6_eco.rpt``, extracted, one corner a session):

  ============================ ============== ============ =====================
  Session                      Setup (ps)     Hold (ps)    Repair
  ============================ ============== ============ =====================
  TT as routed                 +109.1         +6.7         none needed
  SS as routed                 -41.3 (TNS     +22.8        2 slew drivers to
                               -56.3, 3                    SLVT; 4 cells by
                               endpoints)                  ``repair_timing``
                                                           (1 larger, 3 to
                                                           SLVT): +9.9 estimated
  FF as routed                 +139.0         -0.6 (1      36 hold buffers:
                                              endpoint)    +5.0 estimated
  After the ECO route, TT      +109.1         +9.2
  After the ECO route, SS      +9.3           +22.8
  After the ECO route, FF      +139.1         +1.6
  ============================ ============== ============ =====================

  The SS misses as routed were the enables of ``fifo_2``'s entry gates from
  ``fifo_2.dest_slots[7]``; the ready read +25.3 ps at SS after the ECO. The
  ECO route took 153 nets with no marker in 2,166 s, and at FF it took 3.4
  ps of the hold repair's 5 ps margin. Clock-pin slew after the ECO: 53.1 ps
  at TT, 59.4 ps at SS.

Sign-off
--------

``signoff run signoff/mts.toml`` in the same make, on the final block:
**SIGNOFF PASS** (``mts``), 28 checks passed and 6 not applicable
(``frozen``: the configuration freezes nothing; ``antenna``: the kit has no
antenna rules; ``rebuilt``, ``levels``, ``faults``: nothing listed;
``record``: 14 figures written to ``signoff.csv``, not compared).

- ``equiv`` 6 of 6 items: 12,020 of 12,020 registers' next states, clocks and
  resets proved equal to the synthesized netlist, 684 outputs and 1,112
  macro inputs. ``signoff/pending`` has no row.
- ``slack`` 36 of 36. Functional mode: setup SS +9.26 ps
  (``fifo_2.dest_slots[7]`` to ``fifo_2.entries[10].entry_gate.icg_part1/ENA``),
  TT +109.1 ps, FF +139.1 ps; hold SS +22.8 ps, TT +9.2 ps, FF +1.6 ps
  (``counters.last_raw[5]`` to ``csr.read_data[5]``). Shift mode: setup SS
  +90.4 ps (``cfg_rst_n``), TT +194.2 ps, FF +248.5 ps; hold as in the
  functional mode.
- ``clocks`` 16 of 16: 12,090 clock pins on the tree in both modes,
  clock-pin slew at TT 53.1 ps, port skew at SS 23.3 ps on ``core_clk``
  (26.1 ps in the shift mode). ``constrained`` 19 of 19, ``exceptions`` 5
  with their reasons, 64,049 timed endpoints.
- ``gatesim`` 24 of 24, ``drc`` 0 judged markers (80 of 396 windows),
  ``lvs`` 7 of 7, ``ir`` VDD 0.73% and VSS 0.76% (5.30 mV), ``power`` 73.92
  mW at TT on the workload (clock network 5.52 mW, leakage 1.19 mW), goals
  all met: 8,890.6 um2 of cells, 51,982 placed cells, 640,176 um of wire.

The project's own checks after sign-off passed but one: the floorplan check
failed, since its record held the shift SDC's hash from before ``scan_en``
was freed, so ``make signoff`` ended with exit status 2. ``ffa540f`` gave
the record the new hash by hand, and the floorplan check then passed on the
same block. ``make floorplan-record`` on the same final block then wrote a
record equal to it but for its comment lines, which is the committed one. The others: ``clock-latency`` (``core_clk`` 81.1 to 335.6 ps,
``cfg_clk`` 256.8 to 318.7 ps at SS, limit 350), SLVT share 7.49% (3,896
cells), ``spares`` (62 groups, 806 cells, every flip-flop within 25.1 um of
a whole group), ``scan-enable`` on the final block (12,375 test enable pins,
5,000 ps in the shift mode, 4,545 ps in the flow), and the views check
(the models within 8 ps of the block).

Open
----

- Six spare flip-flops that release 1.4's connection left decided are not
  explained; the connection is gone, so no run depends on it.
- The ECO stage's scratch route on the first routed block stopped once on a
  pin without an access point, and routed with that pin's net listed; in
  the second run the first scratch pass routed its 153 nets (31 s). The
  cause is not known.
- At FF, hold after the ECO is +1.6 ps: the ECO route took 3.4 ps of the
  hold repair's 5 ps margin.
- The global-route stage figures read insertion at SS up to 367.0 ps, over
  the 350 ps limit, on the global route's estimate; the extracted block reads
  335.6 ps.
