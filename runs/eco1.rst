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
