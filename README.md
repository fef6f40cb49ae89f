# Orpine-SF

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, takes up to four
snoops a cycle from the fabric, and forwards to the L1's single tag port only
those that it cannot prove useless. Range registers, two sets of ten stream
registers and a snoop cache per channel provide the proofs. The block is one
flat level, `orpine_sf`, on ASAP7, with eight `fakeregfile_128x64` macros, in
two speed grades: 1.0 GHz (releases 1.0 and 1.1) and 1.1 GHz (release 1.2),
each signed off by the machine's `signoff` command.

![Floorplan of the release 1.2 layout at 1.1 GHz, cells coloured by unit](doc/layout_1100mhz.png)

## Releases

| Release | Commit | What changed | Record |
|---|---|---|---|
| 1.0 | 4b716ed | first release, 1.0 GHz | [runs/release_1_0.rst](runs/release_1_0.rst), [doc/release_1_0.rst](doc/release_1_0.rst) |
| 1.1 | d7f4fb5 | ECO 1: CTRL.stream_off and CTRL.cache_off switch off one proof each | [runs/release_1_1.rst](runs/release_1_1.rst), [doc/release_1_1.rst](doc/release_1_1.rst) |
| 1.2 | 288409b | 1.1 GHz grade: release 1.1's function and footprint, laid out again at 0.909 ns | [runs/release_1_2.rst](runs/release_1_2.rst), [doc/release_1_2.rst](doc/release_1_2.rst) |

Release 1.1 is an ECO on the routed database of release 1.0: the frozen RTL,
testbench and layout scripts of 1.0 stay as they are, the RTL change is the
patch `eco/eco1/defeature.patch`, and `eco/eco1/eco.tcl` adds 14 cells to the
1.0 database without moving any. Release 1.2, the 1.1 GHz grade, takes release
1.1's patched RTL and testbench unchanged, synthesizes them with its own
constraints in `grade_1100mhz/`, and lays them out again with release 1.0's
scripts on release 1.1's die, core, pins and macro places, held as fixed
figures. Its release run started from a fresh clone of commit 288409b with an
empty build folder: `make grade-signoff SIGNOFF_ARGS=--release` rebuilt
releases 1.0 and 1.1 and then the grade, and gave SIGNOFF PASS with the
release bars, `[frozen]` held against release 1.1's layout and every own check
passing; `make grade-handoff` built and checked every view; and `make
eco1-signoff` and `make signoff` with `--release` still signed off releases
1.1 and 1.0 from the same checkout (record release_1_2). The commits after
288409b change documents and records, the IR map's lettering and the cell
count's delay-cell line, and no design, constraint or layout script.

## Targets and results

Figures of release 1.2 come from its release run on commit 288409b (grade run
g2, the same layout as g1, sign-off run signoff-10), those of release 1.1 from its release run on
d7f4fb5 (ECO run eco1-4, sign-off run signoff-7). Power and drop rest on the
specification's estimate of 2 mW a macro at 1.0 GHz and 2.2 mW at 1.1 GHz,
which has no power model, and the macro is timed by its typical-only view with
a 10% derate, so those figures are estimates. Release 1.0's figures are in its
record.

| Target | Release 1.1: specification | Release 1.1: measured | Release 1.2: specification | Release 1.2: measured | From |
|---|---|---|---|---|---|
| Clock, all modes and corners | 1.0 GHz, shift 100 MHz | setup +39.1 ps (SS), hold +11.7 ps (FF) | 1.1 GHz (0.909 ns), shift 100 MHz | setup +18.1 ps (SS), hold +11.1 ps (FF) | sign-off slack |
| Port budgets | 400, 450 and 500 ps | met | the same in ps | met | sign-off sdc and slack |
| Snoops accepted per cycle, peak workload | 4.0 | 4.0 | 4.0 | 4.0 | sign-off bench and goals |
| Forwards per cycle, peak workload | 1.0 | 1.0 | 1.0 | 1.0 | sign-off bench and goals |
| Response latency | at most 6 cycles | 5 | at most 6 cycles | 5 | sign-off bench and goals |
| Die area | at most 15,842 um2 | 15,842 um2 (178 x 89 um) | release 1.1's outline | the same, `[frozen]` held | sign-off goals and frozen |
| Static drop at 1.25 times peak | at most 3% a rail | 1.69% VDD, 1.80% VSS | at most 3% a rail | 1.95% VDD, 2.25% VSS | `make ir-map` on the release layout |
| Static drop at peak (sign-off bar) | at most 2.4% | 1.44% (worst rail) | at most 2.4% | 1.80% (worst rail) | sign-off ir |
| Power at the peak workload | none | 31.5 mW, macros 17.0 mW | none | 34.7 mW, macros 18.6 mW, cells' leakage 17.5 uW | sign-off power |
| SLVT share | at most 28% of cells | 1.92% | at most 28% of cells | 2.1% (712 of 33,828) | `make slvt-share` on the final netlist |
| Utilization | 54% | 56.7% final | 54% (release 1.1's core) | 55.5% placed, 56.8% final | floorplan check, sign-off placement |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | M1 to M7 | M2 to M7 used, M8 and M9 power only | sign-off routing |
| Port-register skew | at most 50 ps (the larger of 5% of 1.0 ns and 30 ps) | 8.9 ps | at most 45.45 ps (5% of 0.909 ns) | 13.0 ps | `make clock-skew` |
| Logic cells of the synthesized netlist | at most 96,000 (1.5 times the 64,000 setting) | 29,889 by `scripts/cell_count.py`, 29,898 by sign-off's size check (signoff-7) | at most 96,000 | 29,364 by `scripts/cell_count.py`, 29,373 by sign-off's size check | synthesis of the patched RTL |
| Coverage | 90% lines and branches | 100% and 100% | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| ECO: logic cells added, moved, removed | at most 100, none, none | 14, 0, 0 | not an ECO | | sign-off goals |

Release 1.0's synthesized netlist has 29,865 logic cells by
`scripts/cell_count.py` and 29,874 by sign-off's size check (release run,
signoff-5). The project's script leaves out buffers and ties; sign-off's count
includes them.

