Release 2.0
===========

Release 2.0 is commit ``90ef590``. ``make signoff`` ran in a fresh clone of it with an empty ``build/`` (a link
to an empty folder), on 8 threads::

    git clone ... && git checkout 90ef590 && make signoff

It synthesized and routed release 1.0's lane and top, applied the release 1.1 patches and ran the ECO, synthesized
and routed both levels of the 1.1 GHz grade, wrote the hand-off views of all five, ran the sign-off command on each
configuration and the project's checks on the three tops, in 116 minutes 35 seconds (CI ran beside it for the first
15 minutes)::

    SIGNOFF PASS tmo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS delphos_tmo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS delphos_tmo_line_event: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmo_lane_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphos_tmo_1g1: 31 passed; not applicable: antenna, rebuilt, faults
    checks: 5 passed, 0 failed        (make checks, release 1.0's top)
    checks: 5 passed, 0 failed        (make checks-eco, release 1.1's top)
    checks: 5 passed, 0 failed        (make checks-1g1, release 2.0)

The clone stood beside the locked limits, so ``lock`` ran and passed at every level. ``record`` compared each
level's figures with ``runs/signoff.csv`` and passed (21 figures of each lane, 22 of each top), every figure equal
to the working runs', so the clone rebuilt releases 1.0, 1.1 and 2.0 as the working checkout did. The final DEFs of
the grade's two levels, of release 1.0's lane and of release 1.1's top in the clone were equal to the working
checkout's, line for line but for the header. ``git status`` in the clone showed no changed file at the end.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 2.0
     - top 2.0
     - limit
   * - setup, worst, SS (ps)
     - +44.3
     - +36.2
     - 0
   * - hold, worst, FF (ps)
     - +9.4
     - +6.1
     - 0
   * - static drop VDD / VSS (%)
     - 0.224 / 0.309
     - 1.369 / 1.461
     - 0.6 / 1.8
   * - power at the virus (mW)
     - 31.5
     - 202.5
     -
   * - throughput (Gpixel/s), latency (cycles)
     - 4.4053, 22
     - 4.4053, 22
     - 4.4, 24
   * - frozen ports, pins, pin order, outline
     - unchanged
     - unchanged
     - unchanged

Release 1.0 and 1.1 gave the figures of their release runs (lane +41.6 / +8.3 ps, top 1.0 +87.5 / +10.0 ps, top
1.1 +66.7 / +4.5 ps). CI passed on ``90ef590`` in a clean clone with an empty HOME, 18 of 18 steps in 14 minutes 29
seconds. The commits after ``90ef590`` change documents, run records, pictures and the project's own pending rows.

Not checked in this run: the workload (typical) power, which no configuration measures, and the MBIST run time.
