Integration notes for mts release 1.4
=====================================

Release 1.4 is release 1.3, the 1.1 GHz grade, built again with 62 groups of
spare cells in its base layers, so that a later change of a few gates and a
flip-flop can be made in the metal layers alone. One ``make signoff`` in a
clean clone at commit ``68d7792`` built it (``runs/release-1.4.rst``, Whole
run): every check of the sign-off command passed but ``equiv``, which leaves
the spare flip-flops undecided and stands open as a fault of the command
(SIGNOFF OPEN). Release 1.4 is therefore not signed off, and release 1.3
stays the signed-off 1.1 GHz release. Its views are complete and checked, for
a top that takes release 1.4 as it stands.

Its function, ports, pin places, layers and order, outline, macro places,
power grid, supply pins, modes, periods and scan ports are those of release
1.3; the project's floorplan check compares them with its record. A top that
has placed release 1.3 takes release 1.4 in the same place. Everything in the
integration notes of releases 1.0 to 1.3 holds for it, except what this note
gives.

What changes for the top
------------------------

- The timing models. The clock insertion delay and the port timing below
  are those of release 1.4, so a top balanced to release 1.3's views must be
  timed again with the new ones.
- The cells. Every placed cell moved, and 806 spare cells (90.4 um2) sit
  among them. Each spare output drives nothing but scan inputs, and each
  spare input is tied low, so nothing of them shows at the ports.
- The scan chains keep their ports and clocks, and their lengths stay within
  one flip-flop of each other. The 62 spare flip-flops are on the chains, 60
  on ``core_clk`` and two on ``cfg_clk``, and none ends a chain. Test
  patterns must be generated again from release 1.4's netlist.

Spare cells
-----------

A group holds one ``SDFHx1``, two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, one ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1``, one ``BUFx4``
and two ``TIELOx1``, all LVT. The specification (Spare cells) gives the grid,
the tie rule and how a metal-only change uses a spare. Such a change clears
``dont_touch`` on the cells that it reconnects, keeps every cell in place
(``[frozen]`` ``base_layers``), and moves a spare flip-flop's clock pin in
metal to the leaf net of the register group whose job it takes. The groups
below are listed by place and clock domain, with the clock driver that each
spare flip-flop hangs on.

.. generated spares begin
.. Written by doc/integration_tables.py from the reports of the release 1.4 whole run (commit 68d7792).

Figures of the release 1.4 whole run (commit 68d7792):

**Spare groups (um; every flip-flop within 24.4 um of a whole group)**

