Scan links by location
======================

The second whole run failed sign-off on slew at SS, on scan inputs at the
end of long scan links and on the QN outputs of scatter FIFO entries that
drive such a link next to their functional loads:

::

   fail slew/func/SS: 41 pins over; worst fifo_3.entries[5].data[93]$_DFF_P_/SI 0.4622 ns (at most 0.32)

The stitch by clock gate keeps each gate's flip-flops together within each
half of a slab, visits the gates by the mean height of their flip-flops and
runs every gate from south to north (north to south in the second half).
Most gates spread over the whole height of a half slab, so the chain jumps
back from the top of one gate's flip-flops to the bottom of the next. On the
placed database, 261 links between flip-flops were over 60 um and 147 over
100 um, up to 164 um. In the placement of the stitch by gate (``fd39828``),
which the second run's scripts repeat, the link into
``fifo_3.entries[5].data[93]`` is 112 um long, and its driver's QN also
drives an OAI22 beside it. The flow read 345 ps at that pin at global route,
and sign-off 462 ps, so the estimate reads these links far too fast.

Fix
---

The gate groups stay as they were, so the count of links between clock nets
hardly changes. Within a chain, each group is now run north or south as the
links between groups require: a dynamic program over the two directions of
every group finds the shortest sum of those links, from ``scan_in`` to
``scan_out``. Each group may then move up to six places within its half when
that shortens the chain further. The order works the same for any number of
gates. With the gates cut into 40 um tiles as a stand-in for split gates,
the stitch took 49 s in place of 8 s and left no link over 44 um (and 1,304
links between clock nets, since the tiles of one gate no longer follow each
other).

A link longer than 60 um is buffered. SDFHx1 drives QN at about 11.2 ps/fF
at SS, and sign-off read 462 ps at the end of the 112 um link, about 3.9 ps
per micron. A 60 um link is then about 256 ps, 20% under the 320 ps limit,
which is also the margin of the repair at global route. The buffer is a
BUFx2 next to the driving flip-flop, inserted with ``insert_buffer
-load_pins`` on the scan input only. A buffer at the midpoint would leave
half the wire on the QN, next to the functional loads that broke the limit
at sign-off. Next to the driver, the QN sees only the buffer's input
(0.52 fF), and the BUFx2 (5.8 ps/fF) drives the link with about twice the
reach of the QN. A link over 100 um gets one more buffer for every 100 um,
so the wire's own resistance stays small. The links from ``scan_in`` and to
``scan_out`` (up to 179 um, since the scan pins sit at the west end of the
south edge) are left to the port buffers and to the electrical repair.

::

   scan_stitch: links between flip-flops 53955 um in all, median 2.4, 90% 9.4, 99% 40.8, longest 114.1 um
   scan_stitch: 49 links over 60 um, 56 buffers on them (BUFx2, up to 100 um each), longest wire now 98.4 um
   scan_stitch: links from scan_in up to 178.5 um, to scan_out up to 170.8 um
   scan_stitch: 484 links join flip-flops of different clock nets

Runs
----

Both runs used the synthesized netlist and floorplan of the second run, and
shared three processors (one thread for the run before, two for the run
after). The run before is the stage scripts of ``538cb02`` from the tree on,
on the placed database of the stitch by gate (``fd39828``, whose placement
scripts are those of ``538cb02``). Its global route repeats the next-run
margins of the second run's record (setup +1.3 ps, hold +0.6 ps at FF, 256
buffers on 122 nets). The run after is ``129def5`` from global placement
on. Link lengths are between the cells' origins, and a link through buffers
counts from flip-flop to flip-flop. Slews are the worst at SS in the flow's
session, with the placement estimate at
``3_place`` and the global-route estimate at ``5_1_grt``. The run after took
355 s for global placement, 212 s for the tree repair and 2,084 s for global
route; the run before 207 s and 2,473 s for the last two.

