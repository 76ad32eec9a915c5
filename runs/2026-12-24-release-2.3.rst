Release 2.3
===========

Release 2.3 is commit ``83172ba``. ``make signoff`` ran in a fresh clone of it beside the locked limits, with an
empty ``build/`` (a link to an empty folder), the layouts at their pinned 8 threads and the sign-off runs at 12::

    git clone ... && git checkout 83172ba && make signoff SIGNOFF_THREADS=12

It synthesized and routed every laid-out level of releases 1.0, 2.0, 2.1 and 2.3 and wrote their hand-off views,
checked the final layouts of releases 1.0, 2.0 and 2.1 against ``signoff/release_digests.tsv``, ran the sign-off
command on ``tmo_lane_1g1_spare`` and ``delphos_tmo_1g1_fix`` and the project's checks on release 2.3's top, from
16:59:34 to 18:30:14 UTC (1 h 30 min 40 s, exit 0). CI ran on the same commit in another clean clone during its
first 35 minutes::

    check-release-digests: 18 of 18 files byte-equal to signoff/release_digests.tsv
    check-release-digests: the bad case (one digest altered) fails at tmo_lane/6_2_final.v alone, as it must
    SIGNOFF PASS tmo_lane_1g1_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphos_tmo_1g1_fix: 31 passed; not applicable: antenna, rebuilt, faults
    checks: 5 passed, 0 failed        (make checks-fix, release 2.3's top with release 2.1's lane), then
    check-spares-lane: PASS, check-spares-fix: PASS (both bad cases fail as recorded),
    check-revision-fix: PASS unmoved read ID 0x544d0103, each moved bit read inverted

.. list-table::
   :header-rows: 1

   * - configuration
     - threads
     - start (UTC)
     - end (UTC)
   * - ``tmo_lane_1g1_spare``
     - 12
     - 17:25:31
     - 17:53:19
   * - ``delphos_tmo_1g1_fix``
     - 12
     - 17:53:19
     - 18:27:21

The top's ``record`` item compared 22 figures with the row that the working run wrote (``2026-12-24-port-fix.rst``)
and passed. Its final DEF, routed netlist and GDS are byte-equal to those of the working checkout. The clone showed no
changed file afterwards.

Release 2.3's figures from this run: setup +57.7 / +170.6 / +223.0 ps at SS / TT / FF, hold +41.7 / +27.1 / +16.3
ps, 204.8 mW at the virus, static drop 1.385% (VDD) and 1.477% (VSS), DRC 0 beyond the stock rules, ``frozen``
ports, pins, pin order and outline unchanged against release 2.1's top, mutants 26 of 30 and 18 of 20, coverage
98.84% and 96.25%, flat boundary slack +67.1 ps setup at SS and +42.2 ps hold at FF, clock skew 23.9 ps at SS and
22.9 ps at FF over both levels. The lane gave release 2.1's figures (setup +44.5 ps, hold +8.4 ps, 31.9 mW, drop
0.232% and 0.266%).

CI (``.ci/run`` with an empty HOME, in a clean clone of ``83172ba``) passed 29 of 29 steps in 34 min 33 s, among them
release 2.3's model tests, cases patch, new runs on both RTLs (``check-fix-runs``), lock, design and bench of its
configuration, unit testbench on both RTLs and the top's early check.

Not run here: ``make signoff-all``, which would sign off releases 1.0, 2.0 and 2.1 again (their layouts were
rebuilt and held to their digests), the six new runs on the netlists, workload power and the MBIST run time.
