Integration notes for mts
=========================

The block is one flat hard macro of 174.528 x 218.160 um in ASAP7, with the
ports of the interface document (Interface of mts) on three edges and its
supply pins on M7. The top places eight copies, one per proving cluster. This
note says what the top must provide and what it can rely on.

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

Egress receiver
---------------

The receiver must start a new chunk at every beat whose row 0 has the
``first`` bit set and discard any chunk that it has not finished, because a
core reset abandons a chunk without sending ``m_axis_tlast`` (interface
document, Framing).

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 are on ``core_clk`` with 797 or 798 flip-flops each, and chain 15 is on
``cfg_clk`` with 38. The scan flip-flops have only an inverted output and the
links have no inverters, so a chain of odd length returns its input inverted
and one of even length returns it as shifted in. ``scan_en`` must be 0 in functional operation.

Views
-----

``make views`` builds the hand-off views from the final database into
``build/flow/views``, and ``make signoff`` builds them too:

================ ==============================================================
View             Contents
================ ==============================================================
``mts.gds``      The layout (``build/flow/results/6_final.gds``), with the SRAMs
                 as empty cells to be replaced by their own layout
``mts.lef``      Abstract: outline 174.528 x 218.160 um, pins, obstructions on
                 the layers used
``mts_SS.lib``,  Liberty timing models at SS, TT and FF, each written in a
``mts_TT.lib``,  session with only that corner's libraries loaded, with the
``mts_FF.lib``   port driver taken off so that the top's own drivers count
``mts.v``        The final netlist without fillers and taps
``mts.sdc``      The functional constraints as read on the final block, with
                 the clock references of the port budgets resolved
``mts.spef``     Parasitics extracted with the platform's rules
================ ==============================================================

The views were first written from the routed block of the first whole
sign-off run (commit ``fd39828``); the top has not read them yet, and no
flat timing with a top has been run. At FF the model gives 333 ps from
``core_clk`` to ``m_axis_tvalid`` at the smallest load, 411 ps at TT and
555 ps at SS.
