Run 08: hold margin raised to 15 ps
===================================

Run 07 passed sign-off's slack check with only +3.2 ps of hold, on an input at the fast corner. A top level can read
hold 4 to 6 ps worse than the block alone, so the flow's hold margin was raised from 10 to 15 ps. Nothing else
changed.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Router violations
     - 0
     - 0
   * - Setup at global route (ps)
     - +37.6
     - +25.9
   * - Setup, hold, extracted (ps)
     - +48.4, +5.1
     - +40.0, +8.3
   * - Sign-off setup, hold (ps)
     - +53.3, +3.2
     - +51.8, +5.5
   * - Hold buffers after the tree, at global route
     - 1,546, 639
     - 2,979, 649
   * - Cell area (um2), sign-off
     - 5,515
     - 5,627
   * - Cell area (um2), utilization, flow
     - 7,830, 57%
     - 7,942, 58%

Sign-off's placement, grid, macros, routing and slack checks passed, and the flow wrote the GDS. The worst hold is
still an input at the fast corner:

.. code-block:: text

   hold/func/FF  0.00546 ns (at least 0), snp0_addr[32] to slice[0].u_port_in.s1_addr[32]$_DFF_P_/D

The extra 5 ps nearly doubled the hold buffers after the tree. Of the 2,979, 2,253 drive scan inputs, whose hold
slacks crowd between 10 and 15 ps, and only 25 drive macro inputs. Sign-off's hold on the inputs rose by only
2.3 ps, because the flow reads these port paths about 3 ps more kindly than sign-off does. A margin on the port
paths alone, or scan chains ordered by clock leaf, would buy the same hold for far fewer cells. This run is kept as
the current layout.
