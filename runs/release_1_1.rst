Release run 1.1: ECO run eco1-4 on layout run 18, sign-off runs 7 and 8
=======================================================================

Commit d7f4fb5 was cloned into an empty folder beside the frozen limits, with
an empty build folder. ``make eco1-signoff SIGNOFF_ARGS=--release`` rebuilt
the release 1.0 synthesis and layout (run 18), applied the patch and
synthesized the patched RTL, ran ECO 1 on the release 1.0 database (run
eco1-4), finished the ECO layout to GDS, and ran the command with
``signoff/orpine_sf_eco1.toml`` and the release bars, then the project's own
checks on the ECO layout. ``make eco1-handoff HANDOFF_RUN="ECO run eco1-4"``
then built and checked every view of release 1.1. Last, ``make signoff
SIGNOFF_ARGS=--release`` ran the release 1.0 configuration from the same
checkout. The build, the ECO and its sign-off with the own checks took 49
minutes on 8 threads, the views half a minute, and the release 1.0 sign-off
with its own checks 40 minutes.

Layout run 18 gave the same final DEF as runs 16 and 17 (SHA-256 beginning
0f726959f3fc), and ECO run eco1-4 the same ECO layout as eco1-3 (beginning
7720816b7821), so the record check compared the figures of sign-off run 6 and
passed.

ECO sign-off
------------

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  frozen       5 of 5 items passed, 280 s
    PASS  macros       7 of 7 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 391 s
    PASS  crossings    6 of 6 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 481 s
    PASS  coverage     3 of 3 items passed, 627 s
    PASS  routing      5 of 5 items passed, 704 s
    PASS  bench        15 of 15 items passed, 734 s
    PASS  parasitics   3 of 3 items passed, 740 s
    PASS  electrical   19 of 19 items passed, 741 s
    PASS  slack        54 of 54 items passed, 750 s
    PASS  corners      14 of 14 items passed, 750 s
    PASS  power        3 of 3 items passed, 932 s
    PASS  rtl          7 of 7 items passed, 944 s
    PASS  gatesim      24 of 24 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 1345 s
    PASS  ir           2 of 2 items passed, 1371 s
    PASS  exceptions   3 of 3 items passed, 1408 s
    PASS  constrained  26 of 26 items passed, 1409 s
    PASS  clocks       15 of 15 items passed, 1410 s
    PASS  sdc          29 of 29 items passed, 1411 s
    PASS  mutants      2 of 2 items passed, 1430 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS orpine_sf_eco1: 31 passed; not applicable: antenna, levels, faults

The release bars passed with nothing pending. The frozen table and the goals
gave::

    ports        0 changes
    pins         0 changes
    pin_order    0 changes
    outline      0 changes
    placement    0 changes
    cells_added    14 (at most 100)
    cells_moved    0 (at most 0)
    cells_removed  0 (at most 0)
    cells_resized = 0, with no bound
    nets_rerouted = 38, with no bound

The frozen check leaves fill cells out, so its figures count logic cells
alone. The ECO's own report counts the fill too: 17 fill and decap cells taken
out to make room and 13 one-site fill cells put back, beside the 14 logic
cells. The clock tree is not in the keep list, because the CTRL clock leaf
gained two sinks. The clocks check judged the tree (skew 19.6 ps over all
registers, 8.9 ps at the port registers), and so did the project's clock skew
check below.

Memory BIST, with the test of planted macro faults, passed on the ECO netlist
and on the patched RTL's synthesis in the gate-level runs, from three random
start states and from all ones::

    final/test=bist: passes from seed1, seed2, seed3, ones
    final/test=bist_fault,sram_fault=slice_2_.u_snoop_cache,fault_macros=30: passes from seed1, seed2, seed3, ones
    final/test=bist_fault,sram_stuck0=slice_0_.u_snoop_cache.u_fill_co...: passes from seed1, seed2, seed3, ones

equiv proved the ECO netlist equal to the patched RTL's synthesis, and rtl
proved it against the patched RTL, with the stream score registers left to
random cycles as in release 1.0. The bench, coverage (444 of 444 lines, 185 of
185 branches) and mutants (30 of 30, 19 of 20 in control logic) ran on the
patched design. The one survivor is the F4 fill-match term of port 3's insert
buffer, as in release 1.0, which ``make formal`` proves can never decide a
drop.

Own checks on the ECO layout
----------------------------

::

    Sign-off command: SIGNOFF PASS orpine_sf_eco1: 31 passed; not applicable: antenna, levels, faults
    floorplan and scan, final            PASS build/eco1/checks/floorplan-final.log
    scan shift, every chain              PASS build/eco1/checks/scan-shift.log
    four-state reset, final netlist      PASS build/eco1/checks/sim-four-state-netlist.log
    clock skew at port registers         PASS build/eco1/checks/clock-skew.log
    IR map at 1.25 times peak            PASS build/eco1/checks/ir-map.log
    SLVT share                           PASS build/eco1/checks/slvt-share.log
    Own checks: 6 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 6 own checks pass)

Before and after
----------------

