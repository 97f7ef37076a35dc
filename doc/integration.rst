Integration notes for mts
=========================

The block is one flat hard macro of 174.528 x 218.160 um in ASAP7, with the
ports of the interface document (Interface of mts) on three edges and its
supply pins on M7. The top places eight copies, one per proving cluster. This
note says what the top must provide and what it can rely on. It is written for
release 1.0; what release 1.1 changes is in the Integration notes for mts
release 1.1, what release 1.2 changes (its timing models only) in the
Integration notes for mts release 1.2, and what releases 1.3, 1.4 and 1.5
change in the integration notes of each. Release 1.5 is the latest
signed-off release.

Placement and pins
------------------

=========== ============================================ ======
Edge        Ports                                        Layer
=========== ============================================ ======
West        ``s_axis_*`` (trace generator, abutted)      M4
East        ``m_axis_*`` (permutation block, across a    M4
            channel)
South       ``core_clk``, ``cfg_clk``, both resets,      M5
            ``s_axil_*``, ``scan_*``
North       none                                         
=========== ============================================ ======

The block uses M1 to M7 for signals and supplies and leaves M8 and M9 free.
The top must cross it with VDD and VSS straps on M8, every 20 um for each net,
because the block's IR analysis assumes that its M7 straps are fed only where
those straps cross them.

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by two at the top, from the same
source, with rising edges aligned at the block's pins. The two clocks are
timed together inside the block (no synchronizers between them), so a skew
between the two pins adds directly to the core/cfg paths. The block's clock
trees are built to at most 350 ps of insertion delay at the slow corner, port
to every clock pin, to match the neighbours on the shared tree.

In the scan shift mode both clocks run at 200 MHz.

The insertion delays below run from each clock port to every clock pin
(flip-flops, clock gates and SRAMs), as the clock insertion check measures
them. The mean is sign-off's mean arrival at the flip-flops, which the port
budgets count from, and the top balances its own tree against it. The
maximum at SS is within the 350 ps target for both clocks.

.. generated clocks begin
.. Written by doc/integration_tables.py from the reports of the fourth whole run (commit e9a5594).

Figures of the fourth whole run (commit e9a5594):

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

Resets
------

Both resets are active low and may be asserted and released at any time with
respect to the clocks, because each is synchronized inside the block, for
assertion as well as release. Each must stay low for at least four rising
edges of its own clock, and its clock must run during the reset. The block's
handshake outputs change only after a clock edge, also when a reset pin moves.

Port timing
-----------

The block closes against the budgets below, counted from the mean clock
arrival at its port registers. The top must meet the same numbers outside the
block. Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and the
outputs are loaded with 5 fF (10 fF on the egress).

============== ================== ============== ===============
Interface      Clock              Input (ns)     Output (ns)
============== ================== ============== ===============
Ingress        ``core_clk``       0.40           0.40
Egress         ``core_clk``       0.50           0.50
AXI4-Lite      ``cfg_clk``        1.0            1.0
Scan           ``core_clk``       0.5 (func),    0.5 (func),
                                  2.0 (shift)    2.0 (shift)
============== ================== ============== ===============

The tables below give what the block itself needs at each interface, timed
on the final database with its extracted parasitics, one corner a session,
with the drivers, loads and budgets above. All times are in ps from the mean
clock arrival of the corner. For inputs, Setup is the latest arrival at the
pin that still meets setup and Hold the earliest change that still meets
hold; the top must deliver inputs between the two. For outputs, Setup and
Hold are the latest and earliest arrival at the pin. Slack is the block's own
slack against the budget under the functional constraints, so it also covers
the driver's delay and the variation of the reference register's clock. Unread
inputs and constant outputs have no timing and are counted apart. A figure
whose worst path passes an SRAM would be marked as an estimate, because the
SRAM model has only a typical corner; no worst path of these tables does.

.. generated ports begin
.. Written by doc/integration_tables.py from the reports of the fourth whole run (commit e9a5594).

Figures of the fourth whole run (commit e9a5594):

**Ingress on core_clk (ps)**

