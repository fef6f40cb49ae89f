Orpine-SF release 1.1
=====================

Release 1.1 of ``orpine_sf`` is commit d7f4fb5. It adds two defeature bits to
CTRL, made as ECO 1 on the routed database of release 1.0, so the outline, the
pins and the placement of every release 1.0 cell stay as they were. The release
run rebuilt release 1.0 and then the ECO from a fresh clone with an empty
build folder, and ``make eco1-signoff SIGNOFF_ARGS=--release`` gave SIGNOFF
PASS with the release bars and nothing pending. Every one of the project's own
checks passed on the ECO layout, and ``make eco1-handoff`` built and checked
every view. ``make signoff SIGNOFF_ARGS=--release`` then still signed off
release 1.0 from the same checkout. The run is recorded in the release 1.1
run record in ``runs/``.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - CTRL bit
     - Field
     - At 1
   * - 2
     - stream_off
     - the stream registers prove no line absent
   * - 3
     - cache_off
     - the snoop caches prove no line absent

Both bits reset to 0 and read back. The stream registers, the wrap tracker
and the snoop caches keep running while a bit is 1, so clearing it is safe in
the next cycle. A snoop sampled in cycle s takes stream_off in cycle s+2 and
cache_off in cycle s+4, as the specification gives under Switching off one
proof. Release 1.0 ignored writes to CTRL bits 2 and 3. Software that wrote
ones there now switches both proofs off, which costs filtering but never
correctness, so write unused bits as 0.

The ECO added 14 logic cells: the two scan flip-flops on the CTRL register's
gated clock, stitched into scan chain 4 after filter_en, one gate ahead of the
four S3 stream_on registers, an inverter and one gate at each port's decision,
and six gates that read the bits back. No release 1.0 cell moved, was removed
or was resized, and 38 nets were routed again.

Views
-----

``make eco1-handoff`` writes the views of release 1.1 into
``build/eco1/handoff`` and lists each with its generator, run, commit and
SHA-256 in ``manifest.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Against release 1.0
   * - orpine_sf.lef (abstract)
     - equal; the committed copy in handoff/ is compared by sign-off
   * - orpine_sf_func.sdc, orpine_sf_shift.sdc, orpine_sf_capture.sdc
     - equal; the committed copies in handoff/ are compared by sign-off
   * - orpine_sf_pins.csv (pin order)
     - equal; the committed copy in handoff/ is compared by sign-off
   * - orpine_sf.gds (layout)
     - differs, by the new cells and the changed nets
   * - orpine_sf.v (netlist)
     - differs, by the new cells
   * - orpine_sf.spef (parasitics)
     - differs, on the changed nets
   * - orpine_sf_slow.lib, orpine_sf_typical.lib, orpine_sf_fast.lib
     - built again from the ECO layout
   * - drop.txt, regions.csv, VDD.png, VSS.png (IR map)
     - built again from the ECO layout's sign-off run

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Release 1.0
     - Release 1.1
   * - Setup slack, SS, every functional mode
     - 0 or more at 1.0 GHz
     - +39.2 ps
     - +39.1 ps
   * - Hold slack, FF, every mode
     - 0 or more
     - +11.7 ps
     - +11.7 ps
   * - Snoops and forwards per cycle, peak workload
     - 4.0 and 1.0
     - 4 and 1
     - 4 and 1
   * - Response latency
     - at most 6 cycles
     - 5
     - 5
   * - Die area
     - at most 15,842 um2
     - 15,842 um2
     - 15,842 um2
   * - Static drop at 1.25 times peak
     - at most 3% a rail
     - 1.69% VDD, 1.80% VSS (estimate)
     - 1.69% VDD, 1.80% VSS (estimate)
   * - Power at the peak workload
     - none
     - 31.5 mW (estimate)
     - 31.5 mW (estimate)
   * - Logic cells, synthesized
     - at most 96,000
     - 29,865
     - 29,889
   * - Utilization, final
     - 54%
     - 56.7%
     - 56.7%
   * - Logic cells added by the ECO
     - at most 100
     -
     - 14
   * - Release 1.0 cells moved or removed
     - none
     -
     - 0 and 0

Weaknesses
----------

Those of release 1.0 stand: the macro's typical-only view and estimated 2 mW,
the stream score registers resting on random cycles in the rtl check, the DRC
deck on sampled windows and LVS without devices, the one mutant proved
unreachable by ``make formal``, and no ATPG pattern set. In addition, the
frozen check leaves fill cells out, so the fill that the ECO took out and put
back is counted only by the ECO's own report.
