Orpine-SF release 1.3
=====================

Release 1.3 of ``orpine_sf`` is commit 67cbed6. It is the 1.1 GHz grade laid
out again with 23 groups of spare cells in its base layers, so that a later
fix can be made in metal alone. It has release 1.2's function, synthesized
netlist, constraints and footprint, and drops into release 1.2's place: the
same outline, pins, pin order, bumps and layers. The release run started from
a fresh clone with an empty build folder, and ``make spares-signoff
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the release bars and nothing
pending, with ``[frozen]`` holding ports, pins, pin order and outline against
release 1.2's final layout. Every one of the project's own checks passed on
the base's layout, the spare check among them, and ``make spares-handoff``
built and checked every view. Releases 1.2, 1.1 and 1.0 still gave SIGNOFF
PASS from the same checkout and rebuilt their released final layouts byte for
byte. The release run started at commit 7b4e4f6, whose hand-off stopped at
its manifest on a quoting fault in the hand-off's make rules; 67cbed6 mends it,
and the base's sign-off and hand-off ran again at 67cbed6 in the same clone,
with the same results. The run is recorded in the release 1.3 run record in
``runs/``.

What changed
------------

Only the layout from global placement on. After global placement, a hook
places 23 spare groups on a staggered lattice over the core, one of them in
the channel of each macro pair, and then stitches the scan chains with release
1.0's hook, which takes in the spare flip-flops. Each group holds two scan
flip-flops, two each of NAND2, NOR2 and inverter, one each of AND4, AND2, OR2,
AO21 (LVT), OA21, AOI22, XOR2 and buffer, and a TIELO and a TIEHI, 18 cells
in 2.1 um\ :sup:`2`. Gate inputs and flip-flop D inputs are tied to the
group's TIELO, gate outputs are open, gates and ties are ``dont_touch``, and
the spare flip-flops are on the chains and on the clock tree. The
specification's section Spare cells gives the mix, the lattice, how the spares
are held and what a metal-only change may touch, and the integration notes
say how to make one.

Views
-----

``make spares-handoff`` writes the views into ``build/spares/handoff`` and
lists each with its generator, run, commit and SHA-256 in ``manifest.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Against release 1.2
   * - orpine_sf.lef (abstract)
     - equal; the committed copy in handoff/1100mhz_spares/ is compared by
       sign-off
   * - orpine_sf_pins.csv (pin order)
     - equal; committed in handoff/1100mhz_spares/ and compared by sign-off
   * - orpine_sf_spares.csv (spare-cell list)
     - new: instance, kind, cell, group, place, orientation and tie nets of
       every spare; committed in handoff/1100mhz_spares/
   * - orpine_sf_func.sdc, orpine_sf_shift.sdc, orpine_sf_capture.sdc
     - differ only in the reference pins of the port budgets, which are the
       base's registers; committed in handoff/1100mhz_spares/
   * - orpine_sf.gds (layout)
     - differs: new placement, spare cells, clock tree and routing
   * - orpine_sf.v (netlist)
     - differs: the spare cells, the chains' order and repair
   * - orpine_sf.spef (parasitics)
     - differs
   * - orpine_sf_slow.lib, orpine_sf_typical.lib, orpine_sf_fast.lib
     - built from the base's layout
   * - drop.txt, regions.csv, VDD.png, VSS.png (IR map)
     - built from the base's sign-off run

Scan chains hold 1,023 or 1,024 flip-flops each, the spare flip-flops among
them, in the order that the base's ``scan_chains.txt`` gives.

Figures
-------

Figures of release 1.3 are from its release run (sign-off run signoff-18 and
the own checks that followed), those of release 1.2 from signoff-14 in the
same run. Power and drop rest on the macro estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Release 1.2
     - Release 1.3
   * - Setup slack, SS, every functional mode
     - 0 or more at 0.909 ns
     - +18.1 ps
     - +26.6 ps
   * - Hold slack, FF, every mode
     - 0 or more
     - +11.1 ps
     - +10.6 ps
   * - Snoops and forwards per cycle, peak workload
     - 4.0 and 1.0
     - 4 and 1
     - 4 and 1
   * - Response latency
     - at most 6 cycles
     - 5
     - 5
   * - Die area
     - release 1.2's outline
     - 15,842 um2
     - 15,842 um2, frozen held
   * - Static drop at 1.25 times peak
     - at most 3% a rail
     - 1.95% VDD, 2.25% VSS (estimate)
     - 1.98% VDD, 2.32% VSS (estimate)
   * - Power at the peak workload
     - none
     - 34.7 mW, cells' leakage 17.5 uW (estimate)
     - 34.8 mW, cells' leakage 18.4 uW (estimate)
   * - Port-register skew, slow corner
     - at most 45.45 ps
     - 13.3 ps
     - 13.3 ps
   * - SLVT share
     - at most 28%
     - 2.1%
     - 2.35%
   * - Utilization, placed
     - within 2 points of 54%
     - 55.5%
     - 55.9%
   * - Spare groups and cells
     - 23 groups of 18 cells
     - none
     - 23 groups, 414 cells, all unused
   * - Reach to a group, worst and 95th percentile
     - at most 26.0 and 19.0 um
     - none
     - 24.25 and 17.77 um

The spares cost no slack that could be traced to a group, moved the cells
near them no more than the others, and draw about 0.08 mW through the clock
pins of the spare flip-flops and the tree (spare run record spares_01).
Balance your clock tree to the base's insertion delay, 257 ps at the slow
corner, against 258 ps in release 1.2.

Weaknesses
----------

Those of release 1.2 stand: the macro's typical-only view and estimated
power, the stream score registers resting on random cycles in the rtl check,
the DRC deck on sampled windows and LVS without devices, the one mutant proved
unreachable by ``make formal``, and no ATPG pattern set. No metal-only change
has been made on the base yet, so the spares and the metal-only flow are
untried. With 23 groups, sized to the utilization left under the floorplan
bar, a logic cell can lie up to 24.25 um from a group. The grid screen on the
placed layout read well below the routed layout's drop, so it screens only a
grid that is far too weak.
