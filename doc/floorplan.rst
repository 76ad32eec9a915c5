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
fills the die, so rows run up to the edge that abuts the top's channels. The height is rounded up to 4 rows over
a multiple of 8 rows. The top mirrors two lanes about the x axis, which puts each pin at the outline's height less
its own place, and only such a height keeps the mirrored M4 pins on the top's M4 tracks (0.048 um pitch).

The figures below come from the placement of the lane RTL at ``W`` = 11 (``make place-lane``, recorded in
``runs/2026-12-21-lane-route.rst``), and move with it:

=====================================  ===========================================
quantity                               value
=====================================  ===========================================
cells after synthesis                  23,629 (3,997 flops)
standard cell area with scan           3,362 um2
four curve banks (8.93 x 42 um)        1,500 um2
outline                                65.934 x 132.84 um (1221 sites, 492 rows)
planned utilization                    55.5%
utilization after placement            56.5%
utilization after routing              58.4% (with tree, repair and hold buffers, lane sign-off)
=====================================  ===========================================

Curve banks
~~~~~~~~~~~

The four ``fakeram7_256x34`` banks stand upright in two columns against the west edge, the edge away from
the spine. The west column is mirrored (MY), so its pins face east, and the east column is unmirrored (R0),
so its pins face west. The two columns therefore face each other across a 20 um strip that holds the bank
address logic and the curve evaluation of stage 2. Both columns are flush with the south edge, next to the
pins, which keeps the one-cycle bank read of stage 1 short.

* A bank's pins are M4 stubs 0.024 um high, which the router reaches only where they lie on an M4 track. A bank
  is 42 um high, and the upper bank of each column starts at 43.2 um, the first height above it that is on both
  the row grid (0.27 um) and the M4 grid (0.048 um). This leaves a gap of 1.2 um, and no height closer to the
  lower bank keeps both grids. The gap holds no row and no cell, since rows stop short of every bank. ``make
  check-floorplan`` therefore takes two banks of a column as stacked when they stand at most 2.16 um apart, the
  step at which the two grids meet (``LANE_BANK_GAP``), and fails a bank that is further from every other bank
  and every core edge (``u_bank3`` of its bad case).
* Rows stop 2 um short of every bank, which leaves the router room to reach the bank pins.
* At placement the paths into the banks had 400 ps of slack or more, and the paths from the bank outputs
  into stage 2 had 30 ps.

Pins
~~~~

Every port sits on the east edge, which faces the spine, in groups by prefix from the south end, which is
the end nearest the die centre for ``u_lane0``. Pins take 0.2 um of edge each, on M4 alone. M6 pins beside the
M6 straps broke the end-of-line rules, and the mirrored copies could not keep M4 and M6 pins on the top's tracks
at once.

=====================  ====  ==============
group                  pins  from, to (um)
=====================  ====  ==============
``in_``                77    2.0, 17.4
``ld_``                78    18.4, 34.0
``out_``               34    35.0, 41.8
``cfg_``               19    42.8, 46.6
``bist_``              6     47.6, 48.8
clock, reset and scan  8     49.8, 51.4
=====================  ====  ==============

Power grid
~~~~~~~~~~

Signals are routed on M2 to M6 and M1 carries the cell pins. The supply pins are M7 straps, which the top
reaches from M8.

=====  ==========  ==========  ==================================================
layer  width (um)  pitch (um)  use
=====  ==========  ==========  ==================================================
M1     0.018       row         rails
M2     0.018       row         rails over M1
M5     0.12        2.16        straps, 1.08 over each bank column
M6     0.288       8.64        straps, 4.32 over the banks and the datapath
M7     0.544       4.32        straps and supply pins
=====  ==========  ==========  ==================================================

