Release 2.2
===========

Release 2.2 is commit ``a96cf76``. ``make signoff-all`` ran in a fresh clone of it beside the locked limits, with an
empty ``build/`` (a link to an empty folder), with the three chains of sign-off runs side by side at 5 threads each
and the layouts at their pinned 8 threads::

    git clone ... && git checkout a96cf76 && make signoff-all SIGNOFF_CHAIN_JOBS=3 SIGNOFF_PAIR_THREADS=5

It synthesized and routed every level of releases 1.0 to 2.1, applied the release 1.1 patches and ran its ECO, ran
release 2.2's metal-only stage on release 2.1's top, wrote the hand-off views of all eight levels, checked the final
layouts of releases 1.0 to 2.1 against ``signoff/release_digests.tsv``, ran the sign-off command on all eight
configurations and the project's checks on the five tops, from 19:37:08 to 23:33:47 UTC (3 h 56 min 39 s, exit 0).
Nothing else ran on the machine after the first 34 minutes, in which CI ran on the same commit::

    check-release-digests: 21 of 21 files byte-equal to signoff/release_digests.tsv
    check-release-digests: the bad case (one digest altered) fails at tmo_lane/6_2_final.v alone, as it must
    SIGNOFF PASS tmo_lane_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmo_lane_1g1_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS delphos_tmo_1g1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS delphos_tmo_1g1_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS delphos_tmo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS delphos_tmo_1g1_hold: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS delphos_tmo_line_event: 31 passed; not applicable: antenna, rebuilt, faults
    checks: 5 passed, 0 failed        (make checks, release 1.0's top)
    checks: 5 passed, 0 failed        (make checks-eco, release 1.1's top)
    checks: 5 passed, 0 failed        (make checks-1g1, release 2.0's top)
    checks: 5 passed, 0 failed        (make checks-spare, release 2.1's top), then
    check-spares-lane: PASS, check-spares-top: PASS, check-revision: PASS (0x544d0101, 8 bits moved)
    checks: 5 passed, 0 failed        (make checks-hold, release 2.2's top), then
    check-revision-hold: PASS unmoved read ID 0x544d0102, check-spares-hold: PASS,
    check-spares-used-bad: PASS, check-hold-signals: PASS, check-hold-edits, check-metal-eco-bad: 6 bad cases fail

The times of the runs (``build/signoff/times.tsv``, from the moment each held the lock):

.. list-table::
   :header-rows: 1

   * - configuration
     - start (UTC)
     - end (UTC)
     - minutes
   * - ``tmo_lane``, ``tmo_lane_1g1``, ``tmo_lane_1g1_spare``
     - 20:01:38
     - 20:56:04 to 20:57:28
     - 54 to 56
   * - ``delphos_tmo``, ``delphos_tmo_1g1``, ``delphos_tmo_1g1_spare``
     - 20:56:04 to 20:57:28
     - 22:09:23 to 22:11:37
     - 73 to 74
   * - ``delphos_tmo_1g1_hold``, ``delphos_tmo_line_event``
     - 22:09:49, 22:11:37
     - 23:17:15, 23:17:21
     - 67, 66

The rebuild and the digest check took 24 minutes, the sign-off runs 3 h 16 min and the checks on the five tops 16
minutes. ``make signoff`` of release 2.1 took 189 minutes for seven configurations run one after another at 8
threads; running three chains side by side took the eight configurations to 3 h 16 min.

``lock`` ran and passed at every level. ``record`` compared each level's figures with ``runs/signoff.csv`` and passed
at all eight, ``delphos_tmo_1g1_hold`` included (its rows were written by the ``--record`` run on the same layout,
``2026-12-23-hold.rst``). The hold's final DEF, netlist and GDS in this clone are byte-equal to those of the clean run
of ``8367c39`` and of the working checkout (``sha256sum``). ``git status`` in the clone showed no changed file at the
end.

Release 2.2 at sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top 2.1 (``delphos_tmo_1g1_spare``)
     - top 2.2 (``delphos_tmo_1g1_hold``)
     - limit
   * - setup, worst, SS / TT / FF (ps)
     - +54.6 / +166.6 / +217.8
     - +56.2 / +166.7 / +219.0
     - 0
   * - hold, worst, SS / TT / FF (ps)
     - +42.3 / +27.1 / +13.0
     - +42.3 / +27.3 / +13.1
     - 0
   * - power at the virus (mW)
     - 204.7
     - 204.7
     -
   * - static drop, worst rail (%)
     - 1.478
     - 1.478
     - 1.8
   * - DRC markers judged
     - 0
     - 0
     - 0
   * - mutants, all / control (%)
     - 86.7 / 95.0
     - 86.7 / 100.0
     - at the bars
   * - line / branch coverage (%)
     - 99.04 / 97.09
     - 99.04 / 97.10
     - at the bars
   * - ``frozen`` against release 2.1's final layout
     -
     - base layers, ports, pins, pin order, outline: 0 changes
     - 0
   * - nets rerouted (the command's count)
     -
     - 72
     - goal
   * - flat timing, worst boundary slack, SS setup / FF hold (ps)
     - +59.3 / +38.8
     - +59.3 / +38.8
     - 0
   * - clock skew of ``clk`` over both levels, SS / FF (ps)
     - 33.6 / 36.5 (22,423 sinks)
     - 33.6 / 36.6 (22,424 sinks)
     - 50
   * - ``ID``
     - 0x544D0101
     - 0x544D0102
     -

The command counted ``cells_added`` 3 and ``cells_removed`` 2 for the hold, as in the clean run of ``8367c39``. The
instance lines (name, master, place) of the start and final layouts that its ``frozen`` check writes are the same
390,175 lines, and the instances of its start and final netlists have the same names and masters; what the two
figures count was not traced further. The bench note says the twelve runs took 84 s in all (``bench_time`` in
``signoff/pending``).

Releases 1.0 to 2.1 gave the figures of their release runs (``record`` within 2% at every level, and their final
layouts byte-equal to the digest list). CI passed on ``a96cf76`` in a clean clone with an empty HOME, 28 of 28 steps
in 31 minutes 10 seconds, during this run's rebuild. The commits after ``a96cf76`` change documents and run records.

The lanes' configurations now take each tool's time-out twice over (``patience = 2``): when ``make signoff-all``
first ran, at ``dab6c4c`` with another clean run and CI on the machine, their timing sessions and one bench run were
killed at their time-outs (``2026-12-23-hold.rst``, Stopped and open). No time-out was met in this run.

Not checked in this run: the workload (typical) power, which the configurations do not measure, and the MBIST run
time.
