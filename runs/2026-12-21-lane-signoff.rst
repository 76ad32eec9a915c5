Lane sign-off
=============

Whole runs of ``signoff run signoff/tmo_lane.toml`` on the routed lane of ``2026-12-21-lane-route.rst`` (8
threads, 20 to 27 minutes each). The first ran on the lane as routed, the second after the port buffers below,
and the last two on the lane rebuilt with the scan ports in its slew repair. The runs with ``--record`` wrote the
lane's rows of ``runs/signoff.csv``. A third run, started by mistake from ``make -n signoff`` while the first top
run was going, is not counted: the target has since been split so that a dry run starts nothing.

First run
---------

Every layout and timing check passed, and most of the rows that ``signoff/pending`` held for the lane had nothing
left under them. One check failed on its own merits::

    OPEN  electrical   12 of 13 items passed
          fail port_buffers: 7 ports meet logic with no buffer or pad between: bist_start, in_advance,
          in_sof, in_switch, in_valid and 2 more

Most lane inputs go straight to a boundary register, but these seven also feed logic. The repair stage now puts
a buffer on every input before design repair, so that the block outside sees a single known load. That took 178
buffers. Clock inputs and the ports held by case analysis (``scan_en``, ``test_mode``) are left alone.

Second run
----------

``SIGNOFF OPEN tmo_lane (not signed off): 25 passed; open: mutants, gatesim``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - limit
   * - setup slack SS / TT / FF (ps)
     - +50.6 / +151.6 / +200.3
     - +55.6 / +164.6 / +203.0
     - 0
   * - hold slack SS / TT / FF (ps)
     - +24.3 / +16.6 / +9.0
     - +18.4 / +11.1 / +8.8
     - 0
   * - port registers from the mean arrival (ps)
     - 7.8
     - 6.8
     - 50 (5% of the period)
   * - clock slew at TT (ps)
     - 28.7
     - 30.0
     - 60
   * - static drop VDD / VSS (%)
     - 0.433 / 0.400
     - 0.433 / 0.396
     - 0.6
   * - power at the workload (mW)
     - 23.5
     - 23.5
     -
   * - router markers, DRC markers beyond the stock rules
     - 0, 0
     - 0, 0
     - 0
   * - cell area (um2), utilization
     - 3,564, 58.5%
     - 3,560, 58.4%
     -
   * - port buffers
     - 7 ports without
     - pass
     -

The worst drop of both rails is at bank 0 (``u_banks.gen_bank[0]``, 3.03 mV on VDD). The SRAMs' power is the
specification's 1.2 mW each on top of the kit's placeholder Liberty power, so the drop figures are estimates.
Paths through the banks are estimates too, because the banks have a typical view alone. The DRC deck ran on 36 of
the die's 98 windows. 21,945 markers lie in the rules that stock blocks break too and are not judged. No LVS deck
exists for the kit, so LVS traced metal and vias to the cells' pins and extracted no device.

Third and fourth runs
---------------------

The lane was rebuilt once the slew repair had the scan ports' case analysis lifted, which the top needed
(``2026-12-21-top-signoff.rst``). The layout checks gave the same result:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run
     - limit
   * - setup slack SS / TT / FF (ps)
     - +46.1 / +164.5 / +207.3
     - 0
   * - hold slack SS / TT / FF (ps)
     - +16.2 / +11.2 / +9.0
     - 0
   * - port registers from the mean arrival (ps)
     - 6.9
     - 50 (5% of the period)
   * - clock slew at TT (ps)
     - 30.1
     - 60
   * - static drop VDD / VSS (%)
     - 0.433 / 0.396
     - 0.6
   * - power at the workload (mW)
     - 23.5
     -
   * - router markers, DRC markers beyond the stock rules
     - 0, 0
     - 0
   * - cell area (um2), utilization
     - 3,559, 58.4%
     -