============================================== ============== ==============
Figure                                         Before         After
============================================== ============== ==============
Scan link wire (um)                            81,024         54,341
Link length: median / 90% / 99% (um)           2.4/11.1/109.0 2.4/9.4/40.8
Longest link (um)                              164.4          114.0
Links over 60 um / over 100 um                 261 / 147      49 / 7
Scan link buffers                              0              56
Links across clock nets (of 11,979)            485            484
Placed: worst SI / QN slew at SS (ps)          318.9 / 316.9  306.9 / 303.4
Placed: scan inputs over 256 ps                101            36
Placed: setup WNS at SS, ideal clocks (ps)     +135.8         +136.3
After the tree: hold endpoints to repair       2,818          3,043
After the tree: hold buffers                   7,195          7,275
After the tree: setup WNS at SS (ps)           +12.6          +5.8
After the tree: hold WNS at SS / FF (ps)       +9.3 / +6.0    -9.7 / -24.2
Global route: nets buffered for slew           122 (256)      61 (127)
Global route: hold endpoints to repair         2,591          2,728
Global route: hold buffers added               2,712          3,019
Global route: worst SI / QN slew at SS (ps)    302.5 / 302.4  270.2 / 270.2
Global route: scan inputs over 256 ps          13             2
Global route: pins over 320 ps                 0              5
Global route: setup WNS at SS (ps)             +1.3           +5.9
Global route: hold WNS at SS / FF (ps)         +28.8 / +0.6   +29.1 / +2.6
Global route: overflow                         0              0
Global route: cell area without macros (um2)   9,818          9,810
============================================== ============== ==============

Hold buffers are the ``hold*`` cells in each stage's database, since the
repair's own count (RSZ-0032) restarts within a run. The worst SI and QN at
placement after the change are the first flip-flop behind ``scan_in[2]``
(179 um from the port) and a ``bucket_table.dest_records`` flip-flop with 13
functional loads. At global route the worst scan input is fed over 0.8 um by
such a bucket table flip-flop with ten functional loads, so what is left is
functional load and not link wire. No link over 60 um is left without a
buffer, and the scan link buffers drive at most 129 ps.

What failed or was not run
--------------------------

- Hold after the tree: the repair stopped with 74 endpoints at FF, down to
  -24.2 ps, and warned:

  ::

     [WARNING RSZ-0064] Unable to repair all hold checks within margin.

  Most are scan inputs of ``egress.skid_beat_*`` flip-flops. The worst,
  ``egress.skid_beat_1[605]``, has its clock pin under three leaf buffers in
  a row, 89 ps after the flip-flop that feeds it at FF. The run before met
  the same endpoint near the end of its repair, after a few hundred
  iterations stuck at -25.0 ps. The shorter links probably
  leave less wire delay on each link, since 225 more endpoints start the
  repair. The repair at global route met all of them (hold +2.6 ps at FF).
- Global route: five functional pins on ``net10407`` (a BUFx10 from the
  placement repair, 40 loads) read 321 to 325 ps after the last route. The
  net is the same in both runs and carries no scan link.
- No detailed route or sign-off has run on the new stitch, so the 60 um
  limit rests on one link that sign-off read, and the figures here are the
  flow's estimates.
- The 40 um tiles that stood in for split clock gates were run on the stitch
  alone. The new clock gate file was not part of these runs.
- The scan shift simulation passed on the new placement (``make
  own-scan-shift OWN_ODB=.../3_place.odb``: all 16 chains shift 926 cycles
  with their length and inversion), and ``check_placement`` passed its 12
  checks on the global placement.

Not taken into the flow
-----------------------

This stitch (commit ``129def5``) was measured on the flow without the clock
gates split by tile. With the split, which the third whole run uses, the
stitch by clock gate already keeps each group within a 35 um tile, and the
longest link came to 101.5 um (56,019 um of link wire in all, 1,758 links
across clock nets, since there are six times as many gates). Its hold repair
after the tree also stopped at -24.2 ps at FF, where the old stitch closed.
The ECO stage resizes the drivers of the links that the routed block shows
over the slew limit. So ``flow/scan_stitch.tcl`` is kept as it was, and this
stitch can be rebuilt from ``129def5``.
