First synthesis and lane count
==============================

We counted cells on the full RTL at commit b970bb0 with a plain Yosys run (``read_slang`` of every file
in rtl/, ``synth -flatten``, ``dfflibmap`` and the default ``abc`` script against the slow-corner
standard-cell Liberty, then ``stat -liberty``). The SRAMs are counted as eight cells with no area. This is a
sizing run only: no scan, no buffering, no clock tree, and not the flow's own synthesis script, so the flow's
count will differ.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 4
     - 25,037
     - 4,064
     - 422,125
   * - 8
     - 34,455
     - 4,692
     - 545,343
   * - 12
     - 44,031
     - 5,320
     - 668,890

Eight lanes give the count nearest 32,000 (2,455 over), so ``LANES`` stays at 8. The cell area at eight
lanes, 0.545 mm2, matches the 0.55 mm2 that the floorplan was derived from.

The script is scripts/count_cells.tcl (``LANES=N yosys -c scripts/count_cells.tcl``); it ran
from a scratch copy of the same commands at b970bb0.
