Top sign-off
============

Whole runs of ``signoff run signoff/delphos_tmo.toml`` on the routed top of ``2026-12-21-top-route.rst``, with the
lanes as hardened blocks (their LEF, Liberty and GDS) and the bumps of ``flow/bumps.py`` as the only supply
sources. The top's own checks took about 40 minutes on 8 threads, most of it in DRC and the mutants.

First run
---------

The first run, on route 5, failed on four checks of its own. The rest were rows of ``signoff/pending`` with
nothing left under them.

* ``ir``: 20.2% on VDD and 5.1% on VSS, against the top's share of 1.8%::

      fail drop/VDD: 20.182 % (at most 1.8), 141 mV at u_histogram.bank[0].u_regfile.u_macro (95.17, 16.944)
      fail drop/VSS: 5.0791 % (at most 1.8), 35.6 mV at u_histogram.bank[1].u_regfile.u_macro (115.798, 16.56)

  The top's grid had straps on M5, M6, M8 and M9. M6 and M8 both run east to west, so the spine's M5 and M6
  straps met the M8 straps only where two straps happened to overlap. M7 straps of 0.544 um at 8.64 um, as in the
  lane, now cross both.
* ``drc``: 12 markers of ``M7.W.2`` (maximum horizontal width of M7, 640 nm), at (127.58, 123.12) um and along
  that column. These were the M7 landing pads of the stacked vias from M6 to M8 where the two overlapped, and they
  went with the stacked vias.
* ``electrical``: 17 pins over the slew limit at SS in both modes, the worst ``u_lane1/test_mode`` at 0.381 ns
  (limit 0.313). The functional SDC holds ``scan_en`` and ``test_mode`` by case analysis, and the slew repair
  leaves such nets unbuffered. The flow now lifts their case analysis while the slew repair runs, at both levels.
* ``levels``: the lane's run was being rewritten by another lane run at the moment the check read it. With one
  run at a time it reads the lane's report.

``structure`` is open on five unread inputs (``htrans[0]``, ``hwdata[31:28]``), which belong to the RTL.

Check of the drop
-----------------

``signoff run ... --only electrical,ir`` on route 6, which had the M7 straps and the lifted case analysis:
``electrical`` passed, and the drop fell to 3.07% on VDD and 3.08% on VSS (21.5 mV, both at the east histogram
bank). Away from the banks the worst cells were along the north edge at 15 to 17 mV, 52 um from the last bump row.
Two changes followed, both in route 7:

* each SRAM has M5 straps of its own at 1.08 um over its outline, which gives its M4 supply straps four times the
  vias,
* the bump array is centred on the die with as many bumps as fit with their whole pad, 5 by 6 instead of 5 by 5,
  so that no edge is more than 14 um in y or 28 um in x from a bump row or column.

Second run
----------

On route 7, with ``--record``:
``SIGNOFF FAIL delphos_tmo (not signed off): 26 passed; failed: ir; open: structure, levels``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (route 5)
     - second run (route 7)
     - limit
   * - setup slack SS / TT / FF (ps)
     - +54.8 / +217.1 / +281.3
     - +91.2 / +209.7 / +274.0
     - 0
   * - hold slack SS / TT / FF (ps)
     - +29.1 / +17.1 / +4.8
     - +23.0 / +15.3 / +9.5
     - 0
   * - port registers from the mean arrival (ps)
     - 6.6
     - 12.1
     - 50 (5% of the period)
   * - static drop VDD / VSS (%)
     - 20.2 / 5.1
     - 2.68 / 2.35
     - 1.8
   * - power at the workload, lanes included (mW)
     - 67.8 without the lanes
     - 162.3
     -
   * - DRC markers beyond the stock rules
     - 12 (``M7.W.2``)
     - 0
     - 0
   * - router markers
     - 0
     - 0
     - 0

The worst hold path at FF in the second run is a scan path inside the histogram sums
(``u_histogram.u_sums.bank[1].tile[3].sum_q[21]`` to ``u_histogram.u_sums.last_total_q[7]/SI``). Every cell of
both levels counts 117,253 (``all_levels_cells``). The DRC deck ran on 146 of the die's 728 windows, and 85,401
markers lie in the rules that stock blocks break too. The top is timed with the lanes' Liberty views, so paths
inside the lanes are not part of its slack, and flat timing across the levels was not run here.

The drop is now spread: 18.7 mV at histogram bank 0, 17.9 mV at the supply pins of ``u_lane1`` and 14 mV at the
cells beside the banks, with 270 source points a rail. The M8 and M9 straps (1.6 um at a 10 um pitch) carry
the current from the bumps to M7, and both layers carry nothing else. The flow now sets them at a 5.4 um pitch.
At 5 um the router found 211 spacing faults between the straps, since a 1.6 um strap needs 1.0 um to its
neighbour. ``levels`` is open because the lane's last run failed on a stale row of ``signoff/pending``
(``2026-12-21-lane-signoff.rst``).

