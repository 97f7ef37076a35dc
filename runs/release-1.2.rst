Release 1.2: power and area recovery
=====================================

Release 1.2 builds the block again from the RTL with release 1.1's function
and floorplan, and takes back what release 1.1's clock gate split cost. In
release 1.1 every gate was cloned once a 35 um tile, which gave 596 gates with
two buffers of the tree builder below each (``BUFx16f`` even under a gate of
eight flip-flops), five levels above them and 827 dummy loads. Release 1.2
builds the nets below the gates itself, so that each gate drives its
flip-flops directly or through one leaf buffer, gives the tree builder only
the nets above the gates, and balances the branches afterwards. The runs below
decided the settings. They were made on the folded RTL in a build folder of
their own, one stage at a time from the stage that changed, and the figures
are from the flow's own reports (``make figures``) unless a sign-off run is
named.

Gate cells and leaves
---------------------

The gate cell and the size of what it drives come from the Liberty models
first. At an input slew of 30 ps, the output slew reaches 60 ps at these loads:

=================== ============ ============ =================
Cell (SLVT)         SS (fF)      TT (fF)      Area (um2)
=================== ============ ============ =================
``ICGx3``           16.6         25.5         0.292
``ICGx5``           26.7         40.9         0.321
``ICGx8DC``         45.1         68.8         0.700
``BUFx8``           40.4         60.6         0.175
``BUFx12``          57.4         84.3         0.233
``BUFx16f``         72.8         102.3        0.321
=================== ============ ============ =================

A clock pin of ``SDFHx1`` is 0.51 fF and a clock wire about 0.15 fF/um, so an
``ICGx5`` drives about 16 flip-flops of a compact group within the clock-pin
slew limit, and a ``BUFx8`` about 30 within 30 um. The first trial cut each
gate's flip-flops into leaves of at most 32 within 30 um, let a gate with at
most 16 within 20 um drive them directly, and cloned a gate whose leaves
spread over 70 um or numbered more than six. The 98 gates of synthesis became
230 (21 of them driving directly) with 771 leaf buffers, and the scatter FIFO
entries, whose flip-flops spread over 110 to 160 um, got two or three gates
each instead of three to five tiles.

With a ``BUFx8`` at every leaf, 1,769 clock pins saw more than 45 ps of slew at
SS in the placement estimate, all of them below leaf buffers, since a sparse
leaf of 32 pins carries 40 fF of wire and pin. The old remedy, a buffer below
the leaf, would have added the second level again, so the flow now swaps such
a driver for the next larger cell, and splits a ``BUFx24`` that is still too
slow. In the next trial 81 drivers were made larger and 4 split, and no pin
was left over 45 ps.

Branches and the tree above the gates
-------------------------------------

