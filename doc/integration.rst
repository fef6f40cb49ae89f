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
``build/handoff/``. ``make handoff`` builds them all, checks each one against
the routed layout, and then writes ``manifest.txt``. It fails if a view is
missing or does not match. The manifest lists every view with its generator,
its size and SHA-256, the routed database and sign-off run that it came from,
and the commit of the scripts that wrote it. Name the layout run with
``make handoff HANDOFF_RUN=...`` so that the manifest carries its name;
without a name the manifest names the layout by its final DEF's SHA-256, which
the run records also give.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - View
     - Target
     - Files in ``build/handoff/``
     - How it is made
   * - Layout
     - ``make handoff``
     - ``orpine_sf.gds``
     - the routed block with its cells merged, copied from ``make gds``
   * - Abstract
     - ``make lef``
     - ``orpine_sf.lef`` (committed)
     - outline, signal pins, VDD and VSS pins on the M9 straps, and every
       layer that the block uses blocked over the whole die
   * - Pin order
     - ``make pin-order``
     - ``orpine_sf_pins.csv`` (committed)
     - every signal pin read from the routed database, checked against the
       Orpine-SF interface
   * - Timing
     - ``make liberty``
     - ``orpine_sf_slow.lib``, ``orpine_sf_typical.lib``,
       ``orpine_sf_fast.lib``
     - one per corner, each written in a session with only that corner's
       libraries, from the func constraints and the one SPEF
   * - Netlist
     - ``make netlist``
     - ``orpine_sf.v``
     - final routed netlist without taps and fill, with the scan chains
       stitched
   * - Parasitics
     - ``make spef``
     - ``orpine_sf.spef``
     - extracted from the final layout once, for every corner
   * - Constraints
     - ``make sdc``
     - ``orpine_sf_func.sdc``, ``orpine_sf_shift.sdc``,
       ``orpine_sf_capture.sdc`` (committed)
     - one per mode, in ps and fF, with each port delay counted from a
       register clock pin of the routed tree
   * - IR map
     - ``make ir-map-handoff``
     - ``ir_map/VDD.png``, ``ir_map/VSS.png``, ``ir_map/drop.txt``,
       ``ir_map/regions.csv``
     - drop of each rail at 1.25 times peak power, from the IR output of a
       sign-off run on the same layout

The slow corner is SS at 0.63 V and 100 C, the fast corner FF at 0.77 V and
0 C, and the typical corner TT. The Liberty views carry the block's clock
insertion delay in their port arcs. They are written without the port drivers
and the global 5% derates of the constraints, so that your own driver and
derates apply to the block once, as to any other cell. The macros have a
typical view only, so every figure that passes through them is an estimate,
and the views keep the 10% derate on them.

The kit has a single set of extraction rules with one model, so the slow,
typical and fast corners extract alike. Only one SPEF is handed off, and you
use it at every corner. The timing views and constraints of all three corners
are made from it too.

Committed views
~~~~~~~~~~~~~~~

The views marked committed are small text files, and a copy of each stands in
``handoff/`` in the repository. Each names its generator on its first line. The
sign-off compares every copy with the view just built, so ``make signoff``
builds them first (``make handoff-text``). After a change to the layout, run
``make handoff-refresh`` to copy the new views into ``handoff/`` and commit
them. The Liberty views are about 1.1 MB each and the GDS, netlist and SPEF
are larger, so they stay build outputs, named with their checksums in the
manifest.

Pin order view
~~~~~~~~~~~~~~

``orpine_sf_pins.csv`` has one line for each signal pin: its edge, its
position counted from 0 at the west end of that edge, its name and direction,
its layer, and the centre of its shape in um. ``make pin-order`` reads the pins
from the routed database and holds them to the table in the Pin order section
of the Orpine-SF interface. It fails if a pin lies on another edge or at
another position than the table gives, if a pin is missing on either side, if
two pins share a place, or if a pin is outside M1 to M7. It also fails if the
section's rule table and full table disagree, or if a row cannot be read.
``make pin-order-case`` swaps the pins of ``snp1_valid`` and ``snp2_valid`` in
a copy of the layout (``tests/cases/pin_order_swapped.tcl``) and passes only
when the check refuses exactly those two pins.

