Global route of the placed block
================================

The global route runs on the database after the clock tree and its repair.
Repair under ``global_route -start_incremental`` made no progress in three
minutes (1,401 hold endpoints, WNS -65 ps), because every inserted buffer
re-routes its nets. The stage now repairs on the global-route parasitics
without the incremental mode, legalizes the placement and routes again from
scratch, which takes 20 s a route.

::

   [INFO GRT-0096] Final congestion report:
   M2   684559  214801  31.38%  0 / 0 / 0      M5   803725  172334  21.44%  0 / 0 / 0
   M3   922077  371414  40.28%  0 / 0 / 0      M6   620191  135724  21.88%  0 / 0 / 0
   M4   713679  137237  19.23%  0 / 0 / 0      M7   623397   40827   6.55%  0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 733196 um

======================================== =============
Figure                                   Value
======================================== =============
Overflow, whole block                    0
Overflow in the band                     0
Overflow at the channel mouths           0
Setup WNS / TNS at SS (ps)               -5.4 / -7.7
Hold WNS / TNS at SS (ps)                -60.4 / -177.1
Hold WNS / TNS at FF (ps)                -73.1 / -1,585.4
Design area with macros (um2)            21,338 (59%)
Nets                                     64,755
Run time                                 5 min
======================================== =============

The channel mouths are the last 10 um of each channel next to the band, in
both halves, and the overflow is counted in gcells on M2 to M7. This covers
the band-density finding of the design review: the band, at 47% density after
placement, routes without overflow.

The two setup misses are ``m_axis_tready`` into the enables of two egress
clock gates (-5.4 and -2.3 ps). The gates' clock pins are at 130 ps, 180 ps
ahead of the mean arrival that the port budget counts from. The hold misses are
the scan inputs of the latest FIFO entries and about 1,400 endpoints within a
few ps, left by the repair after the tree and seen on the routed parasitics.
With no overflow and setup within a few ps, detailed routing was started from
this database.

The detailed route from this database went through two passes (31,564 and then
5,039 markers) and had 4,536 markers at 60% of its third pass when its process
ended with the session that ran it, after 44 minutes. A first attempt had
stopped earlier on about 5,400 rectangle-only markers on M4 and M5 from the
double width of the clock rule, which now doubles only the spacing. No routed
database was kept, so the detailed route starts again from this one.
