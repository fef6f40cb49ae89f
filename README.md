# Orpine-SF

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, takes up to four
snoops a cycle from the fabric, and forwards to the L1's single tag port only
those that it cannot prove useless. Range registers, two sets of ten stream
registers and a snoop cache per channel provide the proofs. The block is one
flat level, `orpine_sf`, on ASAP7 at 1.0 GHz, with eight `fakeregfile_128x64`
macros, and it is signed off by the machine's `signoff` command.

![Floorplan of the release 1.1 layout, cells coloured by unit](doc/layout.png)

## Releases

| Release | Commit | What changed | Record |
|---|---|---|---|
| 1.0 | 4b716ed | first release | [runs/release_1_0.rst](runs/release_1_0.rst), [doc/release_1_0.rst](doc/release_1_0.rst) |
| 1.1 | d7f4fb5 | ECO 1: CTRL.stream_off and CTRL.cache_off switch off one proof each | [runs/release_1_1.rst](runs/release_1_1.rst), [doc/release_1_1.rst](doc/release_1_1.rst) |

Release 1.1 is an ECO on the routed database of release 1.0. The frozen RTL,
testbench and layout scripts of 1.0 stay as they are, so `make gds` still
builds the 1.0 layout. The RTL and testbench change is one patch,
`eco/eco1/defeature.patch`, and `eco/eco1/eco.tcl` adds 14 cells to the 1.0
database without moving any of its cells. Its release run started from a
fresh clone of commit d7f4fb5 with an empty build folder: it rebuilt the 1.0
layout, ran the ECO, and ran `make eco1-signoff SIGNOFF_ARGS=--release`, which
gave SIGNOFF PASS with the release bars and nothing pending, and every own
check passed on the ECO layout. `make eco1-handoff` then built and checked
every view, and `make signoff SIGNOFF_ARGS=--release` from the same checkout
still signed off release 1.0.

## Targets and results

All figures come from the release 1.1 run on commit d7f4fb5 (ECO run eco1-4
on layout run 18, sign-off run signoff-7). Power and drop rest on the
specification's estimate of 2 mW a macro, which has no power model, and the
macro is timed by its typical-only view with a 10% derate, so those figures are
estimates. Release 1.0's figures are in its record.

| Target | Specification | Measured | From |
|---|---|---|---|
| Clock, all modes and corners | 1.0 GHz, shift 100 MHz | setup +39.1 ps (SS), hold +11.7 ps (FF) | sign-off slack |
| Snoops accepted per cycle, peak workload | 4.0 | 4.0 | sign-off bench and goals |
| Forwards per cycle, peak workload | 1.0 | 1.0 | sign-off bench and goals |
| Response latency | at most 6 cycles | 5 | sign-off bench and goals |
| Die area | at most 15,842 um2 | 15,842 um2 (178 x 89 um) | sign-off goals |
| Static drop at 1.25 times peak | at most 3% a rail | 1.69% VDD, 1.80% VSS | `make ir-map` on the ECO layout |
| Static drop at peak (sign-off bar) | at most 2.4% | 1.35% VDD, 1.44% VSS | sign-off ir |
| Power at the peak workload | none | 31.5 mW, of which macros 17.0 mW | sign-off power |
| SLVT share | at most 28% of cells | 1.92% | `make slvt-share` on the ECO netlist |
| Utilization | 54% | 56.7% final | sign-off placement |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | sign-off routing |
| Port-register skew | 5% of the period or 30 ps | 8.9 ps | sign-off clocks |
| Logic cells, patched RTL | at most 96,000 (1.5 times the 64,000 setting) | 29,889 | sign-off size |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| ECO: logic cells added | at most 100 | 14 | sign-off goals |
| ECO: release 1.0 cells moved or removed | none | 0 and 0 | sign-off goals |
| ECO: cells resized, nets routed again | recorded | 0, 38 | sign-off frozen |

## Status