IR map
~~~~~~

``scripts/ir_map.py`` reads ``VDD.voltage.csv`` and ``VSS.voltage.csv`` from
the sign-off's IR output, ``build/signoff/orpine_sf/ir`` by default
(``HANDOFF_SIGNOFF`` names the output folder of another run). The sign-off
computes the static drop at the peak workload. Static drop scales with
current, so the map multiplies that drop by 1.25 and holds it to the
specification's 3% of the 0.70 V supply. Each picture shows the drop of one
rail with its bumps, the regions of the table and a cross at the worst point.
``drop.txt`` gives each rail's worst point with its position, region and pin,
and the worst drop of each region in a grid of 8 by 4 regions of 22.25 um
square, north row at the top. ``regions.csv`` holds the same regions with
their mean drop and pin count. The map fails when a rail is above 3%, and the
manifest refuses an IR output from a run that read another version of the
layout's DEF.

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
share. Sign-off measured 31.5 mW at the peak workload, and a static drop of
1.35% on VDD and 1.44% on VSS at peak, which the IR map scales to
1.69% and 1.80% at 1.25 times peak (layout run 17, release run). These figures are
estimates, because each macro counts the specification's 2 mW, for which there
is no power model.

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
with 1,017 or 1,018 flip-flops in release 1.0 (layout run 17, release run).
Release 1.1 adds its two CTRL flip-flops to chain 4, right after filter_en, so
that chain holds two more (see Release 1.1 below). They are stitched by location after
global placement and again by clock leaf after the clock tree, so that most
shift paths stay on one leaf buffer. The final order is in the flow's
``scan_chains.txt``, and chain k's output repeats its input after as many
``clk`` cycles as the chain has flip-flops. No chain ends on the reset
synchronizer's first stage. ``scan_en`` also drives
the test enable of every clock gate. The macros are not on the chains and are
tested by the memory BIST, which you start with a register write and read back
from STATUS.

Port budgets
------------

The block's constraints count every port budget from the mean clock arrival
at its registers, so the agent's clock tree must be balanced to the block's
insertion delay (259 ps at the slow corner, layout run 17, release run). The agent must meet
the other side of each budget:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Block's budget
     - Agent side
   * - Snoop inputs ``snp*``
     - input 400 ps
     - data at the pins at most 400 ps after the clock, and not before it
   * - Fills ``fill_*``, ``fwd_ready``
     - input 500 ps
     - data at the pins at most 500 ps after the clock, and not before it
   * - Responses ``rsp*``, credits ``snp*_credit``
     - output 400 ps
     - the agent's path from the pins to its registers, setup included,
       within 400 ps; its hold met with data changing right at the clock
   * - Configuration answers ``cfg_*``
     - output 450 ps
     - as above, within 450 ps
   * - Forwards ``fwd_*``
     - output 500 ps
     - as above, within 500 ps
   * - Scan ports, shift mode
     - 4.0 ns each side
     - tester timing at 100 MHz

The ports are timed with a BUFx4 driver (BUFx8 on ``clk``) and a 4 fF load.
If the agent's drivers or wires differ, time the block again from its Liberty
views.

What sign-off did not judge
---------------------------

* The macros have a typical view only. Every path through them is timed at
  every corner with that view and a 10% derate, so those slacks are
  estimates, and so are the timing views' macro arcs.
* Each macro counts the specification's 2 mW. Power, IR drop and the IR map
  rest on that figure and are estimates.
* The rtl equivalence check leaves 60 stream score registers to random
  cycles, compares with ``scan_en`` at 0 and leaves out the scan outputs. The
  scan shift simulation covers the chains.
