ECO stage on the routed block
=============================

The ECO stage (``6_final``) repairs the routed block for what the routed
parasitics show and the earlier stages cannot see: hold at the input ports,
signal slew at SS and clock-pin slew at TT. Each corner is repaired in an
OpenROAD session of its own (``flow/eco_corner.tcl``), and the repaired block
is then routed again, globally and in detail, filled, extracted and timed at
each corner once more. When no corner finds anything to repair, the stage
says so and writes the routed block unchanged.

It was developed on the second whole run's ``6_1_fill.odb`` (commit
``68dc948``), in a separate build folder with ``make NUM_CORES=4`` and later
6 threads. Routing only the touched nets failed in three ways, given below,
so the stage now routes every net again. That costs a whole detailed route
(64 minutes on 8 threads in the second run) on top of about 10 minutes of
corner sessions.

Timing each corner alone
------------------------

Each repair session loads one corner's libraries, extracts the routed block
with OpenRCX and reads the repair constraints after the SPEF, so that the
port budgets count from that corner's own mean clock arrival, as at sign-off.
On the unchanged block these sessions read what sign-off read:

============================== ==================== ====================
Figure                         ECO session          Second sign-off run
============================== ==================== ====================
Setup, SS                      +40.5 ps             +40.5 ps
Hold, SS / TT / FF             -1.7 / -0.0 / -4.8   -1.5 / -0.0 / -4.2 ps
Signal slew over 320 ps, SS    41 pins              41 pins
Clock-pin slew, TT             64.1 ps, 7 pins      64.1 ps, 7 pins
Setup, TT                      +160.5 ps            +160.5 ps
============================== ==================== ====================

The repair constraints take the inputs' earliest arrival 20 ps sooner, which
covers the difference between the flow's two-corner sessions and sign-off.
Timed alone, FF read ``scan_in[5]`` at -24.8 ps with that margin and -4.8 ps
without it, so the ECO sessions set the input budgets back to 0 and repair
hold with a 5 ps margin of their own. The SS figures above come after the TT
changes, which are on four clock leaves only; the FF figures are from a
session on the unchanged block.

Repairs
-------

- TT: 36 clock pins over 54 ps. A larger leaf driver helped none, since the
  slew comes from the leaf wire (BUFx16f, 27 ps at its output, 64 ps at the
  far pins), so a BUFx12f at the centroid of the slow pins took them over on
  four leaves (7, 8, 18 and 3 pins).
- SS: 221 pins over 288 ps (10% margin). Resizing 50 drivers (48
  ``SDFHx1`` to ``SDFHx2``, one AND3, one buffer) brought every one under
  it, the worst from 462 to 269 ps, and ``repair_design`` had nothing left.
- FF: 16 endpoints under 0, -8.8 ps at worst, once the faster scan links of
  the resized flip-flops were counted. ``repair_timing -hold -hold_margin 5``
  inserted 103 buffers.

The three sessions touched 438 nets (8, 227 and 205), in 2.5 to 3.5 minutes
each.

Routing
-------

The first attempt gave every net new guides and the router routed all of
them again. The cause is in the database, not in the incremental global
route: the routed block keeps the guides of all 58,560 nets from global
route, and ``detailed_route`` routes every net that has guides, over its old
wires. With four nets' wires destroyed and the guides of all other nets
cleared, the router read 25 guides and assigned 20 wires, where the first
attempt read 668,944 guides and assigned 520,000 wires, and its first pass
stood at 0 markers at 70%.

That test, with the fillers in place, stopped at the end of the pass with
``[ERROR DRT-1231] Pin fifo_1.entries\[1\].data\[47\]$_DFF_P_/SE does not
have access point``, on an untouched net.

Global route between ``-start_incremental`` and ``-end_incremental`` routes
only the nets that change in that session, and removes their wires at the
end. Changes made inside the bracket in a corner session therefore left the
next corner without parasitics on those nets (FF then read -37 ps on a scan
link that had lost its wire, and repair added 709 buffers). The corner
sessions therefore change cells outside any bracket. The third attempt then
routed the block globally again and kept the guides of the touched nets only.

With 438 nets to route, 10,108 guides and 7,581 wires in track assignment,
the router's first pass reported 1,168,650 markers at 30% and 2,924,304 at
its end, with or without the fillers in place (the first attempt: 1,164,097
at 30%). Its connectivity check then found 3,850 nets open, untouched ones
among them, and 9,271 pins not reached::

   Error: checkConnectivity break, net _00009_
   INSTTERM: (INST/CELL/TERM/NET) _41475_ XOR2x2_ASAP7_75t_L A _00009_
   Error: _23650_ 2 pin not visited #guides = 7

