Layout run place-1: first placement on the designed floorplan
=============================================================

The netlist of synth-1 at eight stream registers (27,703 logic cells, 7,758
flip-flops, 226 clock gates) was taken through placement, clock tree and
global route on the first floorplan scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Die and core
     - 178 x 89 um and 164.9 x 82.6 um
   * - Utilization after placement
     - 55.5% (target 54%)
   * - Setup slack at the slow corner after placement
     - +89.5 ps, TNS 0
   * - After the clock tree
     - latency 249 to 269 ps, skew 21 ps, setup +15.3 ps, hold +10.0 ps
   * - After global route
     - setup +17.9 ps, hold +10.3 ps, overflow 0
   * - Highest region density
     - 61.7% (port 1 slice), densest 10 um bin 64.8%
   * - SLVT share
     - 1 to 2% of cells
   * - Floorplan check
     - passed

The closest paths after placement ran from a range base register into a port's
range hit (+89.5 ps) and from the active set bit into an affinity score
(+91.0 ps). Hold repair put in 1,752 buffers after the tree and 890 more at
global route. Detailed routing was first tried in run 01.