* The DRC deck ran on 36 of the die's 162 windows, and the markers in the 13
  rules that stock blocks also break were not judged.
* LVS traced metal and vias to the cells' pins without device extraction, and
  the macros are black boxes.
* No ATPG pattern set was made. The chains are checked by shift simulation
  only.

Later ECOs
----------

The layout flow ends with an ECO stage on the routed layout. It extracts the
routed wires and times both corners against the block's constraints. If a
setup, hold, slew, capacitance or fanout check fails, it sizes and buffers the
failing paths, places only the new and resized cells, routes their nets again
and fills the rows. If nothing fails, the routed layout passes through
unchanged. The final reports, netlist and GDS are made from its output.
``make eco-fault-check`` runs the stage on planted faults (run eco-1 in the run
records).

If you need a change after the design is frozen, make it as an ECO of its own.
The frozen RTL and scripts stay as they are, so that make still rebuilds the
frozen database. The ECO is a script on that database. Any RTL or test change
that it needs, as for a functional or metal-only fix, is kept as a patch in
``eco/``, which make applies to a copy of the sources. Each ECO has its own
sign-off configuration with the same limits and a ``[frozen]`` table. Its start
is the frozen database, and its ``keep`` list names what the ECO must not
change, such as ``logic`` for a timing fix or ``base_layers`` for a metal-only
fix. Cells that the ECO adds or removes on purpose go under ``except``, with a
reason.

Release 1.0 needs no such ECO. Release 1.1 is the first functional ECO, below.

Release 1.1
-----------

Release 1.1 adds two defeature bits to CTRL, so that software can switch off
the stream proof or the snoop-cache proof alone and keep the others.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bit
     - Field
     - At 1
   * - 2
     - stream_off
     - the stream registers prove no line absent, taken by a snoop in cycle
       s+2
   * - 3
     - cache_off
     - the snoop caches prove no line absent, taken by a snoop in cycle s+4

Both bits reset to 0 and read back. Software that writes 0 to the unused CTRL
bits, as the interface asks, sees the behaviour of release 1.0. A driver that
wrote ones to bits 2 and 3 now switches both proofs off, which costs filtering
but never correctness. The stream registers, the wrap tracker and the snoop
caches keep running while a bit is 1, so you can clear it at any time. The
cycles at which snoops in flight see a write are in the interface, under Where
requests meet.

What stays the same for you: the outline, the pins and their order, the
placement of every release 1.0 cell, the abstract, the pin order view and the
constraints of every mode. The committed LEF, SDC and pin order views in
``handoff/`` were built again from the release 1.1 layout and are equal to
those of release 1.0, and sign-off compares them again. What differs: the GDS,
the netlist, the SPEF, the Liberty views and the IR map, which ``make
eco1-handoff`` writes into ``build/eco1/handoff/``, and scan chain 4, which is
two flip-flops longer, 1,019 in ECO run eco1-4. The order of every chain is
in the ECO's ``scan_chains.txt`` beside its layout.

The change was made as an ECO on the routed release 1.0 database, so the
top-level owner keeps the 1.0 outline, pins and placement:

1. The RTL, reference model and testbench changes are one patch,
   ``eco/eco1/defeature.patch``. ``make eco1-sources`` applies it to a copy of
   the frozen sources in ``build/eco1/src``, and ``make eco1-synth``
   synthesizes the patched RTL with the release 1.0 script and settings.
2. ``make eco1-layout`` runs ``eco/eco1/eco.tcl`` on the final database of
   release 1.0. The script finds every net it needs by query: the CTRL
   register's gated clock and scan enable, the CTRL write data already gated
   with the reset, the net that feeds the four S3 stream_on registers, the
   snoop-cache hit where it enters each port's decision (the pins in the
   fan-in of that port's response register), and the registers that decode a
   read of CTRL. It adds the two scan flip-flops on the CTRL clock leaf,
   stitches them into chain 4 after filter_en, adds the gates, and puts each
   new cell in place of fill cells that abut and add up to its width. No
   release 1.0 cell moves. It then routes the changed nets incrementally,
   repairs any new timing failure by sizing and buffering new cells only, and
   checks routing, antennas and placement before it writes the database.
