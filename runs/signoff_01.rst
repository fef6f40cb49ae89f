Sign-off run 1: first whole run on a routed layout
=================================================

The layout of commit 6aefe08 (layout run 09: the flow of run 08 on the netlist
with ten stream registers, 30,046 logic cells) was judged by a whole
``signoff run signoff/orpine_sf.toml`` with 8 cores. It took 24 minutes and
ended in SIGNOFF FAIL with 25 checks passed and four failed: crossings,
gatesim, ir and record.

Passed
------

Lock, design, bench, coverage, mutants, size, structure, equiv, rtl, macros,
placement, grid, routing, power, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals passed. The figures of that
run::

    bench_snoops_per_cycle=4 bench_forwards_per_cycle=1 bench_response_latency=5
    synth_cells=30055 die_area_um2=15842 core_area_um2=14293 cell_area_um2=5971.6
    power_mw=74.701 period_ns=1 setup_slack_ns=0.031841 hold_slack_ns=0.009419

The rtl check rests 60 of 25,717 compare points, the stream unit's score
registers, on 20,000 random cycles instead of a proof. The mutants check drew
four survivors and passed: a bit of register 9's leading-zero tree, a range
base bit in one port's compare, a stream valid bit in the swap, and the F4 term
of a buffered insert's fill match. The last cannot be reached while fills are
at least two cycles apart.

Failed
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Report
     - Cause and fix
   * - crossings
     - ``rst_n reaches slice[0].u_fwd_queue.entry_slot[0].u_gate.u_icg.ENA,
       which is no flip-flop ... and 4458 more``
     - Synthesis built the test-mode reset bypass as an OA222 with a consensus
       term, ``(!rst_n | synced)``, which joins the raw pin to the functional
       reset even with test_mode held at 0. Commit 70d4b6b selects the reset
       with one AO22 kit cell behind a wrapper.
   * - gatesim
     - ``synth/test=reset`` and ``final/test=reset`` from every start:
       ``ERROR cycle 429: outputs not all 0 during reset``
     - Under investigation: the reset in test mode does not clear the
       pipeline in the netlist, while the RTL passes.
   * - ir
     - ``drop/VDD: 6.9911 %`` (48.9 mV), ``drop/VSS: 10.868 %`` (76.1 mV at
       the west snoop copy macro), limit 2.4%
     - Power counted 74.7 mW, of which 60.1 mW were macros: the kit's macro
       view carries a placeholder energy of 1.345 pJ a clock edge, added to the
       specification's 2 mW. Commit 43a5f6c judges a view without those
       energies. The grid is too weak as well and is being rebuilt.
   * - record
     - ``runs/signoff.csv has no row for orpine_sf``
     - The next whole run is made with ``--record``.

What was not run
----------------
Nothing was left out; antenna, frozen, rebuilt, levels and faults were not
applicable. The drc deck ran on 36 of the die's 162 windows, and 28,834 markers
in 13 rules that stock blocks also break were not judged.
