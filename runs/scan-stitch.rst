Scan stitch by clock gate
=========================

The first stitch cut the scan flip-flops of ``core_clk`` into 15 slabs of
equal count from west to east, and ran each chain north through one half of
its slab and south through the other, by location only. After the tree, the
flip-flops under different clock gates differ in arrival by up to 170 ps at
SS, so a scan link between two of them is a hold path with that much skew.
The stitch now keeps the flip-flops on one clock net together within each
half of a slab: the clock nets are visited by the mean height of their
flip-flops, and each net's flip-flops by height. Slabs, chain lengths and
ports are unchanged.

Both runs below were made with the flow's stage scripts from the global
placement on, on the same synthesized netlist and floorplan: the first in a
clean clone at commit ``bcc1b20`` on 8 threads, the second in the working
tree with the new stitch (committed as ``fd39828``) on 6 threads.

Links between flip-flops of different clock nets were counted on the placed
database (a scan input whose driver, through buffers, is a scan flip-flop on
another clock net). The stitch prints the count since ``fd39828``.

::

   before: scan_stitch: links between flip-flops 24993 um in all, longest 76.9 um
   after:  scan_stitch: links between flip-flops 80645 um in all, longest 164.4 um
           scan_stitch: 485 links join flip-flops of different clock nets

Repair after the tree, hold at 10 ps margin:

::

   before: [INFO RSZ-0046] Found 8268 endpoints with hold violations.
           final |  0 | 14657 | 0 | +5.3% | -44.840 | -1503.439 | fifo_1.entries[6].data[54]$_DFF_P_/SI
   after:  [INFO RSZ-0046] Found 2548 endpoints with hold violations.
           final |  0 |  5616 | 0 | +2.0% |  10.001 |     0.000 | compare.lanes[0].row_subtract[125]$_SDFFCE_PP0P_/SI

============================================ ============== ==============
Figure                                       Before         After
============================================ ============== ==============
Links across clock nets (of 11,979)          7,788          485
Scan link wire (um)                          24,993         80,645
Hold endpoints to repair after the tree      8,268          2,548
Hold buffers after the tree                  14,657         5,616
After the tree: setup WNS at SS (ps)         +9.3           +12.8
After the tree: hold WNS at SS / FF (ps)     -27.5 / -44.5  +23.9 / +5.6
Global route: overflow                       0              0
Global route: setup WNS / TNS at SS (ps)     -5.4 / -7.7    +3.6 / 0
Global route: hold WNS at SS (ps)            -60.4          +9.6
Global route: hold WNS / TNS at FF (ps)      -73.1 / -1,585 -6.8 / -43.3
Global route: cell area without macros (um2) 10,102         9,472
Global route: total wire (um)                733,196        778,226
============================================ ============== ==============

The scan links are three times as long, since flip-flops of one clock gate
spread over the height of a slab and the runs go up and down between
nets. The global route still has no overflow (M3 at 43% of its tracks, the
fullest layer). The hold misses left at global route at FF are within 7 ps,
on scan links and on a few functional paths into ``bank_b3``, and are the
work of the repair on the routed database.
