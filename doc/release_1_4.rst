Orpine-SF release 1.4
=====================

Release 1.4 of ``orpine_sf`` is commit 1628b20. It is release 1.3, the spare
base of the 1.1 GHz grade, with one fix made in spare cells and metal alone:
the slice now notices an agent that presents fills in two consecutive cycles,
sets STATUS bit 16 (``fill_overrun``) and then forwards every snoop until the
next reset. It drops into release 1.3's place: the same outline, pins, pin
order, bumps, cells, fill and base layers. The release run started from a
fresh clone with an empty build folder; ``make eco2-signoff
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the release bars and nothing
pending, ``[frozen]`` holding ``base_layers``, ports, pins, pin order, outline
and the layers M7 to M9 and V6 to V9 against release 1.3's final layout, and
the change's goals met. Every one of the project's own checks passed on its
layout, and ``make eco2-handoff`` built, checked and listed every view. Release
1.3 still gave SIGNOFF PASS from the same checkout, and releases 1.0 to 1.3
rebuilt their released final layouts byte for byte. The run is recorded in the
release 1.4 run record in ``runs/``.

What changed
------------

Function. Two fills in consecutive cycles, which the interface forbids, meet
in the fill pipeline: the stream unit keeps one fill address copy, so the
first fill's line is lost from the stream registers, and the wrap tracker can
count one slot twice and complete a wrap twice. A snoop to the lost line
would then be filtered while the L1 holds it. From this release:

- STATUS bit 16, ``fill_overrun``, read only, reset 0, is set when the fill
  pipeline's first two stages are both valid: for fills in cycles f and f+1 at
  the edge ending f+2, so it reads 1 from cycle f+3. Only a reset of the slice
  clears it.
- While it is 1, the port filters see their enable as 0 and every snoop
  passes; CTRL.filter_en keeps and reads back its written value. At the ports,
  every snoop sampled in cycle f-1 or later is forwarded until the next reset.
- The first decision that state written by either fill can reach is the one
  in cycle f+6, for the snoop sampled in f+2; the flag acts from cycle f+3.
  The specification, section Fill overrun, derives both, and the interface,
  section Fills in consecutive cycles, gives the outcome.

Layout. The fix takes 11 spares, one flip-flop and ten gates, in groups g12 and
g07 (specification, section Release 1.4 on the base, and
``eco/eco2/spares_used.csv``), and routes again the 26 nets that gained or
lost a pin, on M2 to M4, with every other net held as it was. No cell is
added, removed, moved or resized. The masks that change are V1 to V5 and M2
to M6: the old wiring of the nets that the fix touches reached M6. Every other
layer, M1 among them, is unchanged (the hand-off's mask comparison).

Views
-----

``make eco2-handoff`` writes the views into ``build/eco2/handoff`` and lists
each with its generator, run, commit and SHA-256 in ``manifest.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Against release 1.3
   * - orpine_sf.lef (abstract), orpine_sf_pins.csv (pin order),
       orpine_sf_func.sdc, orpine_sf_shift.sdc, orpine_sf_capture.sdc
     - equal, byte for byte; committed in handoff/1100mhz_eco2/ and compared
       by sign-off
   * - orpine_sf_spares_used.csv
     - new: the 11 spares taken, with place, function and every pin's net;
       committed and compared
   * - orpine_sf_spares_free.csv
     - new: free spares by group and kind, 357 of 368; committed and compared
   * - orpine_sf_masks.csv
     - new: each GDS layer against release 1.3's; ten layers change, V1 to V5
       and M2 to M6; committed and compared
   * - orpine_sf.gds (layout)
     - differs on those ten layers only
   * - orpine_sf.v (netlist)
     - differs in the taken spares' connections
   * - orpine_sf.spef, orpine_sf_slow.lib, orpine_sf_typical.lib,
       orpine_sf_fast.lib
     - built from the ECO's layout
   * - drop.txt, regions.csv, VDD.png, VSS.png (IR map)
     - built from the ECO's sign-off run

The chains keep their lengths and order; the used spare flip-flop stays at
chain 3, position 191, and loads the flag in capture.

Figures
-------

Figures of release 1.4 are from its release run (sign-off run signoff-20 and
the own checks that followed), those of release 1.3 from its own release run
(signoff-18). Power and drop rest on the macro estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup slack, SS, func and capture
     - +26.6 ps
     - +28.5 ps
   * - rst_n bound (800 ps), capture and shift
     - +66.8 ps
     - +44.7 ps
   * - Hold slack, FF, every mode
     - +10.6 ps
     - +10.6 ps
   * - Power at the peak workload
     - 34.75 mW
     - 34.76 mW
   * - Static drop at peak, worst rail
     - 1.86%
     - 1.86%
   * - Static drop at 1.25 times peak, VDD and VSS
     - 1.98%, 2.32%
     - 1.98%, 2.32%
   * - Clock latency at SS
     - 256.9 ps
     - 256.9 ps
   * - Port-register skew (own check)
     - 13.3 ps
     - 13.4 ps
   * - Cells placed, utilization
     - 34,370, 57.2%
     - 34,370, 57.2%
   * - Nets rerouted
     - not a change
     - 26
   * - Spares free
     - 368 of 368
     - 357 of 368

Open
----

The README lists what the passes leave open: above all that sign-off can't
hold M1 (its comparison counts each new V1 via on M1, and only the own mask
comparison shows M1 unchanged), that the fix's masks include every layer that
the old wiring of the touched nets used, and that the reference model checks
neither STREAM nor STATUS.stream_on after an overrun until reset.
