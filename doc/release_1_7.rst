Orpine-SF release 1.7
=====================

Release 1.7 of ``orpine_sf`` is commit e428011. It is release 1.6's slice,
the low-power build of the 1.1 GHz grade with release 1.4's function, laid
out in release 1.5's 3:1 slot: the 216 x 72 um die, its pins, pin order, bump
row and macro places. It draws 31.07 mW at the peak workload against 34.66 mW
for release 1.5, and it fixes the items that release 1.5 left for a respin:
setup at SS is +30.0 ps against +16.3 ps, the drop at 1.25 times the peak is
2.15% on VDD against 2.48%, the BIST unit stands above the middle of the
macros, and the port decision registers stand under the fill pins by a guide,
for the reason that the specification gives. The release run started from a
fresh clone with an empty build folder, and ``make wide-lowpower-signoff
SIGNOFF_ARGS=--release`` built everything that it reads, release 1.5's chain
for the ``[frozen]`` check included, and gave SIGNOFF PASS with the release
bars and nothing pending, with its figures compared with those of the
development run. Every one of the project's own checks passed on it, and
``make wide-lowpower-handoff`` built, checked and listed every view. From the
same checkout releases 1.0 to 1.6 rebuilt their released final DEFs byte for
byte. The run is recorded in the release 1.7 run record in ``runs/``.

What changed
------------

Function. Nothing. The RTL and testbench are release 1.6's, so the module
name, the register map, the interface with its pin order and cycle counts,
the reset sequence and the BIST are those of releases 1.4 and 1.6.

Slot. Release 1.5's, held by sign-off's ``[frozen]`` check (ports, pins, pin
order and outline) against release 1.5's final layout. The LEF and the pin
order view equal release 1.5's byte for byte.

Synthesis and layout. Release 1.6's synthesis script runs in the build's own
folder at a power weight of 1, which the 3:1 outline's room allows (54.4%
placed). The router prices the workload's power and recovers power on the
global routes, as in release 1.6. Two placement guides hold the BIST unit
above the middle of the macros' pin edges and the four decision registers
under the fill pins. The flow keeps 16 ps of hold margin, not 11. The grid
shares each region's M8 straps between the rails by this netlist's current
moments. A balance of the range compares' clock leaves after the tree was
tried and left out. The specification's section Low-power build in the 3:1
outline gives each choice and its reason.

Views
-----

The views are those of release 1.5's set, built by ``make
wide-lowpower-handoff`` into ``build/wide_lowpower/handoff/``: GDS, abstract,
netlist, SPEF, constraints per mode, timing views per corner (each written in
a session of its own), pin order, spare list and IR map. The committed text
views are in ``handoff/1100mhz_wide_lowpower/``. The manifest names the
layout by its final DEF's SHA-256 (bc146327da5e) and the layout database and
sign-off folder by their paths in the repository.

Figures
-------

Figures of release 1.7 are from its release run (sign-off run signoff-40 and
the own checks after it), which equal those of the development run wl4
(signoff-39).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.5
     - Release 1.7
   * - Power at the peak workload
     - at most 33.0 mW
     - 34.66 mW
     - 31.07 mW
   * - Setup at SS, hold at FF
     - at least +25 ps, +6 ps
     - +16.3 ps, +8.1 ps
     - +30.0 ps, +9.3 ps
   * - Static drop at the peak, worst rail
     - at most 1.76%
     - 1.99%
     - 1.72%
   * - Static drop at 1.25 times the peak, VDD and VSS
     - at most 2.2%
     - 2.48%, 1.99%
     - 2.15%, 2.04%
   * - Port-register skew at SS
     - at most 45.45 ps
     - 12.7 ps
     - 13.3 ps
   * - Clock latency at SS
     -
     - 245.9 ps
     - 259.2 ps
   * - SLVT share
     - at most 28%
     - 2.65%
     - 3.83%
   * - Placed utilization
     - 54%, within 2 points
     - 53.9%
     - 54.4%
   * - Spare reach, worst and 95th percentile
     - 26.0 um, 19.0 um
     - 23.41 um, 15.79 um
     - 23.60 um, 16.09 um

What you must do
----------------

The integration notes, section Release 1.7, give the details. In short: place
the block where release 1.5 stood, with the same bumps; balance your clock
tree to 259.2 ps at the slow corner; take the new timing views, SPEF, netlist
and IR map; and count 31.07 mW for the block at the peak workload.

Open
----

The README lists what the passes leave open. For this release: VDD keeps 0.04
points under the drop bar at the peak, and the grid screen read the placed
layout only 0.01 points above the routed VDD drop; the range compares still
lose about 34 ps to the clock tree, since the leaf balance gave its gain to
the repair; and power and drop rest on the testbench's peak workload with the
specification's estimate for each macro.