With the tree builder given only the port nets and ``-dont_use_dummy_load``,
it built 101 buffers above the gates and the ungated leaves, against 2,194 in
release 1.1, but it balances the clock pins of the gates and not what lies
below them. The mean arrival at SS of a branch (a gate with its leaves, or one
of the builder's leaves) then spread from 226 to 306 ps: gates driving their
flip-flops directly came about 50 ps early, the builder's own leaves about
30 ps early, and gates with far-apart leaves late.

::

   probe: leaves 208 branches 259.8 / 287.5 / 306.0
   probe: direct 21 branches 226.3 / 236.4 / 254.0
   probe: builder 19 branches 249.7 / 265.2 / 289.1

The flow now puts ``BUFx2`` delay buffers at the input of each branch that is
earlier than the 90th percentile. A first version moved the target up each
round and used 474 buffers; with the target fixed in the first round it uses
242 to 303 and leaves the branches within 288 to 317 ps.

SRAM clock feed
---------------

Each SRAM needs 50 ps of hold at its inputs at every corner, which cost 833
hold buffers in release 1.1. Four versions of the feed were tried at the clock
tree:

1. A buffer at the pin on the tree net whose arrival lay 50 ps ahead of the
   input registers at SS. The pins ended 3 to 30 ps ahead at SS, since the
   buffer and its wire take about 55 ps, and 50 ps at SS is only 32 ps at FF.
   1,223 hold buffers were counted at SRAM inputs.
2. An 80 ps lead at SS (about 50 ps at FF), with the buffer at the chosen net
   and a wire of up to 120 um to the pin. The 25 fF clock pin at the end of
   that wire made the delay 65 to 136 ps, and the pins ended 20 to 87 ps
   ahead.
3. A small buffer at the net driving the wire to a larger one at the pin, with
   the delay measured and the net chosen again. The choice swung between nets
   from one try to the next, and two pins ended 30 ps ahead.
4. A buffer at the pin, hung on the latest net that has a load within 40 um of
   the pin and puts the pin at least 80 ps ahead, with delay buffers for what
   is left over. Near tile B the pins end 51 to 93 ps ahead at SS. Near tile A
   no net within 40 um is early enough and the pins end 28 to 39 ps ahead, but
   the hold buffers at SRAM inputs fell from 833 to 19.

The flow uses the fourth. A later reading of the script found that it also
took nets below gates and leaf buffers as feeds, which could stop an SRAM's
clock with an unrelated enable. No trial had landed on such a net, and the
search is now limited to the nets ahead of the gates.

Ingress gate enables
--------------------

Before the whole run, the path from ``s_axis_tvalid`` into the enables of the
split ingress gates was budgeted at SS at the clock tree. The gates are
clocked a gate and a leaf ahead of their flip-flops, and the enable crosses the
skid registers' spread through five wire buffers:

::

   400.0  706.9 v input external delay
    53.4  763.0 v input11571/Y (BUFx2_ASAP7_75t_L)
   132.4  895.4 ^ _76111_/Y (NAND2x1_ASAP7_75t_L)
    48.6  944.0 v _77062_/Y (AOI21x1_ASAP7_75t_L)
   ...
     7.2 1139.3 v ingress.spare_gate.icg_part6/ENA (ICGx5_ASAP7_75t_SL)
   203.4 1203.4   clock network delay (propagated)
   -34.1 1139.3   library setup time
    -0.1   slack (VIOLATED)

The clock side cannot give the +20 ps: the gate's own delay at its load is 25
to 38 ps at SS, and fewer gates would need longer leaf wires. So the enables
now come from registers in the RTL (``rtl/mts_ingress.v``): the skid
registers load whenever ``s_axis_tready`` is high, and their valid flags still
follow ``s_axis_tvalid``. The locked testbench passes on it (bench 16 of 16,
coverage 100%, mutants 2 of 2 items).

Hold repair
-----------

With ``BUFx2`` alone, the repair after the tree left 3,817 hold buffers (data
1,136, logic 2,311, scan 351, SRAM 19) and could not close FF (-2.2 ps). The
kit's delay cell ``HB4xp67`` is barred by the platform with the other narrow
``*xp*`` cells. Freed for hold repair, it took the same repair to 1,787 cells,
all ``HB4xp67`` (data 345, logic 1,153, scan 289), with +0.2 ps at FF and
+16.7 ps of setup at SS. Its pins lie on M1 at the cell's edges, as those of
``BUFx2`` do, and the whole run's detailed route is the test of whether the
router reaches them.

The first whole run keeps the repair margins of release 1.1, 10 ps after the
tree and 15 ps at global route, as the plan asks. The margin is to be cut only
by the worst error of the estimate at a single endpoint at FF that this run
measures.

Global route
------------

The global route of that clock tree (6 threads, 17 minutes) had no overflow,
+13.8 ps of setup at SS and +2.1 ps of hold at FF in the flow's two-corner
session. Its repair added 1,265 hold buffers to the 1,787 of the tree, 3,052
in all (data 353, logic 1,858, scan 841), and 154 slew buffers on 77 long
nets. As in release 1.1, where the scan class grew from 776 to 1,946 at this
stage, the scan class grew most (289 to 841), then logic (1,153 to 1,858).
The repair here works to a margin of 15 ps against 10 ps after the tree. We
did not trace which share of the new buffers the larger margin causes and
which the change of parasitics.

Whole run
---------

``make signoff NUM_CORES=8 RECORD=1`` ran in a clean clone at commit
``40cf06f`` with an empty home folder and no stage reused, in 2 h 05 min on 8
threads (detailed route 51 min, global route with its repair 16 min, ECO stage
17 min). It ended in SIGNOFF PASS on ``mts`` with 28 checks passed, the goals
among them, and the own checks (now with the floorplan check) and the views
check passed. The figures were written to ``runs/signoff.csv``. The command's
exit status was still 2, because the stage figures report, run last, stopped
on the first ``HB4xp67`` hold buffer and then on finding no path from
``s_axis_tvalid`` to a gate enable. The report was fixed (``ffb6c60`` and the
two commits after it) and run again on the same build, which gives the
tables below.

::

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: PASS: scan-shift reset-state clock-latency slvt-share outline floorplan
   views_check: PASS: the views of .../build/flow/views match the block's port timing at SS and FF, its outline and pins

``signoff run signoff/mts.toml --release`` on the same build gave SIGNOFF PASS
with 29 checks passed, ``record`` among them (16 of 16 figures within 2% of
``runs/signoff.csv``).

The detailed route ended with no marker (30,458 after the first pass, 5,319
and 4,541 after the next two), with 2,556 ``HB4xp67`` hold buffers placed, so
the router reaches their pins. Sign-off's ``drc`` and ``routing`` pass.

The ECO stage found 9 clock pins over 60 ps at TT on the routed block (73.1 ps
at worst), all below one leaf buffer of ``fifo_1.entries[2]``, which the
placement estimate had read under 45 ps at SS. Its TT session moved 10 pins of
that leaf to a new buffer, so this one leaf is the only place with two buffer
levels below a gate. The stage then routed the 2 touched nets with their
neighbours, 10 nets in all, in 541 s with no marker, and the three corners
read the same setup and hold as before it:

::

   eco: 10 pins of fifo_1.entries[2].entry_gate.icg_part1_leaf0_clk moved to a buffer at (55.3, 122.8)
   nets routed again: 10
   router markers after the route: 0
   route time: 541 s

Before and after
----------------

Release 1.1's column is from its whole run (release 1.0's flow stages and its
ECO), release 1.2's from this run, both by ``make figures`` (placement
parasitics at the tree, the global route's at global route, the extracted
SPEF on the final block). The flow's power report uses its default activity,
which clocks every gated net as if its gate were always on, so it reads about
1.7 times sign-off's figure on the workload. Sign-off's figures are marked.

