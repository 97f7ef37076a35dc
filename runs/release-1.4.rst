Release 1.4: spare cells in the base layers
===========================================

Release 1.4 is release 1.3, the 1.1 GHz grade, built again with 62 groups of
spare cells in its base layers, so that a later change of a few gates and a
flip-flop can be made in metal alone. The function, ports, pin places,
outline, macro places, power grid, modes, chains and periods are release
1.3's, and no RTL changed. The release also takes four findings from the
reading of release 1.3 to their cause: the clock-pin slew of sparse leaves,
the SRAM clock feeds, the hold margin and the README. The trials below were
made in a build folder of their own from release 1.3's synthesis and global
placement, one stage at a time from the stage that changed; the figures are
from the flow's own reports unless a sign-off run is named.

One ``make signoff NUM_CORES=8 RECORD=1`` in a clean clone at ``68d7792``,
with an empty home folder and no stage reused, built release 1.4 (exit status
0 in 2 h 17 min). Sign-off gave SIGNOFF OPEN: 27 checks passed and every goal
was met, and ``equiv`` stands open, because it leaves the spare flip-flops
undecided and the closing notes say that spares need no entry. That row of
``signoff/pending`` is a fault of the command (``tool:``), and the own check
``spares`` stands in for it. Release 1.4 is not signed off, and release 1.3
stays the signed-off 1.1 GHz release. The own checks and the views check
passed.

Spare groups
------------

``flow/spares.tcl`` runs in the stage after global placement, ahead of the
gate split and the scan stitch. It puts the groups on a grid fitted to the
floorplan (specification, Spare cells): nine down the middle of each of the
four channels, two in the band over each SRAM column, and two staggered
columns of nine in the east column, 62 groups of 13 cells and 90.4 um2. Each
group takes the freest window of its size near its grid node, as the placed
cells fill it. The two groups nearest the register file are on ``cfg_clk``.

- A search of 8 um and 16 rows around each node let crowded channels push
  groups up to 7.4 um off their nodes, and the placement check read a
  flip-flop 29.3 um from its nearest whole group, against 30 um allowed. A
  search of 3 um and 10 rows kept the groups near their nodes: 24.1 um at
  global placement.
- The spare flip-flops joined 33 clock gates. The split then made 262 gate
  copies and 705 leaf buffers, against 257 and 698 in release 1.3.
- The first scratch sign-off (below) stopped at a name: each tie net had its
  tie cell's name, which Verilog does not allow. The tie nets are now named
  ``spare_g<N>_tie<K>_low``.
- At placement, setup at SS was +2.1 ps in the stage report (release 1.3:
  +2.3 ps), the placed timing with the clock leads +5.9 ps with no failing
  endpoint (release 1.3's trial 5: +5.6 ps), the cell area 8,618.3 um2
  against 8,524.5 um2, and 49,427 cells against 48,605.
- The placement check's new item ``spares`` counts whole groups, checks the
  ties, the flip-flops' scan enable, chain and clock, and the reach. It fails
  on a database with group 20's gates removed (``make check-placement-bad``,
  case ``spare_missing``).

Trials at the tree and global route
-----------------------------------

=========== ================================================ ========= ========= ======== ======== ========
Trial       Flow                                             Setup at  Hold at   Ready    Egress   Hold
                                                             SS (ps)   FF (ps)   (ps)     outputs  buffers
=========== ================================================ ========= ========= ======== ======== ========
Release 1.3 release 1.3's tree (T6)                          +27.5     +8.8      +27.5    +39.5    1,882
T1          spares (8 um search), release 1.3's tree         +18.1     n/a       n/a      n/a      n/a
T2          T1 with the SRAM feeds at SS and FF              +4.9      +9.2      n/a      n/a      n/a
T3          spares (3 um search), SRAM feeds, the ready's    +32.2     +8.7      +32.2    +41.6    1,370
            nets held from hold repair
=========== ================================================ ========= ========= ======== ======== ========

T1 and T2 have only the tree stage's own report (both corners in one
session, the flow's constraints), the others the stage figures (one corner a
session). On the same tree the stage report reads lower: release 1.3's tree
+30.2 ps and T3's +17.2 ps.

