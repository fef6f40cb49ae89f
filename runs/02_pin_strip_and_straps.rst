Run 02: supply straps moved off the pin edges
=============================================

This run tested the crowding found in run 01 by clearing the M5 supply straps from the strip beside every pin edge.
It did not help, so the cause lies at the pins themselves.

Change
------

- Each macro got a halo of 1.62 um on both sides. The rows, the cells and the core grid's straps now stop 1.62 um
  short of each pin edge. The halo had been given as a box with the pin side larger than the back, which the tools
  read lowest side first, so the rows and the core straps had stopped only 0.54 um from the pins.
- The macro grid was split by orientation, so that its first M5 strap lies 2.1 um inside the pin edge of both the
  plain and the mirrored copies.
- With this, no supply wire above M2 lies within 2 um of any pin edge, and each channel keeps one core strap pair
  near its middle.

Result
------

Global routing had no overflow. The router ended with 479 violations, nearly all again at the port 0 and port 2 fill
copies (348 and 123), on the same layers and at the same offsets from the edge as in run 01. The channel rows
shrank from 7.4 um to 5.2 um without harm to timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Setup at global route (ps)
     - +45.7
     - +39.4
   * - Hold at global route (ps)
     - +10
     - +10.2
   * - Hold buffers after the tree, at global route
     - 1,943, 857
     - 1,651, 797
   * - Router violations
     - 463
     - 479

The fill copies of ports 0 and 2 are those whose pin column lies on or within 12 nm of an M5 track. The
mirrored copies, whose pins fall between tracks, stayed clean in both runs.
