Trial synthesis settings
========================

The first synthesis of the full RTL (``SCATTER_DEPTH`` 8) was placed twice to
choose the synthesis settings, once with the flow's stock script (ABC in the
synthesis step and the platform's adder map) and once with ``SYNTH_ARGS =
-noabc`` and an empty ``ADDER_MAP_FILE``. Both had LVT first with SLVT
allowed, inferred clock gates and the same floorplan. Timing is the placed
setup slack at the slow corner with ideal clocks, OCV derates and uncertainty,
from ``reports/3_place_timing.rpt``.

=========================== ================ ==========================
Figure                      Stock script     ``-noabc``
=========================== ================ ==========================
Cell area                   about the same   about the same
Setup WNS (ps)              -248             +138.5
Setup TNS (ps)              -1,628           0
Worst endpoints             32-bit counters  ``m_axis_tready`` into the
                            of the counters  sequencer
=========================== ================ ==========================

With ABC in the synthesis step the 32-bit counter increments came out as long
ripple chains, and the counters in ``mts_counters`` failed by a quarter of a
cycle. With ``-noabc`` the same paths had +202 ps, and the flow keeps that
setting. Nothing else was changed between the two runs.

Both runs were made while the flow was being written and their databases were
not kept, so this record gives only the figures above. The chosen setting is
the one that every later run uses.
