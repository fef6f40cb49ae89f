Synthesis run synth-1: cell count and the number of stream registers
====================================================================

The full RTL of commit 94dd7ba was synthesized at the slow corner (SS, LVT and
RVT cells, registers kept in their own polarity) once for each allowed
``STREAM_REGS``. Logic cells are counted as the sign-off size check counts
them, without buffers and ties (``scripts/cell_count.py``).

.. list-table::
   :header-rows: 1

   * - STREAM_REGS
     - Logic cells
     - Registers
     - Synthesis timing estimate
   * - 6
     - 25,634
     - 7,422
     - met, 4 ps to spare
   * - 7
     - 26,836
     - 7,590
     - met, 5 ps
   * - 8
     - 27,703
     - 7,758
     - met, 5 ps
   * - 9
     - 28,716
     - 7,926
     - met, 0 ps
   * - 10
     - 29,492
     - 8,094
     - met, 12 ps

One step of one register in each set costs about 965 cells, not the planned
2,000, and the stream unit is about 8,400 cells at eight registers against the
planned 16,000. No allowed value comes near the planned 48,000, so
``STREAM_REGS`` is 10, the nearest, and the specification's planned size was
corrected to about 29,500 logic cells. Nothing was padded.

The closest paths in the estimate were the range compare from a port's S1
address (5 ps), the stream affinity score (about 800 ps arrival) and the fill
address at the pins into each port's decision register (811 ps arrival). An
earlier version fed that last compare into the forward queue's pointers and
missed by 60 ps; the queue now counts the entry a cycle later.

The equivalence checker proved the netlists at 8 and 10 registers equal to the
RTL in about 14 s each.
