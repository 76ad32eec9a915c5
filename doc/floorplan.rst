Floorplan
=========

Delphos-TMO is laid out as four hardened lane partitions around a central spine that holds the top's own
logic and its eleven SRAMs. This note derives the outlines, the macro and pin placement, the power grid and
the scan chains from the data flow. The scripts that build them are in ``flow/`` and find macros by master
name and ports by prefix. The plan scripts (``flow/plan_lane.py``, ``flow/plan_top.py``) turn the synthesized
cell area into the numbers below, so the figures move with the RTL.

Lane partition
--------------

Outline
~~~~~~~

The lane is a 2:1 rectangle, long edge upright, sized so that cells and banks fill 56% of the core. The core
fills the die, so rows run up to the edge that abuts the top's channels.

The figures below come from the latest placement of the lane RTL before RTL freeze (``make place-lane``),
and move with it:

=====================================  ===========================================
quantity                               value
=====================================  ===========================================
cells after synthesis                  22,083 (3,901 flops)
standard cell area                     2,899 um2
added by the scan flop swap            284 um2 (0.073 um2 a flop)
four curve banks (8.93 x 42 um)        1,500 um2
core for 56%                           8,364 um2
outline                                64.692 x 129.6 um (1198 sites, 480 rows)
utilization after placement            56.7%
=====================================  ===========================================

Curve banks
~~~~~~~~~~~

The four ``fakeram7_256x34`` banks stand upright in two columns against the west edge, the edge away from
the spine. The west column is mirrored (MY), so its pins face east, and the east column is unmirrored (R0),
so its pins face west. The two columns therefore face each other across a 20 um strip that holds the bank
address logic and the curve evaluation of stage 2. Both columns are flush with the south edge, next to the
pins, which keeps the one-cycle bank read of stage 1 short.

* A bank is 42 um high, which is off the 0.27 um row grid, so the upper bank of each column starts on the
  next row (42.12 um) and leaves a 0.12 um gap.
* Rows stop 2 um short of every bank, which leaves the router room to reach the bank pins.
* At placement the paths into the banks had 400 ps of slack or more, and the paths from the bank outputs
  into stage 2 had 30 ps.

Pins
~~~~

Every port sits on the east edge, which faces the spine, in groups by prefix from the south end, which is
the end nearest the die centre for ``u_lane0``. Pins take 0.2 um of edge each, on M4 and M6.

=====================  ====  ==============
group                  pins  from, to (um)
=====================  ====  ==============
``in_``                75    2.0, 17.0
``ld_``                78    18.0, 33.6
``out_``               34    34.6, 41.4
``cfg_``               19    42.4, 46.2
``bist_``              6     47.2, 48.4
clock, reset and scan  8     49.4, 51.0
=====================  ====  ==============

Power grid
~~~~~~~~~~

Signals are routed on M2 to M6 and M1 carries the cell pins. The supply pins are M7 straps, which the top
reaches from M8.

=====  ==========  ==========  ==========================
layer  width (um)  pitch (um)  use
=====  ==========  ==========  ==========================
M1     0.018       row         rails
M2     0.018       row         rails over M1
M5     0.12        4.32        straps, and over the banks
M6     0.288       8.64        straps
M7     0.544       8.64        straps and supply pins
=====  ==========  ==========  ==========================

The sixteen blend multipliers draw most of the lane's current between the bank columns. There we add M5
and M7 straps halfway between the regular ones, and M6 straps over the height of the banks, so the grid is
twice as dense on M5 to M7 while M2 to M4 keep their tracks for the blend and normalization paths. The
banks' own supply is on M4 inside their outline and is reached by M4 to M5 vias from the straps above.

Scan
~~~~

The lane has two ``clk`` chains. After the first global placement the flops are cut into two columns by
their x position, and each chain runs up one half of its column in rows of flops and down the other half,
so both its ends lie near the pins at the south end. The placement above gave chains of 1,951 and
1,950 flops.

Top level
---------

Outline
~~~~~~~

