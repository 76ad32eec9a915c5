Release 2.0: the 1.1 GHz speed grade
====================================

Release 2.0 is release 1.1's function with the core clock at 908 ps, synthesized, placed and routed again at both
levels in release 1.1's outlines and on its pins. The levels are ``tmo_lane_1g1`` and ``delphos_tmo_1g1``
(``flow/speed_grade.mk``, build folders ``build/tmo_lane_1g1/`` and ``build/delphos_tmo_1g1/``). Their sources are
release 1.1's patched copy, unchanged: no RTL change was needed, so there is no grade patch and no comparison run.
The lane takes its outline and the shapes of its 222 signal pins from release 1.0's routed lane, the top its
outline and 367 signal pins from release 1.1's routed top (``flow/start_pins.tcl`` from the committed
``flow/speed_grade/*.pins.tcl``, which ``make grade-pins`` writes again from those layouts). Every other setting is
the release's unless named below. The endpoint classes at 1.0 GHz and their levers are in
``2026-12-22-grade-classes.rst``.

First synthesis and placement at 908 ps
---------------------------------------

Figures at placement have ideal clocks and wires estimated from placement (``make place-lane-1g1``,
``make place-top-1g1``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis (release)
     - Cell area after synthesis, um2 (release)
     - Placed WNS / TNS (ps)
     - Placed hold (ps)
   * - lane
     - 24,343 (23,629)
     - 4,571 (4,533)
     - -59.5 / -294.6
     - +10.1
   * - top
     - 23,360 (23,470, release 1.1)
     - 38,442 (38,235), lanes included
     - -7.5 / -12.8
     - +25.4

Synthesis at 908 ps took 3% more cells in the lane (which cells grew was not broken down). The lane's placed
WNS of -59.5 ps is about what the release lane had before its tree and repair (-13.6 ps at 1.0 GHz, less the 92
ps). The repair at the tree and at global route closed it, as it did in the release.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow's final report, setup SS / hold FF (ps)
     - Sign-off
     - Cause and fix
   * - lane 1
     - release settings at 908 ps
     - +33.1 / +9.6
     - FAIL: ``electrical`` (port buffers), ``record``
     - ``scan_out[1]`` is driven by its chain's last flop, which also feeds logic. In release 1.0 a setup buffer of
       the repair (``rebuffer1622``) happened to stand there. The scan stitch now puts a buffer between the last flop and the port
       when the flop has other loads (``SCAN_PORT_BUFFERS``, set for the grade only, so that release 1.0 rebuilds
       exactly).
   * - lane 2
     - scan output buffers
     - +33.6 / +10.1
     - stopped after ``power`` and ``ir`` ERROR
     - ``the parasitics do not fit the layout (instance scan_out\[0\]_buffer:Y not found)``: the buffer's name
       held the port's brackets, which the parasitics' name mapping does not keep. Renamed ``scan_out_0_buffer``.
   * - lane 3
     - names without brackets
     - +33.6 / +10.1
     - SIGNOFF PASS, 29 passed
     - recorded (``--record``)
   * - top, partial run
     - on lane 1, release settings
     - +60.0 / +2.8
     - 9 checks passed (``frozen``, ``electrical``, ``slack`` and six more)
     - hold at FF +0.4 ps, ``pix_in_data[31]`` to ``u_input.r_data[31]``: the flow read those input paths 2 to 3
       ps better than sign-off. The top's hold repair margin went from 10 to 20 ps.
   * - top 1
     - on lane 3, hold margin 20 ps
     - +32.5 / +8.0
     - SIGNOFF PASS, 30 passed
     - recorded (``--record``)

The wider hold margin cost setup in the flow's report (+60.0 to +32.5 ps, on the histogram builder's multiplier,
``multiplier_q`` to ``divisor_mean_q``), but sign-off still reads +36.2 ps there and +6.1 ps of hold at FF, where
the partial run had +0.4.

Sign-off runs
-------------

``signoff run signoff/tmo_lane_1g1.toml -j 8 --record`` took 16 minutes 44 seconds, and
``signoff run signoff/delphos_tmo_1g1.toml -j 8 --record`` 23 minutes 6 seconds::

    SIGNOFF PASS tmo_lane_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS delphos_tmo_1g1: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  levels       1 of 1 items passed
            tmo_lane build/signoff/tmo_lane_1g1/report.json says PASS
    frozen ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes   (both levels)
    goals bench_gpixels_per_s 4.4053 (at least 4.4), bench_latency_cycles 22 (at most 24)

``make checks-1g1`` on the same layouts passed all five checks: scan shift through the lane's 2 chains and the
top's 11, four-state reset on the RTL and both synthesized netlists, targets (lane utilization 58.3%, SLVT 13.1%
in the lane and 12.3% at the top, widest plain channel 11.88 um), flat timing and the clock tree over both levels.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's lane is release 1.0's. Its figures come from a ``--only slack`` run of ``signoff/tmo_lane.toml`` on
the rebuilt lane and from the release runs (``runs/signoff.csv``, ``2026-12-22-eco.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.1
     - Lane 2.0
     - Top 1.1
     - Top 2.0
   * - setup func SS / TT / FF (ps)
     - +41.6 / +163.2 / +208.2
     - +44.3 / +124.8 / +166.2
     - +66.7 / +202.3 / +266.6
     - +36.2 / +167.1 / +219.1
   * - hold func and shift SS / TT / FF (ps)
     - +15.7 / +9.4 / +8.3
     - +27.6 / +16.1 / +9.4
     - +16.5 / +9.2 / +4.5
     - +11.5 / +7.2 / +6.1
   * - setup shift SS (ps)
     - +9,041.6
     - +9,136.3
     - +627.9
     - +579.5
   * - worst setup path
     - ``u_blend.numerator_low_s6`` to ``numerator_s7``
     - ``u_chroma.correction_s11`` to ``reciprocal_part_s12``
     - ``haddr[2]`` to ``hrdata[5]`` (``hclk``)
     - ``u_histogram.u_builder.multiplier_q`` to ``divisor_mean_q``
   * - SLVT share of cells
     - 11.8%
     - 13.1%
     - 10.7%
     - 12.3%
   * - cells after synthesis, placed cells
     - 23,625, 26,085
     - 24,339, 26,963
     - 23,455, 40,601
     - 23,345, 40,342
   * - cell area (um2)
     - 3,555
     - 3,607
     - 5,362
     - 5,324
   * - power at the virus (mW)
     - 28.4
     - 31.5
     - 183.6
     - 202.5
   * - static drop VDD / VSS (% of 0.7 V, share)
     - 0.236 / 0.305 (0.6)
     - 0.224 / 0.309 (0.6)
     - 1.237 / 1.321 (1.8)
     - 1.369 / 1.461 (1.8)
   * - drop bump to lane cell, VDD / VSS (2.4)
     -
     -
     - 1.473 / 1.626
     - 1.593 / 1.770
   * - clock skew over both levels, SS / FF (ps, 50)
     -
     -
     - 44.5 / 25.5
     - 25.5 / 20.5
   * - flat timing across the lane boundary, setup SS / hold FF (ps)
     -
     -
     - +125.0 / +36.7
     - +62.2 / +43.2
   * - throughput, latency
     - 4.0000 Gpixel/s, 22
     - 4.4053 Gpixel/s, 22
     - 4.0000 Gpixel/s, 22
     - 4.4053 Gpixel/s, 22
   * - mutants all / control, coverage lines / branches
     - 26 of 30 / 18 of 20, 100 / 97.8%
     - 26 of 30 / 18 of 20, 100 / 97.8%
     - 26 of 30 / 19 of 20, 99.0 / 97.1%
     - 26 of 30 / 19 of 20, 99.0 / 97.1%

Power rises 11% in the lane and 10% at the top, about as the clock does. The drop follows it and stays inside each
share. The boundary's flat setup fell from +125.0 to +62.2 ps because the spine's side lost 55 ps of its budget.
The top's worst ``clk`` paths are now the histogram builder's multiplier and sums, which were above +92 ps at 1.0
GHz and were synthesized into a slower structure at 908 ps; they still hold +36 ps. The release 1.1 top's worst
path was on ``hclk``, whose period the grade keeps.

Worst path of each class at 908 ps
----------------------------------

``scripts/endpoint_classes.tcl`` on the grade's layouts, flow parasitics at SS, against the classes of
``2026-12-22-grade-classes.rst`` (there at 1,000 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz (ps)
     - 1.1 GHz (ps)
   * - lane ``u_normalize.luma_part_s12``
     - +31.2
     - +38.4
   * - lane ``u_blend.numerator_s7``
     - +33.1
     - +38.6
   * - lane ``u_blend.slope_sum_s7``
     - +36.1
     - +36.6
   * - lane ``u_normalize.reciprocal_high_s10``
     - +40.1
     - +33.6
   * - lane ``u_banks.u_bist.address`` from ``rst_n``
     - +75.9
     - +36.5
   * - top ``u_grain.u_generator.u_mac.product``
     - +74.8
     - +50.5
   * - top ``u_grain.u_generator.u_mac.accumulator``
     - +83.0
     - +50.1
   * - top ``u_input.u_y_axis.fraction``
     - +83.3
     - +72.4
   * - top ``u_histogram.u_builder.pre_dividend_q`` / ``pre_divisor_q``
     - +85.5 / +88.5
     - +59.5 / +64.8
   * - top ``u_histogram.u_builder.divisor_mean_q``
     - above +92
     - +32.5

Every class closed by synthesis at the shorter period and by the flow's sizing and threshold repair, as the
classes record expected. The lane's reset-fed BIST address lost the most (the lane keeps 363 ps at its pins), and
still has +36.5 ps.

Repair cells
------------

``scripts/repair_cells.py`` against each level's synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Kind
     - Lane 1.0
     - Lane 2.0
     - Top 1.0
     - Top 2.0
   * - setup buffers
     - 1,177
     - 1,083
     - 8,650
     - 6,920
   * - hold buffers
     - 960
     - 1,173
     - 1,939
     - 1,511
   * - electrical buffers (slew, load, long wires)
     - 3
     - 2
     - 4,830
     - 5,501
   * - gate remaps
     - 242
     - 323
     - 728
     - 1,332
   * - clock tree buffers
     - 196
     - 216
     - 1,026
     - 450
   * - input port buffers
     - 178
     - 178
     - 19
     - 22
   * - cells resized, threshold only / size
     - 5,530 / 2,137
     - 6,768 / 2,343
     - 3,316 / 3,282
     - 3,379 / 3,591

In the lane the hold buffers sit mostly beside and between the banks (425 and 305 of 1,173), where the input
ports reach their registers and the blend and chroma stages hand on, and the setup buffers mostly north of the
banks (440 of 1,083), on the normalization and chroma stages. At the top every repair cell is in the spine, most
in its middle (11,383 of 15,867), none in a channel. The grade's top has more remaps in the spine's south (809
against 211), next to the histogram engine, whose builder holds the top's tightest paths. The top's counts
compare release 1.0's top with release 1.1's logic, so they are not like for like.

Which lane the top links
------------------------

The grade's lane views carry their own library name, and each step that times the top read them::

    read build/tmo_lane_1g1/tmo_lane_1g1.lef                   (build/delphos_tmo_1g1/3_1_place.log)
    read build/tmo_lane_1g1/tmo_lane_1g1_ss.lib
    set ::so::libs [list ... "build/tmo_lane_1g1/tmo_lane_1g1_ss.lib"]   (sign-off timing, func SS)
    tmo_lane build/signoff/tmo_lane_1g1/report.json says PASS            (sign-off levels)
    read build/checks_1g1/netlists/tmo_lane_1g1.v                         (flat timing, make checks-1g1)
    read build/checks_1g1/netlists/tmo_lane_1g1.spef

Not checked
-----------

* The workload (typical) power was not measured at 908 ps in these runs; it was measured later, for this grade and
  for release 1.1, in ``2026-12-23-base.rst`` (Workload power).
* No ECO stage was needed: both levels passed on their first routed databases.
* Power and drop rest on the kit's placeholder SRAM views and the specification's SRAM powers scaled to 908 ps.
