Static drop at the power virus
==============================

The drop limit is 3% per rail at 1.25 times the power-virus power, which is 2.4% at the power that the sign-off
command measures, shared as 0.6% inside the lane (from its M7 pins) and 1.8% at the top (from the bumps). Until
this record both levels took their power from the ``workload`` run, which holds idle and blanking time. The bench
run ``virus`` (``2026-12-21-virus.rst``) now sets ``[power]`` of both levels: its steady state from 104,739.5 to
140,739.5 ns, and the lanes' power inside the top's drop check is the lane's own figure over that window.

Each attempt below was judged by ``signoff run signoff/NAME.toml --only ir`` or by a whole run, at the virus power
unless a row says otherwise. The layouts named "before" are those of commit ``fe24eff``, rebuilt in a checkout of
``40e95ef`` (the layout scripts did not change between the two) and judged with the virus window.

Lane
----

The lane draws 28.4 mW at the virus against 23.5 mW over the whole ``workload`` run. The four curve banks draw 16.1
of it (the kit's placeholder view and the specification's 1.2 mW each), the clock tree 2.3 mW, and the logic about
10 mW. Most of the rise is combinational power (1.0 to 4.3 mW), since the virus toggles the blend and normalization
datapath on every beat.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Grid change
     - VDD drop
     - VSS drop
     - Other checks
   * - before (``fe24eff``)
     - M5 at 4.32 um (2.16 um between the bank columns), M6 and M7 at 8.64 um, banks joined by the core's straps
     - 3.04 mV, 0.435% (bank 0)
     - 2.95 mV, 0.421%
     - whole run 5 passed at the workload
   * - 1
     - a macro grid over each bank (M5 at 1.08 um, M6 and M7 at 4.32 um), M5 at 2.16 um everywhere
     - 47.9 mV, 6.84% (bank 1)
     - 88.3 mV, 12.6% (bank 1)
     - not run
   * - 2
     - as 1, M7 at 4.32 um, and every M7 strap of the lane a supply pin
     - passed, figure not kept
     - passed, figure not kept
     - drc failed: 130 markers of V6.S.1-2-3
   * - 3 (kept)
     - no macro grid straps, M5 at 2.16 um and at 1.08 um over each bank column, M7 at 4.32 um
     - 1.65 mV, 0.236%
     - 2.14 mV, 0.305%
     - whole run 7 is SIGNOFF PASS

Before, the worst drop of VDD was at the west bank column (3.04 mV at bank 0, 2.78 mV at the banks on VSS). A bank
draws about 4 mW through its M4 straps, and only two M5 straps of each rail crossed a bank. The logic beside it read
up to 1.5 mV, and the worst logic point was a leaf clock buffer.

Attempt 1 gave each bank M5 straps at 1.08 um and M6 and M7 straps of its own, as the top's SRAMs have. The drop
check failed with 48 and 88 mV at bank 1. pdngen cuts the core grid's straps around a macro that has a grid with
straps of its own, and the bank's M7 straps were not supply pins, so each bank was fed through the few vias at its
edges. The same attempt doubled the core's M5 straps to 2.16 um. Each M5 strap feeds the rails below through
single-cut stacks of V2 to V4, about 63 ohms each, and at 4.32 um one stack carried 44 uA of a leaf clock buffer's
row. At 2.16 um an OpenROAD drop analysis of the routed lane, with the sign-off run's instance power, read 1.8 mV
there instead of 3.2 mV (a scratch analysis, not kept in the project).

Attempt 2 made every M7 strap of the lane a supply pin, the banks' too, and set the core's M7 straps to 4.32 um.
The drop passed, but the deck found 130 markers of V6.S.1-2-3 at the east bank column (27.91, 19.34 um and nearby)::

    fail rule/V6.S.1-2-3: 130 of 'Min. spacing between V6 : 45nm' at (27.91, 19.34) in tmo_lane, ...

The macro grid's M6 straps overlapped the core's M6 strap at 19.44 um by a sliver on each side, and pdngen put a
via array on each of the three pieces under the core's M7 strap at 28.08 um.

