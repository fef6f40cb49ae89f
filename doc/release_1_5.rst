Orpine-SF release 1.5
=====================

Release 1.5 of ``orpine_sf`` is commit 22d4357. It is the 1.1 GHz grade in a
die of 216 x 72 um, 3:1 with its long edge north. Its function is release 1.4's: the frozen
RTL with ECO 1's and ECO 2's patches, synthesized with the grade's script and
constraints, so STATUS bit 16 (``fill_overrun``) and the outcome of fills in
consecutive cycles are as in release 1.4. Here that netlist is laid out anew,
with its own pins, floorplan, grid and 30 spare groups, so the flag is
ordinary synthesized logic and takes no spare cell. The release does not drop
into the place of releases 1.0 to 1.4. The release run started from a fresh
clone with an empty build folder, and ``make wide-signoff
SIGNOFF_ARGS=--release`` built everything that it reads, ECO 1's and ECO 2's
sources, the synthesis, the layout, the final netlist and the hand-off text
views, and then gave SIGNOFF PASS with the release bars and nothing pending,
with its figures compared with those of the development run. The layout came
out byte for byte as in the development run. Every one of the project's own
checks passed on it, and ``make wide-handoff`` built, checked and listed every
view. From the same checkout releases 1.0 to 1.4 rebuilt their released final
DEFs byte for byte, and their sign-offs with the release bars all
passed again, every own check included. The run is recorded in the release 1.5 run record in
``runs/``.

What changed
------------

Function. Nothing. The module name, the register map, the interface with its
pin order and cycle counts, the reset sequence and the BIST are those of
release 1.4.

Outline. The die is 216 x 72 um (15,552 um\ :sup:`2`), under the 15,842
um\ :sup:`2` of the earlier outline, with a core of 213.84 x 69.12 um. It is
derived from the area that release 1.3 placed, so that the placed layout fills
54% of the core (specification, section 3:1 derivative, Outline).

Pins. The same 409 pins in the same order. The four channels keep the pitch of
0.432 um and are centred on the VSS bump at x = 75 um, from x = 21.432 to
128.568 um, and the forward, fill and configuration pins follow at 0.288 um up
to x = 169.176 um, which brings the fill pins about 7 um closer to the
channels. The 20 south pins start at x = 132.568 um, 4.118 um apart, with
``clk`` at x = 134.604 um. Each macro pair is placed under its channel's pins,
and the pairs straddle x = 75 um.

Bumps and grid. Only the bump row at y = 25 um lies on the die, so each rail
has two bumps: VDD at x = 25 and 125 um, VSS at x = 75 and 175 um. The M8
straps follow the bumps: two in three are VSS west of x = 75 um, they
alternate between x = 75 and 125 um, and two in three are VDD east of x = 125
um. M9 keeps three straps of the pad's net under each bump. M5 to M7 and the
macro straps are those of the base.

Spares. 30 groups of release 1.3's mix, 540 cells in 63.0 um\ :sup:`2` (0.43%
of the core), on a lattice of the derivative's own: rows 14 um apart, groups
34 um apart, and one group in each pair's channel. Release 1.3's lattice would
leave parts of this core beyond the reach bars (35.6 um at worst against 26.0
um, an estimate in record wide_01). The 60 spare flip-flops
are on the eight scan chains, which hold 1,025 or 1,026 flip-flops each.

Build. Every layout, sign-off and hand-off target now builds the files that it
reads, alone or under ``make -j``, from a fresh clone. ``make eco-demo`` is
called ``make eco-fault-check``. The spare check takes its group count from
the layout's hand-off spare list and refuses a list that is missing, empty,
malformed, has a gap, or lacks or adds a group against the layout. CI runs six
more targets on the derivative (``wide-ci``, ``wide-place``,
``wide-layout-check``, ``wide-spares-check-placed``,
``wide-placed-equivalence`` and ``wide-early``), 34 in all.

Views
-----

