Runs 13 to 15: scan chains by clock leaf, delay cells and a smaller hold margin
===============================================================================

Layout run 12, rebuilt on this machine from commit 8e12c9c, gave the same
layout and sign-off figures as before (sign-off run 3). Its timing repair after
the clock tree found 2,838 hold violations, worst -69.7 ps, and inserted 3,210
hold buffers. The final netlist had 3,765 cells named as hold buffers (2,817
BUFx2 and 948 BUFx4), and utilization rose from 55.5% placed to 58.5% final.

Cause
-----

The chains were stitched by location after global placement, before the tree
existed. The tree then gave 517 leaf buffers over 8,154 sinks, and most shift
paths ran between two leaves. At the fast corner such a path has about 40 ps
of clock-to-QN against up to 23 ps of leaf skew, 8 ps of hold uncertainty,
7 ps of hold time and the 15 ps flow margin, less the common clock path's
credit. A typical path from the probe on 4_cts.odb::

    slice[1].u_fwd_queue.entry_slot[8].data[20]/QN to entry_slot[4].data[24]/SI
    launch clock 134.8 ps, capture clock 152.6 ps, reconvergence -7.6 ps
    clock-to-QN 40.3 ps, library hold 7.2 ps, slack 14.9 ps after one buffer

Fixes
-----

Each fix was judged after clock tree synthesis, from the same placed database.

* Run 13. The clock tree stage stitches the chains again
  (``scan_restitch_by_leaf`` in flow/scan.tcl). Leaves run in a serpentine of
  16 columns, each leaf's flops in a nearest-neighbour path, and eight chains
  of 1,017 or 1,018 flops are cut from that order. The reset synchroniser's
  stages stay adjacent, so no chain ends on the first stage. 7,614 of 8,130
  shift paths now stay on one leaf.
* Run 14. The kit's RVT delay cells (HB1xp67 to HB4xp67) are freed for hold
  repair after the tree. The platform bars every ``*xp*`` cell and with them
  these.
* Run 15. The hold margin of the flow came down from 15 to 11 ps, from a
  correlation of the flow's hold slack after the tree with sign-off's over the
  same endpoints (below), and the run went on to the GDS.

Correlation of the hold margin
------------------------------

``scripts/hold_slack.tcl`` wrote the hold slack of every D and SI pin, once
from the flow's database after the tree with its placement estimate, and once
from the final DEF of run 12 with sign-off's FF extraction in the func and
shift modes. ``scripts/hold_correlation.py`` compared the two.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 18 18

   * - Flow slack after the tree
     - Endpoints
     - Sign-off minus flow, worst
     - 1st percentile
     - Worst sign-off slack
   * - 14 to 20 ps, SI pins
     - 1,579
     - -4.6 ps
     - -2.5 ps
     - +13.1 ps
   * - 14 to 20 ps, D pins
     - 194
     - -4.1 ps
     - -4.1 ps
     - +13.0 ps
   * - 20 to 60 ps, all
     - 11,017
     - -34.0 ps
     - -5.0 ps
     - +9.0 ps

Endpoints that repair leaves near the margin lose at most 4.6 ps at sign-off.
The top level reads hold inside a block 4 to 6 ps worse than the block alone,
so the margin is 4.6 ps plus 6 ps, rounded up to 11 ps. The larger losses
further from the margin are on port paths, whose budgets move with the mean
clock arrival after routing. Sign-off's worst hold of run 12 (+9.0 ps) is one
of them, and run 15 keeps it positive.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Run 12
     - Run 13
     - Run 14
     - Run 15
   * - Hold violations after the tree
     - 2,838
     - 458
     - 451
     - 335
   * - Hold buffers inserted after the tree
     - 3,210
     - 807
     - 426
     - 316
   * - Utilization after the tree (56.5% before repair)
     - 58.2%
     - 56.9%
     - 56.6%
     - 56.6%
   * - Hold buffers in the final netlist
     - 3,765
     - not routed
     - not routed
     - 634 (313 HB cells)
   * - Final utilization, without fill
     - 58.5%
     - not routed
     - not routed
     - 56.7%
   * - Sign-off setup, SS
     - +41.5 ps
     - not run
     - not run
     - +39.2 ps
   * - Sign-off hold, FF, every mode
     - +11.1 ps
     - not run
     - not run
     - +11.7 ps
   * - Sign-off power at the peak workload
     - 31.7 mW
     - not run
     - not run
     - 31.5 mW (signoff-4, same layout)

Run 15 was judged by ``signoff run --only slack,electrical,clocks`` (54,
19 and 15 items passed). Hold repair also swapped 197 input, 89 output and
98 setup-repair buffers for delay cells, so 697 HB cells stand in the final
netlist in all. Power comes from sign-off run 4, which rebuilt run 15's flow from a clean
clone as layout run 16 and gave the same layout.

Run 15 was rebuilt from its floorplan with the content-stamped stages and gave
a byte-identical DEF and netlist.
