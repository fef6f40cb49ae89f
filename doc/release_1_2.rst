Orpine-SF release 1.2
=====================

Release 1.2 of ``orpine_sf`` is commit 288409b. It is the 1.1 GHz grade, for
parts that pair the processor with DDR5-8800 memory and run the mesh at 1.1
GHz. It has the function of release 1.1, CTRL defeature bits included, and
drops into release 1.1's place: the same outline, pins, pin order, bumps and
layers. Its RTL and testbench are release 1.1's, unchanged, and it was
synthesized and laid out again at 0.909 ns, so it is a new layout and not an
ECO. The release run started from a fresh clone with an empty build folder,
and ``make grade-signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the
release bars and nothing pending, with ``[frozen]`` holding ports, pins, pin
order and outline against release 1.1's final layout. Every one of the
project's own checks passed on the grade's layout, and ``make grade-handoff``
built and checked every view. Releases 1.1 and 1.0 still gave SIGNOFF PASS
from the same checkout. The run is recorded in the release 1.2 run record in
``runs/``.

What changed
------------

Only the clock. Func and capture run at 0.909 ns, and scan shift stays at 10
ns. The port budgets keep their values in ps (400 ps on snoop inputs,
responses and credits, 450 ps on configuration answers, 500 ps on fills,
``fwd_ready`` and forwards), so less of each cycle is left inside the block,
as the specification derives in its section on the grade. The clock skew bar
at the port registers becomes 45.45 ps, 5% of the period. Each macro now
counts 2.2 mW, the 2 mW estimate scaled with the clock.

The grade's constraints, flow settings, floorplan and macro check are in
``grade_1100mhz/``, and the frozen layout scripts of release 1.0 do the rest.
Synthesis at the faster clock and the flow's repair by path met every path
class on the first layout run, with 2.1% SLVT cells, so the grade has no
floorplan, placement or RTL change of its own. The stream unit stays in the
east half of the die, where release 1.0 has it.

Views
-----

``make grade-handoff`` writes the views of release 1.2 into
``build/grade/handoff`` and lists each with its generator, run, commit and
SHA-256 in ``manifest.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Against release 1.1
   * - orpine_sf.lef (abstract)
     - equal; the committed copy in handoff/1100mhz/ is compared by sign-off
   * - orpine_sf_pins.csv (pin order)
     - equal; the committed copy in handoff/1100mhz/ is compared by sign-off
   * - orpine_sf_func.sdc, orpine_sf_shift.sdc, orpine_sf_capture.sdc
     - differ in the period of func and capture (909 ps) and in the reference
       pins of the port budgets; committed in handoff/1100mhz/
   * - orpine_sf.gds (layout)
     - differs: new placement, clock tree and routing
   * - orpine_sf.v (netlist)
     - differs: new synthesis and repair
   * - orpine_sf.spef (parasitics)
     - differs
   * - orpine_sf_slow.lib, orpine_sf_typical.lib, orpine_sf_fast.lib
     - built from the grade's layout
   * - drop.txt, regions.csv, VDD.png, VSS.png (IR map)
     - built from the grade's sign-off run

Scan chains hold 1,017 or 1,018 flip-flops each, in a new order that the
grade's ``scan_chains.txt`` gives.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target of the grade
     - Release 1.1
     - Release 1.2
   * - Setup slack, SS, every functional mode
     - 0 or more at 0.909 ns
     - +39.1 ps at 1.0 ns
     - +18.1 ps
   * - Hold slack, FF, every mode
     - 0 or more
     - +11.7 ps
     - +11.1 ps
   * - Snoops and forwards per cycle, peak workload
     - 4.0 and 1.0
     - 4 and 1
     - 4 and 1
   * - Response latency
     - at most 6 cycles
     - 5
     - 5
   * - Die area
     - release 1.1's outline
     - 15,842 um2
     - 15,842 um2, frozen held
   * - Static drop at 1.25 times peak
     - at most 3% a rail
     - 1.69% VDD, 1.80% VSS (estimate)
     - 1.95% VDD, 2.25% VSS (estimate)
   * - Power at the peak workload
     - none
     - 31.5 mW (estimate)
     - 34.7 mW, cells' leakage 17.5 uW (estimate)
   * - Port-register skew, slow corner
     - at most 45.45 ps
     - 8.9 ps (bar 50 ps)
     - 13.0 ps
   * - SLVT share
     - at most 28%
     - 1.92%
     - 2.1%
   * - Utilization, final
     - 54%
     - 56.7%
     - 56.8%

Weaknesses
----------

Those of release 1.1 stand: the macro's typical-only view and estimated
power, the stream score registers resting on random cycles in the rtl check,
the DRC deck on sampled windows and LVS without devices, the one mutant proved
unreachable by ``make formal``, and no ATPG pattern set. The grade's setup
slack of +18.1 ps, on the compare of the fill pins with each port's S4
address, is less than half of release 1.1's. The early drop estimate on the
placed layout read well below the routed layout's drop, so it screens only a
grid that is far too weak.
