Clock trees and repair after the tree
=====================================

The clock trees were built on the placed database of depth 12 (47,755
cells), with the SRAM clock pins taken off the clock net before the tree and
``set_wire_rc -clock -layer M5``. Arrivals are the mean clock arrival at the
registers at SS with placement parasitics, the figure that the port budgets
count from. Four runs decided the settings.

First tree
----------

With LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``, root ``BUFx12``) the mean
arrival of ``core_clk`` was 398 ps, over the 350 ps target before any repair:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 97 sinks.
   [INFO CTS-0036]  inserted 80 delay buffers
   cts: mean arrival at slow, core_clk 397.7 ps, cfg_clk 170.1 ps before and 477.3 ps after 13 delay buffers

The path to the latest flip-flop was the port driver (58 ps), two root
buffers, three to six latency-balancing buffers ahead of the clock gate, the
gate, three buffer levels below it and a 50 ps leaf wire. The ``cfg_clk``
delay chain that balances the two trees overshot by 80 ps, because its step
was measured on the first buffer. Trials of the tree alone, without repair:

===== ======================================= ========== ===== ===== ===== =====
Trial Buffers (SLVT unless said)              Clusters   Mean  90%   99%   Max
===== ======================================= ========== ===== ===== ===== =====
1     ``BUFx4/8/12`` LVT, ``-balance_levels`` default    397.7
a     ``BUFx4/8/12``, root ``BUFx12``         default    338.2 372.2 383.6 418.0
d     as a                                    30 / 60 um 329.3 347.8 357.5 389.1
e     ``BUFx8/12/16f``, root ``BUFx16f``      40 / 50 um 314.0 332.9 343.6 375.7
f     ``BUFx12/16f``, root ``BUFx16f``        20 / 40 um 317.2 336.9 344.6 377.5
===== ======================================= ========== ===== ===== ===== =====

Trial e was taken. Its last 1% above 350 ps lies in a few entries of one
scatter FIFO whose gated trees come out one level deeper than the rest, so the
insertion target is still missed at the slowest flip-flops.

Hold multicycle of the scan enable
----------------------------------

The flow's repair constraints give ``scan_en`` a setup multicycle of five
cycles. Its hold multicycle of 4 was counted in launch periods, so for the
``cfg_clk`` flip-flops the hold check sat four core cycles after launch, a
false -3.4 ns:

::

   [INFO RSZ-0046] Found 8505 endpoints with hold violations.
   ... -3374.604 | -256497.125 | csr.write_response$_SDFFE_PN0P_/SE

The hold multicycle now counts in capture periods (``-end``).

SRAM clock pins
---------------

The SRAMs of tile A were first hung on a level-one net of the ungated tree
about 100 um away and were clocked at 437 ps, against 269 ps at their input
registers, so hold repair put a buffer chain on every SRAM input:

::

   [INFO RSZ-0046] Found 8466 endpoints with hold violations.
   ... -148.402 | -125394.141 | bank_a0.ram/wd_in[7]
       152.20  433.21 ^ bank_a0.ram_clock_buffer12249/Y (BUFx16f_ASAP7_75t_SL)

Each SRAM now gets a leaf buffer beside its clock pin, fed from the clock net
of the nearest clock gate, so it is clocked with its gated input registers.

Result
------

============================== ========== ==========
Figure                         SS         FF
============================== ========== ==========
Setup WNS (ps)                 +9.3
Hold WNS (ps)                  -27.5      -44.5
Hold TNS (ps)                             -1,312
Mean arrival, core_clk (ps)    310.4      202.2
Mean arrival, cfg_clk (ps)     303.6      194.0
core_clk latency range (ps)    237 to 404
============================== ========== ==========

::

   [INFO RSZ-0046] Found 8268 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14657 hold buffers.

Most of the 14,657 hold buffers are on scan links (the scan output of one
flip-flop to the scan input of the next), which join flip-flops under
different clock gates whose trees differ by up to 130 ps. The scan stitch
orders the chains by location only, so a chain crosses from one gated tree to
another at almost every link. Ordering each chain by clock gate first should
remove most of those buffers, and that is the next change to the stitch. The
review's shift-hold run (``report_checks -path_delay min -through */SI``)
returns paths, in ``reports/4_cts_scan_hold.rpt`` of the flow.

These runs were made while the stages were written. The committed flow is
the one of the last run.

Clock gates split by tile
-------------------------