The grid is sized for the power virus (28.4 mW, of which the four banks take 16.1 mW). The cells reach M5 through
single-cut stacks from the M2 rails, about 63 ohms each, so the M5 pitch sets the drop under a busy row. At
4.32 um a stack under a leaf clock buffer's row carried 44 uA and the row read 3.2 mV, which M5 at 2.16 um halves.
Each bank draws about 4 mW through its own M4 straps, and the extra M5 straps between the core's over each bank
column give it M4 to M5 vias every 1.08 um. The sixteen blend multipliers between the bank columns get M6 straps
halfway between the regular ones over the height of the banks. The extra straps stay on M5 to M7, so M2 to M4 keep
their tracks for the blend and normalization paths. The banks take the core grid over them unbroken: a macro grid
with straps of its own cuts the core's straps around each bank. Every M7 strap is a supply pin, 15 a rail spread
evenly over the width, which lowers the current that each pin and each M8 to M7 via array at the top carries. At the virus power the lane reads
0.236% on VDD and 0.305% on VSS against its 0.6% share (run record *Static drop at the power virus*).

Clock tree
~~~~~~~~~~

The tree is built after placement with a skew limit of 20 ps, since the sign-off command holds the port registers
to within 30 ps of the mean arrival and the builder keeps part of its limit for routing. Clock wires are estimated
at M5's resistance (19 ohm/um against the platform's 51), since the tree is routed on M4 to M6. The banks sit
behind their own clock gate, which the builder balances against the register tree. The clock stage prints each
bank's arrival against the registers' mean and stops if one strays by more than 30 ps. The timing SDC is then read
again with the tree flagged as built, so the port budgets count from the mean arrival, and setup and hold are
repaired at SS and FF together.

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

Signals and clocks are routed on M2 to M6. Global routing must end without overflow and is followed by a second
repair on the routed wires. Every input port drives a buffer first, so that the block outside sees one known
load. The kit has no antenna rules, so the antenna stage only checks. Gaps in the rows are filled with the filler
cells of all three thresholds. No decap cells are added after routing, because they can break spacing to the wires.
The GDS is streamed from the final DEF with the platform's layer map and the kit's cell layouts, and the curve
banks stay empty, since the kit has no layout for them. The lane's pin shapes are also drawn on their metal layer,
because the top's wires end on them.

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
(2 x 132.84 + 11.88 = 277.56 um). The upper lanes then stand at 144.72 um, on the 2.16 um grid where rows and
M4 tracks meet, so their pins are on the top's tracks. The spine is as wide as the top's cells and SRAMs need at
60%, but no narrower than the row of grain SRAMs across its north edge:

* six ``fakeram_256x64`` slots of 16.848 um (the macro's 16.72 um and at least 0.08 um of free edge, in whole
  sites, because two abutting SRAMs 0.02 um apart broke the M4 spacing rule between their edge shapes),
* three 6 um channels, one inside each facing pair,
* 2 um from the lanes on each side,

which gives 123.3 um. With the lane beside it the die is 255.15 um wide. This is wider than the plan's estimate
of 226 um, which leaves a spine of 100 um: six grain SRAMs side by side take 100.3 um alone, so their pins
could not be reached. The top's cells at 60% would need a spine of 113 um (3,885 um2 of cells with scan and
14,936 um2 of SRAMs over 278 um), so the grain row, not the cells, sets the width.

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
  store, pins facing each other across 12 um. Their 213 pins are the densest edge of the die. Where an M5
  track crossed the pin stubs, the router dropped vias onto neighbouring pins and broke the cut spacing, so each
  bank is moved by whole sites until its pin edge lies between M5 tracks (90.99 and 111.618 um).
* Every SRAM stands at a height on the 2.16 um grid, so that its M4 pins lie on tracks, as in the lane.
* The input stage sits west of the frame store at the west channel, the output stage east of it at the east
  channel. Rows keep 2 um from every lane and SRAM.

Pins
~~~~

