Release 2.1
===========

Release 2.1 is commit ``a34701f``. ``make signoff`` ran in a fresh clone of it beside the locked limits, with an
empty ``build/`` (a link to an empty folder), on 8 threads::

    git clone ... && git checkout a34701f && make signoff

It synthesized and routed release 1.0's lane and top, applied the release 1.1 patches and ran the ECO, synthesized
and routed both levels of the 1.1 GHz grade and both levels of the ECO-ready base, wrote the hand-off views of all
seven with the base's spare lists, ran the sign-off command on each configuration, the project's checks on the four
tops with the spare and revision checks on the base, and then the trial of a metal-only change with its sign-off
subset and revision reads, in 188 minutes 53 seconds (CI and a power run shared the machine for the first 20 minutes)::

    SIGNOFF PASS tmo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS delphos_tmo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS delphos_tmo_line_event: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmo_lane_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphos_tmo_1g1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmo_lane_1g1_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphos_tmo_1g1_spare: 31 passed; not applicable: antenna, rebuilt, faults
    checks: 5 passed, 0 failed        (make checks, release 1.0's top)
    checks: 5 passed, 0 failed        (make checks-eco, release 1.1's top)
    checks: 5 passed, 0 failed        (make checks-1g1, release 2.0)
    checks: 5 passed, 0 failed        (make checks-spare, release 2.1), then
    check-spares-lane: PASS, check-spares-top: PASS, check-revision: PASS
    SIGNOFF PARTIAL delphos_tmo_1g1_spare_trial: 5 passed (frozen, slack, routing, lvs, drc; the trial's subset)
    check-revision-trial: PASS unmoved read ID 0x544d01fe, and each bit moved back reads it inverted

The trial's DEF in the clone is byte-equal to the working trial's: 8 nets rerouted, no other net changed, no cell
added to the base layers, moved or resized, every slack equal to the base's.

``lock`` ran and passed at every level. ``record`` compared each level's figures with ``runs/signoff.csv`` and
passed, every figure equal to the working runs', so the clone rebuilt every release as the working checkout did. The
final DEF, netlist and GDS of the five levels of releases 1.0, 1.1 and 2.0 in the clone are byte-equal to those of
release 2.0's run in a clone of ``90ef590`` (15 files by ``sha256sum``), with the stage functions and the flow of
release 2.1, and the base's DEF, netlist and GDS of both levels are byte-equal to those of the working runs.
``git status`` in the clone showed no changed file at the end.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 2.1
     - top 2.1
     - limit
   * - setup, worst, SS (ps)
     - +44.5
     - +54.6
     - 0
   * - hold, worst, FF (ps)
     - +8.4
     - +13.0
     - 0
   * - static drop VDD / VSS (%)
     - 0.232 / 0.266
     - 1.386 / 1.478
     - 0.6 / 1.8
   * - power at the virus (mW)
     - 31.9
     - 204.7
     -
   * - throughput (Gpixel/s), latency (cycles)
     - 4.4053, 22
     - 4.4053, 22
     - 4.4, 24
   * - frozen ports, pins, pin order, outline against release 2.0
     - unchanged
     - unchanged
     - unchanged
   * - spare cells, reach, class within 30 um of the worst-served cell
     - 660; 11.4 um; 11 flops, 49 gates, 10 buffers
     - 1,590; 16.5 um; 10 flops, 44 gates, 10 buffers
     - 20 um; 8, 40, 8
   * - revision bits moved on the netlist, each reading its bit inverted
     -
     - 8 of 8
     - 8 of 8

Releases 1.0, 1.1 and 2.0 gave the figures of their release runs. CI passed on ``a34701f`` in a clean clone with an
empty HOME, 24 of 24 steps in 19 minutes 37 seconds, beside this run. The commits after ``a34701f`` change
documents, run records and pictures.

Not checked in this run: the workload (typical) power, which the configurations do not measure (``make
workload-power`` gives it, ``2026-12-23-base.rst``), and the MBIST run time.
