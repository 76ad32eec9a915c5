Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% derates, the
specified uncertainty, scan flops and clock gates. Up to global placement the clocks are ideal, wires are estimated
from placement, and hold is from the same session, before any hold repair. Routed rows have a built tree and
extracted wires, and their hold is the worst of SS and FF. Overflow is the count of short gcell edges at the end of
global routing (the trial route for placed rows). DRC is the router's markers for a flow run, and for a sign-off
run the deck's markers beyond the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, ``W`` = 10
     - lane
     - global placement
     - -14.1
     - -23.3
     - -6.2
     - 16
     - not run
     - 4,804 (57%)
     - ``2026-12-21-first-synthesis.rst``
   * - First synthesis, ``W`` = 10
     - top
     - global placement
     - +22.0
     - 0
     - +25.9
     - not read
     - not run
     - 53,488
     - ``2026-12-21-first-synthesis.rst``
   * - ``W`` = 11
     - lane
     - global placement
     - -13.6
     - -43.8
     - -6.0
     - 16
     - not run
     - 4,990 (57%)
     - ``2026-12-21-lane-placement.rst``
   * - ``W`` = 11
     - top
     - global placement
     - +24.4
     - 0
     - +15.6
     - 6
     - not run
     - 54,811
     - ``2026-12-21-top-placement.rst``
   * - Lane to GDS
     - lane
     - GDS and views
     - +44.8
     - 0
     - +9.9
     - 0
     - 0
     - 5,118 (58%)
     - ``2026-12-21-lane-route.rst``
   * - Lane sign-off, first run
     - lane
     - whole sign-off, FAIL (port buffers and pending rows with nothing under them)
     - +50.6
     - 0
     - +9.0
     - 0
     - 0
     - 3,564 cells, 1,500 banks (58.5%)
     - ``2026-12-21-lane-signoff.rst``
   * - Lane sign-off, second run
     - lane
     - whole sign-off, OPEN (mutants, gatesim)
     - +55.6
     - 0
     - +8.8
     - 0
     - 0
     - 3,560 cells, 1,500 banks (58.4%)
     - ``2026-12-21-lane-signoff.rst``
   * - Top to GDS, routes 1 to 4
     - top
     - detailed route with markers (10, 18, 4, 318)
     -
     -
     -
     - 0
     - 318 at the last
     -
     - ``2026-12-21-top-route.rst``
   * - Top to GDS, route 5
     - top
     - GDS and views
     - +53.6
     - 0
     - +5.8
     - 0
     - 0
     - 55,206 (78%)
     - ``2026-12-21-top-route.rst``
   * - Top sign-off, first run (route 5)
     - top
     - whole sign-off, FAIL (drop 20.2%, 12 M7.W.2 markers, 17 slew misses, pending rows with nothing under them)
     - +54.8
     - 0
     - +4.8
     - 0
     - 12
     - 5,058 own cells
     - ``2026-12-21-top-signoff.rst``
   * - Top to GDS, route 6 (M7 straps, test ports in slew repair)
     - top
     - GDS and views
     - +69.7
     - 0
     - +8.8
     - 0
     - 0
     - 55,408 (78%)
     - ``2026-12-21-top-route.rst``
   * - Lane to GDS, test ports in slew repair
     - lane
     - GDS and views
     - +37.0
     - 0
     - +9.8
     - 0
     - 0
     - 5,117 (58%)
     - ``2026-12-21-lane-route.rst``
   * - Lane sign-off, fourth run
     - lane
     - whole sign-off, FAIL on a pending row alone (mutants 86.7%, row stale)
     - +46.1
     - 0
     - +9.0
     - 0
     - 0
     - 3,559 cells, 1,500 banks (58.4%)
     - ``2026-12-21-lane-signoff.rst``
   * - Top to GDS, route 7 (SRAM straps and bumps for the drop)
     - top
     - GDS and views
     - +86.3
     - 0
     - +10.1
     - 0
     - 0
     - 55,367 (78%)
     - ``2026-12-21-top-route.rst``

   * - Top sign-off, second run (route 7)
     - top
     - whole sign-off, FAIL (drop 2.68% against 1.8%), open: structure, levels
     - +91.2
     - 0
     - +9.5
     - 0
     - 0
     - 5,220 own cells
     - ``2026-12-21-top-signoff.rst``
   * - Top to GDS, route 8 (M8 and M9 at 5.4 um), trial folder
     - top
     - GDS, drop checked alone: VDD 1.94%, VSS 1.75% (limit 1.8%)
     - +63.1
     - 0
     - +1.6
     - 0
     - 0
     - not read
     - ``2026-12-21-top-signoff.rst``
   * - Lane sign-off, fifth run (both levels rebuilt from the sources on a new machine)
     - lane
     - whole sign-off, PASS
     - +46.1
     - 0
     - +9.0
     - 0
     - 0
     - 3,559 cells, 1,500 banks (58.4%)
     - ``2026-12-21-lane-signoff.rst``
   * - Top to GDS, route 9 (M8 and M9 of 0.98 um at 3.0 um, M6 and M7 over the SRAMs)
     - top
     - GDS and views
     - +51.8
     - 0
     - +7.8
     - 0
     - 0
     - 55,336 (78%)
     - ``2026-12-21-top-route.rst``
   * - Top sign-off, third run (route 9)
     - top
     - whole sign-off, PASS (drop 1.38% VDD, 1.20% VSS)
     - +52.3
     - 0
     - +7.7
     - 0
     - 0
     - 5,188 own cells
     - ``2026-12-21-top-signoff.rst``
   * - ``make signoff`` from a clean checkout of ``40e95ef``
     - both
     - GDS, views and whole sign-off of both levels, PASS; project checks 5 of 5
     - +46.1 lane, +52.3 top
     - 0
     - +9.0 lane, +7.7 top
     - 0
     - 0
     - as above
     - ``2026-12-21-make-signoff.rst``
   * - Lane sign-off, sixth run (M7 pins at 4.32 um, a macro grid over each bank), at the virus power
     - lane
     - whole sign-off, FAIL on drc (130 markers of V6.S.1-2-3)
     - +42.7
     - 0
     - +8.9
     - 0
     - 130
     - 3,556 cells
     - ``2026-12-21-lane-signoff.rst``, ``2026-12-21-virus-ir.rst``
   * - Lane sign-off, seventh and eighth runs (M5 at 2.16 um, 1.08 um over the banks; M7 pins at 4.32 um)
     - lane
     - whole sign-off, PASS (drop 0.236% VDD, 0.305% VSS at 28.4 mW)
     - +41.6
     - 0
     - +8.3
     - 0
     - 0
     - 3,555 cells
     - ``2026-12-21-lane-signoff.rst``, ``2026-12-21-virus-ir.rst``
   * - Top sign-off, fourth run (on the lane of the seventh run), at the virus power
     - top
     - whole sign-off, FAIL on mutants (25 of 30); drop 1.237% VDD, 1.321% VSS at 183.6 mW
     - +87.5
     - 0
     - +10.0
     - 0
     - 0
     - 5,262 own cells
     - ``2026-12-21-top-signoff.rst``, ``2026-12-21-virus-ir.rst``
   * - Release 1.1 ECO, sign-off run 1 (attempt 4: fields behind the release 1.0 multiplexer)
     - top ECO
     - whole sign-off, FAIL on frozen (32 start cells moved), clocks (port skew 70.4 ps), electrical (slew 0.77 ns),
       mutants (25 of 30)
     - +21.5
     - 0
     - +3.7
     - 0
     - 0
     - 5,346 own cells
     - ``2026-12-22-eco.rst``
   * - Release 1.1 ECO, sign-off run 3 (attempt 6: fields behind the whole read path, gates placed on the tree by
       trial)
     - top ECO
     - whole sign-off, FAIL on goals alone (79 cells removed against a bound of 60 from the first trials); the goals
       set from the three trials pass
     - +66.7
     - 0
     - +4.5
     - 0
     - 0
     - 5,362 own cells
     - ``2026-12-22-eco.rst``
   * - ``make signoff`` from a clean checkout of ``3c07e64`` (release 1.1)
     - all three
     - GDS, views and whole sign-off of the lane, release 1.0's top and the ECO, PASS; checks 5 of 5 on each top
     - +41.6 lane, +87.5 top 1.0, +66.7 top 1.1
     - 0
     - +8.3 lane, +10.0 top 1.0, +4.5 top 1.1
     - 0
     - 0
     - as above
     - ``2026-12-22-release-1.1.rst``
   * - Grade, first synthesis at 908 ps
     - lane 1.1 GHz
     - global placement
     - -59.5
     - -294.6
     - +10.1
     - not read
     - not run
     - 4,571 (synthesis)
     - ``2026-12-22-grade.rst``
   * - Grade, first synthesis at 908 ps
     - top 1.1 GHz
     - global placement
     - -7.5
     - -12.8
     - +25.4
     - not read
     - not run
     - 38,442 (synthesis, lanes included)
     - ``2026-12-22-grade.rst``
   * - Grade lane, sign-off run 1 (release settings)
     - lane 1.1 GHz
     - whole sign-off, FAIL on electrical (scan_out[1] meets logic with no buffer) and record (no row yet)
     - +41.9
     - 0
     - +9.3
     - 0
     - 0
     - 3,603 cells
     - ``2026-12-22-grade.rst``
   * - Grade lane, sign-off run 2 (scan output buffers)
     - lane 1.1 GHz
     - stopped after power and IR errors (a buffer name with brackets that the parasitics lost)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - ``2026-12-22-grade.rst``
   * - Grade lane, sign-off run 3
     - lane 1.1 GHz
     - whole sign-off, PASS (drop 0.224% VDD, 0.309% VSS at 31.5 mW)
     - +44.3
     - 0
     - +9.4
     - 0
     - 0
     - 3,607 cells
     - ``2026-12-22-grade.rst``
   * - Grade top, partial sign-off (release settings, on lane run 1)
     - top 1.1 GHz
     - nine checks, PASS; hold +0.4 ps at FF taken as too thin
     - +72.4
     - 0
     - +0.4
     - 0
     - not run
     - 5,206 own cells
     - ``2026-12-22-grade.rst``
   * - Grade top, sign-off run 1 (hold margin 20 ps, on lane run 3)
     - top 1.1 GHz
     - whole sign-off, PASS (drop 1.369% VDD, 1.461% VSS at 202.5 mW; 4.4053 Gpixel/s)
     - +36.2
     - 0
     - +6.1
     - 0
     - 0
     - 5,324 own cells
     - ``2026-12-22-grade.rst``
   * - ``make signoff`` from a clean checkout of ``90ef590`` (release 2.0)
     - all five
     - GDS, views and whole sign-off of the lanes and tops of releases 1.0, 1.1 and 2.0, PASS; checks 5 of 5 on
       each top
     - +44.3 lane 2.0, +36.2 top 2.0
     - 0
     - +9.4 lane 2.0, +6.1 top 2.0
     - 0
     - 0
     - as above
     - ``2026-12-22-release-2.0.rst``
   * - Base lane, sign-off run 1 (41 groups)
     - lane 2.1
     - whole sign-off, FAIL: the testbench did not build (no model of the tie cells)
     -
     -
     -
     -
     -
     - 41 spare groups
     - ``2026-12-23-base.rst``
   * - Base lane, sign-off run 2 (41 groups, models given)
     - lane 2.1
     - whole sign-off, PASS
     - +40.9
     - 0
     - +9.3
     - 0
     - 0
     - 41 spare groups
     - ``2026-12-23-base.rst``
   * - Base lane, sign-off run 3 (44 groups, final plan)
     - lane 2.1
     - whole sign-off, PASS (drop 0.232% VDD, 0.266% VSS at 31.9 mW)
     - +44.5
     - 0
     - +8.4
     - 0
     - 0
     - 27,367 cells, 660 spares
     - ``2026-12-23-base.rst``
   * - Base top, sign-off run 1 (106 groups)
     - top 2.1
     - whole sign-off, PASS (drop 1.386% VDD, 1.478% VSS at 204.7 mW; 4.4053 Gpixel/s)
     - +54.6
     - 0
     - +13.0
     - 0
     - 0
     - 42,597 cells, 1,590 spares
     - ``2026-12-23-base.rst``
   * - Trial of a metal-only change (8 revision bits)
     - top 2.1 copy
     - frozen, slack, routing, LVS, DRC, PASS; 8 nets rerouted on M2, M3
     - +54.6
     - 0
     - +13.0
     - 0
     - 0
     - no cell changed
     - ``2026-12-23-trial.rst``
   * - ``make signoff`` from a clean checkout of ``a34701f`` (release 2.1)
     - all seven
     - GDS, views and whole sign-off of every level of releases 1.0 to 2.1, PASS; checks 5 of 5 on each top,
       spare and revision checks, the trial's checks
     - +44.5 lane 2.1, +54.6 top 2.1
     - 0
     - +8.4 lane 2.1, +13.0 top 2.1
     - 0
     - 0
     - as above
     - ``2026-12-23-release-2.1.rst``
   * - Practice of a metal-only change (1 spare gate, 1 spare flop stitched)
     - top 2.1 copy
     - frozen, routing, DRC, LVS, slack, crossings, PASS; 6 nets rerouted on M2 to M4
     - +54.6
     - 0
     - +13.0
     - 0
     - 0
     - no cell changed
     - ``2026-12-23-hold.rst``
   * - Release 2.2 attempts 1 to 8 (curve hold by metal)
     - top 2.2
     - metal-only stage, flow timing, ``--only`` subsets; wire comparison, equiv, rtl and electrical faults mended
     - +49.8 (flow)
     - 0
     - +14.7 to +15.0 (flow)
     - 0
     - 0
     - no cell changed
     - ``2026-12-23-hold.rst``
   * - ``make signoff`` from a clean checkout of ``8367c39`` (release 2.2 candidate)
     - lane 2.1, top 2.2
     - digests of releases 1.0 to 2.1 equal; lane PASS; top 30 passed, ``record`` failed (no row yet)
     - +56.2 top 2.2
     - 0
     - +13.1 top 2.2
     - 0
     - 0
     - 27 spares used
     - ``2026-12-23-hold.rst``
   * - ``make signoff-all`` from a clean checkout of ``a96cf76`` (release 2.2)
     - all eight
     - GDS, views and whole sign-off of every level of releases 1.0 to 2.2, PASS; digests of releases 1.0 to 2.1
       equal; checks 5 of 5 on each of the five tops, spare and revision checks on 2.1 and 2.2
     - +56.2 top 2.2
     - 0
     - +13.1 top 2.2
     - 0
     - 0
     - 27 spares used
     - ``2026-12-23-release-2.2.rst``
   * - Release 2.3 run 1 (port fixes, top laid out again on release 2.1's lane)
     - top
     - final
     - +45.4
     - 0
     - +12.8
     -
     - 0
     - 55,778
     - ``2026-12-24-port-fix.rst``: spare check FAIL, 2 cells with 37 gates within 30 um
   * - Release 2.3 run 2 (spare plan with points along long wires)
     - top
     - final; sign-off on the working checkout with ``--record``
     - +51.8
     - 0
     - +15.5
     - 1
     - 0
     - 55,788
     - ``2026-12-24-port-fix.rst``: checks 5 of 5, spare and revision checks pass
   * - ``make signoff`` from a clean checkout of ``83172ba`` (release 2.3)
     - lane, top
     - GDS, views and whole sign-off of ``tmo_lane_1g1_spare`` and ``delphos_tmo_1g1_fix``, PASS; digests of
       releases 1.0, 2.0 and 2.1 equal; checks 5 of 5, spare and revision checks on the top
     - +57.7 top
     - 0
     - +16.3 top
     - 1
     - 0
     - 55,788
     - ``2026-12-24-release-2.3.rst``
   * - Release 2.4 run 1 (status order, top laid out again on release 2.1's lane)
     - top
     - final
     - +45.6
     - 0
     - +15.0
     -
     - 0
     - 55,814
     - ``2026-12-25-status-order.rst``: spare check FAIL, 1 cell with 27 gates within 30 um
   * - Release 2.4 run 2 (long-wire points on both L-shaped routes)
     - top
     - final; sign-off on the working checkout with ``--record``
     - +38.1
     - 0
     - +13.7
     - 5
     - 0
     - 55,847
     - ``2026-12-25-status-order.rst``: SIGNOFF PASS (30), checks 5 of 5, spare and revision checks pass
   * - ``make signoff`` from a clean checkout of ``e17337e`` (release 2.4)
     - lane, top
     - GDS, views and whole sign-off of ``tmo_lane_1g1_spare`` and ``delphos_tmo_1g1_order``, PASS; digests of
       releases 1.0, 2.0, 2.1 and 2.3 equal; checks 5 of 5, spare and revision checks on the top
     - +39.5 top
     - 0
     - +14.1 top
     - 5
     - 0
     - 55,847
     - ``2026-12-25-release-2.4.rst``

Flat timing across the levels is recorded in ``2026-12-21-flat-timing.rst`` and the clock tree across them in
``doc/verification.rst`` (Clock tree across the levels). Function runs are recorded in ``2026-12-21-bench.rst`` (the top-level testbench) and
``2026-12-21-mutants.rst`` (the mutation check).
