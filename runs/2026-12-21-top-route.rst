Top to GDS
==========

``make route-top gds-top views-top`` with the views of the routed lane (``2026-12-21-lane-route.rst``): the top
is synthesized again against the lane's Liberty, placed, and taken through the same stages as the lane, with
signals on M2 to M7. The lanes' GDS is merged into the top's. A route of the top took about eight minutes on 8
threads on the first machine, and under three minutes (``make gds-top place-top``, 2 min 23 s) on the machine
of routes 8 and 9. Nine routes decided something.

Routes
------

.. list-table::
   :header-rows: 1

   * - route
     - router markers
     - what they showed, and the change that followed
   * - 1
     - 10
     - shorts and spacing between pixel pins on neighbouring tracks in the channels: pins take every second track
   * - 2
     - 18
     - M6 pixel pins beside the M6 supply straps (``Metal Spacing`` with VDD), and an M5 AHB pin beside an M5
       strap: pins are placed after the grid and keep 0.2 um from every strap at an edge. M4 and M6 then hold
       only 97 of the 124 pins of a pixel bus, so the pixel pins also use M2, which is free in the channels
   * - 3
     - 4
     - three between abutting SRAMs, whose M4 edge shapes stood 0.02 um apart (the site grid's rounding): each
       SRAM slot holds at least 0.08 um of free edge
   * - 4
     - 318
     - all at the east histogram bank, which the wider slots had moved so that an M5 track crossed its pin
       stubs. The router dropped vias onto neighbouring pins (``Cut Spacing`` on V5): both banks are moved by
       whole sites until their pin edges lie between M5 tracks
   * - 5
     - 0
     - built again, unchanged in layout, for the lane's port buffers and for a change of the AHB slave's RTL.
       The first whole sign-off run is on this route (``2026-12-21-top-signoff.rst``)
   * - 6
     - 0
     - M7 straps in the core grid, and the scan ports' case analysis lifted for the slew repair, both asked for by
       the first sign-off run
   * - 7
     - 0
     - M5 straps of its own over each SRAM, and a centred bump array, for the drop. The second sign-off run is on
       this route
   * - 8
     - 0
     - M8 and M9 straps of 1.6 um at 5.4 um instead of 10 um, for the drop (``2026-12-21-top-signoff.rst``)
   * - 9
     - 0
     - M8 and M9 straps of 0.98 um at 3.0 um, and M6 and M7 straps of its own over each SRAM (at 4.32 um, and at
       2.16 um over the histogram banks), for the drop. The third sign-off run is on this route

Before route 1 the clock stage stopped on its own SRAM check, with ``u_frame_store.macro[0] is clocked 30.1
ps from the registers' mean``: the mean then took in the ``hclk`` registers, which sit about 150 ps earlier. It
is taken over the ``clk`` registers alone since, and the SRAMs have lain within 11 ps of it in every route since.

The same heights that keep the lane's pins on the M4 tracks hold at the top: the upper lanes stand at 144.72 um
and every SRAM at a multiple of 2.16 um.

Results
-------

From ``build/delphos_tmo/final/summary.txt`` and the stage logs, with the lanes as their Liberty views (paths
inside the lanes are not part of these figures):

.. list-table::
   :header-rows: 1

   * - route and stage
     - setup SS (ps)
     - hold (ps)
     - overflow
     - router markers
     - area (um2)
   * - 5, placement (ideal clocks)
     - -75.9
     - +27.0
     -
     -
     - 54,902
   * - 5, final, extracted
     - +53.6
     - +30.0 at SS, +5.8 at FF
     - 0
     - 0
     - 55,206
   * - 6, final, extracted
     - +69.7
     - +21.7 at SS, +8.8 at FF
     - 0 (2,188 edges at the first routes)
     - 0
     - 55,408
   * - 7, clock tree and repair
     - +58.7
     - +10.0
     -
     -
     - 55,000
   * - 7, global route and repair
     - +79.9
     - +10.2
     - 0 (2,420 edges at the first routes)
     -
     - 55,367
   * - 7, final, extracted
     - +86.3
     - +23.0 at SS, +10.1 at FF
     - 0
     - 0
     - 55,367 (78% of the die)
   * - 9, global route and repair
     - +48.6
     - +10.0
     - 0 (4,260 edges at the first routes)
     -
     - 55,336
   * - 9, final, extracted
     - +51.8
     - +21.4 at SS, +7.8 at FF
     - 0
     - 0
     - 55,336 (78% of the die)

The placed top misses setup by 75.9 ps with ideal clocks, because the lane views now carry the lanes' clock tree
in their output arcs. The tree balances it. In route 7 the lanes' clock pins are reached 155 to 165 ps before the
spine's registers (mean 399.0 ps), which is the lanes' own insertion delay, and every SRAM clock pin lies 0.4 to
4.9 ps after the registers' mean (``build/delphos_tmo/4_1_cts.log``). Route 7 needed about 1,580 hold buffers.
With the scan ports' case analysis lifted for the slew repair, the repair on the global routes adds about 4,900
buffers (4,932 on 4,652 nets in route 7), mostly on scan paths between distant flops. The densest place at global
route is at (124.3, 176.7) um over the frame store, at 119% of what detailed routing can fill, which the router
closed. SLVT cells are 13.2% of the top's own logic cells in route 7 (limit 35%).

``runs/pictures/delphos_tmo_routed_small.png`` is the routed top of route 7, drawn by ``flow/picture.tcl`` at
0.5 um a pixel, with the supply straps left out.

Route 9 repaired 1,037 hold buffers at global route (``build/delphos_tmo/5_1_global_route.log``). Setup at the
final report went from +86.3 ps in route 7 to +63.1 ps in route 8 and +51.8 ps in route 9; a trial build with
route 9's M8 and M9 straps alone read +65.3 ps. Only supply straps changed between these routes, so the spread
is how placement and repair answered the changed blockages; the paths behind it were not analysed. The densest place at global route is at (91.2, 175.6) um, at
118% of what detailed routing can fill, which the router closed.
