Third whole sign-off run
========================

``make signoff NUM_CORES=8 RECORD=1`` ran in a clean clone made at commit
``da394c9``, which adds the clock gates split by tile (``flow/clock_gates.tcl``,
runs/clock-tree.rst) and the next-run margins of ``1dc76cc`` to the second
run's flow. It built the block from the RTL to GDS and the hand-off views, ran
the sign-off command, the own checks and the views check. Wall time 2 h 10
min on 8 threads, 69 min of it in detailed route and 19 min in global route
with its repair. Its sign-off ended SIGNOFF FAIL on the pending rows that no
longer failed and on two slew pins at SS.

The ECO stage was then made real (runs/eco.rst), and ``make signoff
NUM_CORES=8 RECORD=1`` ran again in a second clean clone at ``48588cf``, on
copies of the first clone's databases up to ``6_1_fill.odb``. Make was told
to keep them (``make -o``), since nothing that builds them changed between
the two commits: the flow scripts differ only in comments, and the RTL only in
its simulation-only assertions, from which ``make synth`` writes a
``1_synth.v`` byte-identical to the first clone's. So the ECO stage, the
final timing, the GDS, the views, the sign-off command, the own checks and
the views check ran at ``48588cf``, and its figures are the run's.

Flow
----

============================== ============ =============================================
Stage                          Time         Result
============================== ============ =============================================
Global placement, gate split   402 s        98 clock gates split into 596; scan links 56,019 um,
                                            longest 101.5 um, 1,758 across clock nets
Clock trees                    138 s        no leaf buffer needed (no clock pin over 45 ps at SS)
Repair after the tree          116 s        5,165 hold buffers; setup +8.6 ps, hold +8.3 ps at FF
Global route and repair        1,130 s      161 buffers on 78 nets for slew, 2,111 hold buffers;
                                            overflow 0; setup +0.8 ps at SS, hold +4.5 ps at FF
Detailed route                 4,118 s      6 passes, 32,925 / 6,363 / 5,252 / 245 / 6 / 0 markers
ECO (second clone)             see below    4 cells swapped to their SLVT twins, no net routed again
============================== ============ =============================================

Sign-off before the ECO
-----------------------

::

   OPEN  electrical   11 of 13 items passed, 342 s
           fail slew/func/SS: 2 pins over; worst fifo_3.entries[11].entry_gate.icg_tile3/ENA 0.3252 ns (at most 0.32),
           fifo_3.entries[11].entry_gate.icg_tile2/ENA 0.3242 ns (at most 0.32)
   FAIL  slack        36 of 42 items passed, 346 s
           fail pending/hold/func/SS: nothing fails under the pending row mts:slack:hold/func/SS: remove the row
   FAIL  clocks       16 of 18 items passed, 844 s
           fail pending/slew/func/TT: nothing fails under the pending row mts:clocks:slew/func/TT: remove the row
   SIGNOFF FAIL mts (not signed off): 25 passed; failed: slack, clocks; open: electrical

Hold now passes at every corner in both modes (worst +7.2 ps at FF), and the
clock-pin slew at TT is 48.5 ps. The own checks all passed, the clock
insertion among them (``core_clk`` 196.2 to 316.9 ps at SS), and so did the
views check (the models within 8 ps of the block at SS and FF). The two slew
pins are enables of two tiles of one split gate, whose enable net now reaches
more gates. The ECO's SS session read the same two pins:

::

   eco: SS as routed, after TT: setup 7.4 ps (TNS 0.0), hold 24.8 ps (TNS 0.0, 0 endpoints), slew 2 pins over, ...
   eco: _76764_ NOR2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_SL, 325.2 to 282.1 ps
   eco: 9 pins over 310 ps, 4 drivers changed
   eco: 4 cells swapped to their SLVT twins and no net touched, so no net is routed again

ECO and sign-off
----------------

The ECO stage took 533 s. Its corner sessions found nothing at TT or FF,
and at SS the two enables above and seven more pins over 310 ps, whose four
drivers (``bucket_table.dest_records[302]`` and ``[270]``, both ``SDFHx1``,
and the ``NOR2x1`` cells ``_76764_`` and ``_76748_``) were swapped to their
SLVT twins. No net was touched, so the block was not routed again.

The first sign-off of the ECO's database failed LVS on 16 M2 shapes missing
from the GDS. The stage had written the database of its corner sessions,
whose wires extraction had reordered, and KLayout's DEF reader joined the
short end segments of 16 such paths (``Joining path ... because of
short-edged begin or end segments`` in the GDS log, none in the run before
the ECO). The stage now makes the swaps again on the routed block as the
router wrote it and writes the database before it extracts (``e9a5594``).
Every other check of that sign-off passed.

With ``e9a5594`` the ECO stage, the GDS and the sign-off command ran once
more on the same copies, and the command ended::

   SIGNOFF PASS mts: 28 passed

with frozen, antenna, rebuilt, levels, faults and record reported as not
applicable to that run. Setup was +7.4 ps at SS, hold +7.2 ps
at FF, the clock-pin slew 48.5 ps at TT, and no pin was over the slew limit
at SS (worst 304.6 ps). The figures went to ``runs/signoff.csv`` in that
clone. The own checks and the views check of that sign-off had not ended
when the machine that ran them was replaced, and the build folder was lost
with it. The fourth whole run (``runs/fourth-signoff.rst``) therefore
built the block once more from a clean clone at ``e9a5594``, with no stage
reused, and the release figures are from that run.