====== ==================================== ====== ===== ===== ===== =====
Corner Ports                                Budget Setup Slack Hold  Slack
====== ==================================== ====== ===== ===== ===== =====
SS     390 inputs (+124 constant or unread) 400    429.2 7.9   -75.0 53.1
SS     1 output                             400    385.3 206.1 150.2 164.0
FF     390 inputs (+124 constant or unread) 400    642.4 226.9 -34.2 22.3
FF     1 output                             400    211.6 374.0 78.9  82.8
====== ==================================== ====== ===== ===== ===== =====

**Egress on core_clk (ps)**

====== ===================================== ====== ===== ===== ====== =====
Corner Ports                                 Budget Setup Slack Hold   Slack
====== ===================================== ====== ===== ===== ====== =====
SS     1 input                               500    548.2 26.9  -104.0 82.2
SS     531 outputs (+111 constant or unread) 500    318.4 172.9 68.4   82.2
FF     1 input                               500    719.1 203.6 -42.9  31.1
FF     531 outputs (+111 constant or unread) 500    154.6 331.0 34.7   38.5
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
SS     16 inputs  500    737.0 215.7 -46.6 24.8
SS     16 outputs 500    288.7 202.6 83.5  97.3
FF     16 inputs  500    833.8 318.2 -29.4 17.6
FF     16 outputs 500    185.0 300.6 37.2  41.0
====== ========== ====== ===== ===== ===== =====

.. generated ports end

Egress receiver
---------------

The receiver must start a new chunk at every beat whose row 0 has the
``first`` bit set and discard any chunk that it has not finished, because a
core reset abandons a chunk without sending ``m_axis_tlast`` (interface
document, Framing).

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, listed
below from the flow's chain list. The scan flip-flops have only an inverted output and the
links have no inverters, so a chain of odd length returns its input inverted
and one of even length returns it as shifted in. ``scan_en`` must be 0 in functional operation.

.. generated chains begin
.. Written by doc/integration_tables.py from the reports of the fourth whole run (commit e9a5594).

Figures of the fourth whole run (commit e9a5594):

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
11    ``core_clk`` 797    ``scan_in[11]`` ``scan_out[11]``
12    ``core_clk`` 797    ``scan_in[12]`` ``scan_out[12]``
13    ``core_clk`` 797    ``scan_in[13]`` ``scan_out[13]``
14    ``core_clk`` 797    ``scan_in[14]`` ``scan_out[14]``
15    ``cfg_clk``  38     ``scan_in[15]`` ``scan_out[15]``
===== ============ ====== =============== ================

.. generated chains end

Power and supplies
------------------

The top supplies VDD and VSS through M8 straps every 20 um for each net, VDD
at y = 5 + 20k um and VSS at y = 15 + 20k um, and each rail is fed where its
own M7 straps cross those lines. The IR analysis takes those crossings as
ideal sources at the nominal TT supply, with the power of the workload run
below. Each SRAM counts with its Liberty power plus the 3.5 mW that the
specification assumes, so the SRAM power, the total and the IR drop are
estimates. The drops of the block and of the top add, so the top's
own drop up to the M8 straps must stay within what is left of the 3% limit.

.. generated power begin
.. Written by doc/integration_tables.py from the reports of the fourth whole run (commit e9a5594).

Figures of the fourth whole run (commit e9a5594):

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

Views
-----

``make views`` builds the hand-off views from the final database into
``build/flow/views``, and ``make signoff`` builds them too:

==================== ==========================================================
View                 How it is written
==================== ==========================================================
``mts.gds``          Copy of the final GDS, streamed by KLayout from the final
                     DEF with the kit's cell layouts; the SRAMs are empty
                     cells to be replaced by their own layout
``mts.lef``          ``write_abstract_lef -bloat_occupied_layers`` on the
                     final database: outline, pins, obstructions on the layers
                     used
``mts_SS.lib``,      ``write_timing_model`` on the final database and its
``mts_TT.lib``,      parasitics, one session a corner with only that corner's
``mts_FF.lib``       libraries, from the functional SDC without
                     ``set_driving_cell``; setup and hold values moved by the
                     block's own variation (below)