- T2: the tree's hold repair put a ``BUFx2`` (86 ps at SS) on
  ``m_axis_tready``'s buffer tree, ahead of every egress enable copy, to fix
  hold at ``egress.valid_register`` and two egress gate enables. Release 1.3's
  tree had the same hold misses before repair (-10.8 ps at FF), and its repair
  had put the delay at the endpoints. The hold repair at the tree and at
  global route now leaves the ready's port net and its buffers' nets alone
  (``set_dont_touch`` while it runs), so the delay goes to the endpoints.
- T3 is the flow of the whole run. At the tree: clock power above the gates
  3.36 mW at TT (release 1.3: 3.30 mW), cell area 8,837.7 um2 (8,792.6
  um2), insertion of ``core_clk`` at SS 199.5 to 358.5 ps (225.8 to 338.2 ps).
  The latest pins are on a leaf of ``ingress.head_gate.icg_part11``, behind a
  builder leaf that stayed ``BUFx4`` (66 ps at SS), and one of the 13 pins on
  that leaf is ``spare_g7_dff``; the spare lies within the leaf's span.

At the global route (T3's tree, the whole run's stage scripts), the stage
figures read setup at SS +21.7 ps (release 1.3: +3.6 ps), the ready +21.7 ps
and the egress outputs +51.8 ps, hold at FF +3.9 ps, 1,567 hold buffers
(2,159), clock-pin slew at TT at most 56.5 ps (72.4 ps) and insertion of
``core_clk`` 205.1 to 369.7 ps (231.1 to 357.3 ps).

Leaf split at global route:

- Split inside the global route's incremental session, the new nets had no
  route, 28 clock pins stayed over the limit, and ``repair_design`` stopped
  with EST-0104 (inconsistent parasitics state).
- Split after a first global route and routed again in the same session,
  every pin came under the limit, but ``repair_design`` stopped with EST-0104
  again.
- The split now has a stage of its own (``5_0_leaves``, ``flow/leaf_route.tcl``),
  which routes the block, splits the leaves, legalizes and routes again, and
  writes its database; the global route stage starts from it. It split 6
  leaves and left no clock pin over 62 ps at SS.

Sign-off before detailed route
------------------------------

``structure``, ``equiv``, ``gatesim`` and ``rtl`` ran on T2's tree-stage
database with the spare groups, from a scratch configuration in the build
folder (its own ``--out``):

- ``structure`` passed (7 of 7), with the spare gates' constant outputs and
  tied inputs among the listed ones (114 and 161).
- ``gatesim`` passed (24 of 24) and ``rtl`` passed.
- ``equiv`` failed its item ``registers``: 56 of 12,076 registers' next
  states undecided, all of them spare flip-flops; why the other six were
  decided was not looked into. A spare flip-flop has no counterpart in the
  synthesised netlist, and 'signoff help closing' (ECOs) says that spares
  need no entry.

This is listed in ``signoff/pending`` as a ``tool:`` row. The new own check
``spares`` (``make own-spares``, ``checks/spares.tcl``) stands in: every spare
input is tied low but the flip-flops' clock and scan pins, and every spare
output reaches nothing but scan inputs and scan outputs, so with ``scan_en``
low no spare reaches the function. It fails on a database in which a
functional flip-flop's D is taken from a spare's output (``make
own-checks-bad``, case ``spares_to_logic``).

Findings of release 1.3
-----------------------

