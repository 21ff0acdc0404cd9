First synthesis and the track count
===================================

The whole RTL was synthesized with the flow's settings (``flow/config.mk``:
ABC area script, ABC buffers removed), hierarchically so that cells could be
counted by unit, at ``TRACKS`` = 12 and 8. Counts are Yosys's
``synth_stat.txt`` after ``1_synth``, before scan and without the SRAMs' own
cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - TRACKS = 12
     - TRACKS = 8
     - Plan estimate
   * - Envelope front end
     - 4,159
     - 4,159
     - 5,000
   * - Edge interpolator
     - 3,392
     - 3,392
     - 3,000
   * - Frequency unit
     - 7,487
     - 7,556
     - 4,000
   * - Front end pipeline, registers, pulse FIFO
     - 2,468
     - 2,454
     -
   * - Descriptor queue
     - 1,582
     - 1,582
     - 1,500
   * - PRI matcher, track slices
     - 33,036
     - 22,256
     -
   * - PRI matcher, other (select, acquisition, trigger, stream, history,
       registers)
     - 16,757
     - 14,323
     -
   * - PRI matcher, total
     - 49,793
     - 36,579
     - 14,000
   * - AHB slave, bus targets, watermark crossing
     - 1,697
     - 1,694
     - 3,000
   * - Clock, reset and test
     - 76
     - 76
     - 300
   * - Total
     - 70,654
     - 57,492
     - 32,000

Cell area at ``TRACKS`` = 8 is 1.66 mm2, of which 0.81 mm2 is SRAM.

Decision
--------

Both settings lie well above the 32,000-cell estimate, so ``TRACKS`` is set to
8, the value that comes nearest. A track slice costs about 2,750 cells: 284
flops of configuration and state, four 40-bit modular differences (window,
deadline, open-pulse window and width), the limit compares, the counters and
the register read-back. The frequency unit is nearly twice its estimate
because both windows keep per-lane running sums of the magnitude and the phase
step. The count stays inside the specification's limit of 64,000 cells.

The floorplan is sized from this count (see the floorplan notes).
