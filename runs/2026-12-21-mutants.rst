Mutation check
==============

``signoff run signoff/delphos_tmo.toml --only mutants`` draws 30 mutants over all modules and 20 more in control
logic, and runs the eleven bench runs on each until one fails.

First attempt
-------------

The first attempt stopped before any mutant: with no mutant on, seven runs failed on the RTL as Yosys reads it,
while all passed on the RTL itself (``gauss``: a Gaussian entry written and read back as 0; ``directed`` and
``stalls``: the curves of the second frame; ``workload``: the grain). Yosys turns a field write at a variable offset
(``word[16*field +: 16] = value``) into shifts with a negative offset, which the simulator reads back wrongly
(``%Warning-SELRANGE ... Extracting 64 bits from only 16 bit number`` in the build log). The histogram bin update
and the Gaussian read-modify-write had such writes. Each now writes its field through a constant slice in a loop,
which is the same logic, and the unmutated runs pass in both forms.

Result at commit ``4d661f7``
----------------------------

::

    FAIL  mutants      1 of 2 items passed, 588 s
          fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Control logic: 16 of 20 caught (bar 70%), which passes. Nine mutants of the first draw and four in control logic
survived.

Better tests
------------

The RTL and the draw were left as they were. The survivors were read in the RTL to find what each one changes, and
the tests below were written from the interface document. Most were first run against a hand-made copy of the
mutant, before the whole check was repeated.

* 8, 15 and control 91 and 96: the only faulted macro was lane 2, bank 1. ``bist_fault`` now arms eight faults at
  once, one in each group of the top's memory test and one in each lane (Verification, Test vectors), and
  ``BIST_FAIL`` must read exactly those bits. The SRAM models hold a table of up to 16 faults for this. Mutant 8
  loses the compare of lane 0, mutant 15 masks bit 40 of template macro 2, and the control mutants end the top's
  test after the frame store or never read.
* 11: the replay pulse is inverted, so the top's settings follow the pending image for the whole reset sequence.
  ``core_reset`` now commits an image after the replay and before the sequence ends, with an ``sof`` waiting for
  the sequence. That frame must keep the replayed tile height. The identity curve after a reset hides every
  other setting, so the frame is offered past the end of a frame of the new image.
* 16: ``gauss`` writes ``INC_Y`` and ``CLIP_LIMIT`` with values of their own and reads them back.
* 27: the broadcast never stops, so the image is offered again after every pass and every ``sof`` applies it.
  ``early_sof`` and ``settings`` now clear ``STATUS.APPLIED`` and read it back as clear after an ``sof`` that no new
  image reaches. ``core_reset`` also catches it, because the endless broadcast carries the new image into the lanes.

Typical cycles of all runs grew from 681,856 to 693,078, most of it the third frame of ``core_reset``. The rest is
a longer frame 2 in ``early_sof``, which makes the curve builder wait for a refill (Coverage, Directed
additions). The RTL runs take fewer cycles than before (638,670 against 651,504), because the grain command of
``early_sof`` now runs at lag 0.

Result with the new tests
-------------------------

The first run with the new tests caught 26 of 30 and 18 of 20, and failed only on the open item in
``signoff/pending``, which has been removed. After the fault table and ``early_sof`` were changed once more
(Coverage, Directed additions), the check was run again on the working tree with
``--out build/signoff/verif_mutants``::

    PASS  mutants      2 of 2 items passed, 841 s
          pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
          pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - Now
   * - 2
     - grain command accepted while a generation is being cancelled
     - survived
     - survived, no effect (below)
   * - 5
     - builder waits on a frame-store macro that the loader does not read
     - survived
     - survived, not reachable (below)
   * - 8
     - lane 0's memory test compare held in reset
     - survived
     - caught by ``bist_fault``: ``read of 0x0010 returned 0x0214024a, expected 0x02140a4a``
   * - 9
     - builder's last-row flag not reset
     - survived
     - survived, no effect (below)
   * - 11
     - settings replay pulse inverted
     - survived
     - caught by ``core_reset``: ``output stopped at beat 2030 of 2062 expected``
   * - 15
     - bit 40 of template macro 2 left out of the compare
     - survived
     - caught by ``bist_fault``: ``read of 0x0010 returned 0x0214084a, expected 0x02140a4a``
   * - 16
     - ``INC_Y`` read decoded at ``CLIP_LIMIT``
     - survived
     - caught by ``gauss``: ``read of 0x004c returned 0x00001204, expected 0x00001234``
   * - 18
     - start value of the row centre counter
     - survived
     - survived, no effect (below)
   * - 27
     - configuration broadcast never ends
     - survived
     - caught by ``core_reset``: ``output beat 1455 differs from expected.hex``
   * - 91 (control)
     - memory test never makes its second operation
     - survived
     - caught by ``bist_fault``
   * - 96 (control)
     - memory test ends after the frame store
     - survived
     - caught by ``bist_fault``
   * - 93 (control)
     - a lane's pending entry 27 skips its reset value
     - survived
     - survived (below)
   * - 100 (control)
     - reset value of a lane 2 ``sof`` tag at stage 15
     - survived
     - survived (below)

