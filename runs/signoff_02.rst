Sign-off run 2: whole run on layout run 12
==========================================

The layout of commit aa826ec, rebuilt from an empty build folder (synth-2 and
layout run 12), was judged by ``signoff run signoff/orpine_sf.toml --record``
with 8 cores. It took 21 minutes and ended in SIGNOFF PASS: 28 checks passed,
and frozen, antenna, rebuilt, levels and faults were not applicable. The
record check wrote ``runs/signoff.csv``, which later runs are compared with.

Changes since sign-off run 1
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 25 25

   * - Check
     - Change
     - Run 1
     - Run 2
   * - crossings
     - reset select as one AO22 kit cell (70d4b6b)
     - rst_n reaches 4,461 pins
     - 6 of 6 items passed
   * - gatesim
     - none; the netlist with the new reset select
     - test=reset failed on both netlists
     - 22 of 22 items passed
   * - ir
     - macros at 2 mW (43a5f6c), grid from the bumps (aa826ec)
     - 6.99% VDD, 10.87% VSS
     - 1.45% VDD, 1.50% VSS
   * - power
     - macros at 2 mW
     - 74.7 mW
     - 31.7 mW

Run 1's gatesim failure of test=reset came from the simulator, not from the
netlist: Verilator's DFG pass computed the shared product ``~rst_n &
test_mode`` of that netlist's consensus term once at time 0 and never again,
so the test-mode reset arrived two cycles late. The same build with
``-fno-dfg`` passed. The netlists with the AO22 select have no such product.

Figures
-------

::

    setup/func/SS 0.041515 ns, u_stream.active_entry[3].base[10] to u_stream.score_f3[22]
    hold/func/SS 0.024725 ns, scan_in[0] to slice[0].u_snoop_cache.lookup_row_s3[21]/SI
    hold_slack_ns=0.011119 (FF)   clock_skew_ns=0.0208   port_skew_ns=0.0096   clock_slew_ps=32.1
    drop/VDD 1.453 %   drop/VSS 1.4993 % (10.5 mV)   power_mw=31.709 (macros 17.0)
    lines 100 % (440 of 440)   branches 100 % (185 of 185)
    mutants 29 of 30 and 19 of 20 caught
    synth_cells=29874 logic_cells=29865 registers=8138 utilisation_pct=58.47

What the passes leave out
-------------------------

The rtl check rests 60 of 25,717 compare points, the stream unit's score
registers, on 20,000 random cycles instead of a proof. Equivalence and rtl
compare with scan_en held at 0 and leave the scan outputs out; the project's
scan shift simulation covers the chains. The drc deck ran on 36 of the die's
162 windows, and 59,858 markers in 13 rules that stock blocks also break were
not judged. LVS traced metal and vias to the cells' pins and extracted no
device; the macro is a black box. The macro's power is the specification's
estimate of 2 mW each, with no power model. The two surviving mutants are a
bit of register 9's leading-zero tree, which only a long shared base prefix
with a threshold above 17 reaches, and the F4 term of a buffered insert's fill
match, which fills two cycles apart cannot reach. The formal check of commit
480c7dc later proved that term unreachable for another reason: the insert met
the same fill one cycle earlier in F3, even with fills in consecutive cycles.

The latency goal of the limits then named ``bench_max_response_latency``. No
bench run prints a figure of that name: most runs print ``FIGURE
response_latency``, and the command derives ``bench_max_response_latency`` as
the largest over the runs. Sign-off runs 3 and 4
report it as 5, equal to ``bench_response_latency``. The report of this run
is no longer at hand, so which latency item its goals check listed was not
seen again. The limits now name ``bench_response_latency`` (commit 8e12c9c),
and sign-off runs 3 and 4 judged it: 5 cycles, at most 6.

The project's own checks on the same layout
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Result
     - Command
   * - Scan shift, final netlist
     - all eight chains pass; lengths 1,018 (six chains), 1,019 and 1,011;
       2,232 cycles at 10 ns
     - ``make scan-shift``
   * - Clock skew
     - port registers 14.8 ps spread at SS and 11.2 ps at FF; worst 9.6 ps
       from the mean against 50 ps; all registers 20.8 ps at SS
     - ``make clock-skew``
   * - IR map at 1.25 times peak
     - VDD 12.7 mV (1.82%), VSS 13.1 mV (1.87%) against 3%
     - ``make ir-map``
   * - SLVT share, final netlist
     - 834 of 37,412 cells, 2.23%
     - ``scripts/cell_count.py``
   * - Floorplan and scan targets
     - passed; utilization 55.5% placed, eight chains hold all 8,138 flops
     - ``make layout-check``
   * - Four-state reset run
     - passed, no control output unknown after reset
     - ``make sim-four-state``

CI (``.ci/run`` on a clean clone of commit 0b4cc89) passed in 8 minutes 18
seconds.
