Speed grade: endpoint classes at 1.0 GHz
========================================

The 1.1 GHz grade shortens the core period from 1,000 to 908 ps, so every ``clk`` endpoint with less than
+92 ps of setup slack at 1.0 GHz misses unless something changes. We listed those endpoints on the release
layouts, rebuilt from the sources by ``make handoff`` at the start of this work (release 1.0's lane, release 1.0's
top and release 1.1's top), and gave each class a lever. The list was drawn from the layouts while the grade's
first lane synthesis ran, and was not used to choose its settings.

``scripts/endpoint_classes.tcl`` loads a routed level with its flow parasitics at SS (0.63 V, 100 C, 5% derates,
the specified uncertainty), takes one path for each endpoint below +92 ps, and folds bit indices and the four lane
copies into one class. The flow's own extraction reads 10 to 15 ps below the sign-off command on these layouts
(release 1.0's lane: +31.2 ps here, +41.6 ps in its sign-off run), so the list errs on the long side.

Lane, release 1.0
-----------------

365 endpoints in 31 classes, all inside the pixel pipeline. The worst ten and the rest by group:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Endpoints
     - Worst (ps)
     - Worst start
     - Lever
   * - ``u_normalize.luma_part_s12``
     - 29
     - +31.2
     - ``u_normalize.reciprocal_s11``
     - sizing and Vt
   * - ``u_blend.numerator_s7``
     - 11
     - +33.1
     - ``u_blend.numerator_low_s6``
     - sizing and Vt
   * - ``u_blend.slope_sum_s7``
     - 15
     - +36.1
     - ``u_blend.slope_low_s6``
     - sizing and Vt
   * - ``u_blend.slope_low_s6``
     - 32
     - +39.0
     - ``u_blend.slope_s5``
     - sizing and Vt
   * - ``u_normalize.reciprocal_high_s10``, ``_low_s10``
     - 9
     - +40.1
     - ``u_normalize.correction_s9``, ``seed_s9``
     - sizing and Vt
   * - ``u_normalize.slope_part_s12``
     - 29
     - +40.1
     - ``u_normalize.slope_sum_s11``
     - sizing and Vt
   * - ``u_grain.grain_product_s4``, ``scale_s3``
     - 5
     - +42.2
     - ``u_grain.scale_s3``, input luma
     - sizing and Vt
   * - ``u_chroma.ratio_high_s14``, ``ratio_low_s14``
     - 11
     - +42.3
     - ``u_normalize.luma12_s13``
     - sizing and Vt
   * - the other blend multiplier halves and sums (``s4`` to ``s6``)
     - 121
     - +43.4
     - ``u_blend.weight_s5``, ``range_s3``
     - sizing and Vt
   * - the rest of normalization, chroma and grain (``s8`` to ``s17``)
     - 44
     - +47.2
     - in-stage registers
     - sizing and Vt
   * - ``u_blend.fxy_s1``, ``spatial_s2``, ``curve_s3``
     - 57
     - +45.7
     - ``fx_s0``, ``u_blend.slope_s2``
     - sizing and Vt, placement beside the bank outputs
   * - ``u_banks.u_bist.address``, ``u_settings`` clock gate
     - 4
     - +75.9
     - ``rst_n``
     - placement: the reset enters at the pins, 545 ps from the spine in the grade

Every class is a multiplier half, an adder or a normalization step inside one pipeline stage, with the register
on both ends in the lane. None starts or ends at a port, so the 363 ps that the grade leaves the lane at its pins
changes none of them. SLVT was 11.8% of the lane's cells against 35% allowed, so threshold swaps on these stages
are the first lever, and the synthesis at 908 ps maps them for the shorter period on its own. No class needs a
register moved.

Top, releases 1.0 and 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Endpoints (1.0 / 1.1)
     - Worst, 1.0 / 1.1 (ps)
     - Worst start
     - Lever
   * - ``u_control.u_ahb_slave.hrdata``
     - 0 / 7
     - above +92 / +50.0
     - ``haddr``
     - none: ``hclk`` keeps its 2 ns in the grade
   * - ``u_grain.u_generator.u_mac.product``
     - 14 / 16
     - +77.6 / +74.8
     - ``u_grain.u_generator.slot``
     - sizing and Vt; the recurrence keeps its cycle count
   * - ``u_grain.u_generator.u_mac.accumulator``
     - 4 / 4
     - +83.0 / +83.0
     - ``u_grain.u_generator.u_mac.sum_group``
     - sizing and Vt
   * - ``u_input.u_y_axis.fraction``
     - 1 / 1
     - +83.3 / +83.3
     - the same register
     - sizing and Vt
   * - ``u_histogram.u_builder.pre_dividend_q``, ``pre_divisor_q``
     - 14 / 14
     - +85.5 / +85.5
     - ``u_histogram.u_builder.period_q``
     - sizing and Vt

The ``hrdata`` class is on ``hclk``, whose period the grade keeps, so it needs nothing. The four ``clk`` classes
are 9 to 17 ps short at 908 ps on these figures. The flow's report counts no path inside a lane at the top. Flat
timing judges the boundary paths, which had +125.0 ps in release 1.1 with 600 ps given to the spine side and have
545 ps in the grade.
