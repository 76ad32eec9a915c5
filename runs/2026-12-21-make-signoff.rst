Sign-off from a clean checkout
==============================

``make signoff`` in a fresh clone of commit ``40e95ef`` with an empty ``build/``, on 8 threads::

    make signoff THREADS=8

It synthesized both levels, took each through the flow to GDS and views, wrote the hand-off views, ran the
sign-off command on the lane and then on the top, and ran the project's checks. It took 40 minutes 43 seconds.

::

    SIGNOFF PASS tmo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS delphos_tmo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-scan: PASS
    check-xreset: PASS
    check-targets: PASS
    check-flat-timing: PASS
    check-clock-tree: PASS
    checks: 5 passed, 0 failed

Both levels gave the figures of the earlier whole runs (lane run 5, top run 3) exactly, and the top's check
``record`` compared its 20 figures with ``runs/signoff.csv`` and passed. The sources of the bumps that the clone
wrote were identical to the committed ``signoff/delphos_tmo.bumps.toml``, and the clone had no changed file at the
end.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup / hold slack (ps)
     - +46.1 / +9.0
     - +52.3 / +7.7
   * - static drop VDD / VSS (%)
     - 0.433 / 0.396 (share 0.6)
     - 1.379 / 1.202 (share 1.8)
   * - power at the workload (mW)
     - 23.5
     - 162.0
   * - cells (synthesis)
     - 23,625
     - 22,770 (own)
   * - wire length (um)
     - 111,770
     - 306,630

The commits after ``40e95ef`` change documents, run records, rows of ``signoff/pending`` that are the project's own,
and a comment in ``scripts/checks.mk``; none of them is an input of the flow or of the sign-off command's checks.
