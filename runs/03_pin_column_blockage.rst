Run 03: V4 and M5 blocked over the macro pin columns
====================================================

Runs 01 and 02 showed that the router drops a V4 via straight onto a macro pin wherever an M5 track crosses the pin
column. The via's M4 enclosure then reaches 35 nm into the macro and breaks the spacing to the macro's M4 supply
stripes, which start 48 nm inside the edge. Neighbouring pins, 144 nm apart, then share one M5 track.

Change
------

macros.tcl puts a routing blockage on V4 and M5 over each pin column, from 48 nm outside the pin edge to 100 nm
inside it, where the macro's own M4 blockage begins. The router must now leave every pin on M4 toward the channel
and climb to M5 there. Everything else is as in run 02.

Result
------

Detailed routing dropped from 479 violations to one. No marker is left at any macro. The one left is an M1 corner
spacing within a single net, in the logic north of the macros:

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:_18543_
   	bbox = (86.5630, 64.1540) - (86.5800, 64.1610) on Layer M1

The flow then went through the final report (extraction, with no shorted nets) and wrote the GDS. The fakeregfile has
no layout of its own and is left empty in the merge, which is allowed by name in the flow settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Router violations
     - 479
     - 1
   * - Setup at global route (ps)
     - +39.4
     - +13.2
   * - Setup, extracted (ps)
     - not reached
     - +26.5
   * - Hold, extracted, both corners (ps)
     - not reached
     - +8.0
   * - Hold buffers after the tree, at global route
     - 1,651, 797
     - 1,651, 804
   * - Cell area (um2), utilization
     - 7,844, 58%
     - 7,838, 58%

Not checked: sign-off was not run on this database.
