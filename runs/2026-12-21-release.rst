Release 1.0
===========

Release 1.0 is commit ``c1b19d8``. ``make signoff`` ran in a fresh clone of it with an empty ``build/``, on 8
threads::

    git clone ... && git checkout c1b19d8 && make signoff

It synthesized both levels, took each through the flow to GDS and views, wrote the hand-off views, ran the
sign-off command on the lane and then on the top, and ran the project's checks, in 44 minutes 56 seconds::

    SIGNOFF PASS tmo_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS delphos_tmo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    check-scan: PASS
    check-xreset: PASS
    check-targets: PASS
    check-flat-timing: PASS
    check-clock-tree: PASS
    checks: 5 passed, 0 failed

The check ``lock`` had nothing to compare in the clone, which has no copy of the locked limits beside it. The
limits files of the clone are the committed copies, which equal the lock (``signoff run --only lock`` passed in
the working checkout, lane run 8 and top run 4). Power and drop are at the power of the bench run ``virus``.

Both levels gave the figures of the last whole runs exactly (lane run 8, top run 4 with its mutation check
repeated), and the check ``record`` compared them with ``runs/signoff.csv`` and passed (21 figures of the lane, 22
of the top). The sources of the bumps that the clone wrote equal the committed ``signoff/delphos_tmo.bumps.toml``,
and ``git status`` in the clone showed no changed file at the end.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
     - README
   * - setup / hold slack (ps)
     - +41.6 / +8.3
     - +87.5 / +10.0
     - equal
   * - static drop at the virus power, worst rail (%)
     - 0.305 (share 0.6)
     - 1.321 (share 1.8)
     - equal
   * - power at the virus (mW)
     - 28.4
     - 183.6, lanes included
     - equal
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 19 of 20
     - equal
   * - coverage, lines / branches (%)
     - 100 / 97.8
     - 99.0 / 97.1
     - equal
   * - router markers, DRC markers beyond the stock rules
     - 0, 0
     - 0, 0
     - equal
   * - cells from synthesis
     - 23,625
     - 22,905 (own)
     - 
   * - wire length (um)
     - 111,376
     - 311,661
     - 
   * - outline (um2)
     - 8,758.7
     - 70,819.4
     - equal

The project's checks gave the figures of ``make checks`` on the working layouts: scan shift through 2 and 11
chains, no control output unknown after reset on the RTL and both netlists, SLVT 11.8% and 10.2%, lane utilization
57.7%, widest plain channel 11.88 um, flat timing across the boundary +125.9 ps setup and +36.8 ps hold, and clock
skew 31.4 ps (SS) and 25.0 ps (FF) with every lane within 13.0 ps of the spine.

The bench check noted that the twelve runs took 50 s (lane) and 44 s (top) together in this run, over the 40 s that
keeps gate simulation and mutants quick (``bench_time`` in ``signoff/pending``).

Not checked here: the lock, for the reason above, and the gate-level runs with cell delays, which no run makes.

CI
--

``.ci/run`` in a clean clone of ``c1b19d8``, with an empty ``HOME``, passed every step in 11 minutes 11 seconds::

    PASS  model  5 s
    PASS  cases  4 s
    PASS  signoff_top  502 s
    PASS  signoff_lane  32 s
    PASS  place_lane  17 s
    PASS  floorplan_lane  1 s
    PASS  equivalence_lane  9 s
    PASS  early_lane  38 s
    PASS  early_top  59 s
    ci: 9 passed, 0 failed
