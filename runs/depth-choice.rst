Scatter depth from the placed cell count
========================================

The block was synthesized and placed at ``SCATTER_DEPTH`` 8 (the plan's
depth) and then at 12, with ``make detail_place`` and nothing else changed.
The figures are from ``reports/3_place_cells.rpt``, ``reports/synth_stat.txt``
and ``reports/3_place_timing.rpt`` of each run.

===================================== ============= =============
Figure                                Depth 8       Depth 12
===================================== ============= =============
Cells after synthesis                 40,488        48,943
Placed cells (taps not counted)       39,931        47,755
Placed cell area (um2)                6,863         8,391
Flip-flops                            10,287        11,999
Clock gates                           82            98
Die (um)                              167.6 x 209.5 174.5 x 218.2
Setup WNS at SS, ideal clocks (ps)    +138.5        +136.4
Setup TNS (ps)                        0             0
SLVT share of cells                   5.2%          3.9%
===================================== ============= =============

Each entry of depth costs about 1,950 placed cells, almost all of it in the
four scatter FIFOs (420 flip-flops and their write selects). The throughput
allows depths 6 to 12 (see Throughput in the specification), so 12 is the
depth nearest 50,000 placed cells, and the default of ``SCATTER_DEPTH`` is now
12. The block still has 4.5% fewer cells than planned, so the specification's
planned size was corrected to about 48,000 placed cells. No logic was added to
reach a size.

The deeper FIFOs did not move the worst paths. At depth 12 they are
``m_axis_tready`` into the egress state of the sequencer (+136 ps), the core
reset synchronizer to ``s_axis_tready`` (+155 ps) and the stall into the
32-bit stall counter (+174 ps):

::

   setup at slow: WNS 136.4 ps, TNS 0.0 ps
   m_axis_tready (input)   sequencer.sending[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  136.42
   core_reset_sync.stage2$_DFF_P_/QN   s_axis_tready (output)                        155.43
   sequencer.stall$_DFF_P_/QN   counters.stall_count[30]$_SDFFE_PP0P_/D              174.38

Port budgets count from the mean clock arrival, so the clock tree will take
its latency out of the port paths first. Placed timing is well inside the
5% of the period that the trial netlist needed, and no RTL change was made
for timing.

The depth 8 run was made while the flow was being written. The depth 12
figures come from the flow of the commit that set the depth, and a clean
rebuild in CI repeats them.
