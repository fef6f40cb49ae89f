# Orpine-SF

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, takes up to four
snoops a cycle from the fabric, and forwards to the L1's single tag port only
those that it cannot prove useless. Range registers, two sets of ten stream
registers and a snoop cache per channel provide the proofs. The block is one
flat level, `orpine_sf`, on ASAP7, with eight `fakeregfile_128x64` macros, in
two speed grades: 1.0 GHz (releases 1.0 and 1.1) and 1.1 GHz (release 1.2, and
release 1.3 with spare cells for metal-only fixes), each signed off by the
machine's `signoff` command.

![Floorplan of the release 1.3 layout at 1.1 GHz, cells coloured by unit, the 23 spare groups ringed in red](doc/layout_1100mhz_spares.png)

## Releases

| Release | Commit | What changed | Record |
|---|---|---|---|
| 1.0 | 4b716ed | first release, 1.0 GHz | [runs/release_1_0.rst](runs/release_1_0.rst), [doc/release_1_0.rst](doc/release_1_0.rst) |
| 1.1 | d7f4fb5 | ECO 1: CTRL.stream_off and CTRL.cache_off switch off one proof each | [runs/release_1_1.rst](runs/release_1_1.rst), [doc/release_1_1.rst](doc/release_1_1.rst) |
| 1.2 | 288409b | 1.1 GHz grade: release 1.1's function and footprint, laid out again at 0.909 ns | [runs/release_1_2.rst](runs/release_1_2.rst), [doc/release_1_2.rst](doc/release_1_2.rst) |
| 1.3 | 67cbed6 | spare base of the 1.1 GHz grade: release 1.2's netlist and footprint laid out again from global placement with 23 spare-cell groups | [runs/release_1_3.rst](runs/release_1_3.rst), [doc/release_1_3.rst](doc/release_1_3.rst) |

Release 1.1 is an ECO on the routed database of release 1.0: the frozen RTL,
testbench and layout scripts of 1.0 stay as they are, the RTL change is the
patch `eco/eco1/defeature.patch`, and `eco/eco1/eco.tcl` adds 14 cells to the
1.0 database without moving any. Release 1.2, the 1.1 GHz grade, takes release
1.1's patched RTL and testbench unchanged, synthesizes them with its own
constraints in `grade_1100mhz/`, and lays them out again with release 1.0's
scripts on release 1.1's die, core, pins and macro places, held as fixed
figures. Release 1.3 takes release 1.2's synthesized netlist, constraints and
footprint and lays them out again from global placement, with 23 groups of
spare cells placed by the hook in `spares_1100mhz/`, so that the next fix can
be made in metal alone on its base layers.

