Orpine-SF release 1.0
=====================

Release 1.0 of ``orpine_sf`` is commit 4b716ed. The release run rebuilt
every stage from a fresh clone with an empty build folder, and
``make signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the
release bars and nothing pending. Every one of the project's own checks passed
on the same layout, and ``make handoff`` built and checked every view. The run
is recorded in the release run record in ``runs/``.

Views
-----

``make handoff`` writes these into ``build/handoff`` and lists each with its
generator, run, commit and SHA-256 in ``manifest.txt``. The integration notes
describe how each view was made.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - View
     - Size
     - Notes
   * - orpine_sf.gds (layout)
     - 55.2 MB
     - build output
   * - orpine_sf.lef (abstract)
     - 64 KB
     - committed in handoff/
   * - orpine_sf.v (netlist)
     - 4.7 MB
     - build output, without taps and fill
   * - orpine_sf.spef (parasitics)
     - 46.9 MB
     - build output, one for every corner
   * - orpine_sf_func.sdc (constraints, func)
     - 208 KB
     - committed in handoff/
   * - orpine_sf_shift.sdc (constraints, shift)
     - 208 KB
     - committed in handoff/
   * - orpine_sf_capture.sdc (constraints, capture)
     - 208 KB
     - committed in handoff/
   * - orpine_sf_slow.lib (timing, slow)
     - 1.1 MB
     - one session a corner
   * - orpine_sf_typical.lib (timing, typical)
     - 1.1 MB
     - one session a corner
   * - orpine_sf_fast.lib (timing, fast)
     - 1.1 MB
     - one session a corner
   * - orpine_sf_pins.csv (pin order)
     - 19 KB
     - committed in handoff/
   * - drop.txt (IR map)
     - 1 KB
     - drop at 1.25 times peak
   * - regions.csv (IR map)
     - 6 KB
     - drop at 1.25 times peak
   * - VDD.png (IR map)
     - 44 KB
     - drop at 1.25 times peak
   * - VSS.png (IR map)
     - 44 KB
     - drop at 1.25 times peak

The abstract, the constraints of each mode and the pin order are also
committed in ``handoff/``, and sign-off compares them with the views it
builds.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Release run
   * - Setup slack, SS, every mode
     - 0 or more at 1.0 GHz
     - +39.2 ps
   * - Hold slack, FF, every mode
     - 0 or more
     - +11.7 ps
   * - Snoops and forwards per cycle, peak workload
     - 4.0 and 1.0
     - 4 and 1
   * - Response latency
     - at most 6 cycles
     - 5
   * - Die area
     - at most 15,842 um2
     - 15,842 um2
   * - Static drop at 1.25 times peak
     - at most 3% a rail
     - 1.69% VDD, 1.80% VSS (estimate)
   * - Power at the peak workload
     - none
     - 31.5 mW (estimate)
   * - Logic cells
     - at most 96,000
     - 29,865
   * - Utilization, placed and final
     - 54%
     - 55.5% and 56.7%

Weaknesses
----------

* The macro has a typical-only view and an estimated 2 mW, so timing through
  it, power and IR drop are estimates.
* The rtl check rests 60 stream score registers on random cycles.
* The DRC deck ran on sampled windows, and the rules that stock blocks also
  break were not judged. LVS extracted no device.
* One mutant survives, proved unreachable by ``make formal``.
* No ATPG pattern set was made. The chains are checked by shift simulation.
