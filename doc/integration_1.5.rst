Integration notes for mts release 1.5
=====================================

Release 1.5 is release 1.4, the 1.1 GHz grade with 62 groups of spare cells,
with three repairs: STATUS bit 1 (busy) rises at the same edge as bit 2, the
shift mode times ``scan_en``, and the spare flip-flops are clocked above the
clock gates with their scan pins tied, so that the equivalence check decides
them. One ``make signoff`` in a clean clone at commit ``63268da``, with the
ECO stage of ``06a0842``, built it and gave SIGNOFF PASS
(``runs/release-1.5.rst``, Second whole run). Release 1.5 is the signed-off
1.1 GHz release, and it replaces release 1.3 and release 1.4 at the top.

Its ports, pin places, layers and order, outline, macro places, power grid,
supply pins, modes, periods and scan ports are those of releases 1.3 and
1.4; the project's floorplan check compares them with its record. A top that
has placed release 1.3 or 1.4 takes release 1.5 in the same place.
Everything in the integration notes of releases 1.0 to 1.4 holds for it,
except what this note gives.

What changes for the top
------------------------

- STATUS bit 1 (busy). It now rises at the core edge at which the first beat
  of a chunk is accepted, with bit 2, and stays 1 between two chunks that
  follow each other. Release 1.4 and earlier could read ``0x5`` (bit 2
  without bit 1) for one sample, so software that polled bit 1 for idle
  could take a sample as idle just after a chunk was accepted. No other
  register, no data and no chunk time change (2,388 cycles).
- ``scan_en`` in the shift mode. Sign-off now times ``scan_en`` from its
  port to every SE pin and clock-gate test enable against the 5 ns shift
  period, with the 2.0 ns input budget of the port table, as it does
  ``scan_in``. The top must deliver each change of ``scan_en`` within that
  budget of the shift clock's edge, and hold it at least to the edge (a hold
  budget of 0). Releases 1.0 to 1.4 held ``scan_en`` constant in both modes
  and timed no path from it. ``mts_shift.sdc`` now gives ``scan_en`` its
  input delays and no case analysis; the timing models are written from the
  functional mode, as before, and give ``scan_en`` no timing arc, so the top
  holds it to the budget above.
- The timing models. The clock insertion delay and the port timing below
  are those of release 1.5, so a top balanced to the views of release 1.3
  or 1.4 must be timed again with the new ones.
- The cells. Every placed cell moved again. The 806 spare cells (90.4 um2)
  stay in the same 62 groups of the same grid; every spare input is tied low
  and no spare output is on a net, so nothing of them shows at the ports.
- The scan chains keep their ports and clocks, and their lengths stay within
  one flip-flop of each other. The spare flip-flops are on no chain now, so
  the chains hold only the block's 12,020 registers: 798 or 799 flip-flops
  on each ``core_clk`` chain and 38 on the ``cfg_clk`` chain. Test patterns
  must be generated again from release 1.5's netlist.

Spare cells
-----------

A group holds one ``SDFHx1``, two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, one ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1``, one ``BUFx4``
and two ``TIELOx1``, all LVT. The specification (Spare cells) gives the grid,
the tie rule and how a metal-only change uses a spare. Each spare flip-flop
has D, SE and SI tied low and its output on no net, and its clock pin is
driven by a ``BUFx4`` clock buffer of its own (``spare_g<N>_clock``, the
clock driver of the table below), hung on the tree net of its domain that
passes nearest, above the clock gates. Such a change clears ``dont_touch``
on the cells that it reconnects, keeps every cell in place (``[frozen]``
``base_layers``), moves the spare flip-flop's clock pin in metal to the leaf
net of the register group whose job it takes, and joins its SE and SI to
``scan_en`` and into a chain. The groups below are listed by place and clock
domain.

.. generated spares begin
.. Written by doc/integration_tables.py from the reports of the second whole run of release 1.5 (commit 63268da).

Figures of the second whole run of release 1.5 (commit 63268da):

**Spare groups (um; every flip-flop within 25.1 um of a whole group)**