Third attempt at the drop
-------------------------

Two layouts with denser M8 and M9 straps were built in folders of their own and their drop checked alone with
``signoff run ... --only ir`` (about 17 minutes each). Neither has had a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - M8 and M9 pitch
     - router markers
     - drop VDD / VSS (%)
     - worst place
   * - 10 um (route 7, whole run)
     - 0
     - 2.68 / 2.35
     - histogram banks
   * - 5 um (trial)
     - 211 (spacing between the straps)
     - 1.78 / 1.65
     - ``u_lane3`` supply pins on VDD, histogram bank 1 on VSS
   * - 5.4 um (route 8, the flow as it stands)
     - 0
     - 1.94 / 1.75
     - ``u_lane3`` supply pins (13.6 mV) on VDD, histogram bank 1 on VSS

Route 8 routed with setup +63.1 ps at SS and hold +1.6 ps at FF by the flow's own extraction. Its VDD drop is
still 0.14 points over the share after three changes of the grid, so the miss stands in ``signoff/pending`` with
this figure. The worst VDD place has moved to the lanes' M7 supply pins, where the M8 straps join them. Not tried
yet: straps of the 2.0 um that M8 and M9 allow at a 6 um pitch, and more vias from M8 down to the lanes' pins.

Fourth attempt at the drop
--------------------------

On a new machine both levels were built again from the committed sources, and the lane's fifth whole run
passed (``2026-12-21-lane-signoff.rst``). The drop check alone (``signoff run ... --only ir -j 4``, about 11
minutes each) then read three layouts, each in a folder of its own. A first reading of route 8 taken before the
lane's run had ended gave the lanes no power (the check takes a hardened block's power from that block's own
run), read 1.75% and is not counted. With the lanes' 23.5 mW each, 162 mW in all:

.. list-table::
   :header-rows: 1

   * - layout
     - source points VDD / VSS
     - drop VDD / VSS (%)
     - worst place
   * - route 8: M8 and M9 of 1.6 um at 5.4 um
     - 486 / 459
     - 1.943 / 1.745
     - ``u_lane3`` (13.6 mV) on VDD, histogram bank 1 on VSS
   * - trial: M8 and M9 of 0.98 um at 3.0 um
     - 918 / 891
     - 1.588 / 1.654
     - histogram banks 0 and 1
   * - route 9: as the trial, with M6 and M7 straps over each SRAM
     - 918 / 891
     - 1.379 / 1.202
     - ``u_lane1`` on VDD, ``u_lane0`` on VSS

A strap of M8 or M9 narrower than 1.0 um needs 0.5 um to its neighbour, and a wider one 1.0 um, so 0.98 um at
3.0 um covers a third of each layer for each rail, a little more than 1.6 um at 5.4 um, and each 20 um bump pad
lands on about seven straps of its rail instead of two. That lowered the drop at the lanes, and the histogram
banks became the worst place. A map of route 8 (from the reading without the lanes) showed that half of a bank's drop lay between the cells beside
it and its own supply pin: the core's M6 and M7 straps at 8.64 um cross an 8.4 um wide bank once or not at
all, so its 7.7 mW came down through a few vias of 8.2 ohm a cut. Each SRAM now has M6 and M7 straps of its
own at 4.32 um (2.16 um over the histogram banks), joined to M8. Route 9 takes both changes.

Third run
---------

The whole command on route 9 with the lane's fifth run in place and the current ``signoff/pending`` (the rows of
the drop, of levels and of the four-state check removed)::

    signoff run signoff/delphos_tmo.toml -j 8 --record --out build/signoff/delphos_tmo

    SIGNOFF PASS delphos_tmo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took about 23 minutes on 8 threads, most of it in DRC (5 minutes) and the mutants (4.4 minutes after the rest).

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - limit
   * - setup slack SS / TT / FF (ps)
     - +52.3 / +187.8 / +257.3, ``pix_in_valid`` to ``u_sequencer.in_flight[4]``
     - 0
   * - hold slack SS / TT / FF (ps)
     - +14.2 / +10.6 / +7.7; at FF a scan path, ``u_histogram.u_sums.bank[1].tile[5].sum_q[23]`` to
       ``tile[9].sum_q[23]`` (``SI``)
     - 0
   * - port registers from the mean arrival, ``clk`` / ``hclk`` at SS (ps)
     - 7.7 / 4.2
     - 50 / 100
   * - clock slew at TT (ps)
     - 31.8
     - 60
   * - static drop VDD / VSS (%)
     - 1.379 (9.65 mV at ``u_lane1``) / 1.202 (8.42 mV at ``u_lane0``)
     - 1.8
   * - power at the workload, lanes included (mW)
     - 162.0 (each lane 23.53 mW from its own run)
     -
   * - router markers, DRC markers beyond the stock rules
     - 0, 0
     - 0
   * - mutants caught, all / control
     - 26 of 30 (86.7%) / 19 of 20 (95%)
     - 85% / 70%
   * - top's own cells
     - 22,765
     - 48,000 (32,000 planned)
   * - levels
     - the lane's run says PASS
     -

