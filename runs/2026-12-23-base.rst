Release 2.1: the ECO-ready base of the 1.1 GHz grade
====================================================

Release 2.1 is release 2.0 laid out again as a base for metal-only changes, at 908 ps, in release 2.0's outlines
and on its pins: levels ``tmo_lane_1g1_spare`` and ``delphos_tmo_1g1_spare`` (``flow/spare_base.mk``, build folders
``build/tmo_lane_1g1_spare/`` and ``build/delphos_tmo_1g1_spare/``). The sources are release 1.1's patched copy with
the revision patch (``eco/revision/rtl.patch``), which changes the register file alone, so the lane's synthesized
netlist is byte-equal to the grade's. The grade's settings hold at every stage but two added placement stages,
``3_2_1_spares`` (the spare groups, ``flow/spares.tcl`` from ``flow/spare_plan.py``) and, in the top,
``3_2_2_revision`` (the revision pairs, ``flow/revision_pairs.tcl``). The derivation of the fabric from the class of
fix is in the floorplan notes (Release 2.1).

Stage functions
---------------

The lane's and the top's stage sequences became one make function each (``lane_stages``, ``top_stages`` in
``flow/flow.mk``), called for each level with its settings, with a list of further placement stages and their
inputs. ``make -n`` of every target of releases 1.0, 1.1 and 2.0 (hand-off, sign-off, placement, equivalence, early
checks, floorplan checks, pictures, drop maps, congestion and project checks) gave the same commands before and after
the change, but for one space in the hash lists of the stage stamps, which leaves the stamps' text unchanged. A
rebuild of all five levels of those releases from scratch into an empty build folder gave DEF, netlist, SPEF, GDS and
the views of every level byte-equal to those of the release 2.0 run in a fresh clone of ``90ef590``
(``sha256sum``, 15 files). The release run below rebuilt them again with the final flow.

First synthesis and placement with the fabric
---------------------------------------------

