Second whole sign-off run
=========================

``make signoff NUM_CORES=8 RECORD=1`` ran in a clean clone made at commit
``174037f``, which adds to the first run's flow a buffer at the centroid of
the slow clock pins of each leaf, and repair of slew (10% margin) and hold
(15 ps margin) at global route. Commit ``68dc948``, which fixes only the SLVT
share check, was pulled into the clone before the own checks ran, so the run
is that of ``68dc948``. Wall time about 2 h 15 min on 8 threads: 25 min
global route with its repair, 64 min detailed route, 17 min the sign-off
command. The record of figures, ``runs/signoff.csv``, was written by this
run (``--record``).

Flow
----

============================== ============ =============================================
Stage                          Time         Result
============================== ============ =============================================
Clock trees                    133 s        7 leaf buffers; no clock pin over 60 ps at SS in the estimate
Repair after the tree          140 s        5,297 hold buffers; setup +5.5 ps, hold +6.2 ps at FF
Global route and repair        1,510 s      126 buffers on 63 nets for slew, 2,475 hold buffers
                                            (2,670 endpoints within 15 ps); overflow 0;
                                            setup -3.3 ps at SS, hold +3.6 ps at FF
Detailed route                 3,810 s      8 passes, 27,048 / 5,765 / 4,974 / 284 / 10 / 3 / 3 / 0 markers
Final timing (OpenRCX)         108 s        setup +23.9 ps at SS, hold +16.8 ps at SS, +1.1 ps at FF
============================== ============ =============================================

Sign-off
--------

::

   FAIL  electrical   11 of 13 items passed, 406 s
           fail slew/func/SS: 41 pins over; worst fifo_3.entries[5].data[93]$_DFF_P_/SI 0.4622 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed, 408 s
           fail hold/func/SS: -0.001462 ns (at least 0), scan_in[5] to bucket_table.pointers[108]$_DFFE_PP_/SI; 2 of 24946 endpoints miss
           fail hold/func/TT: -1.4e-05 ns (at least 0), scan_in[5] to bucket_table.pointers[108]$_DFFE_PP_/SI; 1 of 24946 endpoints miss
           fail hold/func/FF: -0.004194 ns (at least 0), scan_in[5] to bucket_table.pointers[108]$_DFFE_PP_/SI; 13 of 24946 endpoints miss
   FAIL  clocks       14 of 16 items passed, 829 s
           fail slew/func/TT: 64.072 ps (at most 60), bucket_table.dest_records[104]$_DFF_P_/CLK; 7 of 11999 pins over
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mts (not signed off): 25 passed; failed: slack, clocks, electrical;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode fails the same items with the same figures.

================================== =================== ===================
Figure                             First run (fd39828) Second run (68dc948)
================================== =================== ===================
Setup slack, func, SS              +9.8 ps             +40.5 ps
Hold slack, SS / TT / FF           +0.1 / -8.7 / -15.1 -1.5 / -0.0 / -4.2 ps
Hold endpoints missing at FF       27                  13
Clock-pin slew at TT               139.4 ps, 48 pins   64.1 ps, 7 pins (at most 60)
Signal slew over 320 ps at SS      188 pins            41 pins
Signal slew over 320 ps at TT      2 pins              0
Port skew, core_clk, SS            45.7 ps             45.3 ps (at most 50)
Static IR drop, VDD / VSS          1.05% / 1.15%       1.05% / 1.10%
Power, workload at TT              70.9 mW             71.0 mW
Placed cells / cell area           55,124 / 9,255 um2  57,759 / 9,454 um2
Wire                               663,216 um          667,426 um
DRC, LVS, routing                  pass                pass
================================== =================== ===================

The misses left:

- Hold: 13 endpoints at FF, all from input ports: ``scan_in[5]`` (-4.2 ps),
  ``scan_in[11]``, ``[13]`` and ``[14]``, and ``s_axis_tdata`` into
  ``ingress.spare`` (under 1 ps each). The repair at global route met them
  with 15 ps to spare in the flow's own timing, which times the fast corner
  against the slow corner's reference pin for the port budgets; sign-off
  times each corner from its own mean arrival.
- Clock-pin slew: 7 pins at up to 64 ps at TT, under leaves whose pins were
  within 60 ps at SS in the placement estimate.
- Slew: 41 pins at SS, worst 462 ps: scan inputs of scatter FIFO entries at
  the end of long links, and QN outputs of FIFO entry flip-flops (``SDFHx1``)
  that drive a scan link and their functional loads. The global-route
  estimate passed them with a 10% margin.

Own checks
----------

::

   scan_shift: PASS: all 16 chains shift 926 cycles with their length and inversion (193 s)
   reset_state: PASS: every control output is 0 or 1 after reset in RTL, 1_synth.v, 6_final.v (27 s)
   clock_latency: SS: core_clk 131.9 to 387.1 ps, latest at fifo_1.entries[6].data[61]$_DFF_P_/CLK, 322 of them over 350.0 ps
   clock_latency: FAIL: not within 350 ps, or not judged, at SS (80 s)
   slvt_share: PASS: 3170 of 57759 cells are SLVT (5.49%; 6.27% of the cell area), within the specification's 28.0%
   outline: PASS: starting utilization 53.67%, height 1.2500 times the width, frozen outline 174.528 x 218.160 um

The latest clock pin moved from 368 to 387 ps: the leaf buffer under the
scatter FIFO entry that was latest already adds a stage there.

Changes for the next run, judged at global route
------------------------------------------------

Commit ``1dc76cc`` takes the input ports' earliest arrival 20 ps sooner in
the flow's repair constraints, repairs slew at global route with a 20%
margin, and buffers clock pins over 45 ps at SS at the tree. Its stage
scripts ran from this run's placed database (``3_place.odb``; no stage
before the tree repairs hold, so the changes do not reach it) through global
route, on 8 threads; no detailed route or sign-off has run on it yet.

::

   cts: 26 leaf buffers for clock pins over 45 ps at slow, 100 such pins left
   [INFO RSZ-0032] Inserted 2684 hold buffers.                     (after the tree)
   [INFO RSZ-0038] Inserted 256 buffers in 122 nets.               (slew, global route)
   [INFO RSZ-0046] Found 2593 endpoints with hold violations.
       final |  0 | 2712 | 0 | +0.9% | 15.001 | 0.000 | bank_a2.data_input[16]$_DFFE_PP_/SI
   overflow: total 0, band 0, channel mouths 0 (tracks over capacity, gcells M2 to M7)
   setup at slow: WNS 1.3 ps, TNS 0.0 ps
   hold at slow: WNS 28.8 ps, TNS 0.0 ps
   hold at fast: WNS 0.6 ps, TNS 0.0 ps
   Design area 21054 um^2 58% utilization.

The hold figures here already include the 20 ps taken off the input ports'
earliest arrival. The leaf step leaves 100 clock pins over 45 ps in the
estimate after its three rounds, since a buffer at the centroid of a leaf's
slow pins does not bring every one of them under the threshold.