``make wide-handoff`` writes the views into ``build/wide/handoff`` and lists
each with its generator, run, commit and SHA-256 in ``manifest.txt``. In the
release run it built them, checked them (``HANDOFF CHECK PASS: 18 checks``) and
listed 16 views.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Against release 1.4
   * - orpine_sf.lef (abstract)
     - differs: the 216 x 72 um outline and the new pin places; committed in
       handoff/1100mhz_wide/ and compared by sign-off
   * - orpine_sf_pins.csv (pin order)
     - the same 409 pins with the same edge, order, direction and layer; the
       places differ; committed and compared
   * - orpine_sf_func.sdc, orpine_sf_shift.sdc, orpine_sf_capture.sdc
     - the same clocks, budgets and modes; the reference pins of the port
       budgets are the derivative's registers; committed and compared
   * - orpine_sf_spares.csv
     - the derivative's 30 groups in release 1.3's format; committed and
       compared. Release 1.4's lists of used and free spares and its mask
       comparison have no counterpart, because the layout is new
   * - orpine_sf.gds (layout), orpine_sf.v (netlist), orpine_sf.spef
     - a new layout, with every mask new
   * - orpine_sf_slow.lib, orpine_sf_typical.lib, orpine_sf_fast.lib
     - built from the new layout
   * - drop.txt, regions.csv, VDD.png, VSS.png (IR map)
     - built from the release run's sign-off (signoff-28)

Figures
-------

Figures of release 1.5 are from its release run (sign-off run signoff-28 and
the own checks that followed), those of release 1.4 from its own release run
(signoff-20). Power and drop rest on the estimate of 2.2 mW a macro, and
timing through the macros on its typical-only view, so those figures are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Die
     - 178 x 89 um, 15,842 um\ :sup:`2`
     - 216 x 72 um, 15,552 um\ :sup:`2`
   * - Setup slack, SS, func and capture
     - +28.5 ps
     - +16.3 ps
   * - rst_n bound (800 ps), capture and shift
     - +44.7 ps
     - +78.8 ps
   * - Hold slack, FF, every mode
     - +10.6 ps
     - +8.1 ps
   * - Power at the peak workload
     - 34.76 mW
     - 34.66 mW
   * - Static drop at peak, VDD and VSS
     - 1.58%, 1.86%
     - 1.99%, 1.60%
   * - Static drop at 1.25 times peak, VDD and VSS
     - 1.98%, 2.32%
     - 2.48%, 1.99%
   * - Clock latency at SS
     - 256.9 ps
     - 245.9 ps
   * - Port-register skew, own check and sign-off
     - 13.4 ps, 11.5 ps
     - 12.7 ps, 12.7 ps
   * - Cells placed, utilization final
     - 34,370, 57.2%
     - 34,992, 55.1%
   * - SLVT share
     - 2.35%
     - 2.65%
   * - Spare groups, reach worst and 95th percentile
     - 23, 24.25 and 17.77 um
     - 30, 23.41 and 15.79 um

What you must do
----------------

The integration notes, section Release 1.5, give the details. In short:

- Take the new abstract and pin order view. The block is 216 x 72 um and its
  pins lie elsewhere than in releases 1.0 to 1.4, so it needs a slot of its own.
  Place it with the agent to its north, as before.
- Put the four bumps at exactly (25, 25) and (125, 25) um for VDD and (75,
  25) and (175, 25) um for VSS. The row at y = 75 um of the 50 um grid falls
  off the die.
- Leave the block at least 2.48% of the 3% drop budget at 1.25 times the peak
  on VDD, against 2.32% for release 1.4 (estimate). VDD is now the rail with
  the least margin.
- Balance the clock tree to an insertion delay of 246 ps at the slow corner.
- Make a metal-only change with this layout's spare list,
  ``orpine_sf_spares.csv``, as on release 1.3.

Open
----

The README lists what the passes leave open. For this release, above all: VDD
binds at 2.48% at 1.25 times the peak, not VSS as planned, because the M8
bias leaves VDD one strap in three west of x = 75 um; the grid screen read
VDD 0.57 points low and named the wrong rail; setup and hold margins are
smaller than release 1.4's; and the port decision registers sit under the fill
pins, not under their channels.