============= ============ ================ ================ ===== ===================
Group         Clock        Lower left       Upper right      Cells Clock driver
============= ============ ================ ================ ===== ===================
``spare_g0``  ``core_clk`` (11.34, 14.04)   (14.09, 14.58)   13    ``spare_g0_clock``
``spare_g1``  ``core_clk`` (11.34, 38.07)   (14.09, 38.61)   13    ``spare_g1_clock``
``spare_g2``  ``core_clk`` (11.34, 62.10)   (14.09, 62.64)   13    ``spare_g2_clock``
``spare_g3``  ``core_clk`` (11.18, 85.59)   (14.09, 86.67)   13    ``spare_g3_clock``
``spare_g4``  ``core_clk`` (11.34, 112.86)  (14.09, 113.40)  13    ``spare_g4_clock``
``spare_g5``  ``core_clk`` (11.34, 133.65)  (14.09, 134.46)  13    ``spare_g5_clock``
``spare_g6``  ``core_clk`` (11.34, 157.95)  (14.09, 158.49)  13    ``spare_g6_clock``
``spare_g7``  ``core_clk`` (11.34, 181.98)  (14.09, 182.52)  13    ``spare_g7_clock``
``spare_g8``  ``core_clk`` (11.34, 206.01)  (14.09, 206.55)  13    ``spare_g8_clock``
``spare_g9``  ``core_clk`` (27.81, 94.50)   (30.83, 95.58)   13    ``spare_g9_clock``
``spare_g10`` ``core_clk`` (27.92, 119.07)  (31.10, 120.96)  13    ``spare_g10_clock``
``spare_g11`` ``core_clk`` (46.44, 14.04)   (49.19, 14.58)   13    ``spare_g11_clock``
``spare_g12`` ``core_clk`` (48.60, 37.53)   (51.35, 38.07)   13    ``spare_g12_clock``
``spare_g13`` ``core_clk`` (48.65, 63.45)   (51.89, 64.53)   13    ``spare_g13_clock``
``spare_g14`` ``core_clk`` (46.98, 88.56)   (49.73, 89.10)   13    ``spare_g14_clock``
``spare_g15`` ``core_clk`` (45.68, 110.43)  (48.65, 111.51)  13    ``spare_g15_clock``
``spare_g16`` ``core_clk`` (47.52, 131.76)  (50.27, 132.84)  13    ``spare_g16_clock``
``spare_g17`` ``core_clk`` (45.58, 157.14)  (48.65, 157.95)  13    ``spare_g17_clock``
``spare_g18`` ``core_clk`` (49.14, 182.79)  (52.06, 184.41)  13    ``spare_g18_clock``
``spare_g19`` ``core_clk`` (46.44, 206.01)  (49.19, 206.55)  13    ``spare_g19_clock``
``spare_g20`` ``core_clk`` (65.88, 94.50)   (68.63, 95.31)   13    ``spare_g20_clock``
``spare_g21`` ``core_clk`` (66.80, 117.99)  (69.71, 118.53)  13    ``spare_g21_clock``
``spare_g22`` ``core_clk`` (82.08, 14.04)   (84.83, 14.58)   13    ``spare_g22_clock``
``spare_g23`` ``core_clk`` (81.00, 37.80)   (83.75, 38.34)   13    ``spare_g23_clock``
``spare_g24`` ``core_clk`` (82.08, 63.18)   (84.83, 64.53)   13    ``spare_g24_clock``
``spare_g25`` ``core_clk`` (84.40, 86.67)   (87.75, 88.29)   13    ``spare_g25_clock``
``spare_g26`` ``core_clk`` (79.06, 107.19)  (82.19, 108.27)  13    ``spare_g26_clock``
``spare_g27`` ``core_clk`` (79.38, 132.84)  (82.19, 134.19)  13    ``spare_g27_clock``
``spare_g28`` ``core_clk`` (83.70, 155.25)  (86.78, 156.33)  13    ``spare_g28_clock``
``spare_g29`` ``core_clk`` (83.70, 183.60)  (86.78, 184.95)  13    ``spare_g29_clock``
``spare_g30`` ``core_clk`` (82.08, 206.01)  (84.83, 206.55)  13    ``spare_g30_clock``
``spare_g31`` ``core_clk`` (98.28, 99.63)   (101.03, 100.44) 13    ``spare_g31_clock``
``spare_g32`` ``core_clk`` (102.06, 118.80) (104.92, 119.88) 13    ``spare_g32_clock``
``spare_g33`` ``core_clk`` (115.94, 12.96)  (119.18, 14.04)  13    ``spare_g33_clock``
``spare_g34`` ``core_clk`` (116.10, 36.72)  (118.85, 37.53)  13    ``spare_g34_clock``
``spare_g35`` ``core_clk`` (115.56, 60.75)  (118.48, 61.29)  13    ``spare_g35_clock``
``spare_g36`` ``core_clk`` (118.26, 86.40)  (121.23, 87.48)  13    ``spare_g36_clock``
``spare_g37`` ``core_clk`` (114.86, 111.24) (117.77, 112.05) 13    ``spare_g37_clock``
``spare_g38`` ``core_clk`` (120.42, 134.73) (123.98, 136.35) 13    ``spare_g38_clock``
``spare_g39`` ``core_clk`` (117.45, 160.11) (120.80, 162.00) 13    ``spare_g39_clock``
``spare_g40`` ``core_clk`` (120.42, 184.68) (123.17, 185.22) 13    ``spare_g40_clock``
``spare_g41`` ``core_clk`` (117.72, 206.01) (120.47, 206.55) 13    ``spare_g41_clock``
``spare_g42`` ``core_clk`` (137.16, 96.93)  (139.91, 97.47)  13    ``spare_g42_clock``
``spare_g43`` ``core_clk`` (133.92, 119.34) (136.67, 119.88) 13    ``spare_g43_clock``
``spare_g44`` ``cfg_clk``  (151.20, 8.64)   (153.95, 9.18)   13    ``spare_g44_clock``
``spare_g45`` ``core_clk`` (148.50, 29.70)  (151.42, 30.51)  13    ``spare_g45_clock``
``spare_g46`` ``core_clk`` (150.12, 54.27)  (152.98, 55.89)  13    ``spare_g46_clock``
``spare_g47`` ``core_clk`` (151.58, 81.54)  (154.49, 82.62)  13    ``spare_g47_clock``
``spare_g48`` ``core_clk`` (152.28, 103.41) (155.03, 103.95) 13    ``spare_g48_clock``
``spare_g49`` ``core_clk`` (152.28, 127.44) (155.03, 127.98) 13    ``spare_g49_clock``
``spare_g50`` ``core_clk`` (151.20, 152.01) (153.95, 152.55) 13    ``spare_g50_clock``
``spare_g51`` ``core_clk`` (151.20, 176.04) (153.95, 176.58) 13    ``spare_g51_clock``
``spare_g52`` ``core_clk`` (151.20, 200.07) (153.95, 200.61) 13    ``spare_g52_clock``
``spare_g53`` ``cfg_clk``  (164.70, 14.58)  (167.45, 15.12)  13    ``spare_g53_clock``
``spare_g54`` ``core_clk`` (166.32, 36.45)  (169.07, 36.99)  13    ``spare_g54_clock``
``spare_g55`` ``core_clk`` (165.89, 62.37)  (169.45, 64.53)  13    ``spare_g55_clock``
``spare_g56`` ``core_clk`` (162.22, 83.43)  (165.73, 85.59)  13    ``spare_g56_clock``
``spare_g57`` ``core_clk`` (165.24, 110.16) (167.99, 110.70) 13    ``spare_g57_clock``
``spare_g58`` ``core_clk`` (164.92, 134.46) (167.99, 135.27) 13    ``spare_g58_clock``
``spare_g59`` ``core_clk`` (166.86, 155.52) (169.61, 156.87) 13    ``spare_g59_clock``
``spare_g60`` ``core_clk`` (165.24, 181.98) (167.99, 182.52) 13    ``spare_g60_clock``
``spare_g61`` ``core_clk`` (165.24, 206.01) (167.99, 206.55) 13    ``spare_g61_clock``
============= ============ ================ ================ ===== ===================

