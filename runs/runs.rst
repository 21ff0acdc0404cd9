Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - synth-tracks (``TRACKS`` 12 and 8)
     - see record
     - synthesis
     -
     -
     -
     -
     -
     - 1.66 (cells and SRAMs, ``TRACKS`` 8)
