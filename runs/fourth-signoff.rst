Fourth whole sign-off run: release 1.0
======================================

``make signoff NUM_CORES=8 RECORD=1`` ran in a clean clone made at commit
``e9a5594``, with an empty build folder, so that every stage ran at one
commit and no database was reused. It built the block from the RTL to GDS
and the hand-off views, ran the sign-off command, the own checks and the
views check. The flow took 1 h 39 min from synthesis to the final timing
report on 8 threads, and the whole command 2 h 04 min.

Where the third run's records allow a comparison (``runs/third-signoff.rst``),
this run gave the same: the clock gate split, the scan links, the slew
buffers at global route, the router's markers in each pass, the ECO's swaps,
the placed cells and the slack at every corner. The stage times differ; the
landing checks ran beside this run for its first 14 minutes.

Flow
----

============================== ============ =============================================
Stage                          Time         Result
============================== ============ =============================================
Synthesis                      68 s         48,935 cells
Floorplan, grid, scan swap     82 s         11,995 scan flip-flops
Global placement, gate split   283 s        98 clock gates, 74 of them split into 498 more
                                            (35 um tiles); 16 chains (15 of 797 or 798
                                            flip-flops on ``core_clk``, one of 38 on
                                            ``cfg_clk``); scan links 56,019 um, longest
                                            101.5 um, 1,758 across clock nets
Resize, detailed placement     66 s
Clock trees                    134 s        595 clock gates on ``core_clk``; 8 delay buffers
                                            on ``cfg_clk``; no clock pin over 45 ps at SS,
                                            so no leaf buffer
Repair after the tree          112 s        2,151 hold endpoints, 2,409 hold buffers
Global route and repair        1,308 s      161 buffers on 78 nets for slew, 1,994 hold
                                            buffers; overflow 0
Detailed route                 3,370 s      6 passes, 32,925 / 6,363 / 5,252 / 245 / 6 / 0
                                            markers
Fill                           30 s
ECO                            462 s        4 cells swapped to their SLVT twins, no net
                                            routed again
GDS, final timing report       106 s
============================== ============ =============================================

ECO
---