## Status

Closed: releases 1.0 and 1.1 as before, and release 1.2, the 1.1 GHz grade:
its specification section and review rows G1 to G3, its constraints and
settings, its synthesis and layout (every path class met at 0.909 ns on the
first run, with no floorplan, placement or RTL change of its own), its
sign-off with the release bars and `[frozen]` held, every own check and its
hand-off views. Releases 1.0 and 1.1 still give SIGNOFF PASS from the same
checkout. `signoff/pending` is empty.

Own checks on the grade's layout, all passing: the floorplan and scan check,
the scan shift through all eight chains (1,017 or 1,018 flip-flops each), the
four-state reset run on its netlist with release 1.1's patched testbench,
clock skew at the port registers, the IR map at 1.25 times peak, and the SLVT
share. Memory BIST passes on the grade's netlist in sign-off's gate-level
runs.

Open, as weaknesses that the passes leave:

- The grade's setup slack is +18.1 ps, on the compare of the fill pins with
  each port's S4 address, and its hold slack +11.1 ps. Both pass, with less
  margin than release 1.1's +39.1 ps setup.
- The early drop estimate on the grade's placed layout (`make
  grade-grid-estimate`) read 1.45% at 1.25 times peak, well below the routed
  layout's 2.25%, so it only screens a grid that is far too weak (record
  grade_01).
- The rtl check rests 60 stream score registers on 20,000 random cycles
  instead of a proof, and compares with `scan_en` at 0.
- The drc deck ran on sampled windows of the die, and the markers of the rules
  that stock blocks also break were not judged.
- LVS traced metal and vias to the cells' pins and extracted no device. The
  macros are black boxes.
- The macro has a typical-only view, and its power is the specification's
  estimate, so timing through it, power and drop are estimates.
- One mutant survives in every release: in port 3's snoop cache, the F4 term
  of a buffered insert's fill match stuck at 0. `make formal` proves that this
  term never decides a drop under any input sequence (test plan, section
  Mutants and the formal check).
- No ATPG pattern set was made; the chains are checked by shift simulation.
- The frozen check leaves fill cells out. ECO 1 took out 17 fill and decap
  cells to make room and added 13 one-site fill cells, which its own report
  lists (record eco1_01).
- `make eco1-equivalence`, the project's own proof of the ECO netlist against
  the patched RTL, fails: the equivalence checker ended inconclusive at its
  one-hour budget, 22 points undecided without the synthesis hints and 24 with
  the patched synthesis's hints, all in the cone of the snoop-copy macros'
  enables. Sign-off's equiv and rtl checks prove the ECO netlist (record
  release_1_1). The grade's placed netlist proves against the same patched RTL
  in CI (`make grade-placed-equivalence`).
- The protocol model takes the CTRL bits as free inputs in every cycle, so it
  does not check the cycle in which a written bit takes effect; the testbench
  does.

## Using the repository

You need the `signoff` command (the project's sign-off), Verilator, Yosys,
SymbiYosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout with
its Python module, `patch`, rumur for `make model` (Debian package `rumur`), and
the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off source checks with coverage and mutants for release 1.0 and for the patched design of 1.1, the defeature probes, four-state reset run, formal check, synthesis and cell count, layout through placement, floorplan check, equivalence of the placed netlist and early sign-off, for release 1.0 and for the 1.1 GHz grade |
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
| `make grade-gds` | the 1.1 GHz grade to GDS, from synthesis of the patched RTL at 0.909 ns |
| `make grade-paths` | the worst setup path of each class at a saved stage of the grade (`GRADE_STAGE=3_place`) |
| `make grade-grid-estimate` | the grade's static drop on its placed layout, estimated from release 1.1's power by unit |
| `make grade-signoff` | the whole sign-off of release 1.2, then the own checks on its layout; the same last line as `make signoff` |
| `make grade-handoff` | the hand-off views of release 1.2 in `build/grade/handoff` |

`build/` should be a link to a folder outside the checkout; CI makes one under
`/var/cache`. Layout stages are redone when their scripts' content changes.

The documents are in `doc/`: the specification, the interface, the integration
notes, the test plan, the protocol models, the design review and the release
notes. The committed hand-off text views are in `handoff/` (releases 1.0 and
1.1, which are equal) and `handoff/1100mhz/` (release 1.2). The layout
pictures (`make layout-picture` and `make grade-picture`, with
`scripts/layout_picture.tcl` and `scripts/layout_picture.py`) are
`doc/layout.png`, from the release 1.1 layout, and `doc/layout_1100mhz.png`,
from the release 1.2 layout. The IR maps at 1.25 times peak
(`scripts/ir_map.py`) are `doc/ir_map_release_1_0_*.png` (sign-off run
signoff-5), `doc/ir_map_release_1_1_*.png` (signoff-7) and
`doc/ir_map_release_1_2_*.png` (signoff-10), and each names its run under the
map.
