Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases
through it and recomputing its budgets. A second set of cases, also found by reading, came later and is in the
second table. Each row names the test or run that covers it. Run names are those of the top-level testbench
(``+test=NAME``) unless a script is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - ``in_advance`` reaches the lanes one cycle after the spine. A collection register frozen one cycle early loses
       one beat and repeats the next, and an ``eol`` on the lost beat removes a line boundary.
     - serious
     - Every register fed by lane outputs uses the lane's copy of the enable. The skid FIFO covers the enable's
       register stages plus one.
     - ``stalls`` (single-cycle and long output stalls, every beat with its ``sof`` and ``eol`` checked)
   * - A bright pixel over dark tiles, or a corner logo, selects range weights that are 0, so the weight sum is 0.
       ``Y`` of 0 breaks the luma-ratio reciprocal.
     - serious
     - Range weights floored at a programmed nonzero minimum, products at full width in both sums. The chroma ratio
       is 1 below a programmed input-luma floor and clamped to a programmed maximum.
     - ``directed``; the model asserts ``S >= floor * sum s`` on every pixel of every run
   * - At ``W`` bits an 8K fraction increment of 1/480 stops 6% short of the next centre or wraps.
     - serious
     - Accumulators and increments carry ``W + 10`` fraction bits and restart at each centre; the top ``W`` bits go
       to the lanes.
     - ``model/check_fractions.py`` at 8K and 4K geometry for ``W`` of 8, 10 and 12
   * - Settings are not coherent: a core-only reset leaves the core with reset values, a geometry change straddles
       ``sof``, and a lane table broadcast lands after the ``sof`` beat has used it.
     - serious
     - One handshake moves the whole image, applied at one ``sof`` in the top and in every lane stage. The fabric
       replays the committed image after a core reset, and ``pix_in_ready`` stays low until it is in place.
     - ``settings``, ``core_reset``
   * - Memories are not restored: histograms start from power-up contents, from BIST patterns or from a partial row,
       BIST overwrites the Gaussian table, and BIST in mid-frame corrupts live banks.
     - serious
     - Both histogram banks cleared after reset and BIST, the partial bank on an early ``sof``. BIST only between frames.
       Grain off after BIST until the table is reloaded and a template generated.
     - ``from_reset`` (also in gate simulation from random starts), ``bist``, ``early_sof``
   * - The grain template depends on each frame's seed, but settings applied at ``sof`` reach the generator too late.
     - serious
     - The generator captures its own seed and coefficients with the command and runs after the last line of the
       frame. The fetch keeps a copy switched at ``sof``.
     - ``workload`` (a new seed every frame, compared with the model)
   * - Loading both bank pairs at frame start takes 512 cycles against a 330-cycle blanking, so throughput misses 4.0.
     - serious
     - Only the row-0 pair at frame start, after the last ``eol`` of the previous frame.
     - ``workload`` (``FIGURE gpixels_per_s`` across frame boundaries at minimum blanking)
   * - One source point per bump on the thin M9 reads about 2.0% of drop against a 1.4% top share.
     - serious
     - Split of 0.6% in the lane and 1.8% at the top. Each bump is a 20 um pad of source points on the M9 straps
       under it.
     - IR maps of each rail at both levels (first full pass)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - An early ``sof`` with a grain command pending deadlocks the input (the generator waits for an ``eol`` that never
       comes), and without grain the lanes keep the tile rows of the broken frame.
     - serious
     - An early ``sof`` ends the frame: the ``sof`` beat is held while the partial bank is cleared, tile row 0 is loaded
       and a pending grain command is run.
     - ``early_sof``
   * - A commit just before ``sof`` gives the lanes a half-broadcast table, and a commit just after ``sof`` overwrites the
       pending copy before the ``sof`` beat reaches the last stage.
     - serious
     - An image is switched only at an ``sof`` that follows the end of its broadcast. No new broadcast starts until that
       beat has left the lanes.
     - ``settings``
   * - A settings write while the core is held in reset waits for an acknowledge that never comes, and locks the bus.
     - serious
     - While the core is in reset a transfer ends at once on the fabric side and the image is kept for the replay.
     - ``fabric_reset``
   * - After a core reset the replayed image waits for an ``sof`` that may never come, or beats before it run with reset
       values.
     - serious
     - The replayed image goes straight into the active copies, lanes included, before ``pix_in_ready`` rises. Beats up to
       the first ``sof`` are discarded.
     - ``core_reset``
   * - An AHB access in the first cycles after ``hresetn`` rises is lost but answered OKAY.
     - serious
     - The address phase is captured while the synchronized reset is released, and ``hreadyout`` is held low until the
       slave can perform it.
     - ``fabric_reset``
   * - The second frame after reset or BIST blends default curves with built ones.
     - serious
     - Curves count as ready at the last ``eol`` of a complete frame, and the source is kept for the whole next frame.
     - ``from_reset``

