Release 2.2: curve hold by metal alone
======================================

Release 2.2 adds ``CURVE_HOLD`` (``CLIP_LIMIT[16]``) to release 2.1's top and moves ``ID[7:0]`` from 0x01 to 0x02 with
wires and vias alone: every cell and fill cell of the base stays where the base put it. The RTL patch is
``eco/curve_hold/rtl.patch``; its gate-level form on the spare kinds is ``eco/curve_hold/gates.tsv``, which
``flow/metal_eco_map.py`` maps onto the base's free spares and turns into the committed edit list
``eco/curve_hold/edits.tsv`` and list of used spares ``eco/curve_hold/spares.tsv``. The layout is made by the
metal-only stage (``flow/metal_eco.tcl``) on a copy of ``build/delphos_tmo_1g1_spare/6_2_final.odb`` (``make
hold-eco``).

Practice run
------------

Before the change, ``make practice-signoff`` took one spare inverter and one spare flop of the base into use
(``eco/curve_hold/practice.tsv``): the inverter reads ``read_after_write`` and the flop, on a free-running ``hclk``
leaf, registers it and joins chain 10. The stage created 2 nets and moved 7 pins; 6 nets changed, all listed, on
M2 to M4 and V1 to V3, and 6 GDS layers differ from the base's. The run of ``frozen``, ``routing``, ``drc``,
``lvs``, ``slack`` and ``crossings`` passed twice, first with the practice's first net names and again after the
mapper's naming changed (below)::

    PASS  crossings    11 of 11 items passed, 190 s
    PASS  frozen       4 of 4 items passed, 171 s
    PASS  slack        36 of 36 items passed, 328 s
    PASS  routing      6 of 6 items passed, 431 s
    PASS  lvs          7 of 7 items passed, 515 s
    PASS  drc          3 of 3 items passed, 2592 s
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6 ...
    SIGNOFF PARTIAL delphos_tmo_1g1_practice (not signed off): 6 passed; not run: ...

Its setup and hold slacks (+54.6 ps at SS, +13.0 ps at FF) equal the base's. The deck's 146 sampled windows held
every changed net and both spares (``scripts/drc_windows.py``: all in window 28).

Attempts
--------

