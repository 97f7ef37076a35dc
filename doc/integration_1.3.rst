Integration notes for mts release 1.3
=====================================

Release 1.3 is not signed off: its whole run passes every check of the
sign-off command but one goal, the clock network's power (6.34 mW against at
most 6.0 mW), and it has not yet been built in one run from a clean clone
(``runs/release-1.3.rst``). These notes give what its views will look like to
a top. Until it is signed off, release 1.2 is the release to integrate, at
the 1.0 GHz grade.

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
  of the enable logic, and each port's buffer is a plain buffer where release
  1.2 had the kit's delay cell on the outputs. Nothing of this shows at the
  ports beyond the timing.
- The scan chains keep their ports and clocks, and their lengths stay within
  one flip-flop of each other. Which flip-flops they hold, and in what order,
  is new, so test patterns must be generated again from release 1.3's
  netlist.
- The egress skid places may load a beat that the output register takes in
  the same cycle; they stay empty, and the port behaviour is unchanged. Only
  the internal toggling differs.

The figures below are from the whole run of release 1.3, written by
``doc/integration_tables.py``.

Clocks
------

.. generated clocks begin
.. Written by doc/integration_tables.py from the reports of the release 1.3 whole run (commit 42d714f, continued at d2cb538).

Figures of the release 1.3 whole run (commit 42d714f, continued at d2cb538):

**Clock insertion delay (ps)**

============ ====== ===== ===== =====
Clock        Corner Min   Mean  Max
============ ====== ===== ===== =====
``core_clk`` SS     197.2 273.0 337.4
``core_clk`` TT     151.3 212.3 267.3
``core_clk`` FF     127.4 182.0 236.5
``cfg_clk``  SS     242.6 274.0 295.0
``cfg_clk``  TT     186.9 211.2 227.2
``cfg_clk``  FF     156.7 177.4 190.7
============ ====== ===== ===== =====

.. generated clocks end

Port timing
-----------

.. generated ports begin
.. Written by doc/integration_tables.py from the reports of the release 1.3 whole run (commit 42d714f, continued at d2cb538).

Figures of the release 1.3 whole run (commit 42d714f, continued at d2cb538):

**Ingress on core_clk (ps)**

====== ==================================== ====== ===== ===== ===== =====
Corner Ports                                Budget Setup Slack Hold  Slack
====== ==================================== ====== ===== ===== ===== =====
SS     390 inputs (+124 constant or unread) 400    435.3 16.7  -90.7 67.5
SS     1 output                             400    417.3 80.3  210.7 225.8
FF     390 inputs (+124 constant or unread) 400    639.3 237.7 -41.5 17.9
FF     1 output                             400    234.4 246.3 112.9 128.5
====== ==================================== ====== ===== ===== ===== =====

**Egress on core_clk (ps)**

====== ===================================== ====== ===== ===== ===== =====
Corner Ports                                 Budget Setup Slack Hold  Slack
====== ===================================== ====== ===== ===== ===== =====
SS     1 input                               500    546.6 28.0  -83.7 60.6
SS     532 outputs (+110 constant or unread) 500    317.6 80.1  73.2  88.3
FF     1 input                               500    655.5 153.8 -45.7 22.1
FF     532 outputs (+110 constant or unread) 500    169.2 211.5 34.9  50.5
====== ===================================== ====== ===== ===== ===== =====

**AXI4-Lite on cfg_clk (ps)**

====== ================================== ====== ====== ===== ===== =====
Corner Ports                              Budget Setup  Slack Hold  Slack
====== ================================== ====== ====== ===== ===== =====
SS     20 inputs (+37 constant or unread) 1000   1307.3 286.3 -97.5 82.5
SS     37 outputs (+4 constant or unread) 1000   180.6  628.4 82.3  89.2
FF     20 inputs (+37 constant or unread) 1000   1526.0 512.7 -45.6 36.5
FF     37 outputs (+4 constant or unread) 1000   94.5   706.8 40.6  41.7
====== ================================== ====== ====== ===== ===== =====

**Scan (functional mode) on core_clk (ps)**

====== ========== ====== ===== ===== ===== =====
Corner Ports      Budget Setup Slack Hold  Slack
====== ========== ====== ===== ===== ===== =====
SS     16 inputs  500    635.8 117.2 -60.4 37.3
SS     16 outputs 500    285.2 112.4 116.5 131.6
FF     16 inputs  500    742.7 241.1 -29.7 6.1
FF     16 outputs 500    177.0 203.6 55.1  70.7
====== ========== ====== ===== ===== ===== =====

.. generated ports end

Scan
----

.. generated chains begin
.. Written by doc/integration_tables.py from the reports of the release 1.3 whole run (commit 42d714f, continued at d2cb538).

Figures of the release 1.3 whole run (commit 42d714f, continued at d2cb538):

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
.. Written by doc/integration_tables.py from the reports of the release 1.3 whole run (commit 42d714f, continued at d2cb538).

Figures of the release 1.3 whole run (commit 42d714f, continued at d2cb538):

**Power at TT on the workload (test=workload, mode func, 13428 ns, 1004 nJ; each SRAM at its Liberty power plus 3.5 mW)**

========================== =====
Part                       mW
========================== =====
Clock tree and clock gates 6.34
Flip-flops                 6.26
Logic                      8.77
Eight SRAMs (estimate)     53.38
Total (estimate)           74.75
of which leakage           1.19
========================== =====

**Static IR drop at 0.70 V, fed at 176 points a rail (%, mV, um)**

==== =============== ==== ================ =================
Rail Drop            mV   Left for the top Worst at
==== =============== ==== ================ =================
VDD  0.99 (estimate) 6.91 2.01             (75.6, 69.93)
VSS  1.05 (estimate) 7.33 1.95             (124.686, 166.32)
==== =============== ==== ================ =================

.. generated power end