Clock-pin slew. ``make slew-error`` (``flow/slew_error.tcl``,
``flow/slew_error.py``) compares each of the 903 clock leaves' worst pin
slew at the tree's estimate, at global route and as routed, at SS and TT. On
release 1.3's whole run the 25 pins over 60 ps at TT lay below three sparse
FIFO leaves (``fifo_3.entries[1]``, ``fifo_2.entries[0]`` and
``fifo_3.entries[5]``, each ``BUFx12`` with 26 pins over 45 to 47 um), which
the tree read at 40 to 42 ps at SS and the route took to 70 to 75 ps at TT.
Their wire delay to the last pin was 5 to 6.5 ps at the tree and 22 to 24 ps
as routed (long M2 and M3 detours), and a larger cell gained 3.5 ps. The
global route's estimate erred by at most +8.2 ps at TT (+2.7 ps at the 99th
percentile), so leaves are now split where it reads a clock pin over 62 ps
at SS, about 57 ps at TT.The whole run's global route split 6 leaves, and the ECO
stage found no clock pin over 60 ps at TT as routed (its report's first line:
``TT as routed: setup 115.8 ps ... clock-pin slew 58.5 ps (0 pins over 60
ps)``); against its own 54 ps target it still resized two leaf drivers and
moved 3 pins of one leaf to a new buffer.

SRAM clock feeds. The tree chose each feed at SS against the mean of the
SRAM's input registers, but it found only three of the 108 (those whose names
have no brackets). The feed is now chosen on the earliest of all 108 at SS
and at FF (specification, Clock trees).The leads of the final blocks, from the stage figures
(earliest input register less the clock pin, in ps):

====== ========== ========== ========== ==========
SRAM   1.3 SS     1.3 FF     1.4 SS     1.4 FF
====== ========== ========== ========== ==========
a0     -4.9       -4.8       +7.0       -6.4
a1     -2.2       -3.9       +14.0      -4.5
a2     +0.6       -1.3       +1.8       -0.9
a3     +1.6       -1.5       +2.5       -1.0
b0     +12.7      +3.8       +24.5      +11.2
b1     +21.3      +8.2       +63.6      +37.7
b2     +39.6      +22.7      +68.4      +49.7
b3     +29.0      +15.3      +67.5      +39.7
====== ========== ========== ========== ==========

