First whole sign-off run
========================

``make signoff NUM_CORES=8`` ran in a clean clone at commit ``fd39828``
(scan stitch by clock gate, the flow of the trial netlist otherwise). It built
the block from the RTL to GDS, ran ``signoff run signoff/mts.toml`` in both
modes at every corner, and then the project's own checks. Wall time about
2 h 25 min on 8 threads, of which 67 min detailed route and 17 min the sign-off
command.

Flow
----

============================== ============ ============================================
Stage                          Time         Result
============================== ============ ============================================
Synthesis                      65 s         48,935 cells (sign-off's count)
Floorplan, grid, scan swap     73 s         die 174.528 x 218.160 um
Global placement, stitch       319 s        16 chains, 485 links across clock nets
Repair, detailed placement     75 s
Clock trees                    122 s        mean arrival 308.5 ps at SS (estimate)
Repair after the tree          143 s        5,616 hold buffers; setup +12.8 ps, hold +5.6 ps at FF
Global route                   337 s        overflow 0; setup +3.6 ps, hold -6.8 ps at FF
Detailed route                 4,039 s      8 passes, 26,148 / 5,577 / 4,838 / 210 / 21 / 2 / 2 / 0 markers
Fill, ECO (no change)          73 s
Final timing (OpenRCX)         103 s        setup +9.8 ps at SS, hold +11.1 ps at SS, -8.1 ps at FF
GDS                            10 s         KLayout, platform layer map
============================== ============ ============================================

The flow's final report (``6_final_timing.rpt``), extracted with the
platform's rules:

::

   setup at slow: WNS 9.8 ps, TNS 0.0 ps
   hold at slow: WNS 11.1 ps, TNS 0.0 ps
   hold at fast: WNS -8.1 ps, TNS -66.8 ps
   mean arrival of core_clk at slow: 290.3 ps
   Design area 20708 um^2 57% utilization.

Sign-off
--------

::

   FAIL  electrical   9 of 13 items passed, 348 s
           fail slew/func/SS: 188 pins over; worst fifo_3.entries[7].data[80]$_DFF_P_/SI 0.4578 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst fifo_3.entries[7].data[80]$_DFF_P_/SI 0.3301 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed, 352 s
           fail hold/func/TT: -0.00867 ns (at least 0), m_axis_tready to egress.output_full$_SDFFE_PN0P_/D; 5 of 24946 endpoints miss
           fail hold/func/FF: -0.015068 ns (at least 0), m_axis_tready to egress.output_full$_SDFFE_PN0P_/D; 27 of 24946 endpoints miss
   FAIL  clocks       14 of 16 items passed, 964 s
           fail slew/func/TT: 139.36 ps (at most 60), sort_lanes.records[193]$_DFF_P_/CLK; 48 of 11999 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mts: run once with --record, and commit it
   SIGNOFF FAIL mts (not signed off): 25 passed; failed: slack, clocks, electrical, record;
           not applicable: frozen, antenna, rebuilt, levels, faults

The shift mode fails the same items as ``func`` (same paths, same pins).
Passed: lock, design, bench (15 of 15), coverage, mutants, gatesim (22 of
22), size, equiv, rtl, structure, crossings, placement, macros, grid,
routing (0 opens, 0 shorts, 0 router violations), power, ir, drc, lvs,
corners, parasitics, sdc, constrained, exceptions, goals.

==================================== ================================
Figure                               Value
==================================== ================================
Setup slack, func, SS                +9.8 ps (into a FIFO clock gate's enable)
Setup slack, func, TT / FF           +157.2 / +220.6 ps
Hold slack, func, SS / TT / FF       +0.1 / -8.7 / -15.1 ps
Hold slack, shift, FF                -15.1 ps (scan_in[13] and [14] at -9.7 and -9.4)
Mean clock arrival, core_clk, SS     290.3 ps
Port skew, core_clk, SS              45.7 ps (at most 50)
Clock-pin slew, TT                   139.4 ps (at most 60), 48 pins over
Static IR drop, VDD / VSS            1.05% / 1.15% (at most 3%)
Power, test=workload at TT           70.9 mW, of which 51.2 mW the SRAMs
Placed cells / cell area             55,124 / 9,255 um2, utilization 56.9%
Wire                                 663,216 um, 749,691 vias
DRC                                  0 (80 of 396 windows; 35,311 markers in 15 rules not judged)
==================================== ================================

Causes
------

- Hold: ``m_axis_tready`` into ``egress.output_full`` and the skid flags.
  Sign-off times the port from the mean arrival of each corner, and the
  capturing flip-flops are clocked 44 ps after it at FF; the flow, which
  times the fast corner against the slow corner's reference pin, read this
  path 7 ps better. Two scan inputs miss at FF by under 10 ps.
- Electrical: long scan links of the stitch by clock gate (up to 164 um),
  on which the placement estimate saw no slew over the limit.
- Clocks: a few leaf nets reach flip-flops far from the rest of their clock
  gate's registers, and one clock gate drives a lone flip-flop 70 um away
  without a buffer.
- Record: the run was made without ``--record``.

Own checks
----------

::

   scan_shift: PASS: all 16 chains shift 926 cycles with their length and inversion (175 s)
   reset_state: PASS: every control output is 0 or 1 after reset in RTL, 1_synth.v, 6_final.v (24 s)
   clock_latency: SS: core_clk 133.0 to 367.7 ps, latest at fifo_1.entries[6].data[85]$_DFF_P_/CLK, 350 of them over 350.0 ps
   clock_latency: FF: PASS: every clock pin within the specification's 350.0 ps
   clock_latency: TT: PASS: every clock pin within the specification's 350.0 ps
   outline: PASS: starting utilization 53.67%, height 1.2500 times the width, outline not frozen yet
   slvt_share: Error: slvt_share.tcl, 47 wrong # args: should be "incr varName ?increment?"

The SLVT share check stopped on its filler count, which the placed database
had not reached, and so counted as failed. Fixed at ``68dc948``; on this
database it then reads 3,163 of 55,124 cells SLVT (5.74%).

The next run (commit ``174037f``) adds a leaf buffer for slow clock pins at
the tree, and repairs slew with a 10% margin and hold with a 15 ps margin at
global route.