Review of release 1.1
---------------------

Release 1.1 adds the output line event as a functional ECO on release 1.0's routed top. The review read the
requirements, the plan's release 1.1 section and the signed-off interface and RTL, and worked cases through
ordinary operation, resets and mode changes, the budgets and the ECO rules. It found the five faults below. It
found sound the 14-bit field and its reset value above the 9,198 lines of the largest frame, the register's place
in the settings image, the clear-and-event rule of ``STATUS[4]``, one event a frame through the toggle crossing,
MBIST only between frames, the untouched pixel path and latency, the compare's timing inside the 400 ps output
budget, counting at ``pix_out`` transfers, and the split of the new flops between the ``clk`` and ``hclk``
chains. The plan carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - LINE applied at the input but compared at the output. With 18-line frames and LINE 17, line 17's ``eol``
       waits at ``pix_out`` while the next frame's ``sof`` loads LINE 5, and the frame gets no event. An early
       ``sof`` fires twice, and a copy loaded later from the pending copy takes a second transfer's value.
     - serious
     - Three core copies: pending, input (applied at the accepted ``sof`` and at the replay) and output (loaded
       when the ``sof`` beat enters the ``pix_out`` register). The compare uses the output copy.
     - ``stalls`` (last line held while the next ``sof`` with a new LINE is taken), ``early_sof`` (new LINE
       pending at an early ``sof``), ``settings`` (a second transfer just after a ``sof``), ``from_reset`` and
       ``settings`` (mid-frame transfers), and the unit testbench of the event; each seen failing once on a
       planted fault, the output copy bypassed among them
   * - ECO cones without their clock gates. ``LINE_EVENT``'s enable comes from the write decode, which no
       register's data cone holds, so an ungated copy loads ``hwdata`` on every ``hclk`` edge and a later
       ``TILE_SIZE`` write changes it. The core copy then samples the image every cycle.
     - serious
     - Each new multi-bit register has its own gate (``gated_register``, ``test_mode`` on the test enable), and
       the netlist update brings each gate with its enable cone. The fabric's replay copy joins the image gate.
     - sign-off run of the ECO configuration (``equiv``, ``rtl``, ``crossings``); ``gauss`` writes all 69 other
       image registers after ``LINE_EVENT`` and reads it back
   * - No repair after the ECO. Release 1.0 needed over a thousand hold buffers at this level, mostly on scan
       paths, and the ECO adds scan hops and nets across the spine.
     - serious
     - Electrical, setup and hold repair in both corners at global route on every net that the change made,
       antenna check, incremental detailed route. New flops are stitched ahead of a neighbour on their clock.
     - sign-off run of the ECO configuration (``slack``, ``electrical``, ``clocks``, ``routing``) and
       ``make checks-eco`` (scan shift through every chain of the ECO database)
   * - The filled routed database has no free site, so placing new cells with every start cell fixed fails, and
       removing the fill breaks the frozen placement.
     - serious
     - The ECO and its ``[frozen]`` start are the routed top before fill (``5_3_antenna``). Fill is placed after
       the change.
     - ``frozen`` check of the ECO's sign-off run
   * - Without targets of its own, a fan-in cone copied too wide (the read multiplexer behind ``hrdata``) passes
       unseen.
     - serious
     - Goals on ``cells_added``, ``cells_removed`` and ``nets_rerouted``, bounded from the trial runs of the ECO.
     - ``goals`` of the ECO's sign-off run

