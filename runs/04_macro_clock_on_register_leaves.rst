Runs 04 and 05: macro clock pins hung on the register tree
==========================================================

After the tree and at global route, run 03 inserted 1,651 and 804 hold buffers. These runs tested the usual cure
for macros that the tree builder clocks apart from their registers: take the macro clock pins off the clock net
before the tree is built, then connect each to the nearest register leaf that buffers alone drive from the same
clock. Both runs also estimated clock wires with M5's resistance instead of the platform's default.

Where the hold buffers go
-------------------------

A count of the sink behind each hold buffer after the tree showed that the macros were not the cause.

.. list-table::
   :header-rows: 1

   * - Sink of the hold buffer
     - Run 04 (read clocks moved)
     - Run 05 (all macro clocks moved)
   * - Scan input of a register
     - 1,015
     - 1,017
   * - Next hold buffer of a chain
     - 390
     - 948
   * - Data input of a register
     - 236
     - 269
   * - Other logic
     - 48
     - 281
   * - Macro input
     - 14
     - 320
   * - Total after the tree
     - 1,695
     - 2,484

Run 04 found only the read clocks, so the write clocks stayed on the tree builder's own macro tree. Run 05 moved all
16 clock pins. Each macro clock pin loads 25 fF, as much as about fifty register clock pins, so the leaf that took
two of them slowed down. Scan shift paths into its registers then missed hold by up to 181 ps before repair, and
the macro inputs, now clocked with their registers, needed buffers as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
     - Run 05
   * - Hold buffers after the tree, at global route
     - 1,651, 804
     - 1,695, 894
     - 2,484, 914
   * - Setup at global route (ps)
     - +13.2
     - +16.1
     - +13.6
   * - Setup, extracted (ps)
     - +26.5
     - not reached
     - +20.2
   * - Hold, extracted (ps)
     - +8.0
     - not reached
     - -1.3

Decision
--------

The macro clock pins stay on the tree builder's macro tree. About three fifths of the hold buffers sit on scan
inputs, where a scan chain crosses between leaves of different delay, and the tree builder's macro tree already
keeps the macro inputs nearly free of them. Ordering the chains by clock leaf is the place to cut them further.
The M5 clock wire estimate is kept.

Run 05 also started routing at M2 (record 06) and routed with no violation, but its hold miss rules it out.
