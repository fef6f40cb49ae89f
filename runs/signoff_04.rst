Sign-off run 4: layout run 16 from a clean clone, with the own checks
=====================================================================

Commit e170496 was cloned into an empty folder beside the frozen limits, with
an empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt
synthesis and layout run 16 (the flow of run 15, with the ECO stage, which
found nothing to repair) and ran the command and the project's own checks. It
took 45 minutes on 8 threads. The command gave SIGNOFF PASS: 29 checks
passed, frozen, antenna, levels and faults were not applicable, and record
wrote 16 figures to ``runs/signoff.csv`` instead of comparing them. The lock
check compared the limits with the frozen copy and passed.

Every own check passed on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Floorplan and scan, placed
     - passed; utilization 55.5%, eight chains hold all 8,138 scan flops
   * - Floorplan and scan, final
     - passed; 56.7% without fill and decap, chains of 1,017 and 1,018
   * - Scan shift, every chain
     - passed; 2,230 cycles at 10 ns, each output repeats its input after the
       chain's length
   * - Four-state reset, final netlist
     - passed; no control output unknown after reset, 0 errors in 482 cycles
   * - Clock skew at port registers
     - passed; 8.9 ps from the mean at SS, 5.4 ps at FF, limit 50 ps
   * - IR map at 1.25 times peak
     - passed; 1.69% VDD, 1.80% VSS, limit 3%
   * - SLVT share
     - passed; 1.92%, limit 28%

The script's last line still read NOT SIGNED OFF, because it compared the
command's verdict line with ``SIGNOFF PASS`` exactly, while the line goes on
with the counts. Commit 4b716ed reads the verdict by its prefix and adds a
test of the last line on stand-in commands, which failed on the old match.

Against signoff-3
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-3 (run 12)
     - signoff-4 (run 16)
   * - Setup slack, SS
     - +41.5 ps
     - +39.2 ps
   * - Hold slack, FF, every mode
     - +11.1 ps
     - +11.7 ps
   * - Hold buffers in the final netlist
     - 3,765
     - 634
   * - Cell area, without fill, decap and taps
     - 5,978 um2
     - 5,721 um2
   * - Utilization, final
     - 58.5%
     - 56.7%
   * - Power at the peak workload
     - 31.7 mW
     - 31.5 mW (macros 17.0, estimate)
   * - Static drop at peak
     - 1.45% VDD, 1.50% VSS
     - 1.35% VDD, 1.44% VSS
   * - Wire length
     - 278,082 um
     - 287,051 um
   * - Port-register skew, SS
     - 9.6 ps
     - 8.9 ps
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

Restitching the chains by clock leaf made shift wires longer by 3%, and the
power fell with the hold buffers. The weaknesses that the passes leave are as
in signoff-2's record, but for the stream mutant, which a test now catches.