Survivors
---------

The proof of the sign-off command left these undecided. By reasoning on the RTL, none of them can change an
output under inputs that the interface allows, so no test was written for them.

* 2: a command that meets a cancel still loads the generator's parameter registers, but the cancel forces the
  state back to idle in the same cycle. The core offers the command again in the next cycles, and that accept loads
  the same values. A generation only starts from an accept without a cancel, which loads every parameter register
  at once, so no generation ever reads a value that differs.
* 5: the mutated compare only differs from the RTL when the builder writes macro 1 while the loader reads macro 1
  as its even macro, that is while it loads tile row 1, 4 or 7. Those rows are loaded in the middle of rows 0, 3 and
  6, when the builder is still on the row before (rows 8, 2 and 5, in macros 2 and 0) or idle. A builder that is
  further behind would need a tile row shorter than the 820 cycles that the specification requires, and both sof
  kinds wait for the builder. With macro 0 as the even macro, the odd macro is 1 and the RTL waits as well.
* 9: without its reset the flag still clears in the first reset cycle after the result pipeline has been reset,
  and the cancel that follows every reset clears it again. A word it might let out before the cancel goes to the
  frame store, whose rows are all written again by the next complete frame before ``curves_ready`` lets a frame
  read them.
* 18: the row centre counter starts at 4 instead of 0, but while the line is above the first centre only its
  parity reaches the lanes (4 and 0 agree), the refill row is taken from the edge flag, and the first centre
  crossing loads 0 in both.
* Control 93: lane 1's pending entry 27 keeps an unknown value through reset, but the replay after every core reset
  broadcasts all 41 entries before the switch bubble makes them active.
* Control 100: the ``sof`` tag of lane 2 at stage 15 starts at 1 after reset. A settings stage switches only on
  ``sof`` and ``switch`` together, and the ``switch`` tag starts at 0. The bubble after every core reset passes
  that stage before any beat, and the output stage takes its tags from lane 0.

Not checked
-----------

The reasoning above was not confirmed by a proof, which the command left undecided after its time limit. The
hand-made copies of mutants 11, 15, 16, 27 and control 96 were run with the project's bench on the RTL. Mutant 8
changes one lane instance only and was seen caught in the sign-off run alone.

Lane level
----------

``signoff run signoff/tmo_lane.toml --only mutants`` draws its mutants in the lane's own modules and runs the same
eleven runs, with the lane inside the top. The run in ``build/signoff/lane_mutants`` caught 23 of 30 (bar 26) and
18 of 20 in control logic.

Three survivors were in the grain scaling. ``workload`` is the only run that loads the Gaussian table, so it is the
only one whose grain reaches the output, and it set all 17 scaling points to 255. A point stuck at 1 in bit 1 then
changes nothing, the steps between points are all 0, and entry 25 (``SCALE_POINT[8]``) that never loads keeps the
all-ones start of the mutant runs, which is 255 again. The points of ``workload`` now lie between 225 and 255, with
bit 1 clear in ten of them and steps of both signs, seven of which have bit 3 set. The grain stays near full strength
for the power run, and the run takes the same cycles as before (160,518 on the RTL).

