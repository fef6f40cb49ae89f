Release run 1.7: layout run wl6, sign-off run 40
=================================================

Commit e428011 was cloned into an empty folder beside the frozen limits, with
an empty build folder, and these steps ran one after another on 8 threads a
sign-off and 6 a layout. The lock's files equalled the clone's by content
(``rsync`` dry run with checksums: no difference; without checksums it listed
92 files whose times alone differ).

#. ``make wide-lowpower-signoff SIGNOFF_ARGS=--release``, alone, from the
   empty build folder: it built ECO 1's and ECO 2's sources, release 1.2's
   synthesis, release 1.3's layout, ECO 2 on it and release 1.5's layout
   (release 1.5's final layout, which the ``[frozen]`` check starts from),
   release 1.6's patched sources and the workload's port dump, the build's
   synthesis, its layout (layout run wl6), the final netlist and the hand-off
   text views. It then ran the command with
   ``signoff/orpine_sf_1100mhz_wide_lowpower.toml`` and the release bars
   (signoff-40), and the eight own checks, from 01:03 to 01:54 UTC.
#. ``make wide-lowpower-handoff`` built, checked and listed every view.
#. ``make gds eco1-gds grade-gds spares-gds eco2-gds wide-gds lowpower-gds``,
   one make call, rebuilt releases 1.0 to 1.6 in the same checkout, from
   01:55 to 02:10 UTC. Every final DEF came out byte for byte as released.
#. ``make release-run-checks``: the early sign-offs of releases 1.0, 1.2 and
   1.3, which run in each release run instead of CI.

A CI dry run ran beside it in another fresh clone (below).

Sign-off of the 3:1 low-power build
-----------------------------------

::

    Sign-off: signoff run signoff/orpine_sf_1100mhz_wide_lowpower.toml -j 8 --release
    PASS  frozen       4 of 4 items passed, 304 s
    PASS  slack        54 of 54 items passed, 537 s
    PASS  ir           2 of 2 items passed, 1222 s
    PASS  mutants      2 of 2 items passed, 1364 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=30419 die_area_um2=15552 core_area_um2=14781 cell_area_um2=5884.6 wire_length_um=2.9375e+05 power_mw=31.073 period_ns=0.909 setup_slack_ns=0.029988 hold_slack_ns=0.009261 ...
    SIGNOFF PASS orpine_sf_1100mhz_wide_lowpower: 31 passed; not applicable: antenna, levels, faults
    Own checks: 8 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 8 own checks pass)

Every check that applies passed, nothing was pending, and the record check
compared the build's figures with those that signoff-39 wrote for wl4. The
frozen check held the ports, pins, pin order and outline against release
1.5's final DEF, which this checkout built byte for byte (4c33a0448ad7). The
final DEF of wl6 begins bc146327da5e, the same as wl4's. The goals were met:
31.07 mW against at most 33.0, setup +30.0 ps at SS against at least +25,
hold +9.3 ps at FF against at least +6. The drop read 1.7186% on VDD and
1.6343% on VSS against 1.76%. Memory BIST and its fault runs passed on the
synthesized and final netlists among sign-off's gate-level runs.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Own check
     - Result on wl6
   * - Spare cells, final
     - 30 groups from the build's list; reach 23.60 um worst and 16.09 um at
       the 95th percentile
   * - Floorplan and scan, final
     - release 1.5's die, pins and bump row; 55.5% final; eight chains
   * - Clock gates' test enable, final
     - 250 clock gates, SE on ``scan_en``
   * - Scan shift, every chain
     - all eight chains pass at 10 ns
   * - Four-state reset, final netlist
     - passes; the 26 new gate enables known at 393 edges after reset
   * - Clock skew at the port registers
     - 13.3 ps from the mean of 259.2 ps at SS, 8.3 ps at FF (bar 45.45 ps)
   * - IR map at 1.25 times peak, limit 2.2%
     - 2.15% VDD at ``clkbuf_leaf_113_clk``, 2.04% VSS at
       ``clkbuf_leaf_80_clk``
   * - SLVT share
     - 3.83%

Hand-off
--------