The stage's own lines::

   eco: TT as routed: setup 140.9 ps (TNS 0.0), hold 19.4 ps (TNS 0.0, 0 endpoints), slew 0 pins over, capacitance 0 pins over, clock-pin slew 48.5 ps (0 pins over 60 ps)
   eco: 0 clock pins over 54 ps, 0 drivers resized
   eco: TT touched 0 nets, 0 cells swapped to their SLVT twins
   eco: SS as routed, after TT: setup 7.4 ps (TNS 0.0), hold 24.8 ps (TNS 0.0, 0 endpoints), slew 2 pins over, capacitance 0 pins over, clock-pin slew 54.8 ps (0 pins over 60 ps)
   eco: bucket_table.dest_records\[302\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, 314.7 to 273.5 ps
   eco: bucket_table.dest_records\[270\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, 310.2 to 267.7 ps
   eco: _76764_ NOR2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_SL, 325.2 to 282.1 ps
   eco: _76748_ NOR2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_SL, 310.7 to 270.1 ps
   eco: 9 pins over 310 ps, 4 drivers changed
   eco: SS touched 0 nets, 4 cells swapped to their SLVT twins
   eco: FF as routed, after TT and SS: setup 205.3 ps (TNS 0.0), hold 7.2 ps (TNS 0.0, 0 endpoints), slew 0 pins over, capacitance 0 pins over, clock-pin slew 46.6 ps (0 pins over 60 ps)
   eco: FF touched 0 nets, 0 cells swapped to their SLVT twins
   eco: 4 cells swapped to their SLVT twins and no net touched, so no net is routed again
   eco: TT after the ECO: setup 140.9 ps (TNS 0.0), hold 19.4 ps (TNS 0.0, 0 endpoints), slew 0 pins over, capacitance 0 pins over, clock-pin slew 48.5 ps (0 pins over 60 ps)
   eco: SS after the ECO: setup 7.4 ps (TNS 0.0), hold 24.8 ps (TNS 0.0, 0 endpoints), slew 0 pins over, capacitance 0 pins over, clock-pin slew 54.8 ps (0 pins over 60 ps)
   eco: FF after the ECO: setup 205.3 ps (TNS 0.0), hold 7.2 ps (TNS 0.0, 0 endpoints), slew 0 pins over, capacitance 0 pins over, clock-pin slew 46.6 ps (0 pins over 60 ps)
   cells swapped to their SLVT twins: 4; nets routed again: 0; stage time: 461 s

Sign-off
--------

``signoff run signoff/mts.toml --record`` (both modes, every corner) ended
as follows, with its notes::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 26 s
           note: the design has 42515 of the 100000 cells planned
   PASS  structure    7 of 7 items passed, 30 s
           note: constant outputs that are listed: 115
           note: unread inputs that are listed: 161
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 51 s
   PASS  crossings    4 of 4 items passed, 66 s
           note: declared related, and left to timing where the SDC times them together: core_clk, cfg_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 85 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 213 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  grid         7 of 7 items passed, 230 s
   PASS  parasitics   3 of 3 items passed, 261 s
   PASS  electrical   13 of 13 items passed, 261 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 262 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 262 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          6 of 6 items passed, 446 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       7 of 7 items passed, 493 s
   PASS  power        4 of 4 items passed, 524 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 709 s
   PASS  clocks       16 of 16 items passed, 710 s
   PASS  constrained  19 of 19 items passed, 710 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  sdc          21 of 21 items passed, 711 s
   PASS  routing      6 of 6 items passed, 724 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  ir           2 of 2 items passed, 854 s
           note: static, with ideal supplies: VDD at the 176 points of power.sources; VSS at the 176 points of power.sources
   PASS  drc          3 of 3 items passed, 868 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
           note: 35589 markers lie in 15 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``make own-checks``) and the views check then printed::

   scan_shift: PASS: all 16 chains shift 926 cycles with their length and inversion (189 s)
   reset_state: PASS: every control output is 0 or 1 after reset in RTL, 1_synth.v, 6_final.v (24 s)
   clock_latency: PASS: both clocks reach every clock pin within 350 ps at SS, FF and TT (66 s)
   slvt_share: PASS: 4544 of 59012 cells are SLVT (7.70%; 10.03% of the cell area), within the specification's 28.0%
   outline: PASS: starting utilization 53.67%, height 1.2500 times the width, frozen outline 174.528 x 218.160 um
   own-checks: PASS: scan-shift reset-state clock-latency slvt-share outline
   views_check: SS: ingress_inputs setup: model +6.7 ps from the block at s_axis_tdata[300] (1002.5 against 995.8 ps), 0 ports over 8 ps
   views_check: PASS: the views of .../build/flow/views match the block's port timing at SS and FF, its outline and pins (60 s)

The 6.7 ps on ``s_axis_tdata[300]`` is the largest difference between the
models and the block at either corner. ``make signoff`` took 2 h 04 min in
all.

Figures
-------

From the sign-off command's report, except where another source is named.

=================================== =================================== =====================
Figure                              Fourth run                          Limit
=================================== =================================== =====================
Setup slack, ``func``, SS / TT / FF +7.4 / +140.9 / +205.3 ps           at least 0
Setup slack, ``shift``, SS          +156.0 ps                           at least 0
Hold slack, SS / TT / FF            +24.8 / +19.4 / +7.2 ps, both modes at least 0
Clock-pin slew, TT                  48.5 ps, 0 of 11,999 pins over      at most 60 ps
Signal slew, SS / TT / FF           worst 304.6 / 298.6 / 310.8 ps      at most 320 ps
Port skew, ``core_clk``, SS         22.3 ps                             at most 50 ps
Clock skew                          48.9 ps                             none set
Clock insertion, SS (own check)     ``core_clk`` 196.2 to 316.9 ps,     at most 350 ps
                                    ``cfg_clk`` 239.9 to 304.9 ps
Static IR drop, VDD / VSS           0.94% / 1.12% (estimate)            at most 3%
Power, workload at TT               75.96 mW (estimate): SRAMs 51.21,   none set
                                    clock 10.69, leakage 1.34
Placed cells / cell area            59,012 / 9,929.1 um2                none set
SLVT share (own check)              7.70% of cells                      at most 28%
Utilization of the core             58.7% with taps and macros          none set
Wire                                656,287 um, 784,491 vias            none set
DRC                                 0 markers judged, on 80 of 396      clean
                                    windows; 35,589 in 15 rules that
                                    the command does not judge
LVS, routing                        pass                                clean
Die                                 38,075 um2 (174.528 x 218.160 um)   at most 38,076 um2
=================================== =================================== =====================

Worst paths
-----------

Five worst paths at SS and FF in the ``func`` mode, from the sign-off
command's path reports (``shift`` reads the same hold paths). The setup
endpoints at SS and FF are enable pins of clock gates: ``ingress.*_gate`` are
the split ingress gates, and ``_76947_`` with its tiles is the gate that
synthesis made for the egress skid register (enable ``egress.skid_load_0``).

====== ===== ======================================= ================================= ======
Corner Check Start                                   End                               Slack
====== ===== ======================================= ================================= ======
SS     setup ``s_axis_tvalid``                       ``ingress.spare_gate.icg_tile4``  +7.4
SS     setup ``s_axis_tvalid``                       ``ingress.head_gate.icg_tile1``   +14.7
SS     setup ``s_axis_tvalid``                       ``ingress.head_gate.icg``         +15.8
SS     setup ``s_axis_tvalid``                       ``ingress.head_gate.icg_tile4``   +16.7
SS     setup ``s_axis_tvalid``                       ``ingress.head_gate.icg_tile6``   +18.8
SS     hold  ``scan_in[4]``                          ``bucket_table.pointers[17]``     +24.8
SS     hold  ``counters.raw_count[20]``              ``csr.read_data[20]``             +25.9
SS     hold  ``counters.raw_count[22]``              ``csr.read_data[22]``             +26.3
SS     hold  ``counters.raw_count[24]``              ``csr.read_data[24]``             +27.7
SS     hold  ``counters.raw_count[8]``               ``csr.read_data[8]``              +31.1
FF     setup ``m_axis_tready``                       ``_76947_``                       +205.3
FF     setup ``m_axis_tready``                       ``_76947__tile2``                 +205.5
FF     setup ``m_axis_tready``                       ``_76947__tile3``                 +205.6
FF     setup ``m_axis_tready``                       ``_76947__tile4``                 +209.0
FF     setup ``m_axis_tready``                       ``_76947__tile5``                 +213.2
FF     hold  ``ingress.spare[237]``                  ``ingress.head[237]``             +7.2
FF     hold  ``ingress.spare[239]``                  ``ingress.head[239]``             +8.5
FF     hold  ``compare.lanes[2].record_compare[92]`` ``bucket_table.dest_records[63]`` +8.8
FF     hold  ``ingress.spare[222]``                  ``ingress.head[222]``             +9.3
FF     hold  ``ingress.spare[181]``                  ``ingress.head[181]``             +10.0
====== ===== ======================================= ================================= ======

Slacks in ps. The SS hold rows mix the two clocks: ``scan_in[4]`` is on
``core_clk``, the counter reads on ``cfg_clk``; the next ``core_clk`` paths
at SS hold are +34.3 ps (``scan_in[3]``) and +35.5 ps.

Density and congestion
----------------------

The database holds 59,012 cells (9,929.1 um2 without the SRAMs), a
utilization of 58.7% of the core with taps and macros. Global route had no
overflow on any layer, and M3, the fullest, used 43.1% of its resources (M2
31.2%, M4 19.5%, M5 22.3%, M6 23.7%, M7 9.9%). Detailed route ended with 0
markers after six passes. The layout picture (``runs/route.png``) is this
run's routed block.

Release run
-----------

``signoff run signoff/mts.toml --release --out build/signoff/release -j 8``
then ran on the same build in 16 minutes. Besides the checks above it
compared the figures with ``runs/signoff.csv`` as the run had just written it
(``record``, 16 of 16 items), and ended::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Frozen, rebuilt, levels and faults have nothing to judge here: the
configuration freezes no block, names no committed view to rebuild, holds no
hardened block and lists no fault of its own. The kit has no antenna rules.
This build is release 1.0.

What we would try next
----------------------

- Setup at SS has 7.4 ps to spare, from ``s_axis_tvalid`` into the enables
  of the split ingress gates, whose clock pins arrive about 70 ps before the
  registers that the port budget counts from. A copy of the enable logic per
  tile, or the tiles' enables taken from a register, would give it back.
- Each tile's gate drives two buffer levels, where one would serve 15 to 64
  flip-flops, and the builder adds 827 dummy loads. Letting each gate drive
  its flip-flops directly where it can, and ``-dont_use_dummy_load``, should
  take back much of the doubled clock power.
- The SRAMs are fed from the nearest gate's clock net, which for ``bank_b1``
  and ``bank_b2`` now lies below delay buffers; a feed about 50 ps ahead of
  their input registers would save most of the 833 hold buffers at their
  inputs.
- Hold at FF has 7.2 ps to spare inside the block. Flat timing with a top
  has not been run; where it reads less, the block's hold margin would be
  raised.