.. generated spares end

The figures below are from the second whole run of release 1.5, written by
``doc/integration_tables.py``.

Clocks
------

.. generated clocks begin
.. Written by doc/integration_tables.py from the reports of the second whole run of release 1.5 (commit 63268da).

Figures of the second whole run of release 1.5 (commit 63268da):

**Clock insertion delay (ps)**

============ ====== ===== ===== =====
Clock        Corner Min   Mean  Max
============ ====== ===== ===== =====
``core_clk`` SS     81.1  278.6 335.6
``core_clk`` TT     55.8  214.9 258.1
``core_clk`` FF     43.6  182.1 223.3
``cfg_clk``  SS     256.8 294.0 318.7
``cfg_clk``  TT     197.2 226.4 245.4
``cfg_clk``  FF     164.3 189.9 205.8
============ ====== ===== ===== =====

.. generated clocks end

Port timing
-----------

.. generated ports begin
.. Written by doc/integration_tables.py from the reports of the second whole run of release 1.5 (commit 63268da).

Figures of the second whole run of release 1.5 (commit 63268da):

**Ingress on core_clk (ps)**

====== ==================================== ====== ===== ===== ===== =====
Corner Ports                                Budget Setup Slack Hold  Slack
====== ==================================== ====== ===== ===== ===== =====
SS     390 inputs (+124 constant or unread) 400    452.8 49.2  -92.1 55.6
SS     1 output                             400    307.8 174.8 167.4 195.9
FF     390 inputs (+124 constant or unread) 400    647.5 228.3 -43.9 35.1
FF     1 output                             400    163.6 334.7 90.2  91.0
====== ==================================== ====== ===== ===== ===== =====