=========================================== =========== =========== =========== =========== =========== ===========
Figure                                      1.1 tree    1.2 tree    1.1 global  1.2 global  1.1 final   1.2 final
=========================================== =========== =========== =========== =========== =========== ===========
Clock power at TT, flow report (mW)         17.60       7.79        18.10       8.05        17.60       7.63
Clock power at TT on the workload, sign-off                                                 10.69       4.63
Total power at TT on the workload, sign-off                                                 75.96       69.29
Clock gates                                 596         222         596         222         596         222
Tree buffers (not dummy loads)              2,323       1,190       2,323       1,190       2,323       1,191
Dummy loads                                 827         0           827         0           827         0
Hold buffers, all                           5,165       1,546       7,276       2,557       7,276       2,557
Hold buffers at logic inputs                2,579       995         3,471       1,430       3,471       1,430
Hold buffers at SRAM inputs                 833         0           862         0           862         0
Hold buffers at scan inputs                 776         315         1,946       850         1,946       850
Hold buffers at data inputs                 977         236         997         277         997         277
Standard cells                              56,740      50,649      59,012      51,787      59,020      51,788
Standard-cell area (um2)                    9,751       8,736       9,929       8,851       9,930       8,851
Setup at SS (ps)                            +9.5        +8.2        +1.2        +23.8       +6.3        +36.5
Hold at FF (ps)                             +8.3        +1.5        +4.5        +9.4        +7.2        +7.4
Ingress gate enables at SS (ps)             +9.5        +395.0      +1.2        +391.3      +6.3        +419.4
core_clk insertion at SS, min (ps)          261.6       206.6       271.1       213.4       245.6       193.1
core_clk insertion at SS, max (ps)          338.1       328.9       351.7       354.0       316.9       313.0
Clock-pin slew at TT, worst (ps)            35.5        39.2        48.8        78.3        48.5        52.7
=========================================== =========== =========== =========== =========== =========== ===========

