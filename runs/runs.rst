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
   * - bench, mutants, faults (signoff --only)
     - b1e102f
     - RTL simulation only: nine bench runs pass, mutants meet their bars, the planted read-stage fault fails the bench
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed

The bench run measured lanes 8, result latency 17,612 cycles and ping 19,525 cycles. Mutant survivors are
listed in the README. The first bench run, on the work tree just before b1e102f, passed every run but failed
on stale pending rows (signoff asks that a row under which nothing fails be removed); b1e102f removed them.