The DRC deck ran on 146 of the die's 728 windows, and 107,470 markers lie in the 16 rules that stock blocks
break too. The top is timed with the lanes' Liberty views; ``make check-flat-timing`` times the four lanes flat
inside the top (``doc/verification.rst``, Flat timing).

Maps of the drop, drawn by ``make ir-maps`` from this run's voltage files on the scale of the top's share (red
at 1.8%, 12.6 mV), with the bump pads of the rail framed in black. The check gives each lane and each SRAM one
supply point, so their outlines are filled with that point's colour. On VDD the lower lanes read the most (9.65 mV at
``u_lane1``), and on VSS the upper ones (8.42 mV at ``u_lane0``); the histogram banks come next. Why the two
rails differ between the upper and the lower lanes was not analysed.

.. image:: pictures/delphos_tmo_ir_VDD.png

.. image:: pictures/delphos_tmo_ir_VSS.png

Fourth run
----------

The fourth run judges the top rebuilt on the lane of *Static drop at the power virus* (M7 supply pins at 4.32 um),
with power and drop over the steady state of the bench run ``virus`` and the bench of twelve runs. Every check but
one passed::

    FAIL  mutants      1 of 2 items passed, 1414 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 15 (all): rtl/top/mbist_ctrl.sv:248: bit 40 of 'tmpl_bist_rdata[m] ^ {64{check_value}}'
            stuck at 0 in '|(tmpl_bist_rdata[m] ^ {64{check_value}})', in the logic of u_control.u_mbist_ctrl.mismatch
    SIGNOFF FAIL delphos_tmo (not signed off): 28 passed; failed: mutants

Mutant 15 makes the MBIST compare of the template SRAMs ignore data bit 40. The earlier fault table of ``bist_fault``
faulted that bit by chance. The new table faults every one of the 27 SRAMs, but its faults in the 64-bit macros
no longer touch bit 40, so the mutant survives. The answer is a better test (*Mutation check*, below the lane
level), and the run is repeated on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (workload)
     - Fourth run (virus)
   * - setup at SS (ps)
     - +52.3
     - +87.5 (TT +208.6, FF +271.8)
   * - hold at FF (ps)
     - +7.7
     - +10.0 (TT +17.4, SS +26.9)
   * - static drop VDD / VSS (%)
     - 1.379 / 1.202
     - 1.237 (8.66 mV at ``u_lane1``) / 1.321 (9.24 mV at ``u_lane0``)
   * - power, lanes included (mW)
     - 162.0
     - 183.6 (each lane 28.43 mW from its own run)
   * - coverage, lines / branches (%)
     - 98.9 / 96.9
     - 99.0 / 97.1
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 25 of 30 / 19 of 20
   * - router markers, DRC markers beyond the stock rules
     - 0, 0
     - 0, 0

The bench check noted that the twelve runs took 41 s together, over the 40 s that the command asks for.

Worst paths
~~~~~~~~~~~

Setup at the top's final report went from +86.3 ps (route 7) to +51.8 ps (route 9) with supply-strap changes
alone, and back to +87.5 ps here. The worst paths of the fourth run at SS are:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - What limits it
   * - +87.5
     - ``u_grain.u_generator.slot[1]``
     - ``u_grain.u_generator.u_mac.product[1][16]``
     - the AR filter's tap select, a 12-bit product and its adder in one cycle, 30 cells
   * - +91.5
     - ``pix_in_valid``
     - ``u_loader.load_addr[4]``
     - 450 ps outside the block, then the 120 um channel wire from the west pins and the accept logic
   * - +126.6
     - ``haddr[15]``
     - ``u_control.u_ahb_slave.hrdata[6]``
     - the register file's read multiplexer on ``hclk``

In route 9 the worst path was the second kind (``pix_in_valid`` to ``u_sequencer.in_flight[4]``, +52.3 ps): the
input's channel wire and the first accept gates. Its slack follows the routing of that wire through the west
channel, which the M8 straps and their vias to M7 crowd, and it moves by tens of picoseconds between routes with
no change in its logic. The AR filter's path is internal to the grain generator and did not move.

Mutation check after the fourth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``bist_fault`` moving each SRAM's stuck bit from test to test (run record *Mutation check*, Mutant 15 after
the five-test fault table), ``signoff run signoff/delphos_tmo.toml --only mutants`` on the same layout caught 26 of
30 and 19 of 20 in control. The survivors are 2, 5, 9 and 18, and control 111, all reasoned in that record::

    PASS  mutants      2 of 2 items passed, 531 s