Release 1.1's ingress figure is the path from ``s_axis_tvalid``; in release
1.2 no gate enable lies in that port's fanout, and the figure is the worst
path into the 18 ingress gates from any start (``ingress.spare_valid``). The
insertion maxima include the clock pins of the gates; the own check
``clock-latency`` gives 313.0 ps at SS on the final block. The global route's
estimate reads both releases just over 350 ps and the clock-pin slew of the
one slow leaf at 78.3 ps; neither shows on the extracted block.

Against the goals of the release, on the final block:

============================================== ============ ============ =======
Goal                                           Release 1.1  Release 1.2  Status
============================================== ============ ============ =======
``power_mw`` at most 73.0 mW (sign-off)        75.96        69.29        met
``clock_power_mw`` at most 7.5 mW (sign-off)   10.69        4.63         met
``cell_area_um2`` at most 9,500 um2 (sign-off) 9,930.1      8,850.8      met
``setup_slack_ns`` at least 0.0063 (sign-off)  0.0063       0.0365       met
Dummy loads: none                              827          0            met
Hold buffers: at most 3,000                    7,276        2,557        met
Ingress gate enables at SS: at least +20 ps    +6.3         +419.4       met
============================================== ============ ============ =======

Every limit of the specification holds in the same run: insertion at most 350
ps at SS from the port to every clock pin on both clocks (own check, 313.0 ps
on ``core_clk`` and 293.4 ps on ``cfg_clk``), clock-pin slew 52.7 ps at TT,
hold at every corner in both modes (+14.6 ps at SS, +11.1 ps at TT, +7.4 ps
at FF), SLVT 6.34% of the cells, IR drop 0.70% on the worse rail (estimate)
and the chunk time 2,388 cycles.

Repair margin
-------------

``make hold-error`` compares the hold slack at FF that the global route's
estimate gave each endpoint with the extracted block's. Over the 12,620
endpoints with less than 30 ps of slack on the extracted block, the estimate
was optimistic by +0.7 ps on average and by +24.0 ps at worst:

::

   endpoints with extracted slack below 30 ps
     count: 12620
     worst error: +24.01 ps at egress.output_full$_SDFFE_PN0P_/SI (estimate 53.01 ps, extracted 29.01 ps)
     99th percentile: +9.62 ps
     99.9th percentile: +13.87 ps
     error over 15 ps: 4

The same comparison on release 1.1's whole run gives +18.6 ps at worst. The
worst single error is over the 15 ps margin of the global route, so the
margins stay at 10 ps and 15 ps. The four endpoints with errors over 15 ps,
a scan link and three of the counters' paths into ``csr.read_data``, kept
14.4 to 29.0 ps of slack at sign-off. The hold buffer goal is met without a
cut.

Confirmation from a clean clone
-------------------------------

