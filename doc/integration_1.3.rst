Integration notes for mts release 1.3
=====================================

Release 1.3 is signed off at the 1.1 GHz grade by one ``make signoff`` in a
clean clone at commit ``3b7206f`` (SIGNOFF PASS, ``runs/release-1.3.rst``,
Second whole run), and its views serve a top at 1.1 GHz and at 1.0 GHz.
Release 1.2 stays the 1.0 GHz release, buildable from its own commit.

Release 1.3 is the 1.1 GHz grade: ``core_clk`` at 1.1 GHz (0.909 ns) and
``cfg_clk`` at 550 MHz (1.818 ns), divided by two from the same source at the
top and synchronous to ``core_clk``. It has release 1.2's function, and the
outline, the pins with their places, layers and order, the supply pins, the
power grid, the macro places and orientations, both modes and the scan chains'
ports and clocks are those of release 1.2; the project's floorplan check
compares them with a record of release 1.2's final database. A top that has
placed release 1.2 takes release 1.3 in the same place, and only its timing
models change. Everything in the integration notes of releases 1.0, 1.1 and
1.2 holds for it, except what this note gives.

What changes for the top
------------------------

- The grade. The views are timed with ``core_clk`` at 0.909 ns and
  ``cfg_clk`` at 1.818 ns. Every other limit holds in absolute terms: the
  port budgets of 400, 500 and 1,000 ps from the mean clock arrival, the
  uncertainty of 30 ps for setup and 8 ps for hold, and the insertion delay
  of at most 350 ps at SS. A top at the 1.0 GHz grade can use the same views:
  the block's internal paths and port budgets do not depend on the top's
  period, so a block closed at 0.909 ns meets 1.0 ns with more slack.
- The timing models. The clock insertion delay and the port timing below
  are those of release 1.3, so a top balanced to release 1.2's views must be
  timed again with the new ones.
- The cells behind the ports. Every placed cell moved. The egress places'
  clock gates now drive their flip-flops directly, each beside its own copy
  of the enable logic, and each output port's buffer is a plain buffer where
  release 1.2 had the kit's delay cell; the input ports keep it. Nothing of
  this shows at the ports beyond the timing.
- The scan chains keep their ports and clocks, and their lengths stay within
  one flip-flop of each other. Which flip-flops they hold, and in what order,
  is new, so test patterns must be generated again from release 1.3's
  netlist.
- The egress skid places may load a beat that the output register takes in
  the same cycle; they stay empty, and the port behaviour is unchanged. Only
  the internal toggling differs.

The figures below are from the second whole run of release 1.3, written by
``doc/integration_tables.py``.

Clocks
------

.. generated clocks begin
.. Written by doc/integration_tables.py from the reports of the release 1.3 whole run (commit 3b7206f).

Figures of the release 1.3 whole run (commit 3b7206f):

**Clock insertion delay (ps)**

============ ====== ===== ===== =====
Clock        Corner Min   Mean  Max
============ ====== ===== ===== =====
``core_clk`` SS     195.7 268.0 321.1
``core_clk`` TT     150.8 205.6 245.4
``core_clk`` FF     128.6 173.4 207.4
``cfg_clk``  SS     241.7 273.3 294.8
``cfg_clk``  TT     186.2 210.7 227.2
``cfg_clk``  FF     156.2 176.9 190.8
============ ====== ===== ===== =====

.. generated clocks end

Port timing
-----------

.. generated ports begin
.. Written by doc/integration_tables.py from the reports of the release 1.3 whole run (commit 3b7206f).

Figures of the release 1.3 whole run (commit 3b7206f):

**Ingress on core_clk (ps)**

====== ==================================== ====== ===== ===== ===== =====
Corner Ports                                Budget Setup Slack Hold  Slack
====== ==================================== ====== ===== ===== ===== =====
SS     390 inputs (+124 constant or unread) 400    446.4 26.0  -99.7 80.1
SS     1 output                             400    421.3 78.1  220.6 232.2
FF     390 inputs (+124 constant or unread) 400    646.8 228.3 -46.2 38.6
FF     1 output                             400    236.2 261.2 120.9 120.5
====== ==================================== ====== ===== ===== ===== =====

**Egress on core_clk (ps)**

====== ===================================== ====== ===== ===== ===== =====
Corner Ports                                 Budget Setup Slack Hold  Slack
====== ===================================== ====== ===== ===== ===== =====
SS     1 input                               500    534.7 14.3  -88.9 69.3
SS     532 outputs (+110 constant or unread) 500    325.1 74.3  80.8  92.4
FF     1 input                               500    637.6 119.2 -49.8 42.3
FF     532 outputs (+110 constant or unread) 500    170.2 227.3 41.2  40.8
====== ===================================== ====== ===== ===== ===== =====

**AXI4-Lite on cfg_clk (ps)**

====== ================================== ====== ====== ===== ===== =====
Corner Ports                              Budget Setup  Slack Hold  Slack
====== ================================== ====== ====== ===== ===== =====
SS     20 inputs (+37 constant or unread) 1000   1305.5 284.0 -90.0 75.4
SS     37 outputs (+4 constant or unread) 1000   181.3  628.2 81.9  88.4
FF     20 inputs (+37 constant or unread) 1000   1526.3 512.4 -43.0 34.3
FF     37 outputs (+4 constant or unread) 1000   94.6   707.2 40.5  41.2
====== ================================== ====== ====== ===== ===== =====

**Scan (functional mode) on core_clk (ps)**

====== ========== ====== ===== ===== ===== =====
Corner Ports      Budget Setup Slack Hold  Slack
====== ========== ====== ===== ===== ===== =====
SS     16 inputs  500    616.7 96.4  -72.2 52.6
SS     16 outputs 500    272.4 127.0 106.1 117.7
FF     16 inputs  500    730.9 212.4 -40.6 33.1
FF     16 outputs 500    165.3 232.2 52.5  52.0
====== ========== ====== ===== ===== ===== =====

.. generated ports end

Scan
----

.. generated chains begin
.. Written by doc/integration_tables.py from the reports of the release 1.3 whole run (commit 3b7206f).

Figures of the release 1.3 whole run (commit 3b7206f):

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
.. Written by doc/integration_tables.py from the reports of the release 1.3 whole run (commit 3b7206f).

Figures of the release 1.3 whole run (commit 3b7206f):

**Power at TT on the workload (test=workload, mode func, 13428 ns, 989 nJ; each SRAM at its Liberty power plus 3.5 mW)**

========================== =====
Part                       mW
========================== =====
Clock tree and clock gates 5.29
Flip-flops                 6.27
Logic                      8.71
Eight SRAMs (estimate)     53.40
Total (estimate)           73.66
of which leakage           1.18
========================== =====

**Static IR drop at 0.70 V, fed at 176 points a rail (%, mV, um)**

==== =============== ==== ================ =================
Rail Drop            mV   Left for the top Worst at
==== =============== ==== ================ =================
VDD  0.79 (estimate) 5.51 2.21             (75.6, 69.93)
VSS  0.79 (estimate) 5.53 2.21             (124.686, 166.32)
==== =============== ==== ================ =================

.. generated power end