Closed: release 1.0 as before, and release 1.1: the specification and
interface of the two CTRL bits, their review (rows E1 to E7 of the design
review, each covered by a testbench run or by the reference model), the
pipeline model with both bits as free inputs,
the patch with its tests, the ECO on the 1.0 database, its sign-off (SIGNOFF
PASS with the release bars, `[frozen]` held, the ECO's goals met) with every
own check, and its hand-off views. The 1.0 configuration still gives SIGNOFF
PASS from the same checkout. `signoff/pending` is empty.

Own checks on the ECO layout, all passing: the floorplan and scan check, the
scan shift through all eight chains (chain 4 now 1,019 flip-flops), the
four-state reset run on the ECO netlist with the patched testbench, clock skew
at the port registers, the IR map at 1.25 times peak, and the SLVT share.
Memory BIST passes on the ECO netlist in sign-off's gate-level runs.

Open, as weaknesses that the passes leave:

- The rtl check rests 60 stream score registers on 20,000 random cycles
  instead of a proof, and compares with `scan_en` at 0.
- The drc deck ran on sampled windows of the die, and the markers of the rules
  that stock blocks also break were not judged.
- LVS traced metal and vias to the cells' pins and extracted no device. The
  macros are black boxes.
- The macro has a typical-only view, and its power is the specification's
  estimate of 2 mW, so timing through it, power and drop are estimates.
- One mutant survives, as in release 1.0: in port 3's snoop cache, the F4 term
  of a buffered insert's fill match stuck at 0. `make formal` proves that this
  term never decides a drop under any input sequence (test plan, section
  Mutants and the formal check).
- No ATPG pattern set was made; the chains are checked by shift simulation.
- The frozen check leaves fill cells out. The ECO took out 17 fill and decap
  cells to make room and added 13 one-site fill cells, which its own report
  lists (record eco1_01).
- `make eco1-equivalence`, the project's own proof of the ECO netlist against
  the patched RTL, fails: the equivalence checker ended inconclusive at its
  one-hour budget, 22 points undecided without the synthesis hints and 24 with
  the patched synthesis's hints, all in the cone of the snoop-copy macros'
  enables. The same check proves the release 1.0 final netlist in 11 seconds.
  Sign-off's equiv and rtl checks prove the ECO netlist (record
  release_1_1).
- The protocol model takes the bits as free inputs in every cycle, so it does
  not check the cycle in which a written bit takes effect; the testbench does.

## Using the repository

You need the `signoff` command (the project's sign-off), Verilator, Yosys,
SymbiYosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout with
its Python module, `patch`, rumur for `make model` (Debian package `rumur`), and
the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off source checks with coverage and mutants for release 1.0 and for the patched design of 1.1, the defeature probes, four-state reset run, formal check, synthesis and cell count, layout through placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make sim` | the testbench runs on the RTL |
| `make model` | the protocol models (about seven minutes, outside CI) |
| `make gds` | layout to GDS, with the ECO stage after routing |
| `make signoff` | the whole sign-off run, then the project's own checks on the same layout; the last line says whether the design is signed off |
| `make layout-checks` | the own checks on the routed layout alone |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin order, IR map and manifest in `build/handoff` |
| `make eco-demo` | the ECO stage on copies of the routed layout with planted faults |
| `make eco1-layout` | ECO 1 on the release 1.0 database, then `eco1-gds` and `eco1-final-netlist` |
| `make eco1-signoff` | the whole sign-off of release 1.1, then the own checks on the ECO layout; the same last line as `make signoff` |
| `make eco1-handoff` | the hand-off views of release 1.1 in `build/eco1/handoff` |
| `make eco1-sim`, `make eco1-probes` | the patched testbench on the patched RTL, and its defeature run against deliberately broken RTL |

`build/` should be a link to a folder outside the checkout; CI makes one under
`/var/cache`. Layout stages are redone when their scripts' content changes.

The documents are in `doc/`: the specification, the interface, the integration
notes, the test plan, the protocol models, the design review and the release
notes. The committed hand-off text views are in `handoff/`; those of release
1.1 are equal to them. The layout picture (`make layout-picture` with
`scripts/layout_picture.tcl` and `scripts/layout_picture.py`) was made from the
release 1.1 layout. The IR maps at 1.25 times peak (`scripts/ir_map.py`),
`doc/ir_map_vdd.png` and `doc/ir_map_vss.png`, were made from the release 1.0
run.