Figures at placement have ideal clocks and wires estimated from placement (``make place-lane-spare``,
``make place-top-spare``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis (2.0)
     - Spare cells added
     - Placed WNS / TNS, 2.1 (2.0) (ps)
     - Placed cell area, 2.1 (2.0) (um2)
   * - lane
     - 24,339 (24,339), netlist equal
     - 660 in 44 groups
     - -58.4 / -322.6 (-59.5 / -294.6)
     - 5,120 (5,041), 58% (58%)
   * - top
     - 23,569 (23,345)
     - 1,590 in 106 groups
     - -92.6 / -1,073.6 (-7.5 / -12.8)
     - 55,141 (54,967), 78% (78%), SRAMs and lanes included

The top's synthesis gained 224 cells: the eight tie pairs, held against removal, and the read multiplexer's
``ID`` bits, which are now logic on eight inputs instead of constants. Its placed WNS is worse than the grade's
because the placer spreads the spine's logic around 106 groups that it may not move; the worst placed paths end
at the settings core's command registers on the ``hclk`` crossing and at the grain generator. The tree and
the repair at the tree and at global route closed them, as the flow's final report shows (top SS setup +49.8 ps
against the grade's +32.5 ps, hold at FF +14.9 against +8.0).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - What failed
     - Cause and fix
   * - revision stage, first top run
     - the stage stopped: both cells of pair 0 appeared to drive the bit
     - Synthesis leaves a net without loads on the open cell. The stage now tells the used cell by its loads and
       removes the dangling net, so the open cell's output is open.
   * - spare check, first top (73 groups, Lloyd's iterations alone)
     - 4,165 logic cells short of the class within 30 um; groups planned in the 2 um slivers beside the SRAMs torn
       apart by legalization, one flop 33.7 um from its group
     - The plan adds groups where the fabric falls short until every logic cell and signal pin has five group
       starts within 25 um, and starts a group only on a site where rows run on for its cells, stacking it in a
       column of seven rows in a sliver (106 groups in the top, 44 in the lane).
   * - revision check on the first routed top
     - moves of bits 1, 2, 3, 5, 6 and 7 still read 0x544D0101
     - Each of those bits fed two pins of one gate, and the placement repair gave the second pin a tie cell of
       its own (tie fanout repair). The revision stage now holds each bit's net and both cells of its pair against
       every repair. The check then passed on all eight moves.
   * - placement repair, second top run
     - ``DPL-0033``: two fixed revision cells overlapped
     - Pairs that fall in one row now stand side by side.
   * - spare check, third top run
     - four groups planned on one site; 2 to 4 repair buffers at the north edge short of the class
     - Sites that a group covers are taken. The class's margin rose from 3 to 5 um, for the buffers that the repair
       adds where no logic stood at planning.
   * - lane sign-off run 1 (41 groups)
     - bench, coverage, mutants, gate simulation, power and drop: the testbench did not build
     - The kit has no simulation model of its tie cells. The base's configurations give the models in
       ``models/cells/`` to the sign-off command (``[sim]``), and the lane's design file is made from the patched
       ``designs/tmo_lane.json``, whose testbench lists the wrapper. The same run then passed (setup +40.9 ps, hold
       +9.3 ps), before the plan changed to 44 groups.
   * - four-state reset check on the base
     - the RTL run did not compile
     - The same missing models: the check takes ``CHECK_CELL_MODELS`` and the base passes the tie cells' models.
   * - metal-only stage, first trial
     - ``ODB-0370``: the held revision cells refused the move
     - The stage releases the cells and nets of the change while their pins move and holds them again after.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup / hold (ps)
     - Power at the virus (mW)
   * - lane run 1
     - 41 groups
     - FAIL: the testbench did not build (missing tie models)
     -
     -
   * - lane run 2
     - 41 groups, models given
     - SIGNOFF PASS, 29 passed
     - +40.9 / +9.3
     - 31.9
   * - lane run 3 (``--record``)
     - 44 groups, final plan
     - SIGNOFF PASS, 29 passed
     - +44.5 / +8.4
     - 31.86
   * - top run 1 (``--record``)
     - 106 groups, final plan
     - SIGNOFF PASS, 30 passed
     - +54.6 / +13.0
     - 204.66

Lane run 3 took 12 min and top run 1 26 min, with other work on the machine. The release run is described in
``2026-12-23-release-2.1.rst``.

Release 2.0 against 2.1
-----------------------

Slack of each mode and corner from the slack check of the sign-off runs (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - lane 2.0 setup / hold
     - lane 2.1 setup / hold
     - top 2.0 setup / hold
     - top 2.1 setup / hold
   * - func SS
     - +44.3 / +27.6
     - +44.5 / +27.0
     - +36.2 / +11.5
     - +54.6 / +42.3
   * - func TT
     - +124.8 / +16.1
     - +127.4 / +15.6
     - +167.1 / +7.2
     - +166.6 / +27.1
   * - func FF
     - +166.2 / +9.4
     - +165.5 / +8.4
     - +219.1 / +6.1
     - +217.8 / +13.0
   * - shift SS
     - +9136 / +27.6
     - +9137 / +27.0
     - +579 / +11.5
     - +630 / +42.3

.. list-table::
   :header-rows: 1

   * - Figure
     - lane 2.0
     - lane 2.1
     - top 2.0
     - top 2.1
   * - placed cells
     - 26,963
     - 27,367
     - 40,342
     - 42,597
   * - standard-cell area (um2)
     - 3,607
     - 3,672
     - 5,324
     - 5,576
   * - utilization of the lane (sign-off)
     - 59.0%
     - 59.7%
     -
     -
   * - SLVT share (``make check-targets``)
     - 13.1%
     - 13.5%
     - 12.3%
     - 11.9%
   * - power at the virus (mW)
     - 31.49
     - 31.86
     - 202.53
     - 204.66
   * - static drop VDD / VSS
     - 0.224% / 0.309%
     - 0.232% / 0.266%
     - 1.369% / 1.461%
     - 1.386% / 1.478%
   * - clock skew over both levels, SS / FF (``make check-clock-tree``)
     -
     -
     - 25.5 / 20.5
     - 33.6 / 36.5
   * - flat timing across the boundary, setup SS / hold FF
     -
     -
     - +62.2 / +43.2
     - +59.3 / +38.8
   * - mutants all / control, coverage lines / branches
     - 26, 18; 100%, 97.8%
     - 26, 18; 100%, 97.8%
     - 26, 19; 99.0%, 97.1%
     - 26, 19; 99.0%, 97.1%

The spare flops add about 0.2 mW of clock power to the lane and 0.4 mW to the top, and the fabric about one point of
the lane's utilization, as the plan expected. Skew over both levels rose by 8 and 16 ps, within the 50 ps bound:
the spare flops are leaves of the free-running tree in every part of the spine, and the tree builder balanced them
with the rest.

Worst path of each class of the grade record, from ``scripts/endpoint_classes.tcl`` on both releases' routed
layouts with flow parasitics at SS (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0
     - 2.1
   * - lane ``u_normalize.luma_part_s12``
     - +38.4
     - +39.2
   * - lane ``u_blend.numerator_s7``
     - +38.6
     - +46.0
   * - lane ``u_blend.slope_sum_s7``
     - +36.6
     - +48.7
   * - lane ``u_normalize.reciprocal_high_s10``
     - +33.6
     - +48.3
   * - lane ``u_banks.u_bist.address`` from ``rst_n``
     - +36.5
     - +54.7
   * - top ``u_grain.u_generator.u_mac.product``
     - +50.5
     - +49.8
   * - top ``u_grain.u_generator.u_mac.accumulator``
     - +50.1
     - +63.3
   * - top ``u_input.u_y_axis.fraction``
     - +72.4
     - +73.0
   * - top ``u_histogram.u_builder.pre_dividend_q`` / ``pre_divisor_q``
     - +59.5 / +64.8
     - +56.8 / +57.0
   * - top ``u_histogram.u_builder.divisor_mean_q``
     - +32.5
     - +72.7

The worst lane class of the base is ``u_blend.numerator_low_s6`` at +37.1 ps, and the worst top class the grain
products at +49.8 ps.

Spare and revision checks
-------------------------

From ``make checks-spare`` on the final layouts:

.. code-block:: text

   check-spares-lane: 660 spares in 44 groups, 2.41% of 27367 placed cells
   check-spares-lane: spare flops by clock: clk 88
   check-spares-lane: farthest logic cell from a group: load_slew2480 at 11.40 um from group 14 (limit 20 um)
   check-spares-lane: worst-served logic cell hold2971 at (54.00, 0.41) has within 30 um 11 flops, 49 logic gates
       (10 inverters), 10 buffers and 10 ties, against a class of 8 flops, 40 logic gates and 8 buffers
   check-spares-top: 1590 spares in 106 groups, 3.73% of 42597 placed cells
   check-spares-top: spare flops by clock: clk 174, hclk 38
   check-spares-top: 39173 logic cells in the spine from x 67.93 to 187.22 um; 284 in the lanes' channels are left
       out of the reach and the class
   check-spares-top: farthest logic cell from a group: rebuffer1349 at 16.45 um from group 50 (limit 20 um)
   check-spares-top: worst-served logic cell load_slew23615 at (128.33, 277.15) has within 30 um 10 flops, 44 logic
       gates (9 inverters), 10 buffers and 9 ties
   check-revision: PASS unmoved read ID 0x544d0101
   check-revision: PASS move_0 read ID 0x544d0100
   ...
   check-revision: PASS move_7 read ID 0x544d0181
   check-revision-bad: FAIL move_0 read ID 0x544d0101, expected 0x544d0100
   check-revision-bad: the bad case tests/cases/revision_bad.patch fails with exactly its 2 recorded faults

The scan check shifted through every chain of the base (2 in the lane, 11 in the top) with the spare flops reported
and left out, the four-state reset and target checks passed, flat timing gave +59.3 ps setup and +38.8 ps hold at
the boundary (whole block +37.1 / +9.0 ps), and the clock tree check 33.6 / 36.5 ps of ``clk`` skew at SS / FF and
15.2 / 9.6 ps of ``hclk``. The revision stage placed the eight pairs at x 82.6 to 85.1 um, y 159 to 183 um, beside
the register file's read logic.

Workload power
--------------

``make workload-power LEVELS="..."`` (``scripts/power.mk``) copies each configuration to ``build/power/`` with
``+test=workload`` for ``+test=virus``, the lane over the whole run and the top's own cells over the traffic window,
the top's lane report pointed at the lane's workload run and the lane's figure given as its macro power, and runs
the sign-off command's power check alone (``--only power -j 4``). ``scripts/workload_config.py`` fails unless the copy
differs from the configuration in those keys alone, and unless the lane's report passed its power check at
``+test=workload`` on the layout that the top links. The top's check does not take a lane from a run of the power
check alone: with the report path alone changed, both tops of the first runs came out without their lanes (68.19
and 74.75 mW), which is why the lane's figure is given as macro power. Each run below ended SIGNOFF PARTIAL with the
power check passed and every pin annotated.

.. list-table::
   :header-rows: 1

   * - Level
     - Run folder (``build/signoff/``)
     - Workload (mW)
   * - ``tmo_lane`` (1.0 GHz, releases 1.0 and 1.1)
     - ``tmo_lane_workload``
     - 23.53
   * - ``delphos_tmo_line_event`` (1.0 GHz)
     - ``delphos_tmo_line_event_workload``
     - 162.31 (own 68.19)
   * - ``tmo_lane_1g1``
     - ``tmo_lane_1g1_workload``
     - 26.02
   * - ``delphos_tmo_1g1``
     - ``delphos_tmo_1g1_workload``
     - 178.83 (own 74.75)
   * - ``tmo_lane_1g1_spare``
     - ``tmo_lane_1g1_spare_workload``
     - 26.40
   * - ``delphos_tmo_1g1_spare``
     - ``delphos_tmo_1g1_spare_workload``
     - 180.98 (own 75.38)

Two more runs took the lanes of releases 1.0 and 2.0 over the traffic window alone (24.83 and 27.46 mW), to size
the difference between the windows. The lane's 23.53 mW equals the earlier figure of the same layout (23.5 mW).

Not checked
-----------

* No fix has been made with the fabric, so the class of fix rests on release 1.1's change. The trial moves
  revision bits, not spare cells.
* The spare check measures straight lines between cell centres, not routes.
* The 284 cells in the top's channels are outside the fabric's reach and class by design.