``make signoff NUM_CORES=8`` ran again in a clean clone at ``5b218ec``, the
release's last commit, with an empty home folder and no stage reused. It
ended with exit status 0 in 1 h 59 min on 8 threads (the grade's first trials
ran beside it on 6 further threads). Sign-off gave SIGNOFF PASS on ``mts``
with 29 checks passed, ``record`` among them (16 of 16 figures within 2% of
``runs/signoff.csv``), and the own checks and the views check passed. Every
figure of the release equals the whole run's at ``40cf06f``: power 69.29 mW,
clock network 4.63 mW, cell area 8,850.8 um2, 51,788 placed cells, setup at SS
+36.5 ps (TT +160.3, FF +224.0), hold at FF +7.4 ps (SS +14.6, TT +11.1),
SLVT 6.34%, chunk time 2,388 cycles. Release 1.2 is confirmed.

::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: PASS: scan-shift reset-state clock-latency slvt-share outline floorplan
   views_check: PASS: the views of .../build/flow/views match the block's port timing at SS and FF, its outline and pins

Worst paths of the final block
------------------------------

From that run's sign-off reports of the functional mode (five paths a path
group; the core clock's group holds the five worst at SS), slack in ps:

===== ======= ====================================== ================================================ =====================================
Check Slack   Start                                  End                                              What limits it
===== ======= ====================================== ================================================ =====================================
SS    +36.5   ``bucket_table.dest_slots[5]``         ``fifo_2.entries[11].entry_gate.icg_part1/ENA``  the slot order fans out from one
                                                                                                      register to four FIFOs' selects, then
                                                                                                      the select logic into a gate enable
SS    +42.4   ``bucket_table.dest_slots[5]``         ``fifo_2.entries[5].entry_gate.icg_part1/ENA``   the same
SS    +44.4   ``m_axis_tready``                      ``_77132__part1/ENA``                            the ready's enable logic to gate
                                                                                                      clones 55 ps ahead of their
                                                                                                      flip-flops
SS    +44.9   ``m_axis_tready``                      ``_77132_/ENA``                                  the same
SS    +47.7   ``m_axis_tready``                      ``_77132__part2/ENA``                            the same
FF    +7.4    ``egress.skid_beat_0[601]``            ``egress.skid_beat_1[219]/SI``                   a scan link (QN to SI) with little
                                                                                                      logic delay, held in func mode
FF    +8.0    ``fifo_1.entries[2].data[53]``         ``fifo_1.entries[2].data[52]/SI``                a scan link in one FIFO entry
FF    +9.5    ``fifo_1.entries[2].data[58]``         ``fifo_1.entries[2].data[57]/SI``                the same
FF    +9.8    ``fifo_1.entries[8].data[36]``         ``fifo_1.write_pointer[6]/SI``                   a scan link between gates
FF    +10.0   ``fifo_1.entries[2].data[28]``         ``fifo_1.entries[6].data[61]/SI``                the same
===== ======= ====================================== ================================================ =====================================

The register names leave out the ``$_DFF..`` suffix of synthesis. All five
setup paths end at clock gate enables, which are clocked a gate and a leaf
ahead of their flip-flops; all five hold paths are scan links, whose hold
repair works to the flow's margins in a session with both corners.

What failed or was not checked
------------------------------

- The stage figures report failed at the end of the whole run, as above, so
  the run's own exit status was 2. The fixed report ran on the same build.
  ``make signoff`` at ``c2cfebb`` on the same build, with every flow stage up
  to date, then ended with exit status 0 (SIGNOFF PASS with 29 checks passed,
  own checks and views check passing). A second whole run in a clean clone at
  ``ffb6c60``, whose flow stages equal those of ``40cf06f``, was stopped at
  global route before the session ended. The clean-clone run at ``5b218ec``
  (above) then ended with exit status 0.
- One leaf needed the ECO stage to meet the clock-pin slew limit, since the
  placement estimate read it 30 ps low. The leaf sizing does not model the
  route of a sparse leaf.
- Tile A's SRAM clock pins end 34 to 44 ps ahead of their input registers at
  SS, short of the 80 ps aimed at, because no net within 40 um is early
  enough there. Hold repair covers them without a buffer at an SRAM input.
- The balancing buffers (322) and the leaf sizing work from placement
  estimates at SS only. Skew at FF was not balanced on its own.