Review of release 2.0
---------------------

Release 2.0 is the 1.1 GHz grade of release 1.1: the same function and pins at a 908 ps core clock, implemented
again from RTL. Two reviews read the requirements, the plan's release 2.0 section and the grade's limits against
the release limits. One also read the release constraints and the README, the other the flow, the specification
and the testbench. They worked cases through ordinary operation at the new clock, resets, mode changes, crossings
and the budgets, and found the six faults below. They found sound the SRAM powers scaled with the clock, the
crossing bound of one core period, the port delays kept in nanoseconds, the drop shares at the grade's virus power,
the latency and throughput goals, and the outline areas. The plan and the grade's limits carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The limits bound only the die area, so a top floorplanned rotated (277.56 by 255.15 um) or with one pin a
       track off passes, and the SoC floorplan no longer takes the grade.
     - serious
     - Each level takes its outline and its signal pin shapes from the release layout that it replaces (release
       1.0's routed lane, release 1.1's routed top), and each grade configuration has a ``[frozen]`` table against
       that layout on ports, pins, pin order and outline.
     - ``frozen`` of the ``tmo_lane_1g1`` and ``delphos_tmo_1g1`` sign-off runs
   * - The release constraints set ``clk`` at 1,000 ps, the crossing and reset bounds at 1,000 ps and the spine's
       share of a lane boundary path at 600 ps, and must stay for releases 1.0 and 1.1. At 908 ps the 40% rule
       gives the lane 363 ps and the spine 545 ps. Keeping 600 leaves the lane 309 ps, and hand-off would ship the
       1.0 GHz constraints.
     - serious
     - Constraints of their own for both levels and modes (``clk`` 908 ps, bounds 908 ps, spine 545 ps), a design
       file of each level at the grade's clock, and the flow, the checks and the hand-off take them by level.
     - ``sdc``, ``constrained`` and ``slack`` of both grade runs; ``make checks-1g1`` (flat timing across the lane
       boundary)
   * - At 908 ps the lane's blend is about -50 ps and the grain products about -7 ps, and every path under +92 ps
       at 1.0 GHz fails. Skew over both levels had used 44.5 of its 50 ps, and an extra cycle in the grain
       filter's lag-3 recurrence would take the template past the 30,000-cycle minimum vertical blanking.
     - serious
     - Every endpoint class under +92 ps is listed with its lever before closure. Sizing and threshold voltage come
       first, then placement. RTL retiming only where a report shows the need, and never in the recurrence.
     - ``runs/2026-12-22-grade-classes.rst``; ``slack`` of both grade runs; ``make checks-1g1`` (clock tree at
       50 ps); ``bench_gpixels_per_s`` of the top's grade run, which falls if the template is late
   * - Once registers move, equivalence compares the grade's netlist with the grade's RTL only, and the testbench
       cannot see a core reset's return of the line-event state or the edges of the reset windows, so a one-cycle
       shift there passes every check.
     - serious
     - An RTL change for the grade is a patch applied after release 1.1's, compared cycle by cycle with release
       1.1's RTL over the twelve runs and a sweep of resets. The grade needed no RTL change, and its design files
       name release 1.1's patched sources unchanged.
     - ``equiv`` and ``rtl`` of both grade runs against release 1.1's sources; no comparison run, since no RTL
       differs
   * - The plan let the grade add a cycle of latency under the same ``ID``. The locked testbench requires 22
       cycles and a 522-cycle reset sequence, and a hardened lane takes no parameter override. Two timing views
       carry the cell ``tmo_lane``, so the top could link the 1.0 GHz lane unseen.
     - serious
     - The grade keeps release 1.1's port behaviour cycle for cycle. The grade's lane views carry the library
       names ``tmo_lane_1g1_ss``, ``_tt`` and ``_ff``, and the top's flow, its sign-off run and the flat-timing
       check read the grade's lane.
     - ``bench`` and ``gatesim`` of both grade runs (latency 22, reset sequence 522); link lines of the top's flow,
       sign-off and flat-timing logs (``runs/2026-12-22-grade.rst``)
   * - At 0.909 ns the testbench's half period of 0.4545 ns rounds to 0.455 ns at its 1 ps precision, so it
       simulates 0.910 ns (4.3956 Gpixel/s) while the throughput figure is computed from the requested period and
       reads 4.4004, above the 4.4 goal.
     - serious
     - The period is 0.908 ns (half period 454 ps exactly, 4.405 Gpixel/s) in the limits, constraints and design
       files, with the crossing bound at 908 ps and the SRAM powers scaled by 1/0.908 and rounded up.
     - ``bench_gpixels_per_s`` and the virus window of both grade runs

