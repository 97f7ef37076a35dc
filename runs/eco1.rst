ECO 1: the chunk fault flag on the routed block
===============================================

ECO 1 adds ``chunk_fault`` (bit 133 of row 3 on the last beat,
``m_axis_tdata[613]``) to release 1.0 by a script on its routed and filled
database (specification, ECO 1). It was developed on the fourth whole run's
build (commit ``e9a5594``), whose final DEF and chain list are byte for byte
those of the clean rebuild of release 1.0 described below, in a build folder
of its own, on 4 threads. This record gives the development runs and the
ECO's whole run.

Logic and placement
-------------------

The edit step removes the 418,673 fillers, keeping a list of them, finds
every object by query and makes the change in 15 s::

   eco1: tie cell mts_12387 (TIELOx1_ASAP7_75t_L) removed from m_axis_tdata[613]
   eco1: egress.fault_seen$_DFFE_PP_ clocked by clknet_2_1__leaf__40205__tile10, the clock net of egress.output_beat\[605\]$_DFFE_PP_ 1.7 um away
   eco1: egress.fault_seen$_DFFE_PP_ SDFHx1_ASAP7_75t_L   at (162.054, 93.960)
   eco1: eco1_no_fault_01_cell    AND4x1_ASAP7_75t_L   at (162.324, 111.780)
   eco1: eco1_no_fault_23_cell    AND4x1_ASAP7_75t_L   at (157.734, 116.640)
   eco1: eco1_first_cell          INVx1_ASAP7_75t_L    at (166.860, 56.160)
   eco1: eco1_keep_n_cell         OR2x2_ASAP7_75t_L    at (164.268, 85.320)
   eco1: eco1_clean_cell          AND3x1_ASAP7_75t_L   at (161.514, 105.030)
   eco1: eco1_faults_cell         INVx1_ASAP7_75t_L    at (162.108, 102.600)
   eco1: eco1_flag_cell           NOR2x1_ASAP7_75t_L   at (160.704, 108.000)
   eco1: eco1_output_cell         BUFx2_ASAP7_75t_L    at (170.856, 86.400)
   eco1: egress.fault_seen$_DFFE_PP_ stitched into chain 8 ahead of egress.skid_beat_0\[601\]$_DFFE_PP_, 1.0 um away
   eco1: 9 cells added, 1 removed, 22 nets touched, 15 s

The legalizer moved the nine new cells by 6.2 um in all, 3.6 um at most,
with every other cell locked, and the script checks that no cell of the
release moved. Chain 8 goes from 797 to 798 flip-flops, so the core chains
are 797 or 798 long as before. The clock tree gains one sink,
``egress.fault_seen$_DFFE_PP_``, on a leaf of the output register's own
clock gate, and no clock cell changes.

The first edit named the new cells after their nets (``eco1_clean`` for
both), which the netlist written from the block cannot hold, and the scan
shift and reset checks stopped in Icarus on it. The cells now end in
``_cell``.

Timing before the route
-----------------------

Each corner was timed in a session of its own on the edited block, with the
release's extracted parasitics on every net that the edit left alone and a
placement estimate on the 22 touched nets (``eco/spef_without.py`` takes
them out of the release's SPEF)::

   TT before the route: setup 142.7 ps, hold 12.9 ps over the block; new paths setup 328.7 ps, hold 12.9 ps; slew 0 pins over, capacitance 0 pins over
   SS before the route: setup 7.4 ps, hold 24.8 ps over the block; new paths setup 270.6 ps, hold 27.3 ps; slew 0 pins over, capacitance 0 pins over
   FF before the route: setup 204.7 ps, hold 6.8 ps over the block; new paths setup 363.2 ps, hold 6.8 ps; slew 0 pins over, capacitance 0 pins over

The new paths are the register's D and SI, the SI of the flip-flop after it
in chain 8, and the port. The worst is the new scan link into
``egress.skid_beat_0[601]`` at FF, 6.75 ps, over the 5 ps margin of the
release's ECO stage, so no hold buffer was made and nothing else needed a
repair. The estimate counted one hold buffer.

Route
-----

The route was tried on the block five ways before one worked. The first
three follow the plan of the specification; the times are on 4 threads.

===== ======================================= ======== ========= ======= ============================================
Try   Method                                  Nets     Markers   Time    Result
===== ======================================= ======== ========= ======= ============================================
1     guides cleared, incremental global      0        (none)    2 min   no net got guides
      route around a pin taken off and back                              (``0 nets with guides``); stopped in the
      on each touched net                                                router's pin access
2     guides cleared, whole global route      8 of 22  (none)    8 s     global route passes over nets that have
      with every wire in place                                           wires, so only the 8 new nets got guides;
                                                                         stopped by the script
3     touched wires destroyed, global route   22       42, 4, 4, 70 min  3 shorts stayed from pass 3 to 16, on M2
      (guides for the 22 nets alone, 454      (guides)  3 ... 3          between the new flip-flop's pins and
      um), detailed route on the block                                   obstruction and two untouched nets whose
                                                                         wires cross it; stopped by hand
4     as 3, with the 28 untouched nets whose  50       (stopped) 10 min  stopped in pass 0 once the scratch session
      M1 or M2 wires cross a new cell                                    of try 5 was known to work
5     as 4, detailed route in a scratch       50       90, 10,   108 s   clean; sign-off's routing and DRC checks
      session, other nets within 10 um held            8, 0              then found 4 corner-spacing pairs (below)
      as special wires
6     as 5, new wires at twice the layer's    50       85, 2,    128 s   the same pairs and one more (corner spacing
      spacing                                          1, 0              on M3, ``_09994_`` and ``net10759``)