Two lanes stand on each side of the spine, one above the other, with a 44-row (11.88 um) channel between
them that holds no cells. The die is therefore twice the lane's height plus the channel high
(2 x 129.6 + 11.88 = 271.08 um). The spine is as wide as the top's cells and SRAMs need at 60%, but no
narrower than the row of grain SRAMs across its north edge:

* six ``fakeram_256x64`` of 16.74 um (a whole number of sites),
* three 6 um channels, one inside each facing pair,
* 2 um from the lanes on each side,

which gives 122.6 um. With the lane above the die is 252.0 um wide. This is wider than the plan's estimate
of 226 um, which leaves a spine of 100 um: six grain SRAMs side by side take 100.3 um alone, so their pins
could not be reached. The top's cells at 60% would need a spine of 116 um (3,908 um2 of cells with scan and
14,936 um2 of SRAMs over 271 um), so the grain row, not the cells, sets the width.

====================  ============  ===================================================
instance              orientation   place
====================  ============  ===================================================
``u_lane0``           R0            north-west
``u_lane1``           MX            south-west
``u_lane2``           MY            north-east
``u_lane3``           R180          south-east
====================  ============  ===================================================

With these orientations every lane's pin edge faces the spine and every pin group lies next to the die
centre.

Spine
~~~~~

* The six grain SRAMs stand in one row against the north edge, in three facing pairs (MY then R0), pins
  into the 6 um channel inside each pair. The pairs stand back to back.
* The three frame-store macros (``fakeram7_2048x39``) stand upright directly under the grain row, centred
  in the spine. The first two stand back to back, pins out (R0 and MY), the first facing the input stage and
  histogram engine on the west side. The third (R0) faces the second across a 12 um channel that holds the
  loader's read side. Each is flush with its neighbour or with the grain SRAM above it.
* The two histogram banks (``fakeregfile_128x64``) stand upright against the south edge under the frame
  store, pins facing each other across 12 um.
* The input stage sits west of the frame store at the west channel, the output stage east of it at the east
  channel. Rows keep 2 um from every lane and SRAM.

Pins
~~~~

Pixels enter on the west edge and leave on the east edge, both within the channel between the lanes, one
M4 or M6 track apart. The AHB-Lite slave, ``irq``, the test ports and the clocks and resets sit on the north
edge over the spine, on M5 and M7.

Power grid
~~~~~~~~~~

Signals go up to M7, and M8 and M9 carry power alone. The top has M1 and M2 rails, M5 and M6 straps as in
the lane, and 1.6 um straps on M8 and M9 at a 10 um pitch. M8 crosses the lanes' M7 supply pins, and the
bumps (VDD and VSS alternating at 50 um) land on M9. Vias from M6 to M8 and from M7 to M8 are given a cut
pitch of 0.34 by 0.08 um, and vias from M8 to M9 one of 0.114 um, because the default via arrays break the
kit's spacing rules there.

The drop analysis is fed at the bumps alone. ``flow/bumps.py`` writes them for the sign-off configuration
(``build/delphos_tmo/bumps.toml``, made by ``make place-top``): a 5 by 5 array at 50 um from 25 um in,
VDD and VSS alternating like a chessboard, each bump a 20 um pad given as points 2.5 um apart along every
M9 strap of its net under the pad.

Scan
~~~~

The top's own flops form three chains, stitched by location as in the lane: chains 8 and 9 on ``clk`` and
chain 10 on ``hclk``. Chains 0 to 7 run through the lanes as the RTL wires them. No chain ends on the first
stage of a synchronizer (a ``meta`` flop), because that stage would then drive the scan output as well as
its second stage.

Checks
------

``make check-floorplan`` holds the placed lane and the flow's settings to the targets above: utilization
(53 to 60%), the 2:1 outline, bank orientation, pins facing each other and flush placement on the row grid,
the 2 um keep-out, pin edge, layers and group order, supply pins on M7 alone, the routing layers, and the
chains (every flop on exactly one chain, of one clock, with scan inputs). It also runs on
``tests/cases/lane_floorplan_bad.def``, a small layout with fourteen planted faults, and fails unless it
reports exactly the faults listed in ``tests/cases/lane_floorplan_bad.expected``. The top is not checked by
this script yet.