Pixels enter on the west edge and leave on the east edge, both within the channel between the lanes. The
AHB-Lite slave, ``irq``, the test ports and the clocks and resets sit on the north edge over the spine, on M5 and
M7. Pins are placed after the power grid, and every strap that reaches a pin edge is kept clear with 0.2 um on each
side. Pins take every second track. With the straps kept clear, M4 and M6 hold only 97 of the 124 pins of a pixel
bus in the 11.88 um channel, so the pixel pins also use M2, which is free there because the channel has no rows.
Pins on every track had left the router no way out of them without shorts.

Power grid
~~~~~~~~~~

Signals go up to M7, and M8 and M9 carry power alone. The top has M1 and M2 rails, M5, M6 and M7 straps as in
the lane, and straps of 0.98 um on M8 and M9 at a 3.0 um pitch. A strap narrower than 1.0 um needs 0.5 um to its
neighbour and a wider one 1.0 um, so these cover a third of each layer for each rail, and a 20 um bump pad lands on
about seven straps of its rail. Straps of 1.6 um at 10 um read 2.68% of drop in the second whole run, and at
5.4 um 1.94% in the drop check alone; 0.98 um at 3.0 um read 1.59%. M6 and M8 both run east to west, so without M7 they
met only where their straps happened to overlap, and the first sign-off run read a drop of 20% on VDD at the
histogram banks. The M7 straps (0.544 um at 8.64 um) cross both and take about 13% of the M7 tracks over the
spine. M8 crosses the lanes' M7 supply pins, and the bumps (VDD and VSS alternating at 50 um) land on M9. Vias
from M6 to M7 and from M7 to M8 are given a cut pitch of 0.34 by 0.08 um, and vias from M8 to M9 one of 0.114 um,
because the default via arrays break the kit's spacing rules there.

The drop analysis is fed at the bumps alone. ``flow/bumps.py`` writes them for the sign-off configuration
(``build/delphos_tmo/bumps.toml``, made by ``make place-top``): as many bumps at 50 um as fit with their whole
pad on the die, the array centred on it (5 columns from 27.58 um and 6 rows from 13.78 um), VDD and VSS
alternating like a chessboard, each bump a 20 um pad given as points 2.5 um apart along every M9 strap of its
net under the pad. An earlier array of 5 by 5 from 25 um in left the die's northern 52 um without a bump row,
and the cells along the north edge read 2.2 to 2.4% of drop.

Each SRAM has M5 straps of its own at 1.08 um over its outline, a quarter of the core's pitch, because the
histogram banks read 21.5 mV (3.1%) at their own pins with the core's M5 straps alone. Each also has M6 and M7
straps of its own at 4.32 um, half the core's pitch, joined to M8, and each histogram bank (8.4 um wide, 7.7 mW)
at 2.16 um: the core's M6 and M7 straps crossed a bank once or not at all, and half of its drop lay between M8
and its pins. With both changes the third whole run read 1.38% on VDD and 1.20% on VSS. The figures of the
sign-off runs of the top are in ``runs/2026-12-21-top-signoff.rst``.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The top's tree is built with the same 20 ps skew limit. The lanes' timing views give their insertion delay, and
the builder balances the spine's registers and SRAMs against it, so a spine register and a lane register are
clocked together. The SRAMs' clock pins are checked against the mean of the ``clk`` registers as in the lane.
Signals and clocks are routed on M2 to M7. The lanes' own layout is merged into the top's GDS, with their pin
shapes drawn as metal.

Scan
~~~~

The top's own flops form three chains, stitched by location as in the lane: chains 8 and 9 on ``clk`` and
chain 10 on ``hclk``. Chains 0 to 7 run through the lanes as the RTL wires them. No chain ends on the first
stage of a synchronizer (a ``meta`` flop), because that stage would then drive the scan output as well as
its second stage.

Sign-off results
----------------

The figures below are the sign-off command's, from the release run of both levels (run record *Release 1.0*),
which gave SIGNOFF PASS at both, with power and drop at the power virus.

