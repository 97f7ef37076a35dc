Integration notes for mts release 1.3
=====================================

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

.. generated clocks end

Port timing
-----------

.. generated ports begin

.. generated ports end

Scan
----

.. generated chains begin

.. generated chains end

Power and supplies
------------------

.. generated power begin

.. generated power end