``make wide-lowpower-handoff`` ended with ``HANDOFF CHECK PASS: 18 checks``
and a manifest of 16 views. The manifest reads::

    Commit: e4280115a51d5399183c77aea35c51acb3716812, clean
    Layout run: final DEF SHA-256 bc146327da5e (bc146327da5e...); build/wide_lowpower/flow/results/asap7/orpine_sf/base/6_final.odb, sha256 2581cb110674..., written 2026-12-22 01:08:12 UTC
    Sign-off run: build/signoff/orpine_sf_1100mhz_wide_lowpower, verdict PASS on this layout's DEF, report written 2026-12-22 01:35:43 UTC

The routed database's SHA-256 is that of the development hand-off on wl4,
and the layout database and sign-off folder are named relative to the
repository. Each timing view was written in a session of its own corner. The
LEF and the pin order view equal release 1.5's byte for byte. The IR maps
``doc/ir_map_release_1_7_*.png`` were drawn from signoff-40's drop with the
build's limit of 2.2%.

Earlier releases
----------------

The final layouts built in this checkout:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layout
     - SHA-256 of the final DEF, first 12 digits
     - As released
   * - Release 1.0
     - 0f726959f3fc
     - 0f726959f3fc
   * - Release 1.1
     - 7720816b7821
     - 7720816b7821
   * - Release 1.2
     - 0dadf0f3c1e6
     - 0dadf0f3c1e6
   * - Release 1.3
     - dc5cb7315ba2
     - dc5cb7315ba2
   * - Release 1.4
     - fde54c9e7634
     - fde54c9e7634
   * - Release 1.5
     - 4c33a0448ad7
     - 4c33a0448ad7
   * - Release 1.6
     - eaf6d3f47cf2
     - eaf6d3f47cf2
   * - Release 1.7
     - bc146327da5e
     - layout run wl4; this run is wl6

No earlier release signed off again, because release 1.7 changed none of
their own checks and none of the hand-off views that their sign-offs compare.
Between release 1.6's last commit (7c25380) and e428011 the shared scripts
changed in these ways:

* ``scripts/checks.mk``: the IR map takes ``CHECK_IR_LIMIT`` when a build
  sets it. With it unset, ``make -n ir-map`` writes the same command at
  7c25380 and at e428011, so every earlier release's IR map check runs as
  before.
* ``tools/handoff.mk``: the hand-off's IR map takes ``HANDOFF_IR_LIMIT`` in
  the same way, and ``scripts/handoff_manifest.py`` names paths relative to
  the repository. Sign-off compares the LEF, constraints, pin order and spare
  lists (``[[rebuilt]]``), whose rules did not change, and not the manifest.
* ``tools/pnr.mk``: a new target for clock latencies by class, which no
  release's layout or check calls.
* ``scripts/grid_early.tcl`` and ``scripts/unit_extent.py``: the grid screen
  and the bump currents, which only development targets run.

The early sign-offs of releases 1.0, 1.2 and 1.3 (``make release-run-checks``)
passed their five checks each on their placed layouts (``release-run-checks: 3
passed, 0 failed``), from 02:10 to 02:22 UTC.

CI dry run
----------

A CI dry run at e428011 in another fresh clone, with ``env -i``, an empty
``HOME`` and the build folder under ``/var/cache``, ran beside the release
run's sign-off and own checks: ``ci: 54 passed, 0 failed`` in 2,490 s (41.5
minutes). A second, alone on the machine at 6c049a5 (records only after
e428011), took 2,294 s (38 minutes) with the same 54 targets, over the 35
minutes that CI may take. The early sign-offs of releases 1.5 and 1.6, whose
placed layouts no longer change, therefore moved from CI to the release run
(0b39f47, ``make release-run-checks``), and both passed their five checks in
this release run's checkout (``make wide-early lowpower-early``, 550 s). A
third dry run at 0b39f47 gave ``ci: 52 passed, 0 failed`` in 2,009 s (33.5
minutes), with those two early sign-offs running on the same machine in its
first 9 minutes.

What went wrong or stays open
-----------------------------

* CI took 38 minutes alone with the build's targets, so two more early
  sign-offs moved to the release run; with them moved it took 33.5 minutes,
  still over the 20 minutes aimed at.
* VDD keeps 0.04 points under the drop bar at the peak.
* The build's setup of +30.0 ps rests on the placement guides and the hold
  margin; the range compares still lose about 34 ps to the tree on the
  flow's extraction, and the leaf balance was left out.
