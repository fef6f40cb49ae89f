Orpine-SF release 1.6
=====================

Release 1.6 of ``orpine_sf`` is commit f1ee076. It is release 1.4's slice,
the 1.1 GHz grade in release 1.4's die, pins, bumps and grid, with 26 more
clock gates inside it, and it draws 30.89 mW at the peak workload against
34.76 mW for release 1.4, under its ceiling of 33.0 mW. It drops into release
1.4's place. The release run started from a fresh clone with an empty build
folder, and ``make lowpower-signoff SIGNOFF_ARGS=--release`` built everything
that it reads, release 1.4's chain for the ``[frozen]`` check included, and
then gave SIGNOFF PASS with the release bars and nothing pending, with its
figures compared with those of the development run. The layout came out byte
for byte as in the development run, every one of the project's own checks
passed on it, and ``make lowpower-handoff`` built, checked and listed every
view. From the same checkout releases 1.0 to 1.5 rebuilt their released final
DEFs byte for byte, and the sign-offs of releases 1.4 and 1.5 with the release
bars passed again. The run is recorded in the release 1.6 run record in
``runs/``.

What changed
------------

Function. Nothing at the ports. The module name, the register map, the
interface with its pin order and cycle counts, the reset sequence and the BIST
are those of release 1.4.

Clock gates. The snoop caches' history, buffer and S3 row registers, the fill
input's stage addresses and the forward merge's insert and skid registers now
load only under the valid that their readers look at, through the design's
clock gate wrapper with its test enable on ``scan_en``. The change is a patch
after freeze (``lowpower_1100mhz/clock_gates.patch``), applied after ECO 1's
and ECO 2's to the build's own copy of the sources, so ``rtl/`` and the
released patches are as they were. The specification's section Low-power
build gives each gate and its enable.

Synthesis and layout. The build synthesizes with a script of its own, with
the peak workload's activity and a weight of 0.1 on power, and no inferred
gates. Placement, repair, the clock tree and global routing price the
workload's power, and cells off the critical paths are downsized on the
global routes. The floorplan, grid, pins and spare lattice are release 1.3's.

Views
-----

The views are those of release 1.4's set, built by ``make lowpower-handoff``
into ``build/lowpower/handoff/``: GDS, abstract, netlist, SPEF, constraints
per mode, timing views per corner, pin order, spare list and IR map. The
committed text views are in ``handoff/1100mhz_lowpower/``.

Figures
-------

Figures of release 1.6 are from its release run (sign-off run signoff-36 and
the own checks after it), which equal those of the development run lp2
(signoff-35).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.4
     - Release 1.6
   * - Power at the peak workload
     - at most 33.0 mW
     - 34.76 mW
     - 30.89 mW
   * - Setup at SS, hold at FF
     - at least +10 ps, +6 ps
     - +28.5 ps, +10.6 ps
     - +37.2 ps, +10.5 ps
   * - Static drop at 1.25 times the peak, VDD and VSS
     - at most 3%
     - 1.98%, 2.32%
     - 1.99%, 1.90%
   * - Port-register skew at SS
     - at most 45.45 ps
     - 13.4 ps
     - 18.3 ps
   * - Clock latency at SS
     - 
     - 256.9 ps
     - 252.1 ps
   * - SLVT share
     - at most 28%
     - 2.35%
     - 2.42%
   * - Placed utilization
     - 54%, within 2 points
     - 55.9%
     - 56.0%
   * - Spare reach, worst and 95th percentile
     - 26.0 um, 19.0 um
     - 24.25 um, 17.77 um
     - 24.41 um, 17.82 um

What you must do
----------------

The integration notes, section Release 1.6, give the details. In short: place
the block where release 1.4 stood, with the same bumps; balance your clock
tree to 252.1 ps at the slow corner; take the new timing views, SPEF, netlist
and IR map; and count 30.89 mW for the block at the peak workload.

Open
----

The README lists what the passes leave open. For this release: the power
figures are those of the testbench's peak workload with the specification's
estimate for each macro; one mutant drawn on the patched RTL survives the
locked testbench and is killed by the wrap tracker's proof instead; the
placed utilization is at the bound's edge (56.0% against 56%), which is why
the synthesis weight is 0.1 rather than 1; and the unit proofs model each macro by one row that the solver picks and hold ``scan_en`` at 0.