7     as 5, the nets within 10 um kept as     50       145, 7, 0 436 s   clean, no other net moved (see sign-off)
      ordinary nets with their wires and
      all their cells
===== ======================================= ======== ========= ======= ============================================

Try 1 confirms, from the other side, what the plan feared: on a database
read from disk the incremental bracket has nothing to work from once the
guides are cleared. A stand-in test that left the guides in place found that
``-start_incremental`` reads the stored guides back and ``-end_incremental``
gives the touched nets guides, but it also rewrote the guides of 6,227 other
nets, which the detailed router would then have routed again. Try 3's pass 0
took 25 minutes on 4 threads for 22 nets, about as long as pass 0 of the
release's whole route on 8, since the router walks every route box of the
die in its first three passes whatever the number of nets. The same stand-in
test, routed on the block to the end, came out clean after 3,028 s but
rewrote 1,449 nets, 1,445 of them untouched (their taper flags).

Try 5 routes in a scratch session read from the block's DEF: the listed nets
keep their new guides and lose their wires, every other net within 10 um of
those guides and pins keeps its shapes as special wires, the rest lose their
wires, and the cells further away are left out (9,532 nets held as 185,593
special shapes, 10,142 cells kept). The new wires are copied back net by net
and compared shape by shape with the scratch session's. The first sign-off
of the ECO then failed ``routing`` and ``drc`` on four pairs, each a new wire
and a held one::

   Corner Spacing/M2: _11431_ and compare.lanes[2].row_subtract[127] at 162.786 103.347 um
   Corner Spacing/M2: compare.lanes[0].row_subtract[115] and net10759 at 167.933 56.295 um
   Corner Spacing/M3: _10112_ and net10750 at 165.303 89.261 um
   Corner Spacing/M3: clknet_0__40203__tile11 and net5194 at 157.059 122.718 um

The router's checker had passed them. Each pair is a new via at a cell pin
that the router chose in the scratch session, corner to corner with a held
net's via 8 nm by 11 nm away, under the 20 nm corner rule of M2 and M3 (the
side spacing is 18 nm); the release had reached that pin elsewhere. The
checker does not apply the corner rule between a routed shape and a special
one. Try 6 gave the new wires a non-default rule of twice the layer's
spacing, which the router applies along wires but not corner to corner, and
sign-off found the same pairs and one more. Try 7 keeps the nets within 10 um
as ordinary nets with their wires and no guides, and keeps every cell that
they reach, so that their wires still end on pins; the router then routes
only the listed nets and judges them against the others by every rule. A
first version of try 7 left the far cells out, so those nets ended in open
wires, and the router took them as nets to route (4,040 markers in its first
pass and hundreds of nets open in its connectivity check). The script also
compares the wires of the kept nets before and after the route, and a net
that the router moved, or that a marker names, would go into a further pass;
neither happened.

Fill
----

Of the 418,673 fillers, 418,635 went back with their names, places,
orientations and status, 38 lay under new cells, and ``filler_placement``
put 8 new ones (``ECO1_FILLER_*``) in the gaps, among them the three sites of
the tie cell. ``check_placement`` passed. Sign-off's ``frozen`` check does not
compare fillers, so only the tie cell and the new register are listed under
``except``; the 38 displaced fillers are in ``eco1_displaced.txt`` in the
build folder.

Whole run
---------

``make signoff NUM_CORES=8 RECORD=1`` ran in a clean clone made at commit
``622dff7``, with an empty build folder and an empty HOME. While it built
release 1.0 the clone was brought forward to ``e2940b9``, which changed only
the ECO's scripts, its configuration and documents (``git diff --name-only
622dff7 e2940b9``: ``eco/eco1.mk``, ``eco/eco1_route_scratch.tcl``,
``signoff/mts_eco1.toml`` and five documents), so the release was built from
the same inputs as at ``622dff7`` and the ECO's stages, which make starts in a
sub-make after the release's sign-off, ran at ``e2940b9``. The run took
2 h 56 min (10,565 s) on 8 threads:

- Release 1.0 was built from the RTL to GDS and its views, with no stage
  reused, and its final DEF and chain list are byte for byte those of the
  fourth whole run. ``signoff run signoff/mts.toml`` gave SIGNOFF PASS mts, 28
  passed, with the same figures (setup +7.4 ps at SS, hold +7.2 ps at FF),
  and the own checks and the views check passed. An earlier clean clone at
  ``8490572``, before any ECO file existed, had given the same, and 29 passed
  with the record compared.
- The ECO's stages took 10 s for the edits, about 3 minutes for the three
  corner sessions, 8 s for the guides, 217 s for the route on 8 threads, 22 s
  for the fill and about 6 minutes for the final report, GDS and views. Every
  file that the stages wrote matched the development run's (the chain list,
  the nets routed, the fillers displaced).
- ``signoff run signoff/mts_eco1.toml --record`` ended in::

     SIGNOFF PASS mts_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  and wrote the ECO's figures to ``runs/signoff.csv``. ``signoff run
  signoff/mts_eco1.toml --release`` on the same build then gave SIGNOFF PASS
  mts_eco1 with 30 passed, the record (16 of 16) among them, and ``signoff run
  signoff/mts.toml --release`` SIGNOFF PASS mts with 29 passed. On the ECO'd block the
  own checks passed (scan shift through all 16 chains with chain 8 at 798,
  four-state reset on the patched RTL, its synthesis and the final netlist,
  clock insertion, SLVT share, outline), the views check passed at SS and FF,
  and the floorplan check passed every check that the release's routed
  database passes. The one that it fails on both is the utilization band of
  placement (58.8% against 58%; the release's routed block reads 58.7%).
  ``make eco1-floorplan-check-bad`` shows that comparison failing on the ECO's
  database with its flip-flop taken off chain 8 again (``scan_chains`` and
  ``chain_list``).

Before and after
----------------

Release 1.0 is the rebuild above, release 1.1 the ECO, both as sign-off read
them in the same run.

=============================== ================ ================
Figure                          Release 1.0      Release 1.1
=============================== ================ ================
Setup slack SS / TT / FF        +7.4 / +140.9 /  +6.3 / +142.5 /
                                +205.3 ps        +205.7 ps
Shift setup slack at SS         +156.0 ps        +156.0 ps
Hold slack SS / TT / FF         +24.8 / +19.4 /  +23.7 / +16.6 /
                                +7.2 ps          +7.2 ps
Latest egress output at SS      318.4 ps         333.8 ps
                                (172.9 left)     (157.2 left,
                                                 ``m_axis_tdata[613]``)
Clock-pin slew at TT            48.5 ps          48.5 ps
Port skew                       22.3 ps          22.3 ps
Signal slew, capacitance        no pin over      no pin over
Placed cells                    59,012           59,020
Cell area                       9,929.1 um2      9,930.1 um2
Registers                       11,999           12,000
Wire length                     656,287 um       656,497 um
Power at TT (estimate)          75.964 mW        75.964 mW
IR drop (estimate)              1.12%            1.12%
DRC, LVS                        0, pass          0, pass
``nets_rerouted``               n/a              49 (goal 585)
``cells_added``, removed        n/a              9 (goal 20), 1
=============================== ================ ================

Setup at SS lost 1.1 ps on the same path as in release 1.0, ``s_axis_tvalid``
into the split ingress clock gates, which the ECO did not touch: its input
delay counts from the register nearest the mean clock arrival, and the mean
moved when the new register joined, so the reference arrival is 1.1 ps later.
Hold at TT fell to the new scan link (+16.6 ps). A comparison of the two
DEFs (``eco/def_changes.py``) gives the same count as sign-off: 8 new nets and
41 with new wiring, 14 of them with new pins and 27 of the nets that cross
the new cells (the 28th came out the same).

What went wrong or was not checked
----------------------------------

- The per-corner timing before the route was meant to estimate the touched
  nets from the placement, but reading the release's SPEF after the estimate
  left them without parasitics (1,258 drivers unannotated, the touched nets
  among them). The new output path read 270.6 ps of setup slack there and
  157.2 ps at sign-off, and the new scan link's hold (6.8 ps at FF) was taken
  without its wire, which only adds delay to a hold path. The margins held,
  but the pre-route timing of the new nets is not the estimate that the
  specification describes; the script should estimate after reading the SPEF.
- The restored fillers lose the DEF source attribute ``DIST`` that the
  release's fill gave them; their cell, place and orientation are the same.
- The incremental global route of the plan was not used (try 1), and the
  route on the block was not run to its end with the nets that cross the new
  cells (try 4), since each of its first three passes walks the whole die.
- The scratch route was seen clean only by the router's own checker inside
  the scratch session and by sign-off's ``routing`` and ``drc``; the DRC deck
  ran on 80 of the die's 396 windows, as for release 1.0.
