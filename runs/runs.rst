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
     - Area (um2)
   * - sizing (runs/sizing.rst)
     - b970bb0
     - synthesis only, LANES 4, 8, 12
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 545,343 at LANES 8