Attempt 3 leaves the banks to the core grid, which then runs over them unbroken, and adds M5 straps between the
core's over each bank column only, found by querying the bank instances. Over the banks M5 is then at 1.08 um a
rail, and M6 (with the datapath's extra straps) and M7 at 4.32 um. The worst point of both rails is now a leaf
clock buffer (``clkbuf_leaf_3`` on VDD at 40.6, 61.8 um, ``clkbuf_leaf_2`` on VSS at 25.9, 39.4 um), and the banks
read 1.10 and 1.17 mV. The sixteen blend multipliers between the banks did not set the worst drop in any attempt,
so placement density was left as it was (0.65).

Routing cost: the global route of the lane has no overflow before or after, and the tightest area is the same place
between the banks (``runs/pictures/tmo_lane_congestion_before.png`` and ``tmo_lane_congestion.png``). M5 lost 6% of
its tracks, most of them over the banks, and M2 to M4 kept theirs. Setup at SS went from +46.1 ps (whole run 5) to
+41.6 ps, and hold from +9.0 to +8.3 ps. From whole run 7::

    PASS  ir           2 of 2 items passed, 770 s
            note: static, with ideal supplies: VDD over its 15 pin shapes on M7; VSS over its 15 pin shapes on M7
    SIGNOFF PASS tmo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The top draws 183.6 mW at the virus: four lanes at 28.43 mW each, its eleven SRAMs 62.2 mW (the specification's
25.7 mW and the kit's placeholder views), and its own cells 7.7 mW (top whole run 4). The plan estimated about
185 mW. The drop check takes each lane as one instance whose current enters at the middle of each of its M7 pin
shapes, joined at one node (``u_lane1`` at 31.6, 66.4 um is that node), so the lanes' figure is the drop at the
middle of their straps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - VDD drop
     - VSS drop
     - Run
   * - before (``fe24eff``)
     - lanes with M7 pins at 8.64 um (11 of VDD, 12 of VSS), lanes at 28.46 mW
     - 11.65 mV, 1.664% (``u_lane1``)
     - 10.13 mV, 1.447% (``u_lane0``)
     - ``--only ir`` on the rebuilt ``fe24eff`` layouts
   * - 1
     - the lane of attempt 3 above: M7 pins at 4.32 um (15 a rail), lanes at 28.43 mW
     - 8.66 mV, 1.237% (``u_lane1``)
     - 9.24 mV, 1.321% (``u_lane0``)
     - top whole run 4

Before, the worst drop of both rails was at the lanes: the south lanes on VDD, whose strap middles (y = 66.4 um) lie
beside a row of VSS bumps, and the north lanes on VSS, beside a row of VDD bumps. The spine's worst point was 8.1 mV
at the clock tree's first buffers on the north edge, 14 um beyond the last bump row. The top's own grid was already
at the widest cover that the rules allow on M8 and M9: a strap narrower than 1 um needs 0.5 um to its neighbour and
a wider one 1 um, and 2 um is the widest allowed, so 0.98 um straps at 3.0 um give each rail 33% of each layer, the
same as 2 um straps at 6 um. The SRAMs already had straps of their own on M5 to M7 and read well under the lanes.
The fix is in the lane's pins: with M7 straps at 4.32 um over the whole lane, 15 pin shapes a rail share each lane's
current instead of 11 (VDD) and 12 (VSS), spread evenly across its width instead of bunched between the bank
columns, and as many more M8 to M7 via arrays carry it up. That took 3.0 mV off VDD and 0.9 mV off VSS at the
lanes.

Against the shares, at the virus power:

.. list-table::
   :header-rows: 1

   * - Rail
     - Lane (share 0.6%)
     - Top (share 1.8%)
     - Sum (limit 2.4%, 3% at 1.25 times)
   * - VDD
     - 0.236%
     - 1.237%
     - 1.473%
   * - VSS
     - 0.305%
     - 1.321%
     - 1.626%

The lane's figures come from lane whole run 7 and the top's from top whole run 4. Both grids passed their shares
before the change too (1.664% and 0.435% at worst), but with 0.14 points to spare at the top. Pictures of both rails
at both levels, drawn from these runs' voltage files by ``make ir-maps``, are in ``runs/pictures/``.
