# Orpine-SF

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, takes up to four
snoops a cycle from the fabric, and forwards to the L1's single tag port only
those that it cannot prove useless. Range registers, two sets of ten stream
registers and a snoop cache per channel provide the proofs. The block is one
flat level, `orpine_sf`, on ASAP7 at 1.0 GHz, with eight `fakeregfile_128x64`
macros, and it is signed off by the machine's `signoff` command.

![Routed layout of run 12](doc/layout.png)

## Targets and results

All figures come from commit aa826ec: synthesis run synth-2, layout run 12 and
sign-off run signoff-2 (SIGNOFF PASS), recorded in `runs/`. The project's own
checks ran on the same layout. Power and drop rest on the specification's
estimate of 2 mW a macro, which has no power model, and the macro is timed by
its typical-only view with a 10% derate.

| Target | Specification | Measured | From |
|---|---|---|---|
| Clock, all modes and corners | 1.0 GHz, shift 100 MHz | setup +41.5 ps (SS), hold +11.1 ps (FF) | signoff-2 slack |
| Snoops accepted per cycle, peak workload | 4.0 | 4.000 | signoff-2 bench |
| Forwards per cycle, peak workload | 1.0 | 1.000 | signoff-2 bench |
| Response latency | at most 6 cycles | 5 | signoff-2 bench |
| Static drop at 1.25 times peak | at most 3% a rail | 1.82% VDD, 1.87% VSS | signoff-2 ir, `make ir-map` |
| Static drop at peak (sign-off bar) | at most 2.4% | 1.45% VDD, 1.50% VSS | signoff-2 ir |
| Power at the peak workload | none (planned 50 to 60 mW) | 31.7 mW, of which macros 17.0 mW | signoff-2 power |
| SLVT share | at most 28% of cells | 2.23% | `scripts/cell_count.py`, run 12 |
| Utilization | 54% | 55.5% placed, 58.5% final | floorplan check, signoff-2 placement |
| Outline | 2:1, long edge north | 178 x 89 um die | signoff-2 placement |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | signoff-2 routing |
| Port-register skew | 5% of the period or 30 ps | 9.6 ps | signoff-2 clocks |
| Logic cells | about 48,000 planned | 29,865 (planned size corrected) | signoff-2 size |
| Coverage | 90% lines and branches | 100% and 100% | signoff-2 coverage |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 | signoff-2 mutants |

The final utilization includes the clock tree and about 2,600 hold buffers. The
floorplan is sized for 54%, and the check holds the placed design within two
points of it.

## Status

Closed: the specification, the protocol models, the RTL and testbench, the
layout to GDS, and a whole sign-off run that passes (signoff-2). The scan shift
through all eight chains and the four-state reset run pass. The hand-off views
build with `make handoff`.

RTL freeze: the RTL is frozen at commit aa826ec. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Open: `signoff/pending` holds one row of the project's own, `size-ceiling`:
the limits give `cells = 96000` as a ceiling of twice the planned size, while
the size check reads that setting as the planned size itself. The design is
within either reading. No sign-off check is pending. The weaknesses that the passes leave are
listed in the record of signoff-2: 60 stream score registers rest on random
cycles in the rtl check, two mutants survive, and the drc deck samples 36 of 162
windows.

## Using the repository

You need the `signoff` command (the project's sign-off), Verilator, Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the team's
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off source checks with coverage and mutants, four-state reset run, synthesis and cell count, layout through placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make sim` | the testbench runs on the RTL |
| `make model` | the protocol models (about five minutes, outside CI) |
| `make gds` | layout to GDS |
| `make signoff` | the whole sign-off run on the routed layout |
| `make layout-checks` | scan shift, clock skew and IR map on the routed layout |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |

`build/` should be a link to a folder outside the checkout; CI makes one under
`/var/cache`.

The documents are in `doc/`: the specification, the interface, the integration
notes, the test plan, the protocol models and the design review. The IR maps at
1.25 times peak are `doc/ir_map_vdd.png` and `doc/ir_map_vss.png`.
