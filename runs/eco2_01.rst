ECO runs e2-1 to e2-6: the fill overrun flag in spares and metal alone
======================================================================

ECO 2 makes release 1.4 from release 1.3's routed database (spare run s2, DEF
SHA-256 beginning dc5cb7315ba2). It takes spare cells only: no cell is added,
removed, moved or resized, and the fill stays. The RTL and testbench change is
``eco/eco2/overrun.patch``, applied after ECO 1's patch; the protocol model
was extended before it (``make model``, 19 runs, all as expected; see the
protocol model document). Six layouts were made on 2026-12-21, each by ``make
eco2-gds`` in well under a minute of routing, and judged by ``signoff run
--only`` on slack, electrical, frozen and goals before the whole sign-off run
signoff-19 with ``--record``.

The method
----------

``eco/eco2/eco.tcl`` reads release 1.3's database and derives every connection
by query: the valid bits' and the index bits' registers by their names in the
RTL, the filter enable's branch to the port filters by the registers that its
loads reach (four port-filter response registers, against one read register
for the read mux's OA211 and a scan input), merged signals by the function of
their fan-in (the four-channel AND of the ``s4_config`` QNs, the AND of index
bits 34 and 35 clear), and reset copies among the reset tree's nets of four
loads or fewer nearest the gate. It writes the connections it derives and
stops when they differ from ``eco/eco2/spares_used.csv``. It then moves the
listed pins off their tie nets, removes the wiring of every net that gained or
lost a pin, and refuses a net whose old wiring leaves V1 to M6 or draws M1
(seen failing: with V1 to M3 allowed it stopped on ``_02751_``, whose wiring
reaches M5).

``route_held.tcl`` reads the edited layout from DEF, makes each of the other
35,100 routed nets special with its 840,059 shapes as special wires, and
routes the changed nets alone on M2 to M4. ``splice.py`` puts their wiring
into the edited DEF, which must give each the same pins, and
``finish_db.tcl`` reads the spliced DEF into the routed database, with
``dont_touch`` set back on the 358 unused spare gates and tie cells and the 23
tie nets from the base's spare list.

The runs
--------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Mapping and layers
     - Result
   * - e2-1
     - flag's hold term in the OA21, read-back through an AOI22 and a NOR2 with
       the reset after the old D; routed on M2 to M4, then M2 to M6, and with
       the OA21's A inputs swapped
     - the router left three end-of-line spacing faults on M2 between the
       OA21's A2 and B pins after 36 to 47 rounds, in every try
   * - e2-2
     - hold term as a NAND2 of the valid bits' true copies and an AND2 with
       the flag's QN
     - routed clean. Slack: rst_n to ``u_cfg.cfg_data[16]`` missed the 800 ps
       bound by 8.0 ps in shift and capture at SS: the old D's reset path
       gained two gates. ``[frozen]`` with M1 in its layers failed on 25 new
       V1 vias, which the comparison counts on M1
   * - e2-3
     - read-back's last gate the LVT AO21 (A1 the status term, A2 the
       active-low reset, B the old D); the AND4's fourth input on the group's
       TIEHI
     - slack passed (+28.0 ps); goal cells_added failed at 1: the TIEHI,
       which had no connection in the base, counts as added once connected
   * - e2-4
     - no tie: the two AND4s over the index bits' own QNs, 34 and 35 among
       them
     - ``[frozen]`` failed on M7 and V6: ``_02754_`` (bit 35's QN) had a
       VIA67, gone once the net was routed again
   * - e2-5
     - the AND of bits 34 and 35 instead (wired on M2 to M5), the decode on two
       of the second AND4's inputs; the old-wiring guard added
     - slack, electrical, frozen and goals passed; the hand-off abstract
       differed from release 1.3's in the order of VDD and VSS only
   * - e2-6
     - the supply ports made again after the signal ports in the last session
     - abstract, constraints and pin order equal to release 1.3's; whole
       sign-off signoff-19 with ``--record``: SIGNOFF PASS, 30 passed; six own
       checks passed and the scan shift check failed on a missing chain list,
       which the ECO's rules now copy from the base; run again alone, it
       passed

The spares taken
----------------

Eleven spares, one flip-flop and ten gates, in group g12 (x 84 to 88 um, y 44
um, beside the fill input's F2 register and below the filter enable register)
and group g07 (x 103 to 105 um, y 62 um, between the read mux and the
``cfg_data[16]`` register). Every pin's net is in ``eco/eco2/spares_used.csv``
and in the hand-off's ``orpine_sf_spares_used.csv``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Function
     - Spares
     - Note
   * - ``fill_overrun`` register
     - g12 SDFHx1 (LVT)
     - QN only; it stays on chain 3 at position 191, so its QN net also feeds
       the next stage's SI
   * - flag's D: ~rst & (flag | F1 & F2)
     - g12 NAND2, AND2, NOR2
     - the reset enters at the NOR2, the last gate
   * - port filters' enable
     - g12 INV, OR2
     - OR of the filter enable register's QN and the flag, on the branch into
       the port filters' buffer; the read mux and the scan input keep the QN
   * - STATUS bit 16 decode
     - g12 NOR2, AND4; g07 NOR2, AND4
     - index bit 32 and the flag; bits 33 to 37 clear; the read strobe; their
       AND
   * - ``cfg_data[16]`` next state
     - g07 AO21 (LVT)
     - the last gate: the status term with the active-low reset, OR the old D

Free spares after the change: 357 of 368 (g12 keeps 8 of 16, g07 13), by the
spare check with the change's list (``make spares-check-change``), which
passed on e2-6. The check was seen to refuse a list that names a spare the
layout leaves tied, a wrong net and unparsed lines (``make
spares-check-change-cases``).

Nets and layers
---------------

26 nets were routed again: 10 new ones, 14 that gained or lost a pin (the
flag's QN net ``scan_chain_3_191`` among them) and the tie nets of g12 and
g07. Sign-off's ``nets_rerouted`` counts the same 26 (signoff-19), so no
neighbour and no clock net moved. The old wiring of those nets reached M6
(the filter enable's QN, the old D of ``cfg_data[16]``, the AND of the
``s4_config`` QNs and others), so the masks that change are V1 to V5 and M2
to M6. The hand-off's mask comparison (``orpine_sf_masks.csv``, an XOR of each
GDS layer against release 1.3's) reads:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Polygons differing
     - Area (um2)
     - Where (um)
   * - M2, V1
     - 173, 98
     - 1.437, 0.032
     - x 62 to 112, y 38 to 81
   * - M3, V2
     - 261, 284
     - 5.303, 0.092
     - x 62 to 122, y 38 to 81
   * - M4, V3
     - 151, 263
     - 7.022, 0.114
     - x 62 to 122, y 42 to 81
   * - M5, V4
     - 27, 40
     - 2.183, 0.023
     - x 67 to 122, y 42 to 78
   * - M6, V5
     - 7, 14
     - 2.450, 0.011
     - x 67 to 122, y 44 to 71
   * - every other layer, M1 and V0 to the base layers, M7 to M9, V6 to V9
     - 0
     - 0
     -

Sign-off's ``[frozen]`` held ``base_layers``, ports, pins, pin order, outline
and the layers M7, V6, V7, M8, V8, M9, V9 and Pad (signoff-19). It cannot hold
M1, because it counts each new V1 via, which lands inside a cell's M1 pin, as
a change on both of its metals; the mask comparison shows M1 unchanged.

Timing through the change
-------------------------

``make eco2-paths`` gives the worst setup path at SS and hold path at FF
through each changed net in each mode, on release 1.3's layout and on e2-6,
from the router's parasitics (which read about 10 ps pessimistic against
sign-off's on the worst capture path). No row of 156 has negative slack. The
worst after the change, against release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 14 26

   * - Net (check, mode)
     - Endpoint
     - Before (ps)
     - After (ps)
     - Note
   * - ``_15832_``, old D of bit 16 (setup, capture and shift)
     - ``cfg_data[16]`` D
     - +67.1
     - +34.9
     - rst_n under the 800 ps bound, one gate more
   * - ``net2766``, ``net2787``, reset copies (setup, capture)
     - ``bist_start`` D
     - +71.4, +72.7
     - +40.6
     - the reset tree's paths
   * - ``_02751_``, index bit 32's QN (setup, func)
     - ``cfg_data[16]`` D
     - +122.5
     - +73.9
     -
   * - ``_08041_``, filter enable's QN (setup, func)
     - a port filter's response register
     - +424.2
     - +398.1
     - the port filters' enable through the OR2
   * - ``eco2_overrun_d``, the flag's D (hold, FF)
     - the spare flip-flop's D
     - none
     - +47.4
     - the spare register's hold path, three gates
   * - ``scan_chain_3_191``, the flag's QN (hold, FF)
     - next stage's SI
     - +12.3
     - +20.5
     - the smallest hold slack on a changed net
   * - ``_08041_`` (hold, FF)
     - a scan input
     - +37.6
     - +30.0
     -

Sign-off (signoff-19) read setup +28.5 ps at SS in func and capture (release
1.3: +26.6 ps) and +44.7 ps in shift (+66.8 ps); the rst_n bound through the
AO21 is +44.7 ps in both capture and shift. Hold is +10.6 ps at FF in every
mode, as in release 1.3: the worst paths lie elsewhere. Power is 34.76 mW (+0.01), static drop at peak 1.86%
and at 1.25 times peak 1.98% and 2.32%, as in release 1.3. Clock latency at
SS is 256.9 ps, port-register skew 13.4 ps by the own check (sign-off's
port_skew 11.5 ps).

Function
--------

Sign-off's equiv and rtl checks proved the ECO netlist against the patched
RTL's synthesis and against the patched RTL (60 stream score registers on
random cycles, as before). The patched bench's directed run, with the
overrun cases, passed on the ECO's final netlist in four states, and failed on
release 1.3's netlist (``forwarded 0, expected forwarded 1`` from cycle 5758).
The four-state reset run on the netlist, with the probe, found
``fill_overrun`` and the port filters' enable known at all 393 edges after
reset, and 143 of 143 unknown on a copy with the flag's D left open. The scan
shift passed on all eight chains with the used spare register on chain 3.

Not judged
----------

The overrun on a chip; three or more fills in consecutive cycles; an overrun
during BIST, the init walk or a test-mode reset (test plan, Release 1.4).
ECO 2's own equivalence target was not run; sign-off's equiv and rtl stand.