Review of release 2.1
---------------------

Release 2.1 is the 1.1 GHz grade laid out again as a base for metal-only changes, with spare cells in both levels
and a revision field that metal alone can change. One review read the requirements, the plan's release 2.1 section
against the earlier sections, the grade's limits, the sign-off command's help on frozen tables, spares and
metal-only changes, and in the project release 1.1's RTL patch, the register file, the synthesis script, the scan
stitch and floorplan check, the grade's configurations and its record. It worked cases through a later metal-only
change, resets, shift mode and the flow's steps, and against the budgets, and found the four faults below. It found
sound about 1.8 um2 a group and about one point of utilization a level, the group pitch against the 20 um reach,
about 0.3 mW for the spare flops, the cell ceilings (judged on the synthesized netlist, which holds no spares), the
spare gates held and the flops left free, equivalence, gate simulation, four-state reset, shift and MBIST with tied
spares, the grade's constraints serving the base unchanged, and the frozen table against release 2.0. The plan
carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - Release 1.1 sets ``ID[0]`` by a term behind the read multiplexer. Tie pairs added on top of it still read
       bit 0 as 1, so a later move to 0x02 reads 0x544D0103. Synthesis holds only clock gates, so the tie cells can
       be folded, and placement need not keep the open cell beside its partner. The proof against release 1.1 and
       the locked testbench pass in every case.
     - serious
     - All eight bits from tie pairs and the bit-0 term removed; synthesis holds the pair cells as it holds the
       clock gates; a placement stage abuts each open cell to its partner and holds both, with the bit's net,
       against the repairs.
     - ``make check-revision`` on the base's routed netlist, and its bad case (the bit-0 term kept), which fails as
       recorded; the trial's netlist reads 0x544D01FE (``make check-revision-trial``)
   * - A lane stage register runs on a clock gate enabled by ``stage_enable``, so a used spare flop must hold with
       its stage, but sits on the free clock. A clock-gate spare taken from a leaf adds about 30 ps to its flops
       against 24.5 ps left of the 50 ps skew bound. The register file and crossings run on ``hclk``.
     - serious
     - Spare flops on free-running leaves of their region's clock (``clk``, or ``hclk`` beside the register file
       and the fabric-side crossings); a used flop that must hold does so by a recirculating AO22 and inverter on
       the stage's enable; no clock-gate spares.
     - spare check (flops on the tree by clock); ``make check-clock-tree`` over both levels of the base at 50 ps
   * - Spares created before the scan stitch are chained with every scan flop of their clock, and a spare with scan
       enable tied low then loads its tied data in shift. Created later, the floorplan check that CI runs reports
       80 flops on no chain in the lane.
     - serious
     - Groups created after the scan stitch; the stitch, the floorplan check and the scan check leave out and report
       as spares the flops whose data, scan input and scan enable are tied and whose output is open, known by
       connection.
     - ``make check-scan`` through every chain of the base; ``make check-floorplan-spare`` in CI
   * - Release 1.1's change needed one repair cell per change cell, most of them buffers on new long nets, and a
       metal-only change can add no cell, swap no threshold and redo no fill. 2% of cells is derived from no fix,
       so the first real change would learn its size at sign-off.
     - serious
     - A class of fix (up to 8 flops and 40 gates with their buffers, within 30 um, anywhere), from which the
       floorplan notes derive the group's kinds and counts; a trial metal-only stage on a copy of the base's top.
     - spare check against the class at each level; the trial's run of ``frozen``, ``routing``, ``drc``, ``lvs`` and
       ``slack`` (``runs/2026-12-23-trial.rst``)

