# Orpine-SF

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, takes up to four
snoops a cycle from the fabric, and forwards to the L1's single tag port only
those that it cannot prove useless. Range registers, two sets of ten stream
registers and a snoop cache per channel provide the proofs. The block is one
flat level, `orpine_sf`, on ASAP7 at 1.0 GHz, with eight `fakeregfile_128x64`
macros, and it is signed off by the machine's `signoff` command.

![Routed layout of the release run](doc/layout.png)

## Release 1.0

Release 1.0 is commit 4b716ed. Its release run rebuilt every stage from a
fresh clone with an empty build folder and ran `make signoff
SIGNOFF_ARGS=--release`, which gave SIGNOFF PASS with the release bars and
nothing pending, and every one of the project's own checks passed on
the same layout. `make handoff` then built and checked every view. The record
is [runs/release_1_0.rst](runs/release_1_0.rst), and the release note is
[doc/release_1_0.rst](doc/release_1_0.rst).

## Targets and results

All figures come from the release run on commit 4b716ed (layout run 17 and
sign-off run 5), whose layout is byte for byte that of layout run 16. Power and drop rest on the specification's estimate
of 2 mW a macro, which has no power model, and the macro is timed by its
typical-only view with a 10% derate, so those figures are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| Clock, all modes and corners | 1.0 GHz, shift 100 MHz | setup +39.2 ps (SS), hold +11.7 ps (FF) | sign-off slack |
| Snoops accepted per cycle, peak workload | 4.0 | 4.0 | sign-off bench and goals |
| Forwards per cycle, peak workload | 1.0 | 1.0 | sign-off bench and goals |
| Response latency | at most 6 cycles | 5 | sign-off bench and goals |
| Die area | at most 15,842 um2 | 15,842 um2 (178 x 89 um) | sign-off goals |
| Static drop at 1.25 times peak | at most 3% a rail | 1.69% VDD, 1.80% VSS | `make ir-map` |
| Static drop at peak (sign-off bar) | at most 2.4% | 1.35% VDD, 1.44% VSS | sign-off ir |
| Power at the peak workload | none | 31.5 mW, of which macros 17.0 mW | sign-off power |
| SLVT share | at most 28% of cells | 1.92% | `make slvt-share` |
| Utilization | 54% | 55.5% placed, 56.7% final | floorplan check, sign-off placement |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | sign-off routing |
| Port-register skew | 5% of the period or 30 ps | 8.9 ps | sign-off clocks |
| Logic cells | at most 96,000 (1.5 times the 64,000 setting) | 29,865 | sign-off size |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Hold buffers | none | 634 | final netlist |

The scan chains are stitched again by clock leaf after the clock tree, and the
kit's delay cells serve hold repair with an 11 ps margin, which took the hold
buffers from 3,765 to 634 and the final utilization from 58.5% to
56.7% (record 13).

## Status

Closed: the specification, the protocol models, the RTL and testbench, the
layout to GDS with its ECO stage, sign-off (SIGNOFF PASS with the release bars)
with every own check, and the hand-off views. `signoff/pending` is empty.

Own checks on the release layout, all passing: the floorplan and scan check of
the placed and final layout, the scan shift through all eight chains, the
four-state reset run on the final netlist, clock skew at the port registers,
the IR map at 1.25 times peak, and the SLVT share. Memory BIST passes on the
final netlist in sign-off's gate-level runs.

Open, as weaknesses that the passes leave:

- The rtl check rests 60 stream score registers on 20,000 random cycles
  instead of a proof, and compares with `scan_en` at 0.
- The drc deck ran on 36 of the die's 162 windows, and the markers of the 13
  rules that stock blocks also break were not judged.
- LVS traced metal and vias to the cells' pins and extracted no device. The
  macros are black boxes.
- The macro has a typical-only view, and its power is the specification's
  estimate of 2 mW, so timing through it, power and drop are estimates.
- One mutant survives: in port 3's snoop cache, the F4 term of a buffered
  insert's fill match stuck at 0. `make formal` proves that this term never
  decides a drop under any input sequence, because the insert was already
  checked against the same fill one cycle earlier in F3, so no test can catch
  it (test plan, section Mutants and the formal check).
- No ATPG pattern set was made; the chains are checked by shift simulation.

## Using the repository

You need the `signoff` command (the project's sign-off), Verilator, Yosys,
SymbiYosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and
the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off source checks with coverage and mutants, four-state reset run, formal check, synthesis and cell count, layout through placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make sim` | the testbench runs on the RTL |
| `make model` | the protocol models (about five minutes, outside CI) |
| `make gds` | layout to GDS, with the ECO stage after routing |
| `make signoff` | the whole sign-off run, then the project's own checks on the same layout; the last line says whether the design is signed off |
| `make layout-checks` | the own checks on the routed layout alone |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin order, IR map and manifest in `build/handoff` |
| `make eco-demo` | the ECO stage on copies of the routed layout with planted faults |

`build/` should be a link to a folder outside the checkout; CI makes one under
`/var/cache`. Layout stages are redone when their scripts' content changes.

The documents are in `doc/`: the specification, the interface, the integration
notes, the test plan, the protocol models, the design review and the release
note. The committed hand-off text views are in `handoff/`. The layout picture
(`scripts/layout_picture.tcl`) and the IR maps at 1.25 times peak
(`scripts/ir_map.py`), `doc/ir_map_vdd.png` and `doc/ir_map_vss.png`, were
made from the release run.