``mts_SS_min.lib``,  The same, with each clock-to-output table moved to the
``mts_TT_min.lib``,  earliest path, for the top's hold analysis
``mts_FF_min.lib``
``mts.v``            ``write_verilog`` of the final netlist without fillers,
                     taps and decaps
``mts_func.sdc``,    ``write_sdc`` after reading the mode's SDC on the final
``mts_shift.sdc``    database at SS, one session a mode, with the reference
                     pins of the port budgets resolved
``mts.spef``         Copy of the final SPEF, extracted by OpenRCX with the
                     platform's rules
==================== ==========================================================

The models are written without the SDC's driving cell, because
``write_timing_model`` counts the clock port's driver into every arc (10.1 ps
at SS on ``core_clk``), and the top's own driver would then count twice.
``set_drive 0`` does not take a driving cell off.

``write_timing_model`` also leaves out the block's derates, and it writes one
clock-to-output table for each output, from the latest path. The top's own 5%
derates reach the model's clock-to-output arcs, but not its setup and hold
values. So the session that writes a model times every port twice, with the
block's derates and without them, and moves each setup and hold value by the
difference. The library for the earliest delays moves each clock-to-output
table by the difference between the earliest and the latest arrival, both
without derates. The top reads the pair as one corner, the first with
``read_liberty -max`` and the second with ``-min``, and derates them by 5% as
the block is derated. For comparison, the first models of the same database,
written without these steps, read 15 to 36 ps better than the block for the
inputs' setup and 9 to 24 ps for their hold, and 18 to 145 ps late for the
outputs' earliest arrival, which would have hidden hold misses at the top.

Views check
~~~~~~~~~~~

``make views-check`` (run by ``make signoff`` after the views) reads the views
as the top does. For SS and for FF, one session times every budgeted port on
the final database with its parasitics and the functional SDC. A second
session reads the kit's technology LEF, ``mts.lef``, that corner's two models
and a top netlist with one instance, sets the clocks, drivers, loads, 5% derates
and budgets above (each budget plus the block's mean clock arrival), and times
the same ports. Port by port, it compares the input's latest and earliest
arrival and the output's latest and earliest arrival, and fails where model
and block differ by more than 8 ps. It also fails where the LEF's outline is
not the frozen one, where a pin is not on its edge and layer from the pin
constraints (west and east on M4, south on M5), or where a file is missing or
a line of the block's figures cannot be read. ``make views-check-bad`` shows
it failing on bad copies of the views that ``tests/cases/views_faults.py``
makes: an SS setup arc 20 ps longer, a pin moved to the north edge, and no FF
model.

The tolerance covers what the model cannot hold, with 2 ps to spare:

- The model is written with an ideal edge at the clock pins, while the top's
  ``BUFx4`` gives ``core_clk`` a 27 ps edge at SS, which slows the first clock
  buffer. With all derates off, the block's latest arrival at
  ``s_axis_tready`` was 4.7 ps later than the model's at SS, which we put
  down to this edge.
- The setup and hold values are single numbers, computed with an ideal edge
  at the data pin. The ``BUFx4`` gives about 15 ps, which slows a ``BUFx2``
  input buffer by up to 4 ps (from its SS table). This moves inputs the other
  way from the clock edge, so the two do not add.
- The clock-to-output tables are read between load points at 5 and 10 fF,
  where the delay is linear to within 0.2 ps.
- The driver in the top sees the model's pin capacitance as one lump instead
  of the wire's resistance and capacitance, under 1 ps on wires of 0.4 to
  1 fF.

That makes about 6 ps. A driver counted into the arcs (10.1 ps at SS) is over
the tolerance.

On the views of the fourth whole run (commit ``e9a5594``) the check passes
at SS and FF. The largest difference is 6.7 ps, on the setup of
``s_axis_tdata[300]`` at SS, and the outline and all 1,293 signal pins are as
frozen. No top has read the views beyond this one-instance top, and no flat
timing with a top has been run.
