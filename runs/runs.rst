Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% derates, the
specified uncertainty, scan flops and clock gates, and ideal clocks with wires estimated from placement. Hold is
from the same session, before any hold repair. Overflow is the trial global route's count of short gcell edges.
No run has been routed in detail yet, so no DRC count exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, ``W`` = 10
     - lane
     - global placement
     - -14.1
     - -23.3
     - -6.2
     - 16
     - not run
     - 4,804 (57%)
     - ``2026-12-21-first-synthesis.rst``
   * - First synthesis, ``W`` = 10
     - top
     - global placement
     - +22.0
     - 0
     - +25.9
     - not read
     - not run
     - 53,488
     - ``2026-12-21-first-synthesis.rst``
   * - ``W`` = 11
     - lane
     - global placement
     - -13.6
     - -43.8
     - -6.0
     - 16
     - not run
     - 4,990 (57%)
     - ``2026-12-21-lane-placement.rst``
   * - ``W`` = 11
     - top
     - global placement
     - +24.4
     - 0
     - +15.6
     - 6
     - not run
     - 54,811
     - ``2026-12-21-top-placement.rst``

Function runs are recorded in ``2026-12-21-bench.rst`` (the top-level testbench) and
``2026-12-21-mutants.rst`` (the mutation check).