============= ============ ================ ================ ===== =====================================================
Group         Clock        Lower left       Upper right      Cells Clock driver
============= ============ ================ ================ ===== =====================================================
``spare_g0``  ``core_clk`` (11.34, 14.04)   (14.09, 14.58)   13    ``bank_b0.holding_gate.icg_leaf0``
``spare_g1``  ``core_clk`` (11.34, 38.07)   (14.09, 38.61)   13    ``bank_b0.holding_gate.icg_leaf0``
``spare_g2``  ``core_clk`` (11.34, 62.10)   (14.09, 62.64)   13    ``ingress.head_gate.icg_leaf0``
``spare_g3``  ``core_clk`` (9.72, 86.94)    (12.47, 87.48)   13    ``fifo_0.entries[3].entry_gate.icg_leaf2``
``spare_g4``  ``core_clk`` (10.26, 110.97)  (13.01, 111.51)  13    ``ingress.spare_gate.icg_part2_leaf1``
``spare_g5``  ``core_clk`` (11.34, 133.92)  (14.09, 134.73)  13    ``ingress.spare_gate.icg_part4_leaf1``
``spare_g6``  ``core_clk`` (11.34, 157.95)  (14.09, 158.49)  13    ``bank_b0.holding_gate.icg_part1_leaf3``
``spare_g7``  ``core_clk`` (11.34, 181.98)  (14.09, 182.52)  13    ``ingress.head_gate.icg_part11_leaf1``
``spare_g8``  ``core_clk`` (11.34, 206.01)  (14.09, 206.55)  13    ``ingress.spare_gate.icg_part5_leaf4``
``spare_g9``  ``core_clk`` (30.24, 98.55)   (32.99, 99.36)   13    ``fifo_0.entries[6].entry_gate.icg_part1_leaf0``
``spare_g10`` ``core_clk`` (30.08, 121.77)  (33.10, 122.85)  13    ``fifo_0.entries[1].entry_gate.icg_part1_leaf1``
``spare_g11`` ``core_clk`` (46.44, 14.04)   (49.19, 14.58)   13    ``bank_b1.holding_gate.icg_leaf0``
``spare_g12`` ``core_clk`` (46.44, 37.26)   (49.19, 37.80)   13    ``_76071__leaf0``
``spare_g13`` ``core_clk`` (46.28, 61.29)   (49.30, 62.10)   13    ``fifo_0.entries[3].entry_gate.icg_leaf0``
``spare_g14`` ``core_clk`` (49.14, 85.86)   (52.22, 87.75)   13    ``fifo_1.entries[10].entry_gate.icg_leaf1``
``spare_g15`` ``core_clk`` (46.98, 111.51)  (49.73, 112.32)  13    ``fifo_0.entries[9].entry_gate.icg_part1_leaf1``
``spare_g16`` ``core_clk`` (46.44, 134.19)  (49.19, 134.73)  13    ``fifo_1.entries[11].entry_gate.icg_part1_leaf0``
``spare_g17`` ``core_clk`` (48.60, 155.52)  (51.35, 156.87)  13    ``fifo_1.entries[5].entry_gate.icg_part1_leaf2``
``spare_g18`` ``core_clk`` (45.90, 181.44)  (48.71, 181.98)  13    ``fifo_1.entries[3].entry_gate.icg_part1_leaf3``
``spare_g19`` ``core_clk`` (46.44, 206.01)  (49.19, 206.55)  13    ``ingress.head_gate.icg_part11_leaf2``
``spare_g20`` ``core_clk`` (64.15, 95.85)   (67.01, 96.66)   13    ``fifo_1.entries[3].entry_gate.icg_leaf1``
``spare_g21`` ``core_clk`` (64.26, 118.80)  (67.01, 119.34)  13    ``fifo_1.entries[4].entry_gate.icg_part1_leaf0``
``spare_g22`` ``core_clk`` (79.38, 10.80)   (82.13, 12.15)   13    ``_76063__leaf0``
``spare_g23`` ``core_clk`` (82.08, 38.61)   (84.83, 39.15)   13    ``_76063__part1_leaf2``
``spare_g24`` ``core_clk`` (79.16, 61.02)   (82.19, 61.83)   13    ``_76064__leaf1``
``spare_g25`` ``core_clk`` (84.78, 88.02)   (87.53, 88.83)   13    ``fifo_2.entries[8].entry_gate.icg_leaf0``
``spare_g26`` ``core_clk`` (79.38, 110.97)  (82.30, 111.78)  13    ``fifo_1.entries[9].entry_gate.icg_leaf3``
``spare_g27`` ``core_clk`` (84.08, 133.65)  (86.99, 134.19)  13    ``fifo_2.entries[4].entry_gate.icg_part1_leaf0``
``spare_g28`` ``core_clk`` (84.13, 159.84)  (86.99, 161.19)  13    ``fifo_2.entries[10].entry_gate.icg_part1_leaf2``
``spare_g29`` ``core_clk`` (79.65, 183.06)  (82.67, 183.60)  13    ``fifo_2.entries[0].entry_gate.icg_part1_leaf3``
``spare_g30`` ``core_clk`` (82.08, 206.01)  (84.83, 206.82)  13    ``ingress.head_gate.icg_part15_leaf0``
``spare_g31`` ``core_clk`` (102.06, 98.55)  (104.81, 99.63)  13    ``fifo_2.entries[11].entry_gate.icg_leaf2``
``spare_g32`` ``core_clk`` (102.06, 118.26) (105.08, 119.07) 13    ``fifo_2.entries[5].entry_gate.icg_part1_leaf0``
``spare_g33`` ``core_clk`` (117.72, 14.04)  (120.47, 14.58)  13    ``sort_lanes.lane_gate.icg_part1_leaf0``
``spare_g34`` ``core_clk`` (117.56, 39.42)  (120.47, 40.23)  13    ``sort_lanes.lane_gate.icg_part2_leaf0``
``spare_g35`` ``core_clk`` (115.94, 61.29)  (119.07, 63.72)  13    ``fifo_3.entries[9].entry_gate.icg_leaf0``
``spare_g36`` ``core_clk`` (118.80, 88.83)  (122.04, 89.37)  13    ``bucket_table.dest_gate.icg_leaf4``
``spare_g37`` ``core_clk`` (117.72, 111.78) (120.53, 112.59) 13    ``fifo_3.entries[2].entry_gate.icg_leaf2``
``spare_g38`` ``core_clk`` (119.88, 136.35) (123.17, 137.16) 13    ``bucket_table.dest_gate.icg_part3_leaf0``
``spare_g39`` ``core_clk`` (117.02, 157.68) (120.26, 159.30) 13    ``_76085__part6_leaf0``
``spare_g40`` ``core_clk`` (120.42, 183.60) (123.17, 184.14) 13    ``fifo_3.entries[5].entry_gate.icg_part1_leaf3``
``spare_g41`` ``core_clk`` (117.72, 206.01) (120.47, 206.55) 13    ``ingress.head_gate.icg_part15_leaf2``
``spare_g42`` ``core_clk`` (135.38, 96.12)  (138.29, 97.20)  13    ``fifo_3.entries[1].entry_gate.icg_leaf2_grt_split2``
``spare_g43`` ``core_clk`` (135.54, 119.34) (138.29, 120.42) 13    ``fifo_3.entries[5].entry_gate.icg_leaf3``
``spare_g44`` ``cfg_clk``  (152.28, 10.26)  (155.03, 10.80)  13    ``_76079__leaf0``
``spare_g45`` ``core_clk`` (150.66, 30.24)  (153.58, 31.05)  13    ``_76085__leaf0``
``spare_g46`` ``core_clk`` (149.80, 54.27)  (153.31, 55.08)  13    ``_76085__part2_leaf3``
``spare_g47`` ``core_clk`` (150.12, 82.62)  (152.87, 83.43)  13    ``_76085__part4_leaf2``
``spare_g48`` ``core_clk`` (152.28, 102.06) (155.03, 102.87) 13    ``_76062__part5_leaf0``
``spare_g49`` ``core_clk`` (152.28, 127.98) (155.03, 128.52) 13    ``_76085__part7_leaf0``
``spare_g50`` ``core_clk`` (151.20, 152.01) (153.95, 152.55) 13    ``_76062__part6_leaf2``
``spare_g51`` ``core_clk`` (151.20, 176.04) (153.95, 176.58) 13    ``_76085__part6_leaf3``
``spare_g52`` ``core_clk`` (151.20, 200.07) (153.95, 200.61) 13    ``_76075__leaf3``
``spare_g53`` ``cfg_clk``  (164.16, 14.58)  (166.91, 15.12)  13    ``_76079__leaf1``
``spare_g54`` ``core_clk`` (163.62, 35.91)  (166.48, 36.99)  13    ``_76062__part1_leaf1``
``spare_g55`` ``core_clk`` (165.35, 61.29)  (169.56, 63.72)  13    ``_76062__part2_leaf2``
``spare_g56`` ``core_clk`` (163.08, 85.86)  (166.00, 86.67)  13    ``_76062__part4_leaf1``
``spare_g57`` ``core_clk`` (165.24, 110.16) (167.99, 110.70) 13    ``_76062__part5_leaf1``
``spare_g58`` ``core_clk`` (164.97, 132.84) (167.99, 133.65) 13    ``_76062__part5_leaf3``
``spare_g59`` ``core_clk`` (162.59, 156.06) (165.78, 157.14) 13    ``_76062__part6_leaf1``
``spare_g60`` ``core_clk`` (165.24, 181.98) (167.99, 182.52) 13    ``_76062__part7_leaf4``
``spare_g61`` ``core_clk`` (165.24, 206.01) (167.99, 206.55) 13    ``_76062__part7_leaf4``
============= ============ ================ ================ ===== =====================================================