Release 1.0 figures are those of sign-off run 5 (layout run 17); release 1.1
figures are those of sign-off run 7.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Logic cells added, resized
     -
     - 14 and 0
   * - Nets routed again
     -
     - 38
   * - Setup slack, func and capture, SS / TT / FF (ps)
     - +39.2 / +186.4 / +256.0
     - +39.1 / +186.1 / +256.3
   * - Setup slack, shift, SS / TT / FF (ps)
     - +84.9 / +292.2 / +404.4
     - +84.9 / +291.8 / +404.7
   * - Hold slack, every mode, SS / TT / FF (ps)
     - +23.7 / +16.0 / +11.7
     - +23.9 / +15.7 / +11.7
   * - Power at the peak workload (estimate)
     - 31.451 mW
     - 31.455 mW
   * - Static drop at peak, VDD / VSS (sign-off)
     - 1.35% / 1.44%
     - 1.35% / 1.44%
   * - Static drop at 1.25 times peak, VDD / VSS (``make ir-map``)
     - 1.69% / 1.80%
     - 1.69% / 1.80%
   * - Utilization, final
     - 56.66%
     - 56.68%
   * - Standard-cell area
     - 5,721.2 um2
     - 5,723.2 um2
   * - Logic cells of the synthesized netlist
     - 29,865
     - 29,889 (patched RTL)
   * - Scan chains 0 to 7, flip-flops
     - 1,017, 1,017, 1,017, 1,018, 1,017, 1,017, 1,017, 1,018
     - 1,017, 1,017, 1,017, 1,018, 1,019, 1,017, 1,017, 1,018
   * - Port-register skew
     - 8.9 ps
     - 8.9 ps

The worst setup and hold paths are those of release 1.0. The new gates lie
off them: the stream gate sits between two registers, the cache gates act on
the registered hit, and the read path lets the late valid input enter only its
last gate (record eco1_01).

Hand-off
--------

``make eco1-handoff HANDOFF_RUN="ECO run eco1-4"`` took half a minute and
ended with ``HANDOFF CHECK PASS: 18 checks`` and a manifest of 15 views, which
names commit d7f4fb5, clean, and the ECO sign-off run. The abstract, the
constraints of each mode and the pin order are byte for byte those committed
in ``handoff/`` for release 1.0, which the rebuilt check of the ECO sign-off
also found::

    | layout      | orpine_sf.gds            |   55220194 | PASS | same bytes as the routed layout
    | netlist     | orpine_sf.v              |    4681373 | PASS | 409 port bits, 34268 cells
    | parasitics  | orpine_sf.spef           |   46954961 | PASS | 35366 nets, the flow's extraction has 35366
    | pin order   | orpine_sf_pins.csv       |      19099 | PASS | 409 pins, 389 north, 20 south
    | IR map      | drop.txt                 |       1400 | PASS | worst at 1.25 times peak: VDD 11.8 mV (1.69%), VSS 12.6 mV (1.80%)
    HANDOFF CHECK PASS: 18 checks

Release 1.0 from the same checkout
----------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran the release 1.0 configuration on
layout run 18 in the same checkout, with the release 1.0 RTL, testbench and
layout. It gave the release 1.0 verdict and figures, and the record check
compared them with those of sign-off run 5::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS orpine_sf: 30 passed; not applicable: frozen, antenna, levels, faults
    Own checks: 7 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 7 own checks pass)

So the released design stays buildable and signed off beside release 1.1.

Equivalence checker on the ECO netlist
--------------------------------------

``make eco1-equivalence`` runs the project's own equivalence check of the ECO
netlist against the patched RTL, as CI does for the placed netlist. It failed,
and stays listed as a miss. Without hints, on the netlist of run eco1-2, the
checker gave no answer within its budget of an hour, with 22 points undecided
and the first suspect at port 0's snoop-copy macro's write enable. The
checker's own lines are kept with the tool wrappers, in
``tools/logs/eco1_equivalence.txt``. With the patched synthesis's stages as
hints, on the netlist of run eco1-3, it ended the same way with 24 points
undecided, again at the snoop-copy macros' read and write enables,
which the decision reaches through the forward queue and the insert path. A
run that pairs registers by name alone stopped at once on registers that the
reference names differently. The same check, with the release 1.0 synthesis's
hints, proves the release 1.0 final netlist equal to its RTL in 11 seconds, so
the difficulty lies in the ECO's cones and not in the routed netlist as such.
Sign-off's equiv check proved the ECO netlist equal to the patched RTL's
synthesis, register by register, and its rtl check proved it against the
patched RTL, with the 60 stream score registers left to random cycles.

Not judged
----------

* The repair branch of the ECO script, which sizes and buffers new cells when
  the routed change fails timing, did not run, because nothing failed after
  routing in runs eco1-2 to eco1-4.
* The frozen check does not count fill cells. The fill that the ECO took out
  and put back is counted by the ECO's own report alone.
* Release 1.0's weaknesses stand: the macro's typical-only view and estimated
  power, the stream score registers on random cycles in the rtl check, DRC on
  sampled windows, LVS without devices, and no ATPG pattern set.
* The protocol model takes both bits as free inputs in every cycle, so it does
  not check the cycle in which a written bit takes effect. The testbench's
  ``defeature`` run does.