3. The flow's finish and GDS stages then run on that database, as for release
   1.0, and ``make eco1-signoff`` runs the sign-off command with
   ``signoff/orpine_sf_eco1.toml`` and the project's own checks on the ECO
   layout. Its ``[frozen]`` table starts from the release 1.0 layout and keeps
   ports, pins, pin order, outline and placement.

Release 1.2, the 1.1 GHz grade
------------------------------

Release 1.2 is ``orpine_sf`` for parts that run the mesh at 1.1 GHz, a
quarter of the DDR5-8800 DRAM clock. It has release 1.1's function, CTRL
defeature bits included, and drops into release 1.1's place. It was
synthesized and laid out again at 0.909 ns, so it is a new layout and not an
ECO.

What stays the same for you: the module name, the outline (178 x 89 um), the
pins and their order, the bumps and the layers, so the abstract and the pin
order view are equal to those of release 1.1, and sign-off's ``[frozen]``
table holds ports, pins, pin order and outline against release 1.1's final
layout. The port budgets keep their values in ns (the table under Port
budgets), because your launch, drivers and wires do not shrink with the
period. The function, the interface's cycle counts, the reset sequence and the
BIST are those of release 1.1.

What differs: ``make grade-handoff`` writes the grade's views into
``build/grade/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.2 against release 1.1
   * - Abstract (LEF), pin order
     - equal, committed in ``handoff/1100mhz/`` and compared by sign-off
   * - SDC per mode
     - func and capture at 909 ps, shift at 10 ns; the reference pins of the
       port budgets are the grade's registers; committed in
       ``handoff/1100mhz/``
   * - GDS, netlist, SPEF
     - a new placement, clock tree and routing
   * - Liberty per corner
     - the grade's arcs at 0.909 ns
   * - IR map
     - the grade's drop at 1.25 times its peak power
   * - Scan chains
     - eight chains of 1,017 or 1,018 flip-flops, in a new order, listed in
       ``scan_chains.txt`` beside the grade's layout

Balance your clock tree to the grade's insertion delay, 258 ps at the slow
corner (sign-off run signoff-10, the release run), against 259 ps in release
1.1. The grade's
figures from its release run are in the README and the run records.

The grade is built by ``make grade-gds``, signed off by ``make
grade-signoff``, which first rebuilds release 1.1's layout because the
``[frozen]`` table starts from it, and handed off by ``make grade-handoff``.
Its constraints, flow settings and floorplan are in ``grade_1100mhz/``, and it
reuses the frozen layout scripts of release 1.0 for everything else.

Release 1.3, the spare base of the 1.1 GHz grade
------------------------------------------------

Release 1.3 is the 1.1 GHz grade laid out again with 23 groups of spare cells
in its base layers. It has release 1.2's function, synthesized netlist,
constraints, outline, pins and macro places, so it drops into release 1.2's
place, and a later fix of it can be made in metal alone, on the same base
masks.

What stays the same for you: the module name, the outline, the pins and their
order, the bumps and the layers. The abstract and the pin order view are equal
to those of release 1.2, and sign-off's ``[frozen]`` table holds ports, pins,
pin order and outline against release 1.2's final layout. The port budgets,
the function, the interface's cycle counts, the reset sequence and the BIST are
those of release 1.2.

