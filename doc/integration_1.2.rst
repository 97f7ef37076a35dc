Integration notes for mts release 1.2
=====================================

Release 1.2 has release 1.1's function and is built again from the RTL with a
leaner clock network. The outline, the pins with their places, layers and
order, the supply pins, the power grid, the macro places and orientations, and
both modes with their constraints are those of release 1.1, and the project's
floorplan check compares them with a record of release 1.1's final database.
A top that has placed release 1.1 takes release 1.2 in the same place, and
only its timing models change. Everything in the integration notes of release
1.0 and of release 1.1 holds for it, except what this note gives.

What changes for the top
------------------------

- The timing models. The clock insertion delay and the port timing below are
  those of release 1.2, so a top balanced to release 1.1's views must be
  timed again with the new ones.
- The cells behind the ports. Every placed cell moved, the standard cells
  now number fewer, and the internal clock network is new (see the
  specification, Clock trees). Nothing of this shows at the ports beyond the
  timing.
- The scan chains keep their ports and clocks, and their lengths stay within
  one flip-flop of each other. Which flip-flops they hold, and in what order,
  is new, so test patterns must be generated again from release 1.2's
  netlist.
- The ingress skid registers load whenever ``s_axis_tready`` is high, whether
  or not a beat is offered. The port behaviour is unchanged; only the
  internal toggling differs.

The figures below are from the whole run of release 1.2, written by
``doc/integration_tables.py``.

Clocks
------

.. generated clocks begin
.. Written by doc/integration_tables.py from the reports of the release 1.2 whole run (commit 40cf06f).

Figures of the release 1.2 whole run (commit 40cf06f):

**Clock insertion delay (ps)**

============ ====== ===== ===== =====
Clock        Corner Min   Mean  Max
============ ====== ===== ===== =====
``core_clk`` SS     193.1 268.7 313.0
``core_clk`` TT     143.0 209.2 246.0
``core_clk`` FF     117.9 179.8 213.1
``cfg_clk``  SS     240.0 271.8 293.4
``cfg_clk``  TT     184.1 208.7 225.2
``cfg_clk``  FF     153.3 174.3 188.1
============ ====== ===== ===== =====

.. generated clocks end

Port timing
-----------

.. generated ports begin
.. Written by doc/integration_tables.py from the reports of the release 1.2 whole run (commit 40cf06f).

Figures of the release 1.2 whole run (commit 40cf06f):

**Ingress on core_clk (ps)**

====== ==================================== ====== ===== ===== ===== =====
Corner Ports                                Budget Setup Slack Hold  Slack
====== ==================================== ====== ===== ===== ===== =====
SS     390 inputs (+124 constant or unread) 400    563.6 135.7 -83.8 69.8
SS     1 output                             400    425.5 172.4 277.7 283.7
FF     390 inputs (+124 constant or unread) 400    747.3 338.6 -42.8 25.7
FF     1 output                             400    235.1 343.5 139.9 148.9
====== ==================================== ====== ===== ===== ===== =====

**Egress on core_clk (ps)**

====== ===================================== ====== ===== ===== ===== =====
Corner Ports                                 Budget Setup Slack Hold  Slack
====== ===================================== ====== ===== ===== ===== =====
SS     1 input                               500    565.2 37.4  -90.1 76.1
SS     532 outputs (+110 constant or unread) 500    395.8 102.1 158.1 164.1
FF     1 input                               500    738.3 229.7 -54.5 37.4
FF     532 outputs (+110 constant or unread) 500    211.1 267.5 79.3  88.3
====== ===================================== ====== ===== ===== ===== =====

**AXI4-Lite on cfg_clk (ps)**

====== ================================== ====== ====== ===== ===== =====
Corner Ports                              Budget Setup  Slack Hold  Slack
====== ================================== ====== ====== ===== ===== =====
SS     20 inputs (+37 constant or unread) 1000   1473.0 451.5 -98.7 84.4
SS     37 outputs (+4 constant or unread) 1000   266.8  724.7 147.6 153.9
FF     20 inputs (+37 constant or unread) 1000   1697.8 684.2 -45.9 37.5
FF     37 outputs (+4 constant or unread) 1000   138.0  845.6 73.0  73.4
====== ================================== ====== ====== ===== ===== =====

**Scan (functional mode) on core_clk (ps)**

====== ========== ====== ===== ===== ===== =====
Corner Ports      Budget Setup Slack Hold  Slack
====== ========== ====== ===== ===== ===== =====
SS     16 inputs  500    678.6 150.7 -80.1 66.1
SS     16 outputs 500    366.8 131.1 159.1 165.1
FF     16 inputs  500    817.3 308.7 -49.8 32.7
FF     16 outputs 500    221.3 257.3 79.4  88.4
====== ========== ====== ===== ===== ===== =====

.. generated ports end

Scan
----

.. generated chains begin
.. Written by doc/integration_tables.py from the reports of the release 1.2 whole run (commit 40cf06f).

Figures of the release 1.2 whole run (commit 40cf06f):

**Scan chains**

===== ============ ====== =============== ================
Chain Clock        Length Input           Output
===== ============ ====== =============== ================
0     ``core_clk`` 798    ``scan_in[0]``  ``scan_out[0]``
1     ``core_clk`` 797    ``scan_in[1]``  ``scan_out[1]``
2     ``core_clk`` 797    ``scan_in[2]``  ``scan_out[2]``
3     ``core_clk`` 797    ``scan_in[3]``  ``scan_out[3]``
4     ``core_clk`` 797    ``scan_in[4]``  ``scan_out[4]``
5     ``core_clk`` 797    ``scan_in[5]``  ``scan_out[5]``
6     ``core_clk`` 797    ``scan_in[6]``  ``scan_out[6]``
7     ``core_clk`` 797    ``scan_in[7]``  ``scan_out[7]``
8     ``core_clk`` 797    ``scan_in[8]``  ``scan_out[8]``
9     ``core_clk`` 797    ``scan_in[9]``  ``scan_out[9]``
10    ``core_clk`` 798    ``scan_in[10]`` ``scan_out[10]``
11    ``core_clk`` 798    ``scan_in[11]`` ``scan_out[11]``
12    ``core_clk`` 797    ``scan_in[12]`` ``scan_out[12]``
13    ``core_clk`` 797    ``scan_in[13]`` ``scan_out[13]``
14    ``core_clk`` 797    ``scan_in[14]`` ``scan_out[14]``
15    ``cfg_clk``  38     ``scan_in[15]`` ``scan_out[15]``
===== ============ ====== =============== ================

.. generated chains end

Power and supplies
------------------

.. generated power begin
.. Written by doc/integration_tables.py from the reports of the release 1.2 whole run (commit 40cf06f).

Figures of the release 1.2 whole run (commit 40cf06f):

**Power at TT on the workload (test=workload, mode func, 14756 ns, 1023 nJ; each SRAM at its Liberty power plus 3.5 mW)**

========================== =====
Part                       mW
========================== =====
Clock tree and clock gates 4.63
Flip-flops                 5.57
Logic                      7.87
Eight SRAMs (estimate)     51.22
Total (estimate)           69.29
of which leakage           1.18
========================== =====

**Static IR drop at 0.70 V, fed at 176 points a rail (%, mV, um)**

==== =============== ==== ================ ===============
Rail Drop            mV   Left for the top Worst at
==== =============== ==== ================ ===============
VDD  0.65 (estimate) 4.54 2.35             (146.88, 86.13)
VSS  0.70 (estimate) 4.92 2.30             (75.816, 86.4)
==== =============== ==== ================ ===============

.. generated power end
