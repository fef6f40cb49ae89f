Run eco-1: the ECO stage on planted timing faults
=================================================

The ECO stage was run on copies of the routed layout in the flow's results folder on 2026-12-20, with
``make eco-fault-check`` (the target's present name) on 6 threads. That layout has 39,779 cells without fill and
meets every check of the stage: its extracted worst setup slack is +29.5 ps at the slow corner and its worst hold
slack +11.7 ps at the fast corner.

Run on the unchanged copy, the stage found nothing to repair and wrote a byte-identical copy (checked with
``cmp``) in 8 s.

Planted faults
--------------

The planting script changed a second copy and routed the touched nets again, with no router violation:

* Setup. On the worst setup path at the slow corner, ending at ``u_stream.score_f3[22]$_DFF_P_/D``, the driver with
  the largest load (``_38540_``, 4.6 fF) was swapped from INVx1_ASAP7_75t_R to INVxp33_ASAP7_75t_R.
* Hold. On the worst hold path at the fast corner that had hold buffers, from ``scan_in[0]`` to
  ``slice[0].u_snoop_cache.lookup_row_s3[21]$_DFF_P_/SI``, the buffer ``hold4662`` was removed.

The stage read these failing ends from the extracted copy:

.. code-block:: text

   u_stream.score_f3[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1208.01 1242.32  -34.30 (VIOLATED)
   u_stream.score_f3[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1195.95 1217.78  -21.83 (VIOLATED)
   u_stream.score_f3[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1192.77 1206.40  -13.64 (VIOLATED)
   u_stream.score_f3[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1199.61 1206.96   -7.35 (VIOLATED)
   slice[0].u_snoop_cache.lookup_row_s3[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  155.47  146.55   -8.92 (VIOLATED)

Repair
------

Setup repair resized ``_38540_`` back to INVx1_ASAP7_75t_R. Hold repair added ``hold7231`` (BUFx4_ASAP7_75t_R) and
``hold7232`` (BUFx2_ASAP7_75t_R) on the path from ``scan_in[0]``. With every other cell locked, detailed placement moved
nothing. Five nets were routed again, and the router reported 0 violations at its first iteration. The check after
fill found 0 router and 0 antenna violations. The stage took 22 s.

.. code-block:: text

   ECO: 1 resized INVxp33_ASAP7_75t_R -> INVx1_ASAP7_75t_R
   ECO: 1 added BUFx4_ASAP7_75t_R
   ECO: 1 added BUFx2_ASAP7_75t_R
   ECO: 3 cells changed, 0 others moved; 5 nets to route again, 2 of them with wires

.. list-table::
   :header-rows: 1

   * - Figure
     - Planted
     - After the ECO
   * - Setup slack, slow corner (ps)
     - -34.3
     - +29.4
   * - Setup TNS (ps)
     - -77.1
     - 0
   * - Hold slack, slow and fast corner (ps)
     - -23.0, -8.9
     - +23.4, +12.9
   * - Failing setup and hold ends
     - 4, 1
     - 0, 0
   * - Slew, capacitance and fanout violators
     - 0, 0, 0
     - 0, 0, 0
   * - Cells without fill
     - 39,778
     - 39,780
   * - Cell area without fill (um2)
     - 8,293.5
     - 8,293.7
   * - Router and antenna violations
     - 0, 0
     - 0, 0

The repaired ends read +29.4 ps of setup and +23.5 ps of hold at the fast corner. The stage then ran again on the
repaired copy, found nothing to repair, and copied it through unchanged in 9 s. The whole check took 59 s.

First attempt
-------------

The first version of the stage repaired hold to the flow's margin of 15 ps. That repair also padded the forty or so
ends that meet hold by under 15 ps: 677 hold buffers were added and 111 cells resized for one failing end, 33 router
violations were left after the first routing iteration and cleared by the fourth, and the fast-corner hold rose to
+15.6 ps. The stage now repairs hold to 0 ps, so that only the failing ends change.

In the flow
-----------

In a copy of the flow's work folder, ``make gds final-netlist`` ran the stage after detailed routing (nothing to
repair, 10 s) and then made the final reports, the netlist and the GDS from its output. A second call ran only the
final netlist, which is always written again. With the planted copy put in place of the routed layout, the same
call repaired it and the final netlist held both new hold buffers.

Not checked
-----------

No slew, capacitance or fanout violation was planted. The stage's repair of those ran only in a trial under an
artificial 45 ps slew limit, which is not recorded here. Its second routing pass for antennas went unused. The
router stop that is known for ECOs on ASAP7 blocks (a pin without access point on a net that was not touched) did
not occur. Sign-off was not run on the repaired copy.
