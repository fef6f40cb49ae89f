Orpine-SF integration notes
===========================

Orpine-SF is one flat, hardened block, ``orpine_sf``, that you place beside
the core's coherence agent. Every wide interface faces the agent on the north
edge, and the block draws its supply only from the bumps directly above it.
These notes give you what you need to place, connect, feed and time it. The
ports, the registers and the rules that the agent keeps are in the Orpine-SF
interface, and the design is in the Orpine-SF specification.

Hand-off views
--------------

Each view is built from the routed layout by its own make target and lands in
``build/handoff/``. ``make handoff`` builds them all and then checks each one
against the routed layout, and it fails if a view is missing or does not match.

.. list-table::
   :header-rows: 1
   :widths: 16 16 38 30

   * - View
     - Target
     - Files in ``build/handoff/``
     - Notes
   * - Layout
     - ``make handoff``
     - ``orpine_sf.gds``
     - the routed block with its cells merged, copied from ``make gds``
   * - Abstract
     - ``make lef``
     - ``orpine_sf.lef``
     - outline, signal pins, VDD and VSS pins on the M9 straps, and every
       layer that the block uses blocked over the whole die
   * - Timing
     - ``make liberty``
     - ``orpine_sf_slow.lib``, ``orpine_sf_typical.lib``,
       ``orpine_sf_fast.lib``
     - one per corner, each written in a session with only that corner's
       libraries, from the func constraints
   * - Netlist
     - ``make netlist``
     - ``orpine_sf.v``
     - final routed netlist with the scan chains stitched
   * - Parasitics
     - ``make spef``
     - ``orpine_sf_slow.spef``, ``orpine_sf_typical.spef``,
       ``orpine_sf_fast.spef``
     - extracted from the final layout, one per corner, with the kit's
       single set of extraction rules, so the three files are equal
   * - Constraints
     - ``make sdc``
     - ``orpine_sf_func.sdc``, ``orpine_sf_shift.sdc``,
       ``orpine_sf_capture.sdc``
     - one per mode, in ps and fF, with each port delay counted from a
       register clock pin of the routed tree

The slow corner is SS at 0.63 V and 100 C, the fast corner FF at 0.77 V and
0 C, and the typical corner TT. The Liberty views carry the block's clock
insertion delay in their port arcs. They are written without the port drivers
and the global 5% derates of the constraints, so that your own driver and
derates apply to the block once, as to any other cell. The macros have a
typical view only, so every figure that passes through them is an estimate,
and the views keep the 10% derate on them. The IR map of each rail
at 1.25 times peak power comes from the full sign-off run and is kept with its
run record.

Placement and pins
------------------

The die is 178 x 89 um, long edge north, the smallest that holds the bump
columns, and its exact outline is in the abstract. Place the block with the agent to its north. The 389 north pins
follow the agent's pin order, west to east: channels 0 to 3, each with its
snoop, credit and response pins, then the forward, fill and configuration
pins, every bus LSB first. The Orpine-SF interface lists every bit with its
position. The 20 south pins carry ``clk``, ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` in that order, west to
east.

The block routes signals on M1 to M7 and uses M8 and M9 for its own grid, so
route no top-level signal across it.

Bumps and power grid
--------------------

The block is fed only from the bumps on its own outline, on a 50 um grid offset
25 um from its lower-left corner:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - x, um
     - y, um
   * - VDD
     - 25, 125
     - 25, 75
   * - VSS
     - 75, 175
     - 25, 75

Put the eight bumps at exactly these points. The block's M9 straps run north to
south under every bump column and its M8 straps east to west. Join nothing else
to its grid.

The specification's limit is a static drop of 3% per rail at 1.25 times peak
power, which is 2.4% at peak, or 16.8 mV of 0.70 V at the typical corner. The
block takes that whole budget from the bump points to its cell rails. Any drop
above the bumps, in the package or in a top-level grid that feeds them, adds to
it and belongs to the top level's own share of the chip's budget. If you feed
the block through top-level metal rather than bumps at these points, split the
3% between the two levels first, and the block is checked again against its
share. The first estimate of the block's peak power is 50 to 60 mW, with the
VSS bumps at x = 75 um carrying about 28 mA each and those at x = 175 um about
11 mA (estimates, replaced by the figures from the placed design).

Reset sequencing
----------------

* The agent and the slice share ``rst_n``. Every reset of the agent must also
  reset the slice.
* The agent's credit counters reset to 12 together with the slice. The slice
  sends no initial credit pulses.
* ``rst_n`` is asynchronous and may fall at any time. Keep ``clk`` running and
  hold ``rst_n`` low for at least four rising edges.
* The slice enters reset at the second rising edge after ``rst_n`` is sampled
  low. It takes its first snoop and fill in cycle R, the cycle ending at the
  second rising edge after the one at which ``rst_n`` is first sampled high.
* Whenever the slice is reset, the agent must invalidate its whole L1, because
  queued forwards are lost.
* Configure the slice after reset before relying on filtering. The filter is
  off after reset and passes every snoop.

Clock and scan
--------------

``clk`` is the 1.0 GHz mesh clock, a quarter of the DDR5-8000 DRAM clock,
shared with the agent. The port budgets assume that the agent's interface
registers run on the same clock, with the clock tree balanced to the block's
insertion delay. There is no divided or generated clock in the block.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Mode
     - scan_en
     - test_mode
     - clk
     - Notes
   * - func
     - 0
     - 0
     - 1.0 GHz
     - normal operation, reset synchronized
   * - shift
     - 1
     - 1
     - 100 MHz
     - tester clock on ``clk``, asynchronous to the mesh clock
   * - capture
     - 0
     - 1
     - 1.0 GHz
     - at-speed capture, reset synchronizer bypassed

There are eight scan chains, chain k from ``scan_in[k]`` to ``scan_out[k]``,
stitched by location after placement, so they hold about 1,010 flip-flops
each (estimate from the 8,094 registers of the first synthesis, the final
lengths come with the netlist). ``scan_en`` also drives
the test enable of every clock gate. The macros are not on the chains and are
tested by the memory BIST, which you start with a register write and read back
from STATUS.
