Integration notes for mts release 1.1
=====================================

Release 1.1 is release 1.0 with ECO 1, which drives ``chunk_fault`` on
``m_axis_tdata[613]`` (interface document, Egress row). Everything in the
integration notes of release 1.0 holds for it, except what this note gives.
The outline, the pins, their edges, layers and order, the supply pins, the
power grid and the placement of every cell of release 1.0 are unchanged, so a
top that has placed release 1.0 takes release 1.1 in the same place.

What changes for the top
------------------------

- ``m_axis_tdata[613]`` switches. In release 1.0 a tie cell held it at 0; in
  release 1.1 a ``BUFx2`` drives it from the egress output register, like every
  other egress output, so the Liberty models of release 1.1 have a
  ``core_clk`` arc on that pin where release 1.0 had none. It is the latest
  egress output: at SS it arrives 333.8 ps after the mean clock arrival, with
  157.2 ps of the budget left, where release 1.0's latest egress output
  arrived at 318.4 ps. The receiver reads it in row 3 of the beat with
  ``m_axis_tlast``; everywhere else it is 0.
- Scan chain 8 is one flip-flop longer (798), since the new register is
  stitched into it. A chain of even length returns its input as shifted in, so
  chain 8 no longer inverts.
- The views are built from the ECO's database into ``build/eco1/views`` by
  ``make signoff`` (or ``make eco1-final``), with the same scripts and in the
  same form as release 1.0's.

The figures below are from the ECO's whole run on the rebuilt release 1.0
database (``runs/eco1.rst``), written by ``doc/integration_tables.py``. Clock
insertion, power and IR drop are those of release 1.0 to the last digit given.

Clocks
------

.. generated clocks begin
.. Written by doc/integration_tables.py from the reports of the ECO 1 whole run (commit e2940b9).

Figures of the ECO 1 whole run (commit e2940b9):

**Clock insertion delay (ps)**

============ ====== ===== ===== =====
Clock        Corner Min   Mean  Max
============ ====== ===== ===== =====
``core_clk`` SS     196.2 269.7 316.9
``core_clk`` TT     152.7 209.3 244.3
``core_clk`` FF     131.1 179.0 214.7
``cfg_clk``  SS     239.9 283.1 304.9
``cfg_clk``  TT     184.0 216.9 233.2
``cfg_clk``  FF     153.4 181.1 194.5
============ ====== ===== ===== =====

.. generated clocks end

Port timing
-----------

.. generated ports begin
.. Written by doc/integration_tables.py from the reports of the ECO 1 whole run (commit e2940b9).

Figures of the ECO 1 whole run (commit e2940b9):

**Ingress on core_clk (ps)**

====== ==================================== ====== ===== ===== ===== =====
Corner Ports                                Budget Setup Slack Hold  Slack
====== ==================================== ====== ===== ===== ===== =====
SS     390 inputs (+124 constant or unread) 400    429.2 8.3   -75.0 52.8
SS     1 output                             400    385.2 205.7 150.2 164.3
FF     390 inputs (+124 constant or unread) 400    642.4 226.9 -34.2 22.3
FF     1 output                             400    211.6 374.0 78.9  82.8
====== ==================================== ====== ===== ===== ===== =====

**Egress on core_clk (ps)**

====== ===================================== ====== ===== ===== ====== =====
Corner Ports                                 Budget Setup Slack Hold   Slack
====== ===================================== ====== ===== ===== ====== =====
SS     1 input                               500    548.2 27.3  -104.1 81.9
SS     532 outputs (+110 constant or unread) 500    333.8 157.2 68.4   82.5
FF     1 input                               500    719.1 203.6 -43.0  31.1
FF     532 outputs (+110 constant or unread) 500    176.6 309.0 34.7   38.5
====== ===================================== ====== ===== ===== ====== =====

**AXI4-Lite on cfg_clk (ps)**

====== ================================== ====== ====== ===== ===== =====
Corner Ports                              Budget Setup  Slack Hold  Slack
====== ================================== ====== ====== ===== ===== =====
SS     20 inputs (+37 constant or unread) 1000   1497.0 475.8 -92.2 75.1
SS     37 outputs (+4 constant or unread) 1000   184.5  806.8 76.2  85.2
FF     20 inputs (+37 constant or unread) 1000   1716.9 704.1 -45.2 34.7
FF     37 outputs (+4 constant or unread) 1000   98.2   884.6 37.9  40.4
====== ================================== ====== ====== ===== ===== =====

**Scan (functional mode) on core_clk (ps)**

====== ========== ====== ===== ===== ===== =====
Corner Ports      Budget Setup Slack Hold  Slack
====== ========== ====== ===== ===== ===== =====
SS     16 inputs  500    737.0 216.0 -46.6 24.5
SS     16 outputs 500    288.7 202.2 83.5  97.6
FF     16 inputs  500    833.8 318.2 -29.4 17.6
FF     16 outputs 500    185.0 300.6 37.2  41.0
====== ========== ====== ===== ===== ===== =====

.. generated ports end

Scan
----

.. generated chains begin
.. Written by doc/integration_tables.py from the reports of the ECO 1 whole run (commit e2940b9).

Figures of the ECO 1 whole run (commit e2940b9):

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
8     ``core_clk`` 798    ``scan_in[8]``  ``scan_out[8]``
9     ``core_clk`` 797    ``scan_in[9]``  ``scan_out[9]``
10    ``core_clk`` 798    ``scan_in[10]`` ``scan_out[10]``
11    ``core_clk`` 797    ``scan_in[11]`` ``scan_out[11]``
12    ``core_clk`` 797    ``scan_in[12]`` ``scan_out[12]``
13    ``core_clk`` 797    ``scan_in[13]`` ``scan_out[13]``
14    ``core_clk`` 797    ``scan_in[14]`` ``scan_out[14]``
15    ``cfg_clk``  38     ``scan_in[15]`` ``scan_out[15]``
===== ============ ====== =============== ================

.. generated chains end

Power and supplies
------------------

.. generated power begin
.. Written by doc/integration_tables.py from the reports of the ECO 1 whole run (commit e2940b9).

Figures of the ECO 1 whole run (commit e2940b9):

**Power at TT on the workload (test=workload, mode func, 14756 ns, 1121 nJ; each SRAM at its Liberty power plus 3.5 mW)**

========================== =====
Part                       mW
========================== =====
Clock tree and clock gates 10.69
Flip-flops                 5.52
Logic                      8.55
Eight SRAMs (estimate)     51.21
Total (estimate)           75.96
of which leakage           1.34
========================== =====

**Static IR drop at 0.70 V, fed at 176 points a rail (%, mV, um)**

==== =============== ==== ================ =================
Rail Drop            mV   Left for the top Worst at
==== =============== ==== ================ =================
VDD  0.94 (estimate) 6.60 2.06             (124.794, 134.73)
VSS  1.12 (estimate) 7.85 1.88             (124.686, 61.56)
==== =============== ==== ================ =================

.. generated power end
