Run 01: detailed routing left violations at the macro pin edges
===============================================================

The first full run reached detailed routing in about ten minutes. Global routing closed with no overflow, setup at
+18 ps and hold at +10 ps, but the router ended with 463 violations and the final report then refused to extract
73 nets that touched other nets. You can see the same symptoms in any run of the flow before run 03.

Where the violations were
-------------------------

Every marker lay within 0.1 um of the pin edge of a fill copy, 340 at port 0 (x = 29.4 um) and 114 at port 2
(x = 82.0 um). A few lines of the DRC report:

.. code-block:: text

   violation type: Short
   	srcs: net:_08209_ net:_08210_
   	bbox = (29.3760, 2.3570) - (29.4000, 2.5310) on Layer M5
   violation type: Metal Spacing
   	srcs: net:_08209_ net:VDD
   	bbox = (29.4240, 2.5200) - (29.4490, 2.5440) on Layer M4

.. list-table::
   :header-rows: 1

   * - Layer
     - Spacing
     - Short
     - End of line
     - Cut spacing
   * - M4
     - 219
     - 103
     - 101
     - 0
   * - M5, V5, M6
     - 2
     - 13
     - 19
     - 6

Diagnosis
---------

The macro pins are 24 nm squares at the very edge, 144 nm apart, and the macro's own M4 supply stripes start 48 nm
inside the edge. A pin reached on M4 from the channel is clean. A via dropped straight onto a pin widens the M4
shape to 35 nm from the edge, which breaks spacing to the supply stripe, and its M5 landing sits on the same track
as the next pin's. The router did this wherever an M5 track runs over the pin column. At port 0 the pin centre lies
exactly on an M5 track, and at port 2 within 12 nm. Most of these nets leave the macro eastward over its back,
because much of the logic that reads the fill copy sits east of it, so they climb to M6 at the pin edge.

Two further crowding sources were found. The core grid put an M5 strap pair 0.64 um from the port 0 fill edge,
with a via stack to M2 in every row, and the macro grid put its first M5 straps 0.54 um inside the west-facing
macros but 2.2 um inside the mirrored ones.