What differs: ``make spares-handoff`` writes the views into
``build/spares/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.3 against release 1.2
   * - Abstract (LEF), pin order
     - equal, committed in ``handoff/1100mhz_spares/`` and compared by
       sign-off
   * - SDC per mode
     - the same periods and budgets; the reference pins of the port budgets
       are the base's registers; committed in ``handoff/1100mhz_spares/``
   * - Spare-cell list
     - new: ``orpine_sf_spares.csv``, one line a spare with its instance,
       kind, cell, group, place, orientation and tie nets; committed in
       ``handoff/1100mhz_spares/``
   * - GDS, netlist, SPEF
     - a new placement, clock tree and routing, with the 414 spare cells in
       the netlist
   * - Liberty per corner
     - the base's arcs at 0.909 ns
   * - IR map
     - the base's drop at 1.25 times its peak power
   * - Scan chains
     - eight chains of 1,023 or 1,024 flip-flops, the 46 spare flip-flops
       among them, listed in ``scan_chains.txt`` beside the base's layout

The spare flip-flops shift like every other flip-flop, so your scan patterns
must take the longer chains. In func and capture they load 0 from their tied
D.

Balance your clock tree to the base's insertion delay, 257 ps at the slow
corner (sign-off run signoff-18, the release run), against 258 ps in release
1.2. The base's figures from its release run are in the README and the run
records.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix of this base keeps every cell in its place, spares and fill included,
and changes only V1 to V7 and M2 to M7. Pick the spares from the list by
group and place, nearest the logic that the fix touches. Each group holds two
scan flip-flops, two each of NAND2, NOR2 and inverter, one each of AND4,
AND2, OR2, AO21 (LVT), OA21, AOI22, XOR2 and buffer, and its two ties (the
specification, section Spare cells, gives the uses and a spare register's
hold path). For each spare that the fix takes, route its inputs to the new
nets, removing the tie net's wire to each input that is used, and route its
output. A spare flip-flop keeps its SI, SE, clock and scan chain, and only D
and the loads on QN change.

Write the fix as a script on this base's routed database, as an ECO of its
own with its own sign-off configuration, the same limits and a ``[frozen]``
table that keeps ``base_layers`` (the same cells in the same places, fill
included) against this base's final layout. The spare check of this base
requires every spare to be unused, so a fix must judge the spares that it
takes by its own list.

The base is built by ``make spares-gds``, signed off by ``make
spares-signoff``, which first rebuilds release 1.2's layout because the
``[frozen]`` table starts from it, and handed off by ``make spares-handoff``.
Its settings and spare script are in ``spares_1100mhz/``, and it reuses the
grade's netlist, constraints, floorplan and macro script and the frozen layout
scripts of release 1.0.

Release 1.4, ECO 2 on the spare base
------------------------------------

Release 1.4 is release 1.3 with one fix made in metal alone: the slice now
notices an agent that presents fills in two consecutive cycles, which the
interface forbids, and then passes every snoop until the next reset. The
fix takes 11 of the base's spare cells, one flip-flop and ten gates in groups
g12 and g07, and reroutes 26 nets. No cell is added, removed, moved or
resized, and the fill stays as it was.

What changes for you:

- STATUS bit 16, ``fill_overrun``, read only, reset 0. It is set when two
  fills are presented in consecutive cycles f and f+1, reads 1 from cycle f+3
  and is cleared only by a reset of the slice. While it is 1, every snoop is
  forwarded, as with CTRL.filter_en at 0, and CTRL.filter_en still reads back
  what was written. At the ports, every snoop sampled in cycle f-1 or later is
  forwarded until the next reset. The interface, section Fills in consecutive
  cycles, gives the outcome cycle by cycle. An agent that keeps the rule never
  sees the bit set; software that finds it set should reset the slice, the
  only way to rebuild the stream registers and the wrap tracker.
