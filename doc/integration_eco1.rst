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
  ``core_clk`` arc on that pin where release 1.0 had none. Its timing is in
  the egress table below. The receiver reads it in row 3 of the beat with
  ``m_axis_tlast``; everywhere else it is 0.
- Scan chain 8 is one flip-flop longer (798), since the new register is
  stitched into it. A chain of even length returns its input as shifted in, so
  chain 8 no longer inverts.
- The views are built from the ECO's database into ``build/eco1/views`` by
  ``make signoff`` (or ``make eco1-final``), with the same scripts and in the
  same form as release 1.0's.

The figures below are from the ECO's run on the rebuilt release 1.0 database,
written by ``doc/integration_tables.py``. Clock insertion, power and IR drop
move by less than their last digit from release 1.0's.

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