Release 1.3's release run started from a fresh clone of commit 7b4e4f6 with an
empty build folder (record release_1_3). `make grade-signoff
SIGNOFF_ARGS=--release` rebuilt releases 1.0, 1.1 and 1.2, whose final DEFs
came out byte for byte as released (SHA-256 beginning 0f726959f3fc,
7720816b7821 and 0dadf0f3c1e6), and signed off release 1.2 again. The grid
screen then ran on the base's placed layout, before the base was routed, and
`make spares-signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS with the
release bars, nothing pending and `[frozen]` held against release 1.2's
layout, with every own check passing. `make spares-handoff` built and checked
every view but its manifest, and `make eco1-signoff` and `make signoff` with
`--release` still signed off releases 1.1 and 1.0 from the same checkout. The
manifest stopped on a quoting fault in `tools/handoff.mk`, which commit 67cbed6
mends. The same clone was then checked out at 67cbed6, the release commit, and
`make spares-signoff SIGNOFF_ARGS=--release` (sign-off run signoff-18) and
`make spares-handoff` ran again there, on the same layout, with the same
results and a complete manifest. The commits after 67cbed6 change documents
and records only.

## Targets and results

Figures of release 1.3 come from its release run on commit 67cbed6 (spare run
s2, the same layout as s1, sign-off run signoff-18, which gave the figures of
signoff-15 at 7b4e4f6), those of release 1.2 from
its release run on 288409b (grade run g2, sign-off run signoff-10). Both have
the limits of the 1.1 GHz grade. Power and drop rest on the specification's
estimate of 2.2 mW a macro at 1.1 GHz, which has no power model, and the macro
is timed by its typical-only view with a 10% derate, so those figures are
estimates. The figures of releases 1.0 and 1.1 are in their records.

| Target | Specification, releases 1.2 and 1.3 | Release 1.2: measured | Release 1.3: measured | From |
|---|---|---|---|---|
| Clock, all modes and corners | 1.1 GHz (0.909 ns), shift 100 MHz | setup +18.1 ps (SS), hold +11.1 ps (FF) | setup +26.6 ps (SS), hold +10.6 ps (FF) | sign-off slack |
| Port budgets | 400, 450 and 500 ps | met | met | sign-off sdc and slack |
| Snoops accepted per cycle, peak workload | 4.0 | 4.0 | 4.0 | sign-off bench and goals |
| Forwards per cycle, peak workload | 1.0 | 1.0 | 1.0 | sign-off bench and goals |
| Response latency | at most 6 cycles | 5 | 5 | sign-off bench and goals |
| Die area | release 1.1's outline, 15,842 um2 | the same, `[frozen]` held against release 1.1 | the same, `[frozen]` held against release 1.2 | sign-off goals and frozen |
| Static drop at 1.25 times peak | at most 3% a rail | 1.95% VDD, 2.25% VSS | 1.98% VDD, 2.32% VSS | `make ir-map` on the release layout |
| Static drop at peak (sign-off bar) | at most 2.4% | 1.80% (worst rail) | 1.86% (worst rail) | sign-off ir |
| Power at the peak workload | none | 34.7 mW, macros 18.6 mW, cells' leakage 17.5 uW | 34.8 mW, macros 18.6 mW, cells' leakage 18.4 uW | sign-off power, `scripts/power_split.py` |
| SLVT share | at most 28% of cells | 2.1% (712 of 33,828) | 2.35% (808 of 34,370) | `make slvt-share` on the final netlist |
| Utilization | 54%, placed within 2 points | 55.5% placed, 56.8% final | 55.9% placed, 57.2% final | floorplan check, sign-off placement |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | M2 to M7 used, M8 and M9 power only | sign-off routing |
| Port-register skew | at most 45.45 ps (5% of 0.909 ns) | 13.0 ps | 13.3 ps (sign-off's port_skew 11.4 ps) | `make clock-skew` |
| Logic cells of the synthesized netlist | at most 96,000 (1.5 times the 64,000 setting) | 29,364 by `scripts/cell_count.py`, 29,373 by sign-off's size check | the same netlist | synthesis of the patched RTL |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Spare groups and cells | 23 groups of 18 cells, as the specification's mix | none | 23 groups, 414 cells, 48.3 um2, all unused and held | `make spares-check` |
| Reach from a logic cell to a group, x plus y | at most 26.0 um, 95th percentile at most 19.0 um | none | 24.25 um, 17.77 um | `make spares-check` |

Release 1.0's synthesized netlist has 29,865 logic cells by
`scripts/cell_count.py` and 29,874 by sign-off's size check (release run,
signoff-5). The project's script leaves out buffers and ties; sign-off's count
includes them. Release 1.2's own clock-skew figure of 13.0 ps read the flow's
extraction; the check now reads only the sign-off's, on which release 1.2
gives 13.3 ps.

## Status

Closed: releases 1.0, 1.1 and 1.2 as before, and release 1.3, the spare base
of the 1.1 GHz grade: its specification section on spare cells and review rows
S1 to S8, its layout (the first layout signed off, and no group had to move),
its sign-off with the release bars and `[frozen]` held against release 1.2,
every own check and its hand-off views with the spare-cell list. Releases 1.0,
1.1 and 1.2 still give SIGNOFF PASS from the same checkout and rebuild their
released final DEFs. `signoff/pending` is empty.

Own checks on the base's layout, all passing: the spare check (groups, mix,
ties, unloaded outputs, `dont_touch` read from the layout database, spare
flip-flops on the chains and on the tree, and the reach), the floorplan and
scan check, the scan shift through all eight chains (1,023 or 1,024
flip-flops each), the four-state reset run on its netlist, clock skew at the
port registers on the sign-off's own parasitics, the IR map at 1.25 times
peak, and the SLVT share. The spare check was seen to refuse a copy with one
spare's output loaded and a copy with a group missing (`make
spares-check-cases`, in CI). Memory BIST passes on the base's netlist in
sign-off's gate-level runs.

Open, as weaknesses that the passes leave:

- The spares have not been used by a change yet, so the metal-only flow of
  the integration notes, and a spare register's hold path as the
  specification derives it, are untried. The spare check requires every
  spare to be unused and so cannot judge a fixed layout as it stands.
- The groups are 23, sized to the 0.45 points of utilization left under the
  floorplan bar, and reach 24.25 um at worst, against about 19 um for the 40
  groups first planned.
- Release 1.2's setup slack is +18.1 ps and release 1.3's +26.6 ps, with hold
  at +11.1 and +10.6 ps. All pass, with less margin than release 1.1's +39.1
  ps setup.
- The grid screen on the placed layout (`make spares-grid-estimate`, own
  script) read 1.45% and 1.47% at 1.25 times peak, well below the routed
  layout's 1.98% and 2.32%, so it only screens a grid that is far too weak.
  In the release run it ran before the base was routed (record release_1_3).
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
| `make ci` | the test command: sign-off source checks with coverage and mutants for release 1.0 and for the patched design of 1.1, the defeature probes, four-state reset run, formal check, synthesis and cell count, layout through placement, floorplan check, equivalence of the placed netlist and early sign-off, for release 1.0, for the 1.1 GHz grade and for the spare base, and the spare check on the base's placed layout and its damaged copies |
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
| `make spares-gds` | the spare base to GDS, from the grade's netlist, with the spare groups placed after global placement |
| `make spares-check` | the spare check on the base's final layout (`spares-check-placed` on the placed one, `spares-check-cases` on two damaged copies) |
| `make spares-grid-estimate` | the grid screen on the base's placed layout, from release 1.2's power by unit; run it before routing |
| `make spares-signoff` | the whole sign-off of release 1.3, then the own checks on its layout; the same last line as `make signoff` |
| `make spares-handoff` | the hand-off views of release 1.3, with the spare-cell list, in `build/spares/handoff` |

`build/` should be a link to a folder outside the checkout; CI makes one under
`/var/cache`. Layout stages are redone when their scripts' content changes.

The documents are in `doc/`: the specification, the interface, the integration
notes, the test plan, the protocol models, the design review and the release
notes. The committed hand-off text views are in `handoff/` (releases 1.0 and
1.1, which are equal), `handoff/1100mhz/` (release 1.2) and
`handoff/1100mhz_spares/` (release 1.3, with the spare-cell list). The layout
pictures (`make layout-picture`, `make grade-picture` and `make
spares-picture`, with `scripts/layout_picture.tcl` and
`scripts/layout_picture.py`) are `doc/layout.png`, from the release 1.1
layout, `doc/layout_1100mhz.png`, from the release 1.2 layout, and
`doc/layout_1100mhz_spares.png`, from the release 1.3 layout (spare run s2).
The IR maps at 1.25 times peak (`scripts/ir_map.py`) are
`doc/ir_map_release_1_0_*.png` (sign-off run signoff-5),
`doc/ir_map_release_1_1_*.png` (signoff-7), `doc/ir_map_release_1_2_*.png`
(signoff-10) and `doc/ir_map_release_1_3_*.png` (signoff-18), and each names
its run under the map.