The second whole run missed the 350 ps insertion target at SS on 322 clock
pins (387.1 ps on the routed block). The latest pins were flip-flops of
scatter FIFO entries. Synthesis gives each enable one ``ICGx1``, and an
entry's 105 flip-flops lie in a strip up to 160 um tall, because each bit sits
near the logic that reads it. The tree builder made three H-tree levels below
such a gate (it stops at 15 sinks a leaf) and then padded the other branches
with delay buffers. The earliest clock pins, at 132 ps on the routed block and
150 ps here, were not registers but the gates of the largest groups
(``ingress.head_gate``, ``ingress.spare_gate``, ``sort_lanes.lane_gate``, each
with 390 to 480 flip-flops over 130 um), which the builder clocked early to
make up for their deep trees.

::

   [INFO CTS-0098] Clock net "fifo_1.entries\[6\].entry_clk"
   [INFO CTS-0099]  Sinks 111
   [INFO CTS-0102]  Path depth 3 - 3
   clock_latency: SS: core_clk 149.6 to 419.7 ps, latest at fifo_1.entries[6].data[54]$_DFF_P_/CLK, 2898 of them over 350.0 ps

``flow/clock_gates.tcl`` now runs after timing-driven placement, ahead of the
scan stitch. It cuts the flip-flops of each gate at the median of their
longer side until every part fits a 35 um tile and holds at most 64 of them,
clones the gate once a part (same clock, enable and test enable), sizes each
copy by its flip-flops (``ICGx1`` to ``ICGx3``) and puts it at their centroid.
Of the 98 gates, 74 were split, into 596 in all. The equivalence check takes
cloned clock gates as enables. Below each tile's gate the builder now makes two
levels, while the tree above the gates grew from two or three levels to five,
since it reaches six times as many gates.

Figures with placement parasitics, tree and repair after it as in the flow
(stage ``4_cts``); arrivals from the own clock-insertion check, means from the
flow's report. "Before" is the flow of the second whole run (68dc948), "after"
the flow of da394c9 on the same netlist.

=========================================== ============ ============
Figure                                      Before       After
=========================================== ============ ============
``core_clk`` at SS, min / mean / max (ps)   150 / 309 /  216 / 289 /
                                            420          338
``core_clk`` at FF, min / mean / max (ps)   95 / 201 /   141 / 188 /
                                            276          220
``cfg_clk`` at SS, min / mean / max (ps)    254 / 304 /  254 / 296 /
                                            325          318
``cfg_clk`` at FF, min / mean / max (ps)    163 / 194 /  163 / 190 /
                                            208          203
Clock pins over 350 ps at SS                2,898        0
Levels below the latest pin's gate          3            2
Levels of the tree above the gates          2 to 3       5
Clock gates                                 98           596
Tree buffers / dummy loads                  1,016 / 407  2,194 / 827
Delay buffers above gates (``cfg_clk``)     88 (8)       113 (8)
Hold buffers after the tree                 5,297        5,165
Hold buffers added at global route          2,853        2,111
Cells after the tree, before repair         56,967       59,056
Cells after repair (``4_cts``)              62,264       64,224
Setup WNS at global route (ps)              -3.3         +0.8
Hold WNS at FF at global route (ps)         +3.6         +4.5
=========================================== ============ ============

Hold buffers are counted in the database (``BUFx2`` cells named ``hold*``).
The repair's own line reads fewer after the split (``Inserted 2409 hold
buffers``) than the cells it left; the table gives the cells.

The insertion target is met with 12 ps to spare at SS in this estimate, which
read 17 ps more than the routed block in the second run. Clock-pin slew is at
most 42.5 ps at SS, so the leaf step of ``flow/cts.tcl`` adds no buffer.

The hold buffers hardly fell. Classified by what each chain of them drives
(after the split), 2,567 are ahead of logic gates on short paths between
flip-flops, 833 at SRAM inputs, 726 at scan inputs and 979 at data inputs.
Across the flip-flops the arrivals still spread over 57 ps at SS (284 to
342 ps), and the repair works to a 10 ps margin on top of the 8 ps hold
uncertainty, so a short path between two tiles of different depth needs a
buffer as before. The SRAMs need 50 ps of hold at every input, and their
leaf buffers are fed from the clock net of the nearest gate, which for
``bank_b1`` and ``bank_b2`` now lies below delay buffers (316 and 325 ps). The
tree itself doubled, with two buffers below each of the 596 gates where one
would serve a tile of 15 flip-flops, and 827 dummy loads for balance. What we
would try next: feed each SRAM from a net about 50 ps ahead of its input
registers, let each tile's gate drive its flip-flops directly where it can,
and give the builder ``-dont_use_dummy_load``.
