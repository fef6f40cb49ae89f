Run 05: all macro clocks on register leaves, routed from M2
===========================================================

Run 04 hung only the macros' read clock pins on register leaves, so the write clocks stayed on the tree builder's own
macro tree, and it left the same M1 corner spacing at an AOI221x1 pin as run 03. Run 05 changed two things. The
pre-tree hook took all 16 macro clock pins off the clock net, and the post-tree hook hung each one on the nearest
register leaf that buffers alone drive from the same clock. Routing started at M2 instead of M1. The clock wires were
still estimated with M5's resistance and the hold margin was 10 ps.

The flow scripts first committed, in 6b3f8c8, are those of this run. In them pre_cts.tcl takes every macro pin off
the clock net, post_cts.tcl hangs it on a register leaf, MIN_ROUTING_LAYER is M2 and HOLD_SLACK_MARGIN is 10.

Result
------

The router finished with no violation, and the flow went on through extraction to the GDS. Hold then missed by
1.3 ps. Each macro clock pin loads 25 fF, as much as about fifty register clock pins, so a leaf that took two of them
slowed down. Scan shift paths into that leaf's registers missed hold by up to 181 ps before repair, and the macro
inputs, now clocked with their registers, needed hold buffers as well. Record 04 counts the sink behind every hold
buffer of runs 04 and 05. No report lines of this run were kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
     - Run 06
   * - Macro clock pins on register leaves
     - read clocks only
     - all 16
     - none
   * - Lowest routing layer
     - M1
     - M2
     - M2
   * - Router violations
     - 1
     - 0
     - 0
   * - Setup at global route (ps)
     - +16.1
     - +13.6
     - +32.4
   * - Setup, extracted (ps)
     - not reached
     - +20.2
     - +36.8
   * - Hold, extracted (ps)
     - not reached
     - -1.3
     - +9.0
   * - Hold buffers after the tree, at global route
     - 1,695, 894
     - 2,484, 914
     - 1,713, 798
   * - Hold buffers on macro inputs, after the tree
     - 14
     - 320
     - not recorded
   * - Cell area (um2), utilization
     - 5,545 (flow 7,860), 58%
     - 5,595 (flow 7,910), 58%
     - 5,540, 58%

Decision
--------

The macro clock pins went back to the tree builder's macro tree, and routing from M2 was kept. Run 06 is this run
with the two hooks emptied, and it met hold at +9.0 ps with no router violation (record 06).

Not checked: sign-off was not run on this database. The path, end point and corner of the -1.3 ps hold miss were
not recorded.
