Runs
====

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 14 12 34

   * - Run
     - Date
     - State
     - Logic cells
     - Registers
     - Note
   * - synth-1
     - 2026-12-20
     - RTL of 94dd7ba
     - 25,634 to 29,492
     - 7,422 to 8,094
     - STREAM_REGS 6 to 10, record synth_01; ten chosen
   * - synth-2
     - 2026-12-20
     - aa826ec
     - 29,874
     - 8,138
     - netlist of layout run 12 and of the signed-off run

Layout
------

Run place-1 was the first placement on the designed floorplan (record place_01); the rows below follow it.

Each row is one run of the layout flow on the synthesized netlist. Setup and hold are the flow's worst slacks over
the slow and fast corners, on extracted wires for runs that reached the GDS and at global route for the others.
Sign-off's own figures are in the records, which are in this folder under the run's number.

.. list-table::
   :header-rows: 1
   :widths: 5 10 14 10 8 6 6 7 7 12 25

   * - Run
     - Date
     - State
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), util.
     - Note
   * - 01
     - 2026-12-20
     - a61a67d and first flow scripts
     - detailed route
     - +45.7
     - 0
     - +10
     - 0
     - 463
     - 7,878, 58%
     - Violations at the fill copies' pin edges; final report stopped on 73 touching nets
   * - 02
     - 2026-12-20
     - 1.62 um pin strip, macro straps 2.1 um in
     - detailed route
     - +39.4
     - 0
     - +10.2
     - 0
     - 479
     - 7,844, 58%
     - Straps off the pin edges change nothing: cause is at the pins
   * - 03
     - 2026-12-20
     - V4 and M5 blocked over the pin columns
     - GDS, extracted
     - +26.5
     - 0
     - +8.0
     - 0
     - 1
     - 7,838, 58%
     - Macro edges clean; one M1 corner spacing in the logic
   * - 04
     - 2026-12-20
     - macro read clocks on register leaves, M5 clock wires
     - detailed route
     - +16.1
     - 0
     - +10
     - 0
     - 1
     - 7,860, 58%
     - 1,695 and 894 hold buffers, no fewer; same M1 marker as run 03
   * - 05
     - 2026-12-20
     - all macro clocks on register leaves, routing from M2
     - GDS, extracted
     - +20.2
     - 0
     - -1.3
     - 0
     - 0
     - 7,910, 58%
     - 2,484 and 914 hold buffers; hold missed, macro clocks go back
   * - 06
     - 2026-12-20
     - macro tree as built, M5 clock wires, routing from M2
     - GDS, extracted
     - +36.8
     - 0
     - +9.0
     - 0
     - 0
     - 7,855, 58%
     - Zero router violations; GDS written
   * - 07
     - 2026-12-20
     - macro grid halo 1.08 um on top
     - GDS, sign-off checks
     - +48.4
     - 0
     - +5.1
     - 0
     - 0
     - 7,830, 57%
     - No rail without vias; sign-off hold only +3.2 ps
   * - 08
     - 2026-12-20
     - hold margin 15 ps
     - GDS, sign-off checks
     - +40.0
     - 0
     - +8.3
     - 0
     - 0
     - 7,942, 58%
     - Sign-off hold +5.5 ps for 1,400 more hold buffers; current layout
   * - 11
     - 2026-12-20
     - grid from the bumps, M7 to M9
     - GDS, sign-off checks
     - +29.5
     - 0
     - +9.0
     - 0
     - 0
     - 8,294, 58%
     - Sign-off drop 1.45% on VDD and 1.50% on VSS at 31.7 mW
   * - 12
     - 2026-12-20
     - aa826ec, clean build
     - GDS, whole sign-off
     - +41.5
     - 0
     - +11.1
     - 0
     - 0
     - 5,978, 58.5%
     - SIGNOFF PASS (record signoff_02); figures are sign-off's

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Run
     - Layout
     - Verdict
     - Note
   * - signoff-1
     - run 09, 6aefe08
     - FAIL
     - crossings, gatesim, ir and record failed (record signoff_01)
   * - signoff-2
     - run 12, aa826ec
     - PASS
     - 28 checks passed, five not applicable (record signoff_02)