.. generated spares end

The figures below are from the whole run of release 1.4, written by
``doc/integration_tables.py``.

Clocks
------

.. generated clocks begin
.. Written by doc/integration_tables.py from the reports of the release 1.4 whole run (commit 68d7792).

Figures of the release 1.4 whole run (commit 68d7792):

**Clock insertion delay (ps)**

============ ====== ===== ===== =====
Clock        Corner Min   Mean  Max
============ ====== ===== ===== =====
``core_clk`` SS     184.1 276.7 331.7
``core_clk`` TT     140.2 213.3 258.4
``core_clk`` FF     116.7 180.6 220.9
``cfg_clk``  SS     263.0 291.6 312.6
``cfg_clk``  TT     201.5 223.7 239.5
``cfg_clk``  FF     167.7 186.6 199.7
============ ====== ===== ===== =====

.. generated clocks end

Port timing
-----------

.. generated ports begin
.. Written by doc/integration_tables.py from the reports of the release 1.4 whole run (commit 68d7792).

Figures of the release 1.4 whole run (commit 68d7792):

**Ingress on core_clk (ps)**

====== ==================================== ====== ===== ===== ===== =====
Corner Ports                                Budget Setup Slack Hold  Slack
====== ==================================== ====== ===== ===== ===== =====
SS     390 inputs (+124 constant or unread) 400    499.3 68.7  -84.0 71.3
SS     1 output                             400    416.1 93.5  229.8 234.6
FF     390 inputs (+124 constant or unread) 400    683.7 261.4 -36.5 31.1
FF     1 output                             400    229.8 271.5 124.7 122.1
====== ==================================== ====== ===== ===== ===== =====