Review of release 2.2
---------------------

Release 2.2 adds ``CURVE_HOLD`` and moves the minor revision to 0x02 by metal and vias alone on release 2.1's base.
One review read the requirements, the plan with its release 2.2 section, the specification's builder, frame store,
loader and histogram sections, the interface's registers, transfers and meetings, the floorplan notes of release 2.1,
the trial record, and the RTL of the loader, histogram engine, input stage, settings units and register file. It
worked cases through ordinary operation, resets, MBIST, early ``sof`` and transfers, and against the class of fix, the
metal-only rules, timing at 0.908 ns and the sign-off checks, and found the five faults below. It found sound the gate
on the frame-complete term, the single-buffered store order as the hold is set and cleared, the row-8 build and the
hold of the next ``sof``, loader priority and the builder's handshake with the gate on the store's side, MBIST and the
default curve after it, the replay after a core reset and the committed copy after a fabric reset, six flops against
the class and the ``hclk`` spares beside the register file, ``ID`` by two tie moves, the scan stitch and frozen base
layers. The plan carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The frame's active copy loads with ``settings_load``, which comes from ``pix_in_valid`` and ``pix_in_sof``. A
       spare flop held on its free-running leaf by an AO22 and an inverter adds 80 to 110 ps at SS to a path with
       908 - 450 - 30 = 428 ps, and a metal-only change cannot resize.
     - serious
     - A used flop whose siblings sit behind a clock gate on a tight enable moves its clock pin by metal onto a leaf
       of that gate's tree, with its data straight from the source; the active copy is on the input stage's
       settings gate.
     - ``slack`` of the release's run; the paths through every changed net (``make hold-paths``); ``make
       check-clock-tree`` over both levels
   * - Frame N held, an image with the bit clear ready: the ``eol`` that ends tile row r is accepted at t, the next
       ``sof`` at t+1, and the row's request copies the active copy at t+2, already the next frame's 0, so row r of
       the black frame is written. Clip limit and tile size have the same window in releases 1.0 to 2.1.
     - serious
     - The request takes the hold from a free-running copy of the frame's value one cycle late (one more flop, 6
       of 8). The base's window is confirmed by a directed case.
     - ``early_sof`` with the ``sof`` one, two and three cycles after a row-ending ``eol`` in a held frame; ``make
       check-base-window`` (confirmed at one cycle) and ``make check-hold-window``
   * - The committed copy is a spare named ``spare_<group>_<kind>``, outside the configuration's image crossing, and
       a capture through a spare AO22 is not the image's structure, so ``crossings`` fails.
     - serious
     - The core's pending copy joins the image capture gate's tree, and the configuration lists the committed bit's
       spare under the image's scheme with its reason.
     - ``crossings`` of the practice run and of the release, first with ``--only crossings`` on the edited netlist
   * - A write of 0x0001_0100 to ``CLIP_LIMIT`` and a read in the next address phase: the multiplexer passes the
       write data for the limit field, but a term that ORs in the stored hold bit returns its old value, against bus
       order.
     - minor
     - The read-back of bit 16 takes the write data on a read right behind a write, as the register file's other
       fields do; its gates are counted in the change.
     - the bench's read of ``CLIP_LIMIT`` right behind its write; ``slack`` on the ``haddr`` to ``hrdata`` paths
   * - The trial's stage moves one pin between existing nets and stops on a new pin that shares a net, and every
       spare input shares its group's tie net, so it cannot add a load or create a net. The spare check fails on any
       group that gave up a cell.
     - serious
     - The edit list connects and disconnects pins and creates nets; a practice run with one spare gate and one
       stitched spare flop in use passes ``frozen``, ``routing``, ``drc``, ``lvs``, ``slack`` and ``crossings`` first;
       the spare check takes the list of used spares, reports them and the class that remains, and still fails on
       structural faults.
     - practice run (``runs/2026-12-23-hold.rst``); ``make check-spares-hold`` and its bad cases (``make
       check-spares-used-bad``); the edit list's bad cases (``make check-metal-eco-bad``)