Each attempt is the metal-only stage on a fresh copy of the base with the gate list of that time, judged by the
flow's timing on the changed database and by the sign-off command's checks run with ``--only``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Attempt
     - What failed, and why
     - Fix
   * - 1
     - The wire comparison called ``read_data_base[16]`` unlisted: the DEF escapes its brackets and the edit list
       does not.
     - The comparison reads names unescaped.
   * - 2
     - ``equiv`` failed at ``hrdata[0]`` and ``hrdata[1]`` alone (7,221 of 7,223 registers equal, the six new ones
       among them): the edit list had no revision moves.
     - The gate list names the revision field and its value; the mapper moves bits 0 and 1.
   * - 3
     - ``equiv``, ``crossings`` and ``structure`` passed; ``rtl`` failed at ``curve_hold_late``, ``build_hold`` and
       the frame store's write enables. The net made for the late copy's QN was named ``curve_hold_late``, a name
       of the RTL with the other polarity, and the check pairs registers by their output nets.
     - New nets are named ``hold_<cell>`` and a flop's ``hold_<cell>_n``; ``equiv`` and ``rtl`` then passed (7 of
       7, 492 s).
   * - 4
     - The wire comparison failed on ``_08280_``, beside spare group 23, which the router had moved to reach the
       late copy's pins.
     - The late copy leaves out group 23.
   * - 5
     - ``electrical`` failed: the NAND2 that makes the frame store's write term drove 144 um of wire to the three
       AO22s (24.2 fF against 23.04, slew 0.56 ns at the AO22 inputs against 0.32 at SS).
     - An x4 spare buffer beside the NAND2 drives the three AO22s.
   * - 6, 7
     - The wire comparison failed on three and then on one net beside the change (``net1119``: a 0.32 um move of
       an M6 jog, made for the late copy's new M6 segment).
     - The buffer leaves out group 28 and the late copy group 70.
   * - 8
     - Kept: 72 nets changed, all listed. The sign-off subset passed ``electrical`` (13 of 13), ``slack``,
       ``frozen``, ``equiv`` and the rest; its ``lvs`` failed because the run read the GDS of attempt 5, which the
       attempts after it had not written again (only their wire comparison was rebuilt).
     - ``make hold-eco`` wrote the GDS and the mask record again; the release run below reads them.

The flow's timing after each attempt was that of the base (SS +49.8 / +42.8 ps, FF hold +14.7 to +15.0 ps): the
change's paths are not the worst of the block.

The change
----------

27 spares of the base's 1,590 are used, all in the spine: 6 SDFHx1 flops, 9 inverters, 5 AO22, 3 AOI22, 3 NAND2 and
one x4 buffer (``eco/curve_hold/spares.tsv``). Every spare lies within 8.0 um of the cells it serves, but for the
one-cycle-late copy and its inverter, which serve both the row request's gate (55.6 um) and the loader's gate (16.3
um). The class of fix is 8 flops, 40 gates and 8 buffers within 30 um; the change took 6, 20 and 1, and the fabric
left within 30 um of its worst-served cell holds 12 flops, 52 gates and 12 buffers (``make check-spares-hold``).

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Role
     - Spare
     - Distance
     - Connection
   * - register bit
     - ``spare_25_flop0``
     - 3.5 um
     - free-running ``hclk`` leaf; NAND2 (``spare_25_nand2``), inverter and AOI22 recirculating on the
       ``CLIP_LIMIT`` gate's enable; chain 10
   * - committed image
     - ``spare_30_flop0``
     - 3.3 um
     - free-running ``hclk`` leaf; inverter and AOI22 on the image gate's enable; chain 10; listed under the
       image's crossing
   * - pending copy
     - ``spare_25_flop1``
     - 6.4 um
     - clock pin on a leaf of the core's image capture gate; inverter on D; chain 8
   * - active copy
     - ``spare_15_flop1``
     - 4.9 um
     - clock pin on a leaf of the input stage's settings gate; inverter on D; chain 8
   * - one-cycle-late copy
     - ``spare_22_flop0``
     - 55.6 um
     - free-running ``clk`` leaf; inverter on D; chain 9
   * - row request copy
     - ``spare_10_flop1``
     - 6.3 um
     - free-running ``clk`` leaf; inverter and AOI22 on ``row_done``; chain 8
   * - write enables
     - groups 28, 27, 40, 78, 47
     - 2.3 to 8.0 um
     - inverter and NAND2 make ``~(hold & ~bist_sel)``, an x4 buffer drives it to an AO22 on each macro's
       ``we_in``
   * - frame complete
     - group 27
     - 3.4 to 4.1 um
     - inverter and NAND2 put ``~(frame_complete & ~late)`` on the loader's two gates
   * - read back
     - groups 41, 76
     - 6.3 to 6.8 um
     - inverter, AO22 multiplexer and AO22 OR onto ``read_data_base[16]``, with group 41's tie-high
   * - revision
     - pairs 0 and 1
     - 0 um
     - the bit nets move to the other cell of each pair

The stage created 28 nets and moved the revision bits' two; 72 nets changed their wires, every one listed, on M2 to
M7 and V1 to V6 (``build/delphos_tmo_1g1_hold/wires.txt``). The GDS differs from the base's on 12 of 49 layers, the
metals M2 to M7 and the vias V1 to V6, and on no front-end layer (``masks.txt``, 434 s)::

    layers changed: 12 (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing,
    M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing)

The longest new nets are the request copy's (to the write-enable term, 113 um), the late copy's (114 um) and the
buffered write-enable term (144 um, on M5 to M7 over the frame store). The picture shows the used spares and the
changed wires over the layout: ``runs/pictures/delphos_tmo_1g1_hold_change.png`` (``make hold-picture``).

Paths through the change
------------------------

The flow's timing on the final database, one corner a session, worst path through any net of the edit list by
endpoint class (``make hold-paths``; the block's worst setup is +49.8 ps at SS and its worst hold +15.0 ps at FF,
both as the base's and elsewhere)::

    class                                   SS setup   SS hold   FF hold
    AHB read (hrdata[16])                    +74.8     +172.3     +89.1
    frame store write enables               +127.5     +174.4     +62.3
    loader (curves_ready, use_store, ...)   +412.4     +126.7     +54.1
    registers of the change (D)             +515.7     +105.4     +42.2
    scan inputs of the change                +53.7      +53.7     +15.6

Project checks
--------------

``make checks-hold`` on the final top (working tree at ``8367c39``, whose final DEF, netlist and GDS are byte-equal
to those of the clean clone's run below): scan through all 11 chains (chain 8 2,944 flops, 9 2,942, 10 1,337, 0
wrong), four-state reset, targets (SLVT 11.9% of the top, 13.5% of the lane), flat timing across the lane boundary
(+59.3 / +38.8 ps, SS setup / FF hold), clock skew over both levels (33.6 ps SS, 36.6 ps FF for ``clk``; 15.2 and
9.5 ps for ``hclk``), the revision check (0x544D0102 unmoved, 8 of 8 moved bits inverted), the spare check on the
used fabric and its eight cases, the existing signals' check, the committed edit list and the edit list's six bad
cases: all passed::

    checks: 5 passed, 0 failed
    check-revision-hold: PASS unmoved read ID 0x544d0102
    check-spares-hold: PASS
    check-spares-used-bad: PASS
    check-hold-signals: PASS 7 sources, 256 patterns in each of 3 runs
    check-metal-eco-bad: the 6 bad cases fail with their recorded messages

Sign-off in a clean clone
-------------------------

``make signoff`` in a fresh clone of ``8367c39`` with an empty ``build/`` (started 2026-12-23T15:45:01Z, 6 threads a run), with the base's
chain given the order lane, release 2.2's top, base top (``SIGNOFF_CHAIN_tmo_lane_1g1_spare`` on the command line), so
that the release's run came first. It rebuilt every level of every release and held releases 1.0 to 2.1 to the
digest list, whose 21 files were all byte-equal; its release 2.2 layout is byte-equal to the working tree's (final
DEF, netlist and GDS)::

    check-release-digests: 21 of 21 files byte-equal to signoff/release_digests.tsv
    check-release-digests: the bad case (one digest altered) fails at tmo_lane/6_2_final.v alone, as it must
    tmo_lane_1g1_spare     6  2026-12-23T16:20:19Z  2026-12-23T17:01:59Z  0
    delphos_tmo_1g1_hold   6  2026-12-23T17:01:59Z  2026-12-23T17:56:16Z  1
    delphos_tmo_1g1_spare  6  2026-12-23T17:56:16Z  2026-12-23T18:43:52Z  0

``tmo_lane_1g1_spare``: SIGNOFF PASS (30 passed). ``delphos_tmo_1g1_hold``: 30 passed and ``record`` failed, because
``runs/signoff.csv`` had no row for the new configuration::

    PASS  frozen       5 of 5 items passed  (base_layers, ports, pins, pin_order, outline: 0 changes)
    PASS  bench        16 of 16 items passed, 1047 s
    PASS  gatesim      24 of 24 items passed, 2074 s
    PASS  drc          3 of 3 items passed, 3032 s
    PASS  mutants      2 of 2 items passed, 3245 s  (26 of 30, 20 of 20 control)
    FAIL  record       runs/signoff.csv has no row for delphos_tmo_1g1_hold: run once with --record, and commit it
    SIGNOFF FAIL delphos_tmo_1g1_hold (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The figures were recorded by a whole run with ``--record`` in the working tree on the same layout (6 threads,
17:21 to 18:21), which gave ``SIGNOFF PASS delphos_tmo_1g1_hold: 30 passed; not applicable: antenna, rebuilt,
faults, record``; ``runs/signoff.csv`` holds its rows now. The clean clone's run has not been repeated with the rows
in place.

Release 2.1 against release 2.2
-------------------------------

The top's figures, from release 2.1's release run and the clean clone's run above (the lane is release 2.1's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - setup, func, SS / TT / FF
     - +54.6 ps at SS
     - +56.2 / +166.7 / +219.0 ps
   * - hold, func, SS / TT / FF
     - +13.0 ps at FF
     - +42.3 / +27.3 / +13.1 ps
   * - setup SS / hold FF, shift
     -
     - +630.2 / +13.1 ps
   * - power at the virus (top with lanes)
     - 204.7 mW
     - 204.7 mW
   * - static drop, top share (VDD / VSS, limit 1.8%)
     - 1.386% / 1.478%
     - 1.386% / 1.478%
   * - clock skew over both levels, SS / FF
     - 33.6 / 36.5 ps
     - 33.6 / 36.6 ps
   * - flat timing across the lane boundary, setup / hold
     - +59.3 / +38.8 ps
     - +59.3 / +38.8 ps
   * - mutants, all / control
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20
   * - coverage, lines / branches
     - 99.0% / 97.1%
     - 99.04% / 97.10%
   * - testbench
     - 12 of 12 runs, 4.4053 Gpixel/s, latency 22
     - 12 of 12 runs with the hold's cases, 4.4053 Gpixel/s, latency 22
   * - cells and fill moved, added or resized
     - 
     - none (``frozen`` base_layers: 0 changes); the run's figures ``cells_added`` 3 and ``cells_removed`` 2, which
       compare the netlists and are not judged by the kept items, were not traced here

DRC windows
-----------

The kit's deck ran on 146 of the die's 728 windows. ``scripts/drc_windows.py`` (``make hold-drc-windows``) on the
run's windows: 68 of the 72 changed nets have a wire or via in a sampled window, and 24 of the 27 used spares lie in
one. Not checked by the deck: the nets ``_00894_``, ``hold_late_data``, ``net879`` and ``spare_22_low``, and the spares
``spare_22_inv_x2``, ``spare_22_flop0`` and ``spare_78_ao22``. The router's own check and ``routing`` covered the whole
die (0 markers).

Stopped and open
----------------

* ``make signoff-all`` was started at ``dab6c4c`` (the change before its bench patches) in another clean clone and
  stopped after 1 h 22 min, since with both clean runs and CI on the machine it could not end before this session had
  to land. Its digest check passed (21 of 21), and its ``tmo_lane`` run failed ``bench`` when the run ``settings``
  was killed at its time-out (exit -15, the runs took 73 s) under a load of about 10. So release 2.2's change to the
  metal-only stage and the spare check has not been shown on the five earlier configurations; their final layouts are
  byte-equal to their release runs'.
* The rest of the clean clone's ``make signoff`` ended after the first version of this record: ``delphos_tmo_1g1_spare``
  SIGNOFF PASS (31 passed, 17:56 to 18:43), and ``checks-spare`` and ``checks-hold`` both passed there (5 of 5 each,
  the revision, spare, existing-signal, edit-list and bad-case checks), so the target ended at 18:50, 3 h 7 min after
  it started, failing on release 2.2's ``record`` item alone.
* CI (``.ci/run``, clean clone of ``8367c39``, empty HOME): 28 of 28 in 32.5 minutes, with the clean clone's sign-off
  run on the machine beside it.
* In the stopped ``make signoff-all`` the timing sessions of ``sdc``, ``exceptions``, ``clocks`` and ``constrained``
  of both ``tmo_lane`` and ``tmo_lane_1g1_spare`` were also killed at their time-outs (exit -15 at 877 s). The lanes'
  configurations now take each tool's time-out twice over (``patience = 2``, commit ``a96cf76``).
* Both open items were closed by the release run: ``make signoff-all`` in a clean clone of ``a96cf76`` gave SIGNOFF
  PASS for all eight configurations, ``delphos_tmo_1g1_hold`` with its ``record`` item against the committed rows
  (31 passed), and the checks passed on all five tops (``2026-12-23-release-2.2.rst``).
