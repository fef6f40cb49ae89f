Run 06: routing from M2, zero violations and a GDS
==================================================

Run 03 left one violation, an M1 corner spacing within a single net at a pin of an AOI221x1 cell
(x = 86.6 um, y = 64.2 um). Run 04 left the same kind of marker at the same cell, so it did not depend on the clock
tree. Both markers lay on a router wire at an M1 pin of the cell, and M1 carried only 350 um of the 258,000 um of
signal wire.

Change
------

Routing now starts at M2 (MIN_ROUTING_LAYER). Pins on M1 are still reached, by vias from M2. The signals stay within
M1 to M7, as the floorplan targets ask, and the floorplan check now accepts M1 or M2 as the lowest layer. The macro
clock pins are back on the tree builder's own macro tree (records 04 and 05). The clock wires are still estimated on
M5.

Result
------

The router finished with no violation, and its DRC report is empty. The final report extracted every net and the
flow wrote the GDS, with the fakeregfile left empty in the merge as the flow settings allow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 03
     - Run 06
   * - Router violations
     - 463
     - 1
     - 0
   * - Overflow at global route
     - 0
     - 0
     - 0
   * - Setup at global route (ps)
     - +45.7
     - +13.2
     - +32.4
   * - Setup, extracted (ps)
     - not reached
     - +26.5
     - +36.8
   * - Hold, extracted, slow and fast (ps)
     - not reached
     - +8.0
     - +9.0
   * - Hold buffers after the tree, at global route
     - 1,943, 857
     - 1,651, 804
     - 1,713, 798
   * - Clock latency, skew (ps)
     - not kept
     - 239 to 268, 29
     - 244 to 275, 31
   * - Cell area (um2), utilization
     - 7,878, 58%
     - 7,838, 58%
     - 7,855, 58%
   * - Signal wire (um), vias
     - 258,095, 378,771
     - not kept
     - 259,767, 381,332

The worst hold ends are scan inputs, for example
``slice[1].u_fwd_queue.entry_slot[8].data[41]$_DFF_P_/SI`` at +8.99 ps. The worst setup is +36.8 ps.

Sign-off's own checks were then run on this database, in two partial runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - placement, grid, macros
     - pass
     - cell area 5,540 um2, core 13,625 um2
   * - routing
     - pass, 5 of 5 items
     - 259,770 um of signal wire, no open, short or marker
   * - slack, three modes, slow and fast
     - pass, 54 of 54 items
     - setup +46.8 ps, hold +8.9 ps

Paths through the fakeregfile are estimates, because its timing views are typical only. Not run: the rest of
sign-off (drc, lvs, ir, power, electrical and the checks before layout).