Each of the two failed on a row of ``signoff/pending`` alone, which the checks under it had outgrown while the
bench improved: the third on ``gatesim`` (its 10 simulation items passed), the fourth on ``mutants`` (26 of 30 caught,
86.7%, bar 85%)::

    SIGNOFF FAIL tmo_lane (not signed off): 26 passed; failed: mutants
          fail pending/*: nothing fails under the pending row tmo_lane:mutants: remove the row

Both rows are removed. Every check of the lane passed its own items in the fourth run, but no run has given
``SIGNOFF PASS`` yet, so the lane needs one more whole run.

Fifth run
---------

The lane was rebuilt from its sources on a new machine (``make gds-lane views-lane``, the same netlist and layout
figures as the fourth run's: final report SS setup +37.0 ps, FF hold +9.8 ps, 58% utilization), and the sign-off
command ran on it in full with the current ``signoff/pending``::

    signoff run signoff/tmo_lane.toml -j 8 --record --out build/signoff/tmo_lane

    SIGNOFF PASS tmo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_cycles=1.6052e+05 bench_gpixels_per_s=4 bench_latency_cycles=22 ... synth_cells=23625
      die_area_um2=8758.7 cell_area_um2=3559.4 wire_length_um=1.1177e+05 power_mw=23.533 period_ns=1
      setup_slack_ns=0.046069 hold_slack_ns=0.008997 timed_endpoints=16558 exceptions=4

Every figure equals the fourth run's: setup +46.1 ps, hold +9.0 ps, static drop 0.433% on VDD and 0.396% on VSS
(both at bank 0, 3.03 and 2.77 mV, against 4.2 mV), power 23.5 mW. The run took about 13 minutes on 8 threads.
``runs/signoff.csv`` holds its figures, unchanged from the fourth run's.

Maps of the drop
----------------

``make ir-maps`` draws each rail from the voltage files of this run (``scripts/ir_map.py``; the colour runs from
dark blue at 0 to red at the lane's share of 0.6%, 4.2 mV). The two banks in the west column read the most (each
bank is one point in the check's voltage file, so the picture fills its outline with that point's colour). The
datapath between the columns stays below a third of the share.

.. image:: pictures/tmo_lane_ir_VDD.png

.. image:: pictures/tmo_lane_ir_VSS.png

Sixth to eighth runs
--------------------

These runs judge the lane at the power of the bench run ``virus`` (``[power]`` over its steady state), on the grids of
the run record *Static drop at the power virus*.

* Run 6, on attempt 2 of that record (M7 pins at 4.32 um and a macro grid over each bank): every check but drc
  passed. The deck found 130 markers of V6.S.1-2-3 where the banks' M6 straps split the core's via arrays under
  the M7 strap at 28.08 um.
* Run 7, on attempt 3 (the kept grid): SIGNOFF PASS, 28 passed.
* Run 8, the same layout with the bench of twelve runs that faults all 27 SRAMs and times every beat: SIGNOFF PASS,
  28 passed, with the figures of run 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (workload)
     - Run 8 (virus)
     - Limit
   * - setup at SS, hold at FF (ps)
     - +46.1, +9.0
     - +41.6, +8.3
     - 0
   * - static drop VDD / VSS (%)
     - 0.433 / 0.396
     - 0.236 / 0.305
     - 0.6
   * - power (mW)
     - 23.5
     - 28.4
     -
   * - port registers from the mean arrival, clock skew (ps)
     - not recorded
     - 7.0, 14.0
     - 50, none
   * - coverage, lines / branches (%)
     - 100 / 97.8
     - 100 / 97.8
     - 90
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
     - 85% / 70%
   * - router markers, DRC markers beyond the stock rules
     - 0, 0
     - 0, 0
     - 0
   * - cells placed, cell area (um2)
     - not recorded
     - 26,085, 3,555
     - 

The survivors are those of run 5 (5, 11, 13 and 24, and control 92 and 106), reasoned in the run record *Mutation
check*. The bench check noted that the twelve runs took 40 s together::

    PASS  bench        15 of 15 items passed, 336 s
            note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    PASS  ir           2 of 2 items passed, 685 s
    SIGNOFF PASS tmo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
