Run 07: supply vias on the first rail above the macros
======================================================

From run 02 on, the macro grids took the instance halo, 2 um above each macro, and cut the core straps over that
height. The first M2 rail above each pair lies only 30 nm higher, too close to the cut strap ends for a via, so the
grid builder warned that eight rail pieces had no via up over two strap pitches:

.. code-block:: text

   Rails beside macro slice\[0\].u_snoop_cache.u_fill_copy.u_macro have no via up over two pitches of the straps:
   VSS (23.3400, 37.7910) - (50.2200, 37.8090) on M2 (1 in all).

Change
------

The macro grids now get their halo from pdn.tcl: the instance halo (1.62 um) on the pin and back sides, so that the
strip beside each pin edge stays free of core straps, and 1.08 um on top, under the 2 um row halo. The M5 straps
near the pin edges are unchanged. The grid builder gave no warning.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Router violations
     - 0
     - 0
   * - Setup at global route (ps)
     - +32.4
     - +37.6
   * - Setup, extracted (ps)
     - +36.8
     - +48.4
   * - Hold, extracted (ps)
     - +9.0
     - +5.1
   * - Sign-off setup, hold (ps)
     - +46.8, +8.9
     - +53.3, +3.2
   * - Hold buffers after the tree, at global route
     - 1,713, 798
     - 1,546, 639
   * - Cell area (um2), utilization
     - 7,855, 58%
     - 7,830, 57%

Sign-off's placement, grid, macros, routing and slack checks passed. The worst hold is an input at the fast corner,
``snp0_addr[30]`` to ``slice[0].u_port_in.s1_addr[30]$_DFF_P_/D`` at +3.2 ps, which leaves less than the 4 to 6 ps
that a top level can lose.