Tile B now meets the aim of 20 ps at SS and 10 ps at FF, and ``bank_b0``'s
worst hold path is no longer the block's. Tile A misses it: no tree net within
40 um of its clock pins is early enough, so each feed falls back on the one
with the largest lead at FF. Its earliest input registers are the address
registers, whose paths to the SRAM pins are long (``bank_a0``'s worst had
+28.3 ps of hold at FF at T2's tree), and the final block has no hold buffer
at an SRAM input.

Hold margin. On release 1.3's second whole run (``make hold-error``), the
12,901 endpoints within 30 ps of a hold miss at FF had an estimate error of
+6.6 ps at the 99th percentile, +13.2 ps at the 99.9th and +20.3 ps at
worst, and 45 of them over 10 ps. The specification (Clock trees) now derives
the three steps from these figures: 10 ps after the tree, 10 ps at global
route, and 5 ps at FF on the extracted block, which repairs the few tens of
endpoints that the estimate misreads. The ECO stage's report counts its hold
buffers. In the whole run the ECO stage added 6 hold buffers at FF
(``hold buffers added at FF: 6``), and hold at FF ended at +5.07 ps.

README. It went from 27,089 to 7,984 characters: the block, the targets of
the current and previous release, the releases with their commits, what is
closed and open, and how to run. Each release's story stays in its record.

Whole run
---------

Stage times on 8 threads: synthesis 68 s, placement stages 6 min, tree 7 min,
leaf split 6 min, global route 7 min, detailed route 51 min with no marker
left, ECO 27 min (55 nets routed again, no marker), sign-off 16 min.

======================================= ================= =================
Goal (``signoff/mts.toml``)             Release 1.3       Release 1.4
======================================= ================= =================
``period_core_clk_ns`` (at most 0.909)  0.909             0.909
``setup_slack_ns`` (at least 0)         +11.9 ps          +14.3 ps
``power_mw`` (at most 78.0)             73.66             73.71
``clock_power_mw`` (at most 6.0)        5.29              5.38
``cell_area_um2`` (at most 9,500)       8,841.0           8,880.4
======================================= ================= =================

The rest of sign-off: setup at TT +115.6 and FF +152.0 ps, ``shift`` +93.6 ps
at SS; hold +22.3 ps at SS, +12.8 ps at TT and +5.07 ps at FF; clock-pin slew
at TT 53.6 ps; insertion of ``core_clk`` 184.1 to 331.7 ps and of
``cfg_clk`` 263.0 to 312.6 ps at SS (own check); clock skew 53.9 ps; IR drop
0.80% (VDD) and 0.96% (VSS); DRC 0 (33,862 markers of the stock classes);
LVS passes; 51,900 placed cells; chunk time 2,388 cycles. The own checks
(scan shift, reset state, clock latency, SLVT share 7.09%, outline, floorplan,
spares) and the views check passed. The floorplan check compares the chains
by clock and ports, which did not change, so its record stays as it was. The
own checks' planted faults (``make own-checks-bad``) on the whole run's final
block first missed one case: the SLVT share fault swaps every third LVT cell,
and odb refused to change the master of a ``dont_touch`` spare gate, so the
fault could not be planted. With the spare cells left out of the swap
(``tests/cases/slvt_share_swap.tcl``), every own check failed on its fault,
the new ``spares_to_logic`` case included.

Clock power by part, from sign-off's instance power at TT: the gates' leaf
buffers 1.52 mW (710), the balance buffers 1.47 mW (594), the builder's
leaves 1.06 mW (112), the gates 0.61 mW (364), the builder's trunk 0.53 mW
(31), and the SRAM feeds and ``cfg_clk`` delay 0.20 mW (18).

Figures from the flow's own reports:

================================================ ============= ====================================
Figure                                           Release 1.3   Release 1.4
================================================ ============= ====================================
Spare groups; cells; area                        none          62; 806; 90.4 um2
Cells by type                                    none          ``SDFHx1`` 62, ``NAND2x1`` 124,
                                                               ``NOR2x1`` 124, ``INVx1`` 124,
                                                               ``AOI22x1`` 62, ``OAI22x1`` 62,
                                                               ``XOR2x1`` 62, ``BUFx4`` 62,
                                                               ``TIELOx1`` 124
Farthest flip-flop from a whole group            none          24.1 um placed, 24.4 um final
Clock pins over 60 ps at TT as routed, before    25            0 (58.5 ps at most)
the ECO stage
SRAM leads at SS and FF                          ``bank_b0``   tile B at least +24.5 and +11.2 ps,
                                                 +3.8 at FF    tile A +1.8 to +14.0 and -6.4 to
                                                               -0.9 ps
Hold buffers (logic, SRAM, scan, data)           2,166 (1,364, 1,573 (979, 0, 546, 48)
                                                 0, 571, 231)
Hold buffers the ECO stage adds                  7             6
Hold at FF                                       +4.998 ps     +5.07 ps
Router markers on spare cells after detailed     none          none (no marker on the block)
route
================================================ ============= ====================================

Before and after
----------------

Stage figures (one corner a session, SS unless named; placement from the
stage's report and ``make placed-timing``, release 1.3's from its trial 5 and
release 1.4's from the trial build, whose placement equals the whole run's;
clock power at TT with the flow's default activity on the tree and global
route, and sign-off's on the final block).

========================= ========= ========= ========= ========= ========= ========= ========= =========
Figure                    1.3 place 1.4 place 1.3 tree  1.4 tree  1.3 grt   1.4 grt   1.3 final 1.4 final
========================= ========= ========= ========= ========= ========= ========= ========= =========
Setup (ps)                +2.3      +2.1      +27.5     +32.2     +3.6      +21.7     +11.9     +14.3
Placed with leads (ps)    +5.6      +5.9
``m_axis_tready`` (ps)                        +27.5     +32.2     +3.6      +21.7     +14.8     +36.0
Egress outputs (ps)                           +39.5     +41.6     +51.1     +51.8     +73.8     +77.6
Ingress inputs (ps)                           +76.5     +91.8     +25.9     +81.2     +26.5     +79.4
Insertion max (ps)                            338.2     358.5     357.3     369.7     321.1     331.7
Clock above gates (mW)                        3.30      3.36      3.43      3.51
Clock network (mW)                                                                    5.29      5.38
Hold buffers                                  1,882     1,370     2,159     1,567     2,166     1,573
Clock-pin slew TT (ps)                        38.3      38.3      72.4      56.5      50.5      53.6
Cell area (um2)           8,524.5   8,618.3   8,792.6   8,837.7   8,838.8   8,879.4   8,841.0   8,880.4
========================= ========= ========= ========= ========= ========= ========= ========= =========

The ready gains most: the hold repair no longer delays its own nets, and the
global route's repair, which release 1.3 ran into at +3.6 ps, now starts
from +21.7 ps. The ingress inputs keep their delay cell as port buffer, but
the hold repair added fewer delay cells behind it. At the tree the hold buffers
fell from 1,882 to 1,370, 183 of them at flip-flop D pins and 330 at logic
inputs. T3 changed the spares, the SRAM feeds and the ready's nets at once,
so the drop is not laid to one of them; the message of commit ``2e70322``
calls the D-pin buffers SRAM data-input buffers, which they are not (none of
either release's hold buffers is at an SRAM input). The latest insertion rose by
10.6 ps on the final block, on a ``fifo_3`` leaf; it stays 18 ps under the
limit.

Worst paths of the final block
------------------------------

Sign-off's functional mode, the five worst setup paths at SS and hold paths
at FF:

===== ======= ======================================= ======================================================= ======================================
Check Slack   Start                                   End                                                     What limits it
===== ======= ======================================= ======================================================= ======================================
SS    +14.3   ``bank_a2.read_flight``                 ``sort_lanes.onehot[45]``                               an ungated ``SDFHx1`` driving 23 fF
                                                                                                              (294 ps of slew, 181 ps to its output)
                                                                                                              into a buffer of 37 loads, then ten
                                                                                                              cells
SS    +17.1   ``fifo_0.dest_slots[7]``                ``fifo_0.entries[5].entry_gate.icg_part2/ENA``          the FIFO's slot order into an entry
                                                                                                              gate's enable, release 1.3's worst
SS    +19.9   ``bank_a2.read_flight``                 ``sort_lanes.onehot[37]``                               the same as the first
SS    +20.3   ``bank_a2.read_flight``                 ``sort_lanes.onehot[33]``                               the same as the first
SS    +21.1   ``bank_a2.read_flight``                 ``sort_lanes.onehot[41]``                               the same as the first
FF    +5.07   ``counters.chunk_count[11]``            ``csr.read_data[11]``                                   ``core_clk`` counters into the
                                                                                                              ``cfg_clk`` register file through two
                                                                                                              cells, with the register file clocked
                                                                                                              38 ps later at FF; no hold buffer
FF    +5.13   ``counters.stall_count[21]``            ``csr.read_data[21]``                                   the same
FF    +5.20   ``counters.stall_count[28]``            ``csr.read_data[28]``                                   the same
FF    +5.37   ``counters.raw_count[31]``              ``csr.read_data[31]``                                   the same
FF    +5.49   ``counters.chunk_count[13]``            ``csr.read_data[13]``                                   the same
===== ======= ======================================= ======================================================= ======================================

The register names leave out the ``$_DFF..`` suffix of synthesis.

What to try next
----------------

- ``equiv`` and the spare flip-flops: the command should match a register
  that the synthesised netlist lacks and whose next state is its own or a
  tied input; until then the own check ``spares`` stands in.
- Tile A's SRAM feeds: a feed from the upper tree, with the buffer at the
  feed's load and its output routed to the SRAM pin, in place of the 40 um
  search around the pin.
- Setup: ``bank_a2.read_flight`` is an ungated flip-flop at its x1 size with
  23 fF on its output; upsizing it, or a buffer for its far loads, is
  untried.
- Insertion: the latest pins (331.7 ps) lie below a builder leaf kept as
  ``BUFx4``; a leaf sized for the arrival of its branch, not only for slew,
  is untried.
- The leaf split costs a stage of 6 minutes, most of it two global routes; a
  split inside the global route stage stopped twice on EST-0104.
- Spare placement: sites reserved before global placement would keep the
  groups exactly on the grid, where the free-window search moved them by up
  to 3 um.