Changes after the plan
----------------------

These cases came up after the plan, while the design was built and signed off. Each changed a figure of the plan.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The plan's die of about 226 by 266 um leaves a spine of about 100 um. The six grain SRAMs (16.7 um each)
       take 100.3 um side by side, so their pins cannot be reached.
     - serious
     - The spine is 122.6 um: the grain SRAMs in three facing pairs with 6 um pin channels across its north edge.
       The die is 255.15 by 277.56 um (70,820 um2), and the same power over the larger die keeps the plan's split of the
       drop.
     - top placement (``runs/2026-12-21-top-placement.rst``); IR maps at the first full pass
   * - With one sequential divider the curve builder needs about 15,000 cycles a tile row, more than a tile row of
       small frames lasts, and row 8 of a frame shares its histogram bank with row 0 of the next.
     - serious
     - A pipelined divider takes one division a cycle (564 cycles a row, 820 with a refill of the same macro). The
       next frame's ``sof`` is held while row 8 is still being built.
     - every run that builds curves (``directed``, ``stalls``, ``settings``, ``from_reset``, ``early_sof``)
   * - The plan's ``WEIGHT_BITS`` of 10 gave 22,083 lane cells against the planned 24,000.
     - minor
     - ``WEIGHT_BITS`` is 11 (23,629 cells), as the sizing rule asks.
     - ``runs/2026-12-21-first-synthesis.rst``
   * - The top's own logic synthesized to about 22,700 instances against the plan's 16,000.
     - minor
     - The settings image is held three times, the histogram engine keeps a luma sum for every tile, and the curve
       builder has its own divider. The planned size is 22,800 (specification, Sizing).
     - ``runs/2026-12-21-first-synthesis.rst``
   * - The static drop was measured at the power of the ``workload`` run: the top over its traffic window, of which
       about half carries full-swing beats, and the lane over the whole run. The limit is set at 1.25 times the
       power-virus power, so both figures read low.
     - serious
     - A run ``virus`` holds full-swing noise in every lane, grain at full strength, curves that differ from tile to
       tile and the histogram updating, and prints its steady-state window. The power and the drop of both levels,
       and the lanes' power inside the top's drop check, come from that window.
     - ``virus``; power and IR of both whole runs
   * - The netlist update first patched the read multiplexer inside, in its decode and in its tree, on the path
       from ``haddr`` to ``hrdata`` that had the least slack of the AHB paths (+126.6 ps in release 1.0). It missed
       setup by 142.9 ps after repair.
     - serious
     - The release 1.1 fields are ORed in behind the whole release 1.0 read path (multiplexer and read-after-write
       bypass), whose outputs are kept, so the change adds one gate at the end of the path. Start cells on paths
       within the margin may take the SLVT variant of their cell, which keeps their footprint.
     - ECO record (``runs/2026-12-22-eco.rst``), ``slack`` of the ECO's sign-off run