=======================================  ======================  ======================  ==========
figure                                   lane                    top                     limit
=======================================  ======================  ======================  ==========
setup slack at SS (ps)                   +41.6                   +87.5                   0
hold slack, worst corner (ps)            +8.3 (FF)               +10.0 (FF)              0
port registers from the mean (ps)        7.0                     7.6                     50
static drop, worst rail (%)              0.305 (VSS)             1.321 (VSS)             0.6, 1.8
power at the virus (mW)                  28.4                    183.6, lanes included
router and DRC markers                   0, 0                    0, 0                    0
=======================================  ======================  ======================  ==========

Maps of the drop of each rail at both levels are in ``runs/pictures/`` (``make ir-maps``).

Checks
------

``make check-floorplan`` holds the placed lane and the flow's settings to the targets above: utilization
(53 to 60%), the 2:1 outline, bank orientation, pins facing each other and flush placement on the row grid,
the 2 um keep-out, pin edge, layers and group order, supply pins on M7 alone, the routing layers, and the
chains (every flop on exactly one chain, of one clock, with scan inputs). It also runs on
``tests/cases/lane_floorplan_bad.def``, a small layout with fourteen planted faults, and fails unless it
reports exactly the faults listed in ``tests/cases/lane_floorplan_bad.expected``. The top is not checked by
this script yet.

Release 2.0
-----------