- The masks that change against release 1.3 are V1 to V5 and M2 to M6: ten
  masks. Every net that gained or lost a pin was routed again whole, on M2 to
  M4, with every other net held, and the old wiring of the nets that it
  touches reached M6. M1, V6 to V9, M7 to M9 and every base layer stay as in
  release 1.3: sign-off's ``[frozen]`` table holds ``base_layers`` and M7, V6,
  V7, M8, V8, M9, V9 and Pad, and the mask comparison of the hand-off
  (``orpine_sf_masks.csv``, an XOR of each GDS layer against release 1.3's)
  shows M1 and every other layer but those ten unchanged. Sign-off can't hold
  M1 itself, because it counts each new V1 via, which lands on a cell's M1
  pin, as a change on both of its metals.
- Two new views, ``orpine_sf_spares_used.csv`` (the spares that the fix takes,
  with each pin's net) and ``orpine_sf_spares_free.csv`` (the free spares by
  group and kind: 357 of 368 gates and flip-flops, the ties aside), for the
  next metal-only fix.

What stays the same: the module name, the outline, the pins and their order,
the bumps, the clock tree, the port budgets and every other cycle count of the
interface. The abstract, the pin order view and the constraints per mode are
byte for byte those of release 1.3, committed in ``handoff/1100mhz_eco2/`` and
compared by sign-off. The used spare flip-flop stays on its scan chain, so the
chains keep their lengths (1,023 or 1,024) and order; in capture it now loads
the flag instead of 0.

``make eco2-gds`` makes the layout from release 1.3's routed database (which
``make spares-gds`` builds), ``make eco2-signoff`` signs it off with its own
checks, and ``make eco2-handoff`` writes the views into
``build/eco2/handoff/``. The fix itself is ``eco/eco2/``: the RTL and
testbench patch applied after ECO 1's, the edit script, which finds the nets
by query and stops when they differ from the committed list of taken spares,
the routing session that holds every other net, the splice, and the list.

Release 1.5, the 1.1 GHz grade in a 3:1 outline
-----------------------------------------------

Release 1.5 is release 1.4's function in a new footprint: a die of 216 x 72
um, 3:1 with its long edge north. It was synthesized with the grade's script
and constraints and laid out anew, so it does not drop into the place of
releases 1.0 to 1.4. In its netlist ``fill_overrun`` is ordinary logic rather
than spare cells, with the same function and register bit.

What differs for you:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 1.5
   * - Outline
     - 216 x 72 um (15,552 um\ :sup:`2`), exact in the abstract,
       ``handoff/1100mhz_wide/orpine_sf.lef``
   * - North pins
     - the same 389 pins in the same order, from x = 21.4 to 169.2 um: the
       four channels at 0.432 um from x = 21.432 to 128.568 um, then the
       forward, fill and configuration pins at 0.288 um
   * - South pins
     - the same 20 pins in the same order, from x = 132.6 um at 4.118 um,
       ``clk`` at x = 134.604 um
   * - Bumps
     - one row at y = 25 um, two a rail (below)
   * - Spare cells
     - 30 groups of release 1.3's mix, 540 cells, listed in
       ``handoff/1100mhz_wide/orpine_sf_spares.csv``
   * - Scan chains
     - eight chains, seven of 1,025 and one of 1,026 flip-flops, the 60
       spare flip-flops among them, listed in ``scan_chains.txt`` beside the
       layout
   * - Constraints per mode
     - the same clocks, budgets and modes; the reference pins of the port
       budgets are the derivative's registers
   * - GDS, netlist, SPEF, Liberty, IR map
     - those of the new layout

The pin order view, ``handoff/1100mhz_wide/orpine_sf_pins.csv``, gives the
centre of every pin, and ``make wide-handoff-text`` holds it to the pin order
of the Orpine-SF interface as for every release. Place the block with the
agent to its north, as before.

Put the four bumps at exactly these points. The row at y = 75 um of the 50 um
grid falls off the die.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - x, um
     - y, um
   * - VDD
     - 25, 125
     - 25
   * - VSS
     - 75, 175
     - 25

