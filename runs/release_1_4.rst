Release run 1.4: ECO run e2-7, sign-off runs 20 to 24
=====================================================

Commit 1628b20 was cloned into an empty folder beside the frozen limits, with
an empty build folder, and these steps ran one after the other on 8 threads.
The lock's files equalled the clone's (``rsync`` dry run: no difference).

#. ``make eco1-gds grade-gds spares-gds eco2-gds eco2-final-netlist
   spares-final-netlist`` rebuilt release 1.0's synthesis and layout, ECO 1 on
   it (release 1.1), the 1.1 GHz grade (release 1.2), the spare base (release
   1.3) and ECO 2 on it (release 1.4, ECO run e2-7), in 11 minutes.
#. ``make eco2-signoff SIGNOFF_ARGS=--release`` ran the command with
   ``signoff/orpine_sf_1100mhz_eco2.toml`` and the release bars (signoff-20),
   then the ECO's seven own checks.
#. ``make eco2-handoff`` built, checked and listed every view.
#. ``make spares-signoff SIGNOFF_ARGS=--release`` signed off release 1.3 again
   from the same checkout (signoff-21), with its own checks.
#. ``make grade-signoff``, ``make eco1-signoff`` and ``make signoff``, each
   with ``--release``, signed off releases 1.2, 1.1 and 1.0 again
   (signoff-22 to signoff-24), because their own checks and their hand-off
   text views read rules that this release changed (the four-state netlist
   run's recipe and the hand-off's make rules).

The five final layouts equal those of the development runs, byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layout
     - SHA-256 of the final DEF, first 12 digits
     - As in
   * - Release 1.0
     - 0f726959f3fc
     - layout runs 16 to 18, release runs 1.0 to 1.3
   * - Release 1.1
     - 7720816b7821
     - ECO runs eco1-3 and eco1-4, release runs 1.1 to 1.3
   * - Release 1.2
     - 0dadf0f3c1e6
     - grade runs g1 and g2, release run 1.3
   * - Release 1.3
     - dc5cb7315ba2
     - spare runs s1 and s2
   * - Release 1.4
     - fde54c9e7634
     - ECO run e2-6

Sign-off of ECO 2
-----------------

::

    Sign-off: signoff run signoff/orpine_sf_1100mhz_eco2.toml -j 8 --release   (signoff-20)
    PASS  rebuilt      8 of 8 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  macros       7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       15 of 15 items passed
    PASS  sdc          29 of 29 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
            note: nets_rerouted = 26, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed
    SIGNOFF PASS orpine_sf_1100mhz_eco2: 31 passed; not applicable: antenna, levels, faults

    spare cells, with the change's list  PASS
    floorplan and scan, final            PASS
    scan shift, every chain              PASS
    four-state reset, final netlist      PASS
    clock skew at port registers         PASS
    IR map at 1.25 times peak            PASS
    SLVT share                           PASS
    Own checks: 7 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 7 own checks pass)

``signoff/pending`` was empty. ``[frozen]`` held ``base_layers``, ports,
pins, pin order, outline and the layers M7, V6, V7, M8, V8, M9, V9 and Pad
against release 1.3's final layout, and the goals held cells added, removed,
moved and resized at 0, with 26 nets rerouted. The record check compared the
figures with those that signoff-19 wrote and passed. The spare check with the
change's list found 11 spares used as listed and 357 of 368 free. The
four-state reset run's probe found ``fill_overrun`` and the port filters'
enable known at 393 edges after reset. The scan shift passed on all eight
chains, the used spare register at chain 3, position 191. Memory BIST passed
on the final netlist in sign-off's gate-level runs.

Hand-off
--------

``make eco2-handoff`` built every view, checked them (``HANDOFF CHECK PASS: 18
checks``) and listed 18 views in ``manifest.txt``. The abstract, the three
constraint files and the pin order equal release 1.3's committed copies byte
for byte, and the lists of used and free spares and the masks that change
equal their committed copies in ``handoff/1100mhz_eco2/``. The hand-off with
its manifest had been built once before, on the development layout e2-6, with
the same 18 views.

Against release 1.3
-------------------