**Egress on core_clk (ps)**

====== ===================================== ====== ===== ===== ===== =====
Corner Ports                                 Budget Setup Slack Hold  Slack
====== ===================================== ====== ===== ===== ===== =====
SS     1 input                               500    545.3 41.7  -95.2 58.7
SS     532 outputs (+110 constant or unread) 500    340.1 42.5  68.8  97.3
FF     1 input                               500    651.8 132.6 -49.9 41.2
FF     532 outputs (+110 constant or unread) 500    191.5 206.8 37.8  38.6
====== ===================================== ====== ===== ===== ===== =====

**AXI4-Lite on cfg_clk (ps)**

====== ================================== ====== ====== ===== ===== =====
Corner Ports                              Budget Setup  Slack Hold  Slack
====== ================================== ====== ====== ===== ===== =====
SS     20 inputs (+37 constant or unread) 1000   1237.1 222.8 -94.8 73.4
SS     37 outputs (+4 constant or unread) 1000   186.7  615.6 82.0  95.4
FF     20 inputs (+37 constant or unread) 1000   1497.9 489.0 -45.8 32.3
FF     37 outputs (+4 constant or unread) 1000   97.9   699.0 40.6  46.1
====== ================================== ====== ====== ===== ===== =====

**Scan (functional mode) on core_clk (ps)**

====== ========== ====== ===== ===== ===== =====
Corner Ports      Budget Setup Slack Hold  Slack
====== ========== ====== ===== ===== ===== =====
SS     16 inputs  500    587.6 84.0  -65.8 29.3
SS     16 outputs 500    250.0 132.6 102.1 130.7
FF     16 inputs  500    697.8 178.6 -37.9 29.1
FF     16 outputs 500    148.3 250.0 48.2  49.0
====== ========== ====== ===== ===== ===== =====

.. generated ports end

Scan
----

.. generated chains begin
.. Written by doc/integration_tables.py from the reports of the second whole run of release 1.5 (commit 63268da).

Figures of the second whole run of release 1.5 (commit 63268da):

**Scan chains**

===== ============ ====== =============== ================
Chain Clock        Length Input           Output
===== ============ ====== =============== ================
0     ``core_clk`` 799    ``scan_in[0]``  ``scan_out[0]``
1     ``core_clk`` 799    ``scan_in[1]``  ``scan_out[1]``
2     ``core_clk`` 799    ``scan_in[2]``  ``scan_out[2]``
3     ``core_clk`` 798    ``scan_in[3]``  ``scan_out[3]``
4     ``core_clk`` 798    ``scan_in[4]``  ``scan_out[4]``
5     ``core_clk`` 798    ``scan_in[5]``  ``scan_out[5]``
6     ``core_clk`` 798    ``scan_in[6]``  ``scan_out[6]``
7     ``core_clk`` 798    ``scan_in[7]``  ``scan_out[7]``
8     ``core_clk`` 798    ``scan_in[8]``  ``scan_out[8]``
9     ``core_clk`` 798    ``scan_in[9]``  ``scan_out[9]``
10    ``core_clk`` 799    ``scan_in[10]`` ``scan_out[10]``
11    ``core_clk`` 799    ``scan_in[11]`` ``scan_out[11]``
12    ``core_clk`` 799    ``scan_in[12]`` ``scan_out[12]``
13    ``core_clk`` 799    ``scan_in[13]`` ``scan_out[13]``
14    ``core_clk`` 799    ``scan_in[14]`` ``scan_out[14]``
15    ``cfg_clk``  38     ``scan_in[15]`` ``scan_out[15]``
===== ============ ====== =============== ================

.. generated chains end

Power and supplies
------------------

.. generated power begin
.. Written by doc/integration_tables.py from the reports of the second whole run of release 1.5 (commit 63268da).

Figures of the second whole run of release 1.5 (commit 63268da):

**Power at TT on the workload (test=workload, mode func, 13428 ns, 993 nJ; each SRAM at its Liberty power plus 3.5 mW)**

========================== =====
Part                       mW
========================== =====
Clock tree and clock gates 5.52
Flip-flops                 6.39
Logic                      8.62
Eight SRAMs (estimate)     53.39
Total (estimate)           73.92
of which leakage           1.19
========================== =====

**Static IR drop at 0.70 V, fed at 176 points a rail (%, mV, um)**

==== =============== ==== ================ ================
Rail Drop            mV   Left for the top Worst at
==== =============== ==== ================ ================
VDD  0.73 (estimate) 5.08 2.27             (124.875, 74.25)
VSS  0.76 (estimate) 5.30 2.24             (17.172, 85.86)
==== =============== ==== ================ ================

.. generated power end