and OpenROAD stopped on signal 11 after 2,039 s. This points to the first
pass ripping up the nets around each touched one and finding no guides to
route the untouched ones again; the test with four nets, all at the south
edge, did not show it before 70%. Placement differs from the routed block only in 107 new cells,
50 resized, 15 moved and 4 turned. So neither setting of the guides gives an
incremental route on this block: with all guides, every net is routed again
over its old wires; with the touched nets' guides only, their neighbours
are left open.

Runs
----

===== ========================================= ======= ==============================================
Run   Change                                    Time    Result
===== ========================================= ======= ==============================================
1     repairs inside the incremental route      310 s   stopped by the stage: a new clock net without
                                                        guides
2     whole global route, fillers out           1,460 s stopped by hand at 50% of the first pass,
                                                        1,168,635 markers
3     fillers back before the route             2,039 s first pass 2,924,304 markers, 3,850 nets
                                                        open, OpenROAD crashed (signal 11)
===== ========================================= ======= ==============================================

The corner sessions took about 5 minutes together (run 1 stopped right after
them, at 310 s), the router's pin access 5 minutes and its first pass about
23 minutes.

Routing every net again
-----------------------

The stage now removes every signal wire and every guide of the repaired
block, runs ``pin_access`` and ``global_route`` as the route stage does, and
then ``detailed_route`` on the whole block. On the second run's repaired
block (438 nets touched) the global route had no overflow and the router's
first pass went as at the route stage::

   eco: 438 nets touched, 58560 nets to route again
   [INFO GRT-0018] Total wirelength: 807102 um
       Completing 10% with 0 violations.
       Completing 30% with 8269 violations.
       Completing 60% with 14573 violations.

That run was stopped in its first pass to free the cores for the third whole
run's ECO, so its result was not judged. The stage's tail (markers of the
router, fillers, supplies, extraction, each corner timed again) was run on
its own on the second run's routed block, with the route left out, in 269 s,
and it read what sign-off read::

   TT after the ECO: setup 160.5 ps (TNS 0.0), hold -0.0 ps (TNS -0.0, 1 endpoints), ..., clock-pin slew 64.1 ps (7 pins over 60 ps)
   SS after the ECO: setup 40.5 ps (TNS 0.0), hold -1.5 ps (TNS -2.2, 2 endpoints), slew 41 pins over, ...
   FF after the ECO: setup 221.6 ps (TNS 0.0), hold -4.2 ps (TNS -11.8, 15 endpoints), ...

Because the route is new, the repairs are made on parasitics that the stage
then replaces. The margins (5 ps of hold, 10% of slew, 54 ps of clock-pin
slew at TT) are there to cover that, and the final sessions and sign-off
show whether they did. The scratch session from the DEF, with the other nets
made special and the new wiring spliced back, would keep the other wires and
was not tried.

SLVT twins first
----------------

On the third whole run's routed block the corner sessions found only signal
slew at SS (2 pins over 320 ps, 59 over 288 ps), and resizing 9 drivers had
the whole block routed again for 27 touched nets. A driver's SLVT twin has
the same outline, pins and wiring, so since ``25a648c`` the SS session tries
it first, for pins over 310 ps (a 3% margin, since the wires stay as they
are), and only a larger cell or a buffer, with the 10% margin, has the block
routed again. On the same block the stage then swapped four drivers and
touched no net (``runs/third-signoff.rst``). The fourth whole run, from a
clean clone at ``e9a5594``, did the same in 461 s (``runs/fourth-signoff.rst``)::

   eco: 9 pins over 310 ps, 4 drivers changed
   eco: 4 cells swapped to their SLVT twins and no net touched, so no net is routed again
   eco: SS after the ECO: setup 7.4 ps (TNS 0.0), hold 24.8 ps (TNS 0.0, 0 endpoints), slew 0 pins over, ...

Neither run needed a new route, so the route of every net after a larger
cell or a buffer has run only in the attempt above that was stopped.

Nothing to repair
-----------------

To see the stage with nothing to fix, it was run once more, on 4 threads in
a build folder of its own, with the fourth run's ``6_final.odb`` as its
input ``6_1_fill.odb``. Each corner session found nothing (0 clock pins over
54 ps at TT, 0 pins over 310 ps at SS, hold +7.2 ps at FF), and the stage
ended in 266 s with::

   eco: nothing to repair at any corner, so the routed database is written unchanged

Its ``6_final.odb`` and ``6_final.def`` are byte for byte the input
database and the fourth run's DEF (``cmp``).
