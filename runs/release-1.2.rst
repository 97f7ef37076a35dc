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

.. whole run begins

The whole run is not finished yet.

.. whole run ends
