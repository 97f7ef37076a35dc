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