The 1.1 GHz grade keeps both floorplans. Its flow reads the outline and the shape of every signal pin from the
release layout that it replaces, release 1.0's routed lane (222 pins) and release 1.1's routed top (367 pins),
through ``flow/start_pins.tcl`` and the committed ``flow/speed_grade/*.pins.tcl``, and stops if the outline that
the plan gives differs from the start's. Banks, SRAMs, channels, grids and bumps come from the same scripts and
plans as the release's, at the same outline, so they stand where they stood. The grade's placed lane passes
``make check-floorplan-1g1`` (the same check), and its sign-off runs hold ports, pins, pin order and outline against
the release layouts.

Scan chains end on a buffer in the grade, because the last flop of a chain also feeds its own logic and the port
should see one known driver. In release 1.0 the timing repair had happened to buffer its chain ends, which passed
the port-buffer check, so its layout is unchanged and the buffer is a setting of the grade alone.

Release 2.1
-----------

Release 2.1 lays out the 1.1 GHz grade again as a base for metal-only changes: the grade's floorplans, pins,
grids and settings, with a spare-cell fabric in both levels and a revision field of tie-cell pairs. The outline and
pin shapes come from the committed ``flow/speed_grade/*.pins.tcl`` as in the grade, and the sign-off runs hold
ports, pins, pin order and outline against release 2.0's routed lane and top.

Class of fix
~~~~~~~~~~~~

The fabric is sized for a metal-only fix of up to 8 flops and 40 logic gates, with a buffer on each new net
that needs one for slew, load or hold, all within 30 um of the logic that changes, anywhere in the lane or in
the spine. A metal-only change adds no cell, swaps no threshold and redoes no fill, so every cell of the fix,
its buffers included, must already stand within reach.

Release 1.1's change is the one fix of this design on record (run record *Release 1.1 ECO*, Repair cells). It
added 92 flops and about 210 logic gates, of which 57 inverters, 50 NAND2, 21 NOR2, 15 OAI22, 15 AOI221 and 15
XOR2 and XNOR2, and its repair added 336 slew and load buffers on nets of 65 um median span, 83 setup buffers and
26 hold buffers. The design's own netlists lean the same way: inverters, NOR2, NAND2, OAI22, AOI21 and OAI21,
XOR2 and XNOR2 and AOI22 are the most used logic cells at both levels, and SDFHx1 at regular threshold is 78% of
the lane's flops and 88% of the top's. We derive the group from these counts.

* Two-input NAND and NOR and inverters are over half of the change's gates. The complex gates that a fix
  needs (AOI221, OAI331, a multiplexer) are built from AOI22, OAI22 and AO22 with NAND2 and NOR2. XOR2 and
  XNOR2 serve compares and counters, which made up the change's line count.
* A group holds 9 logic gates (NAND2, NOR2, AOI22, OAI22, AO22, XOR2, XNOR2 and inverters at x1 and x2),
  buffers at x2 and x4, a tie-high and a tie-low cell, and two SDFHx1 flops, 15 cells and 1.78 um2 in all, every
  cell at regular threshold. Five groups hold 45 gates, 10 flops and 10 buffers, so five groups within 30 um
  cover the class.
* The class needs 8 buffers within 30 um. Release 1.1 needed 0.28 hold buffers a new flop; a fix by metal
  cannot resize a driver, so we count one a flop. Its slew and load buffers sat on nets of 65 to 91 um, longer
  than any net inside the class's 60 um span, where the group's x4 buffer and its inverter pairs give the
  drive.

Groups and placement
~~~~~~~~~~~~~~~~~~~~

``flow/spare_plan.py`` places the groups on the placed netlist after the scan stitch. It starts from a regular
grid of the planned count (40 in the lane, 60 in the top), moves the points to where the logic is by Lloyd's
iterations, and then adds groups until every logic cell and signal pin has a group start within 17 um and five
group starts within 25 um. The 3 and 5 um left of the 20 um reach and of the class's 30 um are for legalization
and for the buffers that the placement repair adds where no logic stood. From release 2.3 on, the top's plan also takes points along
long wires (``--long-nets 20``): where a cell of a net lies more than 20 um from every other cell of the net, the
line to the nearest one gets points at most 10 um apart, since the repair buffers such a wire where no logic stands.
Release 2.4's plan puts these points on both L-shaped routes between the two cells instead
(``--long-net-paths manhattan``), because the repair follows the route. A group starts only on a site where
rows run on for its cells: two rows of 3.5 um in the open, or a column of seven rows in the 2.1 um slivers
beside the grain SRAMs at the north edge of the spine, where the top's signal pins are. The top's groups stay in
the spine, 2 um clear of the lanes and out of the channels.

``flow/spares.tcl`` (stage ``3_2_1_spares``) creates each group's cells, named ``spare_<group>_<kind>``, ties
every input to the group's tie-low cell and leaves every output open. Gates, ties and the tie net are held
against sizing and removal; the flops are left free, since the tree builder must take them. A spare flop's clock
pin goes on its clock port's own net before the tree, so that it becomes a free-running leaf of that clock, never
behind a clock gate. Each top group takes the clock of most of the sixteen flops nearest to it: ``hclk`` beside
the register file and the fabric-side crossings, ``clk`` elsewhere. The placement repair legalizes the groups
with the rest.

==========================================  ===================  ===================
figure (routed base, make check-spares)     lane                 top
==========================================  ===================  ===================
groups, spare cells                         44, 660              106, 1,590
share of placed cells                       2.4%                 3.7%
spare flops by clock                        88 on clk            174 on clk, 38 on hclk
farthest logic cell from a group            11.4 um              16.5 um
fabric within 30 um of the worst-served     11 flops, 49 gates,  10 flops, 44 gates,
logic cell (class: 8, 40, 8)                10 buffers           10 buffers
==========================================  ===================  ===================

The top needs more groups than the plan's 60 and the 2% share, because the spine is cut by SRAMs into strips and
slivers, each of which must hold the class on its own within 30 um. The 284 cells in the channels between and
beside the lanes (wire buffers and the input stage's pixel registers at the channels' mouths) are left out of the
top's reach and class, since no group may stand there.

Revision pairs
~~~~~~~~~~~~~~

The eight pairs of tie cells that give ``ID[7:0]`` are placed by the stage ``3_2_2_revision`` of the top: the
cell that drives the bit stays where global placement put it, beside the ``ID`` read logic, on a legal site, and
its open partner is put against it in the same row. Synthesis leaves a net without loads on the open cell, which
the stage removes. The placement repair would give each load of a tie net a tie cell of its own, so the bit's net
and both cells are held against every repair, and both cells are fixed in place.

Using the fabric by metal alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix takes spare cells by moving their inputs from the group's tie-low net onto the fix's nets and by
connecting their outputs. A spare flop joins the design as follows, in metal and vias alone.

* Clock: the flop stays on its free-running leaf of ``clk`` or ``hclk``, so the tree and its skew do not
  change.
* Reset: the design's registers reset synchronously and ASAP7 scan flops have no reset pin, so a used flop takes
  its domain's synchronized reset as logic in front of its data, through a spare NOR2, NAND2 or AO22.
* Enable: a flop that must hold with a gated stage (the lane's stage registers follow ``stage_enable``) holds by
  a recirculating multiplexer of spare gates, an AO22 and an inverter on the enable, with the flop's own output
  through the second inverter, since SDFHx1 gives QN alone. No clock-gate spare exists.
* Scan: the flop's scan input moves from the tie-low net onto the output of a chain flop near it, the scan input
  of that flop's old successor onto the spare's QN, and its scan enable onto the nearest ``scan_en`` net. The
  chain gains one inversion, which the tester's patterns follow.

The scan stitch, ``make check-floorplan-spare`` and the scan check know a spare flop by its connections (data,
scan input and scan enable on tie cells, output open), leave it out of the chains and report it, so a spare
taken into use and not stitched shows as a flop on no chain.

Release 2.2
-----------

Release 2.2 adds ``CURVE_HOLD`` to release 2.1's top by metal and vias alone. Every cell and fill cell stays where
the base put it, the lane is the base's unchanged, and the change lives in the spine as wires to spare cells.

From RTL to spares
~~~~~~~~~~~~~~~~~~

The RTL patch is the single description of the change. Its gate-level form on the spare kinds is written by hand in
``eco/curve_hold/gates.tsv``, one line a cell with the existing cells that it serves and the nets that it reads, and
``flow/metal_eco_map.py`` turns it into the edit list. We wrote it by hand because the change is small and most of it
reads existing signals (the decoded ``CLIP_LIMIT`` read address, ``read_after_write``, ``hrst_n``, the clock gates'
enables), which a synthesis of the changed logic alone cannot find in the base's netlist. Those nets were found by
random simulation of the routed netlist cut at its registers (``flow/eco_signals.py``, 256 patterns, biased toward
the decoded address), and the sign-off command's ``equiv`` check proves the final netlist equal to a synthesis of the
patched RTL.

* Polarity: SDFHx1 gives QN alone, so each used flop keeps the true value of its RTL register and its readers take QN
  into an inverted input (the AOI22 multiplexers and the NAND2 gates) or through a spare inverter.
* Clocks: the register bit and the committed image's copy stay on free-running ``hclk`` leaves and hold by a
  recirculating AOI22 on their enable, read at the enable pin of their siblings' clock gate, with an inverter for its
  complement. The core's pending copy and the frame's active copy move their clock pins onto a leaf of the image
  capture gate and of the input stage's settings gate, whose enables have no room for a multiplexer (review findings
  24 and 26). The one-cycle-late copy is free-running, and the row request's copy recirculates on ``row_done``.
* Reset: only the register bit has one. Its data is ``hrst_n`` and ``wdata[16]`` through a NAND2, and the clip limit
  gate's enable, which is high in reset, loads it.
* Frame store: the builder's write enable to each of the three macros passes an AO22 used as an AND with
  ``~(hold & ~bist_sel)``, so a held word becomes a read and MBIST's writes pass. The three AO22s lie 144 um of wire
  from the NAND2 that makes it, over its load and the slew limit at their inputs, so the x4 buffer of the NAND2's
  group drives them.
* Read back: an AO22 ORs ``clip_limit_read & (read_after_write ? wdata[16] : hold)`` onto the kept net
  ``read_data_base[16]`` ahead of the ``hrdata`` register, with the group's tie-high on its fourth input.
* Revision: bits 0 and 1 of ``ID`` move to the other cell of their pairs.

The mapper takes, for each cell in order, the nearest free spare of its kind to the cells that it serves, and
records the distance to the farthest of them. The one-cycle-late copy serves the row request and the loader's gate
67 um apart, so it takes the spares nearest the middle, 55.6 um from the request gate; groups 23 and 70 there are
left out, since with either the router moved a jog of a neighbouring net to reach the new pins. Each used flop joins the chain of its
clock just before the chain flop nearest to it, never beside a synchronizer stage, taking that flop's scan input
and scan enable.

==============================  ==============================================================
figure (make hold-edits)        release 2.2
==============================  ==============================================================
spares used                     27 of 1,590: 6 flops, 9 inverters, 5 AO22, 3 AOI22, 3 NAND2, 1 x4 buffer
farthest spare from its logic   8.0 um, and 55.6 um for the one-cycle-late copy and its inverter
nets created                    28, the group tie-high of one AO22 among them
chains lengthened               8 by three flops, 9 by one, 10 by two
==============================  ==============================================================

A chain's added flops each add an inversion, so chains 8 and 9 now end with the opposite polarity of release 2.1's
and chain 10 with the same. The class of fix (8 flops, 40 gates and 8 buffers within 30 um) holds: the change used 6
flops, 20 gates and one buffer, and the fabric left within 30 um of the change still holds 12 flops, 52 gates and
12 buffers (``make check-spares-hold``).

Release 2.3
-----------

Release 2.3 lays the top out again from release 2.2's sources with the port fixes, on release 2.1's lane, in the
grade's outline and on its pins, with the base's floorplan, grid and macro places, and spare groups and revision
pairs of its own, made as the base's are.
The RTL adds the grain command's 214 bits to the committed image and 36 flops of late copies for the row request (34
of them read), and with release 2.2's curve hold synthesis gives 23,924 cells and 7,474 registers against the base's
23,584 and 7,217.

On the first layout the spare check failed at two repair buffers: one of them carried a scan link of 55 um between
the divider and the output collector and stood 22.7 um from every logic cell of the stitched placement that the plan
reads, with four groups within 30 um, the fifth at 30.5 um. The plan's points along long wires (Groups and
placement) give that spot five groups within 25 um, with 108 groups in all.

==========================================  ===================
figure (routed top, make check-spares-fix)  release 2.3
==========================================  ===================
groups, spare cells                         108, 1,620
share of placed cells                       3.8%
spare flops by clock                        200 on clk, 16 on hclk
farthest logic cell from a group            17.4 um
fabric within 30 um of the worst-served     10 flops, 45 gates,
logic cell (class: 8, 40, 8)                10 buffers
==========================================  ===================

Release 2.4
-----------

Release 2.4 lays the top out again from release 2.3's sources with the status order mend, the same way and on the
same lane. The mend adds two flops (one on each clock) to the crossing, and synthesis gives 23,976 cells and 7,476
registers against release 2.3's 23,924 and 7,474.

On the first layout the spare check failed at one slew buffer. A scan link of 91 um from the histogram builder to
the output collector shares its net with a functional load, and the repair buffered it along its route, which runs
east along the south edge of the spine and then north. The buffer at the end of the horizontal leg stood 30 um
from the straight line that gave the plan its points, with 6 flops, 27 gates and 6 buffers within 30 um. With the
points on both L-shaped routes the plan has 109 groups and the check passes.

============================================  ======================
figure (routed top, make check-spares-order)  release 2.4
============================================  ======================
groups, spare cells                           109, 1,635
share of placed cells                         3.7%
spare flops by clock                          174 on clk, 44 on hclk
farthest logic cell from a group              18.6 um
fabric within 30 um of the worst-served       10 flops, 44 gates,
logic cell (class: 8, 40, 8)                  8 buffers
============================================  ======================