Three M9 straps of the pad's net lie under each bump, and the block takes the
whole drop budget from these points to its cell rails, as described under
Bumps and power grid. Sign-off measured 34.66 mW at the peak workload and a
static drop of 1.99% on VDD and 1.60% on VSS at the peak, which the IR map
scales to 2.48% and 1.99% at 1.25 times the peak (sign-off run signoff-25,
and the release run's signoff-28 with the same figures).
VDD is the rail with the least margin, 0.52 points under 3%. If you split
the 3% between the two levels, the block's share must be at least 2.48% at
these figures, against 2.32% for release 1.4. These figures are estimates,
because each macro counts 2.2 mW.

Balance your clock tree to the derivative's insertion delay, 246 ps at the
slow corner (sign-off runs signoff-25 and signoff-28), against 257 ps in
release 1.4.

What stays the same for you: the module name, the function of release 1.4
with STATUS bit 16 (``fill_overrun``) and the outcome of fills in consecutive
cycles, the register map, the interface order and every cycle count, the
reset sequence, the BIST, the constraints of the 1.1 GHz grade with the port
budgets in ns, the timing views' modes (func, shift and capture) and corners,
and the layers: signals on M1 to M7, M8 and M9 for the block's own grid.

A metal-only change on this layout is made as on release 1.3 (see Making a
metal-only change), with this layout's spare list. The spare check of the
derivative takes its group count from that list.

The derivative is built by ``make wide-gds``, signed off by ``make
wide-signoff`` and handed off by ``make wide-handoff``, which writes the views
into ``build/wide/handoff/``. The committed text views (abstract, constraints
per mode, pin order and spare list) are in ``handoff/1100mhz_wide/`` and
sign-off compares each with the one built again. Its scripts and settings are
in ``wide_1100mhz/``.

Release 1.6, the low-power build
--------------------------------

Release 1.6 is release 1.4's slice, with release 1.4's function, drawing less
at the peak workload: 30.89 mW against 34.76 mW (sign-off run signoff-35, and
the release run's signoff-36 with the same figures). It drops into release
1.4's place. Its die, core, pins and their order, macro places, bumps and
grid are release 1.4's, and sign-off's ``[frozen]`` check holds the ports, the
pins, the pin order and the outline against release 1.4's final layout. The
26 clock gates that it adds are inside the block, and nothing changes at the
ports.

What differs for you:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 1.6
   * - Power at the peak workload
     - 30.89 mW, of which the macros' estimate is 18.6 mW (sign-off power)
   * - Static drop
     - 1.60% at the peak on the worst rail; at 1.25 times the peak 1.99% on
       VDD and 1.90% on VSS, against 1.98% and 2.32% for release 1.4 (the IR
       map in the hand-off). VDD is now the rail with the least margin.
   * - Clock latency at SS
     - 252.1 ps, against 256.9 ps; balance your tree to it
   * - Scan chains
     - eight chains of 1,023 or 1,024 flip-flops, spares included, listed in
       ``scan_chains.txt`` beside the layout; 250 clock gates, each with its
       test enable on ``scan_en``
   * - Spare cells
     - 23 groups of release 1.3's lattice, placed anew, listed in
       ``handoff/1100mhz_lowpower/orpine_sf_spares.csv``
   * - GDS, netlist, SPEF, Liberty, IR map
     - those of the new layout

Your power grid sees less current: if you split the 3% drop between the two
levels, the block's share at these figures is 1.99% on VDD, against 2.32% on
VSS for release 1.4. The figures are estimates, because each macro counts 2.2
mW, and they are those of the testbench's peak workload, which makes no
insert. The 17 clock gates of the insert path (the snoop caches' history and
buffer registers and the forward merge's insert register) stay shut through
it. Each forwarded invalidate opens them, so traffic that forwards
invalidates can save less than the peak workload does. No run measures such
traffic.

What stays the same for you: the module name, release 1.4's function with
STATUS bit 16 (``fill_overrun``), the register map, the interface and every
cycle count, the reset sequence, the BIST, the outline and pins, the bumps,
the constraints of the 1.1 GHz grade in every mode and corner, and the layers.
Setup keeps +37.2 ps at SS and hold +10.5 ps at FF on sign-off's parasitics,
above the build's floors of +10 and +6 ps, which leave room for the 4 to 6 ps
of hold that a top level reads worse than the block alone.

The build is made by ``make lowpower-gds``, signed off by ``make
lowpower-signoff`` and handed off by ``make lowpower-handoff``, which writes
the views into ``build/lowpower/handoff/``. Its manifest names the layout by
the final DEF's SHA-256 where no run name is given (``HANDOFF_RUN``), as every
hand-off now does. The committed text views are in
``handoff/1100mhz_lowpower/`` and sign-off compares each with the one built
again. Its scripts and settings are in ``lowpower_1100mhz/``.

Release 1.7, the low-power build in the 3:1 outline
---------------------------------------------------

Release 1.7 is release 1.6's slice, with release 1.6's function and clock
gates, laid out in release 1.5's 3:1 slot. It drops into release 1.5's
place. Its die (216 x 72 um), pins and their order, bump row and macro places
are release 1.5's, and sign-off's ``[frozen]`` check holds the ports, the
pins, the pin order and the outline against release 1.5's final layout, so
nothing changes at the ports or the bumps. Inside the die the grid's M8
straps are shared between the rails anew, and the placement and clock tree
are new.

What differs for you from release 1.5:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 1.7
   * - Power at the peak workload
     - 31.07 mW against 34.66 mW, of which the macros' estimate is 18.6 mW
       (sign-off power)
   * - Static drop
     - 1.72% at the peak on the worst rail (VDD); at 1.25 times the peak
       2.15% on VDD and 2.04% on VSS, against 2.48% and 1.99% (the IR map in
       the hand-off, held to 2.2% for this build)
   * - Clock latency at SS
     - 259.2 ps, against 245.9 ps; balance your tree to it
   * - Grid straps inside the die
     - VDD takes 0.46 of the M8 tracks west of x = 75 um, 0.60 between the
       bump columns and 0.56 east of x = 125 um (release 1.5: 0.33, 0.50 and
       0.67). M9 and the bump points are unchanged
   * - Scan chains
     - eight chains of 1,025 or 1,026 flip-flops, spares included, in
       ``scan_chains.txt`` beside the layout; 250 clock gates, each with its
       test enable on ``scan_en``
   * - Spare cells
     - release 1.5's 30 groups, placed anew, listed in
       ``handoff/1100mhz_wide_lowpower/orpine_sf_spares.csv``
   * - GDS, netlist, SPEF, Liberty, IR map
     - those of the new layout

If you split the 3% drop between the two levels, the block's share at these
figures is 2.15% on VDD, 0.33 points less than release 1.5's. Setup keeps
+30.0 ps at SS and hold +9.3 ps at FF on sign-off's parasitics, against the
build's floors of +25 and +6 ps. The worst setup path is ``fwd_ready`` into
the forward merge, and the worst hold path a snoop input into port 0's S1
register, so your side of those ports sees the same budgets as before. The
figures are estimates, because each macro counts 2.2 mW and the macro has a
typical-only timing view.

What stays the same for you: the module name, the function, register map,
interface and every cycle count of release 1.6 (and so of release 1.4), the
reset sequence, the BIST, the outline, pins and pin order, the bumps, the
constraints of the 1.1 GHz grade in every mode and corner, and the layers.
The LEF and the pin order view equal release 1.5's byte for byte.

The build is made by ``make wide-lowpower-gds``, signed off by ``make
wide-lowpower-signoff`` and handed off by ``make wide-lowpower-handoff``,
which writes the views into ``build/wide_lowpower/handoff/``. Its manifest
names the layout by the final DEF's SHA-256 and the layout database and
sign-off folder by their paths in the repository. The committed text views
are in ``handoff/1100mhz_wide_lowpower/``. Its scripts and settings are in
``wide_lowpower_1100mhz/``.
