Lane to GDS
===========

``make route-lane gds-lane views-lane`` on the lane at ``W`` = 11, with the new stages behind placement: clock
tree, timing repair at SS and FF, global route with repair, detailed route, antenna check, fill and the final
extraction. Each stage took under a minute on 8 threads, and the whole lane under two. Three runs of the router
decided the outline and the pins.

Bank pins off the M4 tracks
---------------------------

The first detailed route stopped before routing anything::

    [ERROR DRT-0073] No access point for u_banks.gen_bank\[1\].u_sram.u_macro/rd_out[0] (fakeram7_256x34).
    158 pins have none ... 158 pins of blocks lie on no track of their layer

All 158 pins belong to the two upper banks. A bank pin is an M4 stub 0.024 um high, and the M4 tracks have a pitch
of 0.048 um. The upper banks stood at 42.12 um (the next row above the 42 um lower banks), which is half a track
off, so the stubs lay between two tracks. We moved them to 43.2 um, the first height above 42 um that is on both
the row grid (0.27 um) and the M4 grid. The gap between the banks of a column grows from 0.12 to 1.2 um.

M6 pins against the M6 straps
-----------------------------

The second route left 46 markers, all at the east edge where the pins are, such as::

    violation type: Lef58EolKeepOut   srcs: net:in_grain[2] net:VSS   on Layer M6
    violation type: Lef58EolKeepOut   srcs: net:in_cb[8] net:in_switch   on Layer M5

The pins had been placed on M4 and M6 before the grid existed, and some M6 pins sat beside the M6 straps. The pins
now use M4 alone, which has no straps in the lane and holds the 222 pins at 0.2 um each with room to spare. The
top mirrors two lanes about the x axis (``u_lane1`` MX and ``u_lane3`` R180), which puts a pin at the outline's
height less its own. M4 pins stay on the top's M4 tracks only if the height is 4 rows over a multiple of 8, so the
outline grew from 490 to 492 rows (132.3 to 132.84 um). No single height serves M4 and M6 pins together. The third
route closed with no marker in 4.5 s.

The filler step then stopped with ``DPL-0050 No fillers found for LVTN``: the rows hold cells of all three
thresholds, so fillers of each are given.

Results
-------

From ``build/tmo_lane/final/summary.txt`` (extracted parasitics, SS and FF in one session), after the port
buffers that the first sign-off run asked for (``2026-12-21-lane-signoff.rst``). The last row is the lane as
signed off, rebuilt once the slew repair of both levels had the scan ports' case analysis lifted for it (see
``2026-12-21-top-signoff.rst``). The other figures below are from the row before it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold (ps)
     - overflow
     - router markers
     - area (um2)
   * - placement (ideal clocks)
     - -13.6
     - -6.0
     - 16 edges (trial)
     - not run
     - 4,990
   * - clock tree and repair
     - +25.1
     - +10.0
     -
     -
     - 5,094
   * - global route and repair
     - +43.2
     - +10.0
     - 49 edges at the first routes, 0 at the end
     -
     - 5,118
   * - final, extracted
     - +44.8
     - +18.4 at SS, +9.9 at FF
     - 0
     - 0
     - 5,118 (58%)
   * - final, with the test ports in slew repair
     - +37.0
     - +18.9 at SS, +9.8 at FF
     - 0
     - 0
     - 5,117 (58%)

The clock tree has a latency of 166 to 177 ps and 10.5 ps of skew by the builder's count (41 ps by the timer with
derates). The four banks sit behind their clock gate, and the builder balanced them with the registers: their
clock arrives 3.9 to 4.3 ps after the registers' mean of 180.1 ps (``build/tmo_lane/4_1_cts.log``). The densest
place at global route is between the bank columns, at (18.2, 22.8) um, at 101% of what detailed routing can fill,
where the trial placement had its 16 short edges. SLVT cells are 12.9% of the lane's logic cells (limit 35%),
counted from ``build/tmo_lane/final/cells.txt``.

The stream to GDS stops on any master that has no layout but the SRAMs. Given the routed lane without the SLVT
cell library and without the SRAM pattern, it stopped as it should::

    gds: 102 masters have no layout, such as A2O1A1Ixp33_ASAP7_75t_SL, A2O1A1O1Ixp25_ASAP7_75t_SL, ...

``runs/pictures/tmo_lane_routed.png`` is the routed lane, drawn by ``flow/picture.tcl`` from
``build/tmo_lane/6_2_final.def`` at 0.24 um a pixel, supply straps left out.

The stage scripts' own timing is not sign-off's (``2026-12-21-lane-signoff.rst`` has those figures).
``make check-floorplan`` fails on the new bank heights, since it allows at most one row between stacked banks::

    check_floorplan: FAIL u_banks.gen_bank[3].u_sram.u_macro is flush with no core edge and no other bank

The 1.2 um gap is the least that keeps the pins on their tracks, so the check's rule, not the layout, needs the
change. The miss stands in ``signoff/pending``.
