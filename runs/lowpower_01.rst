Low-power runs p1 to p5, lp1 and lp2: the 1.1 GHz grade in release 1.4's slot
=============================================================================

These runs are the first layouts of release 1.6, made on 2026-12-21 from the
build's scripts in ``lowpower_1100mhz/`` and its synthesis script. Each took
release 1.4's sources with ECO 1's and ECO 2's patches, the clock-gate patch
``lowpower_1100mhz/clock_gates.patch``, the grade's constraints, release 1.3's
floorplan, grid, pins and spare lattice, and release 1.0's stages. The peak
workload (``+test=workload`` of release 1.4's bench at 0.909 ns) was dumped at
the slice's ports for synthesis and for the router's power pricing. Runs p1 to
p5 each add or try one lever, lp1 and lp2 are the development layouts that
sign-off judged in full. Power is sign-off's ``power_mw`` of each routed layout
(``signoff run ... --only power`` with its own ``--out``), and the budget is
``scripts/power_budget.py`` on each run's instance table against release 1.4's
(signoff-29, the release 1.5 run's sign-off of release 1.4).

Budget before the change
------------------------

Release 1.4 draws 34.76 mW at the peak workload. The table groups it as the
report does. Macros are 8 times the specification's 2.2 mW estimate plus 1.03
mW of Liberty leakage, and can't move, so the 33.0 mW ceiling asks 1.76 mW of
the logic's and clock tree's 16.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Kind
     - Cells
     - mW
   * - Clock tree: buffers (798) and clock gates (224)
     - 1,022
     - 3.025
   * - Flip-flops: 2,790 clocked every cycle, 5,396 behind a gate
     - 8,186
     - 6.979
   * - Combinational cells
     - 
     - 6.123
   * - Macros
     - 8
     - 18.631
   * - All
     - 
     - 34.759

The registers named for gating drew these figures in release 1.4. The
estimates were written before the first run, from the budget and the
workload's valid rates.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 16 22

   * - Registers (all copies)
     - Bits
     - mW
     - Estimated saving
     - Read under
   * - ``history1_addr`` to ``history3_addr``
     - 456
     - 1.007
     - 1.0
     - ``history*_valid``; ``insert_valid`` is 0 through the workload
   * - ``buffer_addr``, ``buffer_ways``
     - 160
     - 0.215
     - 0.2
     - ``buffer_valid``
   * - ``f1_addr`` to ``f4_addr``, ``f1_set``, ``f1_way``
     - 162
     - 0.444
     - 0.2
     - ``f*_valid``; a fill every second cycle
   * - ``lookup_row_s3``
     - 256
     - 0.340
     - 0.1
     - ``lookup_s3``, about 70% of cycles
   * - ``insert_addr`` and kin, ``skid_data`` and ``skid_insert``
     - 97
     - 0.207
     - 0.2
     - ``insert_valid``; ``skid_valid``, never set while ``fwd_ready`` is 1

Those estimates add up to 1.7 mW, for the flip-flops' clock pins alone.

Levers
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 11 11 11 11 8

   * - Run
     - Lever added
     - Power (mW)
     - Saving (mW)
     - Setup at global route (ps)
     - Placed util.
     - Kept
   * - release 1.4
     - 
     - 34.759
     - 
     - 
     - 55.9%
     - 
   * - p1
     - clock-gate patch, the grade's synthesis settings (no power weight),
       no power pricing, no recovery
     - 31.409
     - 3.350
     - +11.1
     - 56.0%
     - yes
   * - p2
     - synthesis with a power weight of 1 and the workload's activity
     - 31.022
     - 0.387
     - +10.5
     - 56.5%
     - as 0.1
   * - p3
     - the router's power pricing in placement, repair, clock tree and global
       routing; recovery at a 25 ps margin was taken back
     - 30.501
     - 0.521
     - +20.2
     - 56.6%
     - yes
   * - p4
     - power recovery on the global routes at a 12 ps margin
     - 30.458
     - 0.043
     - +20.0
     - 56.6%
     - yes
   * - p5
     - clock tree leaves of up to 32 sinks within 60 um
     - 30.686
     - -0.228
     - +13.6
     - 56.6%
     - no

Setup at global route is the flow's worst slack after that stage's repairs.
Placed utilization is the floorplan check's figure for release 1.4 (release
1.3's placement) and p1, and the detailed placer's for p2 to p5, which read
0.1 point above the check's on lp1.

By kind and unit, the gates (p1) took the snoop caches' flip-flops from 1.693
to 0.375 mW and their combinational cells from 1.455 to 0.653 mW, since the
held history and buffer addresses no longer toggle the recent-insert and
fill-match compares. The fill input's flip-flops fell from 0.462 to 0.246 mW,
the forward merge's from 0.344 to 0.172 mW, and the wrap tracker's decoders
from 0.296 to 0.151 mW, since ``f1_set`` and ``f1_way`` now hold between
fills. The clock tree fell from 3.025 to 2.697 mW, mostly in the buffers that
had driven the newly gated flip-flops. The snoop caches' share of the saving
is far above the estimate, which counted only the registers' clock pins.

The power weight (p2) moved 0.33 mW of combinational power, most of it in the
range compares (0.438 to 0.330 mW) and the stream unit, for 1% more synthesized
area. The router's pricing (p3) took 0.13 mW off the clock tree and 0.39 mW
off the combinational cells, and repair kept more slack at global routing.
Recovery (p4) resized 1,300 cells (279 smaller, 778 to a higher threshold
voltage) for 0.04 mW: leakage is 1.05 mW at the typical corner, of which the
macros' Liberty leakage is 1.03 mW, so a threshold swap has almost nothing to
take.

Larger leaf clusters (p5) built 827 clock buffers where p4 had 744, and the
tree drew 2.758 mW against 2.530. The tree builder keeps each leaf to its slew
aim, so bigger clusters are split again lower in the tree. The lever was
dropped and the default tree kept.

The power weight of 1 filled the placed core to 56.5%, over the floorplan
check's 54% plus 2 points, where release 1.3 placed 55.9%. Weights of 0.1 and
0.3 were built (runs w01 and w03 of the weight, not kept as rows): 0.3 placed
56.2% and failed the check, 0.1 placed 56.0% and passed. Run lp2 takes 0.1.

Development layouts
-------------------

Run lp1 is p4's settings rebuilt in the build's own folder (DEF 32f0130f95bd,
the same as p4). Its whole sign-off with ``--record``, signoff-34, gave
SIGNOFF PASS with 30 passed and all eight own checks on the final layout, at
30.458 mW, setup +35.7 ps at SS and hold +10.7 ps at FF. The floorplan check
of the placed layout (``make lowpower-layout-check``), which the own checks
on the final layout do not repeat, then failed on the placed utilization
(56.5%), which sign-off does not judge either, so lp1 was superseded.

Run lp2 takes the weight of 0.1 and is otherwise lp1. Its DEF (eaf6d3f47cf2)
is that of run w01. Its whole sign-off with ``--record``, signoff-35, gave
SIGNOFF PASS with 30 passed (antenna, levels, faults and record not
applicable), and all eight own checks passed on the same layout::

    SIGNOFF PASS orpine_sf_1100mhz_lowpower: 30 passed; not applicable: antenna, levels, faults, record
    ok    utilization 56.0% is within 2 points of 54%
    GATE ENABLE CHECK PASS: 250 clock gates, SE on scan_en
    SCAN SHIFT PASS
    probe: 26 gate enables checked at 393 edges after reset with 0 unknown
    slow: worst port register u_reset_sync.first_stage$_DFF_P_ at 233.7 ps, 18.3 ps from the mean 252.1 ps (limit 45.5), PASS
    | VDD | 14.0 mV | 1.99% | clkbuf_leaf_67_clk (77.5, 33.2) | build/lowpower/checks/ir_map/VDD.png |
    | VSS | 13.3 mV | 1.90% | FILLER_113_285 (24.3, 32.9) | build/lowpower/checks/ir_map/VSS.png |
    ok    worst reach 24.41 um is at most 26.0 um
    slvt_pct 2.42

Budget after the change
-----------------------

The table is the budget of lp2 (signoff-35) against release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Kind
     - Release 1.4 (mW)
     - Run lp2 (mW)
     - Change (mW)
   * - Clock tree
     - 3.025
     - 2.692
     - -0.333
   * - Flip-flops
     - 6.979
     - 5.191
     - -1.788
   * - Combinational cells
     - 6.123
     - 4.379
     - -1.744
   * - Macros
     - 18.631
     - 18.631
     - 0
   * - All
     - 34.759
     - 30.894
     - -3.865

Flip-flops clocked every cycle fell from 2,790 (5.657 mW) to 1,660 (3.402
mW), and the gated ones rose from 5,396 (1.322 mW) to 6,527 (1.789 mW). The
clock tree has 1,054 cells against 1,022: 250 gates, and 804 buffers against
798. Its leaf buffers that drive only flip-flops clocked every cycle draw
1.428 mW against 1.925, those behind gates 0.451 against 0.278.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.4
     - Run lp2
   * - Clock tree power (sign-off)
     - 3.025 mW
     - 2.692 mW
   * - Buffers, clock gates
     - 798, 224
     - 804, 250
   * - Latency at SS (sign-off)
     - 256.9 ps
     - 252.1 ps
   * - Skew of all registers at SS (sign-off)
     - 27.1 ps
     - 34.2 ps
   * - Port-register skew at SS (``make clock-skew``)
     - 13.4 ps
     - 18.3 ps
   * - Clock slew at TT (sign-off)
     - 31.1 ps
     - 26.1 ps

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.4 (signoff-29)
     - Run lp2 (signoff-35)
   * - Power at the peak workload
     - 34.76 mW
     - 30.89 mW
   * - Setup at SS, hold at FF
     - +28.5 ps, +10.6 ps
     - +37.2 ps, +10.5 ps
   * - Drop at the peak (worst rail)
     - 1.86%
     - 1.60%
   * - Drop at 1.25 times the peak, VDD and VSS
     - 1.98%, 2.32%
     - 1.99%, 1.90%
   * - Synthesized cells, placed cells
     - 29,661, 34,370
     - 30,121, 34,957
   * - Placed utilization, final
     - 55.9%, 57.2%
     - 56.0%, 57.2%
   * - SLVT share
     - 2.35%
     - 2.42%
   * - Spare reach, worst and 95th percentile
     - 24.25 um, 17.77 um
     - 24.41 um, 17.82 um

What failed or went unchecked
-----------------------------

* The first recovery hook stopped the global route stage twice with
  STA-0103: ``report_power`` needs a scene when both corners are loaded, and
  the power pricing sourced again inside the same session raised it too. The
  hook now reports slack only and relies on the pricing set before global
  routing.
* Recovery at a 25 ps margin was taken back (RSZ-9930) because the worst slack
  at global routing was +20.2 ps, under the margin. 12 ps kept it.
* Larger leaf clusters (p5) cost power and were dropped.
* The power weight of 1 failed the placed floorplan check's utilization
  bound; the weight is 0.1 (lp2).
* Sign-off's mutation check on the patched RTL drew a mutant that survives:
  ``u_wrap.write_f3`` inverted in the tracker's row select. Since ``f1_set``
  and ``f1_way`` now hold between fills, the mutant re-marks the last filled
  slot, which is marked already, and the locked testbench sees nothing. A
  proof of the wrap tracker (``make lowpower-wrap-check``) shows that no slot
  is marked without a write and that the count steps only with a new slot or
  the clear, and it fails on the mutant (``make lowpower-wrap-check-mutant``).
* Power and drop rest on the specification's 2.2 mW a macro, and the
  workload is the testbench's peak run, so the savings are those of that
  workload alone.
