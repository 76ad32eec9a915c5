First synthesis and the choice of WEIGHT_BITS
=============================================

The first synthesis of both levels ran at ``WEIGHT_BITS`` (``W``) = 10, the planned width, with the project's
synthesis script at the SS corner (LVT, RVT and SLVT cells, scan-swappable flops, clock gates kept, registers kept
by name). The rule is to set ``W`` once, from 8 to 12, to come nearest 24,000 instances a lane and 16,000 of the
top's own.

.. list-table::
   :header-rows: 1

   * - ``W``
     - lane cells
     - registers
     - source
   * - 10
     - 22,083
     - 3,901
     - flow synthesis, ``build/tmo_lane/synth.log``
   * - 11
     - 23,629
     - 3,997
     - flow synthesis, ``build/tmo_lane/synth.log``
   * - 8 / 10 / 11 / 12
     - 20,696 / 21,795 / 24,170 / 25,737
     -
     - unit synthesis of the lane RTL with every SS library, medium effort

``W`` = 11 gives 23,629 lane cells, 371 from the plan, against 1,917 at ``W`` = 10, so ``W`` is 11 from this run on.
The top's own cells do not depend on ``W`` to any extent that matters: the top synthesized to 22,713 cells with the
lanes as blocks (about 22,700 of its own), 42% above the plan's 16,000. Most of the excess is the settings image,
held three times (fabric register file, fabric copy for the replay, core pending copy, about 1,770 registers), the
per-tile luma sums of the histogram engine (about 2,100 cells) and the divider of the curve builder (about 1,800).
No requirement binds the top's own count, and the locked ``cells`` of the top (32,000) allows 48,000.

Timing at placement was -14.1 ps in the lane and +22.0 ps at the top at ``W`` = 10 (the lane's worst paths were the
final adders of the range-times-spatial weight in stage 5 and of the weighted slope in stage 7).

Observed and left alone
-----------------------

- The lane placed at 56.7% with the outline sized for 56%, so the outline follows the cell area as planned.
- The top die came out at 252 by 271 um against the plan's estimate of 226 by 266 um. Six grain SRAMs of 16.7 um
  side by side fill the plan's 100 um spine with no room for their pins. Facing pairs with pin channels need a
  spine of 122.6 um. This changes the plan's die size estimate and is listed as open.