The run in ``build/signoff/lane_mutants2``, with ``-j 4`` on the working tree::

    FAIL  mutants      2 of 3 items passed, 720 s
            fail pending/*: nothing fails under the pending row tmo_lane:mutants: remove the row

    all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The only failure was the open item in ``signoff/pending``, which has been removed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - Now
   * - 7
     - ``SCALE_POINT[8]`` never loads
     - survived
     - caught by ``workload``: ``pixel 0: expected Y 949 Cb 344 Cr 591, seen Y 971``
   * - 8
     - bit 1 of the stage-2 scaling point stuck at 1
     - survived
     - caught by ``workload``: ``pixel 0: expected Y 949 Cb 344 Cr 591, seen Y 953``
   * - 25
     - bit 3 of the scaling step stuck at 0
     - survived
     - caught by ``workload``: ``pixel 0: expected Y 949 Cb 344 Cr 591, seen Y 941``
   * - 5
     - memory test starts elements 1, 2 and 5 at address 255
     - survived
     - survived (below)
   * - 11
     - ratio maximum loads on ``switch`` without ``sof``
     - survived
     - survived (below)
   * - 13
     - leading-one search never stops at bit 4
     - survived
     - survived (below)
   * - 24
     - bit 16 of the truncated chroma ratio lost
     - survived
     - survived (below)

The four survivors below were read in the RTL and the model. None of them was confirmed by a proof, and no test was
written for them.

* 5: the shortened test still reads every cell as 0 in element 3 and as 1 in element 4, so it finds every stuck-at
  fault that the SRAM models can inject. It ends after about 1,290 cycles instead of 2,570, but the top's own
  macros take about 24,500 and ``BIST_DONE`` waits for all of them. A test would need a fault that appears after
  element 4 has passed its cell, or a transition or coupling fault. The fault table arms faults only before MBIST,
  and the model fixes ``BIST_FAIL`` when MBIST starts, so both would have to change first.
* 11: the input stage sets ``switch`` only together with ``sof`` (a switching ``sof`` beat or the bubble), and the
  lane carries both tags through the same stage registers with the same reset. ``switch`` without ``sof`` cannot
  reach stage 14 from the top.
* 13: a range floor of 0 is stored as 1, so the weight sum is at least ``2^W - 2`` and its leading one is never
  below bit 10. The search result is the same whenever any bit above bit 4 is set.
* 24: a curve starts at level 0 and its first segment rises by at most 4095 over 32 codes, so the blended luma is
  at most about 128 times the input luma. The chroma ratio is therefore at most about 8,192 (bit 14 of the
  truncated ratio), and bits 16 to 19 are always 0. A luma of 0 takes the bypass.

Not checked: the gate-level runs were not repeated after the change, and ``Verification, Test vectors`` still
describes the scaling points of ``workload`` as 255.

Whole runs on the second machine
--------------------------------

The whole runs of both levels (lane run 5, top run 3) drew the same first 30 mutants at each level and gave the
same result for them: 26 of 30 at both levels, with the survivors above. In the control draws the sign-off
command (version 1.6d) now proves top mutant 100 equivalent and sets aside top mutant 93 by its rule on reset
logic, drawing 111 in its place. The top caught 19 of 20 in control logic and the lane 18 of 20.

Three control survivors are new to this record:

* Top 111: ``step`` stuck at 1 in the tile total's load (``step && phase_q == 5'd1`` in the curve builder), so the
  total and its empty flag also load while the builder holds at phase 1 or stands still there after a cancel.
  While it holds, the clipped and excess sums do not change (their own load needs ``step``), so the early load
  writes the value that the real load writes when the hold ends, and nothing reads the total in between: the
  divider's operands are captured only when a division issues, which needs ``step`` too. After a cancel, the next
  start loads the total of tile 0 at period 1 before the first level of that tile issues. By this reasoning the
  mutant cannot change an output. It was not proved.
* Lane 92: the ``sof`` tag of stage 14 keeps its value through reset. Its ``switch`` and ``valid`` tags are reset,
  every use of the tag (the load of the ratio maximum at stage 14, the clip load at stage 16, and the output
  stage's collect register and switch flag) also needs ``switch`` or ``valid``, and the first advance after reset
  replaces all three tags together. By this reasoning it cannot change an output. It was not proved.
* Lane 106: the grain scaling points load whenever the beat in stage 0 carries ``switch``, also while the
  pipeline is stalled. It changes an output only at the lane's own ports, which the top never drives that way, and
  the lane's unit testbench catches it, but no sign-off bench runs that testbench (Control 106, below). It is
  listed in ``signoff/pending`` (``bench_mutant_scale_load``).

Control 106
-----------

Control mutant 106 changes the load of a lane's active scaling points (``load_scale`` in ``tmo_lane``) from
``advance_q & sof_stage[0] & switch_stage[0]`` to ``switch_stage[0]``. The points are then copied in every cycle in
which the switching ``sof`` beat is in stage 0, stalls included, instead of at the edge where the beat moves on to
stage 1. A hand-made copy of the mutant passes all eleven runs, with the same cycles as the RTL.

Stage 1 reads the active points for the beat ahead of the ``sof``, and stage 2 takes them at the next enabled edge.
The mutant changes an output only when that beat is valid and has grain, the lane stalls with the ``sof`` in
stage 0, and the new image has other points. The top never sends a valid beat directly ahead of an ``sof``:

* Every frame ends with a refill of row 0, at the ``eol`` of its last line or at an early ``sof`` (Specification,
  Loader). The next ``sof`` enters the lanes only after the refill, because it waits at the port, or in the input
  register when it is early (Interface, Pixel stream rules).
* A refill writes only while lane stages 0 and 1 hold no valid beat (Specification, Bank ports). The loader also
  waits for the spine register (``bank_read_drained`` in the input stage), so at least three bubbles follow the
  last beat.
* Every lane stage moves on the same enable (Specification, Pipeline and latency), so those bubbles stay between the
  last valid beat of the frame and the next ``sof``. A core reset clears every tag, so the switch bubble after it
  has no beat ahead.

Holding the output through the vertical blanking keeps the last beats of a frame inside the lanes, but the refill
waits as well, and its bubbles enter as soon as the output moves again.

A copy of the bench with a probe on the lane tags counted the cycles with a switching ``sof`` in stage 0 and a valid
beat in stage 1, and noted the nearest valid beat ahead of each switching ``sof`` as it left stage 0. Besides the
eleven runs, it ran 96 variants of ``stalls`` and 140 of a two-frame case with grain whose second image changes the
scaling points from 255 to a ramp from 0 to 255. Each variant held the output from 0 to 40 cycles after the last beat
of frame 1 was accepted (longer than the vertical blanking in 196 of the 236) and then stalled it in a pattern after
the ``sof``. The state was never reached. The nearest valid beat was in stage 4 at the closest, and in four of the
grain variants the ``sof`` stalled for 2 to 16 cycles in stage 0 with that beat in stage 4. On the 140 grain
variants the mutant copy gave the same probe counts and passed every one. The ``stalls`` variants were not run on it.

The lane's unit testbench (``tests/unit/tmo_lane_unit_tb.sv``) drives the lane ports directly and puts switching
``sof`` beats right behind valid ones under random stalls. It passes on the RTL and fails on the mutant::

    MISMATCH out_y: got 159, expected 140 (Y 323 Cb 879 Cr 326 fx 276 fy 853 p 00 edges 00 cols 2 5 grain -60 image 5)
    checked 3901 beats (381 with vector-file expectations), 16 switches, 4 errors

No make target and neither sign-off bench runs it, so the mutation check does not count it, and the mutant stays a
survivor. No test was added to the eleven runs.

Not checked: the argument was not confirmed by a proof, and the probe variants are a sample of stall timings. The
probe and the grain case are not in the repository.

Mutant 15 after the five-test fault table
-----------------------------------------

Once ``bist_fault`` ran five memory tests, mutant 15 of the first draw (bit 40 of the template compare left out of
its OR in ``mbist_ctrl``) survived the top's check again. Each macro then kept one drawn bit in every test, and
template bank 2 (macro 9) had bit 51. The stuck bit of every macro now moves from test to test, by a fixed stride
over each group of macros that share one compare (Verification, Test vectors). Macro 9 has bit 40 in the fourth
test. The words, stuck values, ``BIST_FAIL`` patterns and cycles of the run are those of before (133,293 cycles),
and the pairs of macro and faulted bit grow from 27 to 64.

Copies of the RTL with the mutation made by hand were built outside the repository as ``scripts/run_bench.sh``
builds the testbench, and ran ``bist_fault`` with the case before and after the change:

.. list-table::
   :header-rows: 1

   * - Copy
     - Before
     - Now
   * - RTL
     - pass
     - pass
   * - bit 40 left out in template bank 2 (the survivor)
     - pass
     - fail: ``read of 0x0010 returned 0x07807d80, expected 0x07807f80``
   * - bit 40 left out in all four template banks
     - fail: ``read of 0x0010 returned 0x07807f00, expected 0x07807f80``
     - fail: ``read of 0x0010 returned 0x07807d80, expected 0x07807f80``
   * - bit 40 left out in template bank 0
     - fail, as above
     - pass

Bank 0 (macro 7) had drawn bit 40 by chance and is faulted in the fourth test only, now at bit 8, so a mutant on
its bit 40 alone would survive now. A macro is faulted at no more than four of its bits, so most single-macro
compare bits stay unseen. The sign-off report names no bank. The survivor was taken to be bank 2, as in the first
result above, and because that copy passed the earlier case while the copy of all four banks failed it. The
mutation check itself was not run again.
All twelve runs pass with the new case, in 40.0 s and 39.9 s in two runs of ``scripts/run_bench.sh`` at a load
average of 9 to 10 (``bist_fault`` 7.4 s and 7.3 s), which is still at the 40 s limit.
