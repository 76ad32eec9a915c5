Release 2.4
===========

Release 2.4 is commit ``e17337e``. ``make signoff`` ran in a fresh clone of it beside the locked limits, with an
empty ``build/`` (a link to an empty folder), the layouts at their pinned 8 threads and the sign-off runs at 12::

    git clone ... && git checkout e17337e && make signoff SIGNOFF_THREADS=12

It synthesized and routed every laid-out level of releases 1.0, 2.0, 2.1, 2.3 and 2.4 and wrote their hand-off
views, checked the final layouts of releases 1.0, 2.0, 2.1 and 2.3 against ``signoff/release_digests.tsv``, ran the
sign-off command on ``tmo_lane_1g1_spare`` and ``delphos_tmo_1g1_order`` and the project's checks on release 2.4's
top, from 01:18:51 to 03:05:54 UTC (1 h 47 min, exit 0). CI ran on the same commit in another clean clone during
its first 38 minutes::

    check-release-digests: 21 of 21 files byte-equal to signoff/release_digests.tsv
    check-release-digests: the bad case (one digest altered) fails at tmo_lane/6_2_final.v alone, as it must
    SIGNOFF PASS tmo_lane_1g1_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphos_tmo_1g1_order: 31 passed; not applicable: antenna, rebuilt, faults
    checks: 5 passed, 0 failed        (make checks-order, release 2.4's top with release 2.1's lane), then
    check-spares-lane: PASS, check-spares-order: PASS (both bad cases fail as recorded, with 4 and 2 faults),
    check-revision-order: PASS unmoved read ID 0x544d0104, each moved bit read inverted

.. list-table::
   :header-rows: 1

   * - configuration
     - threads
     - start (UTC)
     - end (UTC)
   * - ``tmo_lane_1g1_spare``
     - 12
     - 01:55:29
     - 02:25:25
   * - ``delphos_tmo_1g1_order``
     - 12
     - 02:25:25
     - 03:03:31

The top's ``record`` item compared the 20 figures of the row that the working run wrote
(``2026-12-25-status-order.rst``) and passed. Its final DEF, routed netlist and GDS, and its spare plan, are
byte-equal to those of the working checkout, and release 2.3's top rebuilt here is byte-equal to its digests. The
clone showed no changed file afterwards.

Release 2.4's figures from this run: setup +39.5 / +156.2 / +207.4 ps at SS / TT / FF, hold +35.2 / +23.5 / +14.1
ps, 204.6 mW at the virus, static drop 1.386% (VDD) and 1.478% (VSS), DRC 0 beyond the stock rules, ``frozen``
ports, pins, pin order and outline unchanged against release 2.1's top, mutants 26 of 30 and 19 of 20, coverage
98.84% and 96.25%, flat boundary slack +50.0 ps setup at SS and +38.6 ps hold at FF, clock skew 23.0 ps at SS and
24.5 ps at FF over both levels. The lane gave release 2.1's figures.

The control draw differs from the working run's in one mutant: control 101 (lane 2's ``sof`` tag at stage 15 held
at 1 through reset), which survived there, was proved equivalent here, so the control figure is 19 of 20 against 18.
Why the proof closed in one run and not the other was not traced. The other survivors are the working run's: 2, 5,
9, 18 and control 94.

CI (``.ci/run`` with an empty HOME, in a clean clone of ``e17337e``) passed 32 of 32 steps in 38 min by their own
timers, among them release 2.4's model tests, cases patch, release 2.3's new runs on the new RTL
(``check-order-runs``), lock, design and bench of its configuration, the read order testbench on both RTLs
(``check-unit-order``) and the top's early check.

Not run here: ``make signoff-all``, which would sign off releases 1.0, 2.0, 2.1 and 2.3 again (their layouts were
rebuilt and held to their digests), the read order testbench on the netlists, workload power and the MBIST run time.