**Egress on core_clk (ps)**

====== ===================================== ====== ===== ===== ===== =====
Corner Ports                                 Budget Setup Slack Hold  Slack
====== ===================================== ====== ===== ===== ===== =====
SS     1 input                               500    556.0 25.4  -80.1 67.3
SS     532 outputs (+110 constant or unread) 500    321.4 88.2  74.8  79.5
FF     1 input                               500    664.7 142.5 -40.8 35.4
FF     532 outputs (+110 constant or unread) 500    177.7 223.6 36.2  33.6
====== ===================================== ====== ===== ===== ===== =====

**AXI4-Lite on cfg_clk (ps)**

====== ================================== ====== ====== ===== ===== =====
Corner Ports                              Budget Setup  Slack Hold  Slack
====== ================================== ====== ====== ===== ===== =====
SS     20 inputs (+37 constant or unread) 1000   1268.7 248.0 -86.3 69.9
SS     37 outputs (+4 constant or unread) 1000   184.2  624.5 79.2  87.6
FF     20 inputs (+37 constant or unread) 1000   1507.1 494.1 -40.4 30.5
FF     37 outputs (+4 constant or unread) 1000   97.4   703.6 39.6  41.5
====== ================================== ====== ====== ===== ===== =====

**Scan (functional mode) on core_clk (ps)**

====== ========== ====== ===== ===== ===== =====
Corner Ports      Budget Setup Slack Hold  Slack
====== ========== ====== ===== ===== ===== =====
SS     16 inputs  500    671.5 140.9 -55.9 43.2
SS     16 outputs 500    258.0 151.6 102.7 107.4
FF     16 inputs  500    752.2 229.9 -22.9 17.5
FF     16 outputs 500    146.5 254.7 48.5  45.9
====== ========== ====== ===== ===== ===== =====

.. generated ports end

Scan
----

.. generated chains begin
.. Written by doc/integration_tables.py from the reports of the release 1.4 whole run (commit 68d7792).

Figures of the release 1.4 whole run (commit 68d7792):

**Scan chains**

===== ============ ====== =============== ================
Chain Clock        Length Input           Output
===== ============ ====== =============== ================
0     ``core_clk`` 803    ``scan_in[0]``  ``scan_out[0]``
1     ``core_clk`` 803    ``scan_in[1]``  ``scan_out[1]``
2     ``core_clk`` 803    ``scan_in[2]``  ``scan_out[2]``
3     ``core_clk`` 802    ``scan_in[3]``  ``scan_out[3]``
4     ``core_clk`` 802    ``scan_in[4]``  ``scan_out[4]``
5     ``core_clk`` 802    ``scan_in[5]``  ``scan_out[5]``
6     ``core_clk`` 802    ``scan_in[6]``  ``scan_out[6]``
7     ``core_clk`` 802    ``scan_in[7]``  ``scan_out[7]``
8     ``core_clk`` 802    ``scan_in[8]``  ``scan_out[8]``
9     ``core_clk`` 802    ``scan_in[9]``  ``scan_out[9]``
10    ``core_clk`` 803    ``scan_in[10]`` ``scan_out[10]``
11    ``core_clk`` 803    ``scan_in[11]`` ``scan_out[11]``
12    ``core_clk`` 803    ``scan_in[12]`` ``scan_out[12]``
13    ``core_clk`` 803    ``scan_in[13]`` ``scan_out[13]``
14    ``core_clk`` 803    ``scan_in[14]`` ``scan_out[14]``
15    ``cfg_clk``  40     ``scan_in[15]`` ``scan_out[15]``
===== ============ ====== =============== ================

.. generated chains end

Power and supplies
------------------

.. generated power begin
.. Written by doc/integration_tables.py from the reports of the release 1.4 whole run (commit 68d7792).

Figures of the release 1.4 whole run (commit 68d7792):

**Power at TT on the workload (test=workload, mode func, 13428 ns, 990 nJ; each SRAM at its Liberty power plus 3.5 mW)**

========================== =====
Part                       mW
========================== =====
Clock tree and clock gates 5.38
Flip-flops                 6.27
Logic                      8.66
Eight SRAMs (estimate)     53.40
Total (estimate)           73.71
of which leakage           1.18
========================== =====

**Static IR drop at 0.70 V, fed at 176 points a rail (%, mV, um)**

==== =============== ==== ================ =================
Rail Drop            mV   Left for the top Worst at
==== =============== ==== ================ =================
VDD  0.80 (estimate) 5.60 2.20             (75.6, 69.93)
VSS  0.96 (estimate) 6.69 2.04             (124.686, 168.48)
==== =============== ==== ================ =================

.. generated power end