Release 1.3's figures are from its release run (signoff-18), release 1.4's
from signoff-20 and the own checks after it; they equal signoff-19's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup slack, SS, func and capture
     - +26.6 ps
     - +28.5 ps
   * - Setup slack, SS, shift (the rst_n bound of 800 ps)
     - +66.8 ps
     - +44.7 ps, through the AO21 on ``cfg_data[16]``'s D
   * - Setup slack, TT and FF, func
     - +133.5 ps, +189.2 ps
     - +133.8 ps, +188.7 ps
   * - Hold slack, FF, SS and TT, every mode
     - +10.6, +27.5, +17.6 ps
     - the same
   * - Paths through the change
     - 
     - worst setup +34.9 ps (the old D of ``cfg_data[16]``, capture), worst
       hold +20.5 ps (the flag's QN into the next SI), from the router's
       parasitics (record eco2_01)
   * - Nets rerouted
     - 
     - 26
   * - Layers changed
     - 
     - V1 to V5 and M2 to M6
   * - Spares taken and left
     - none taken, 368 free
     - taken: 1 SDFH, 1 NAND2, 3 NOR2, 1 INV, 2 AND4, 1 AND2, 1 OR2, 1 AO21;
       free: 45 SDFH, 45 NAND2, 43 NOR2, 45 INV, 21 AND4, 22 AND2, 22 OR2,
       22 AO21, 23 OA21, 23 AOI22, 23 XOR2, 23 BUF
   * - Power at the peak workload
     - 34.75 mW
     - 34.76 mW
   * - Static drop at peak, worst rail
     - 1.86%
     - 1.86%
   * - Static drop at 1.25 times peak, VDD and VSS
     - 1.98%, 2.32%
     - 1.98%, 2.32%
   * - Clock latency at SS, port-register skew
     - 256.9 ps, 13.3 ps
     - 256.9 ps, 13.4 ps
   * - Registers in the final netlist (sign-off)
     - 8,140
     - 8,141

Not judged: the overrun on a chip; three or more fills in consecutive cycles,
or an overrun during BIST, the init walk or a test-mode reset; M1 by
sign-off's frozen check, which counts each new V1 via on M1 (the mask
comparison shows M1 unchanged). ECO 2's netlist was proved by sign-off's equiv
and rtl checks only; no own equivalence target was run on it.

Release 1.3 from the same checkout
----------------------------------

``make spares-signoff SIGNOFF_ARGS=--release`` (signoff-21) gave SIGNOFF PASS
orpine_sf_1100mhz_spares, 31 passed (antenna, levels and faults not
applicable), with the record compared and ``[frozen]`` held against release
1.2, and all seven own checks passed, the spare check without a change's list
among them: the 66 lines that it printed equal those of release 1.3's release
run, its command line aside. Its committed spare list kept its format, and its
rebuilt check passed.

Releases 1.2, 1.1 and 1.0 from the same checkout
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Run
     - Target, with ``--release``
     - Result
   * - signoff-22
     - ``make grade-signoff`` (release 1.2)
     - SIGNOFF PASS orpine_sf_1100mhz, 31 passed; rebuilt, frozen and record
       passed; six own checks pass
   * - signoff-23
     - ``make eco1-signoff`` (release 1.1)
     - SIGNOFF PASS orpine_sf_eco1, 31 passed; rebuilt, frozen and record
       passed; six own checks pass
   * - signoff-24
     - ``make signoff`` (release 1.0)
     - SIGNOFF PASS orpine_sf, 30 passed (frozen not applicable); rebuilt and
       record passed; seven own checks pass

After the last run the five final DEFs were hashed again and had not changed.
The whole release run took 3 hours and 40 minutes, from 05:37 to 09:18 UTC:
the layouts 11 minutes, ECO 2's sign-off and own checks 46, its hand-off under
one, release 1.3's sign-off 45, and releases 1.2, 1.1 and 1.0 39, 39 and 40.
A CI dry run at 1628b20, with ``env -i`` and an empty ``HOME``, gave ``ci: 28
passed, 0 failed`` in 26 minutes while the release run shared the machine.
