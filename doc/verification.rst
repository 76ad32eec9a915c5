Verification
============

Reference model
---------------

The reference model in ``model/`` is written from the specification and the interface document alone, in Python
with NumPy. Given the beats offered at ``pix_in`` and the AHB operations of a run, it gives every beat that must
leave ``pix_out`` and the data of every register read. The datapath, the curve builder and the grain template
follow the formulas of the specification integer for integer, so the RTL must agree with the model bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``lane.py``
     - The lane datapath: bank read, curve values, range weights with the floor, spatial weights, blend at full
       width, reciprocal seed and Newton step, normalization, chroma ratio with its floor and maximum, grain scaling
       by the 17-point function and the blended slope, add and clip. There is one form for a single pixel in plain
       integers and one over NumPy arrays, and a test holds them equal.
   * - ``positions.py``
     - Tile indices, fractions and edge flags by the formulas of the specification, and the input stage's running
       sum that restarts at each centre.
   * - ``curves.py``
     - Histogram banks with saturating bins and luma sums, the clip-limited CDF builder with truncating division,
       the identity curve and the frame store map.
   * - ``grain.py``
     - The AV1 random register, the template generator (AR lag 0 to 3 and both clamps, whose limits can be widened
       to show whether a clamp acts), block offsets, the grain sample of each pixel, and the Gaussian table
       generator of the test cases.
   * - ``registers.py``
     - Register addresses, field masks, reset values and the settings image.
   * - ``delphos_model.py``
     - Frame-level behaviour and the AHB operations (below).
   * - ``casefile.py``, ``gen_cases.py``
     - The case files read by the testbench, the runs that write them, and the checks of the power virus.
   * - ``check_fractions.py``
     - The fraction check at 8K and 4K tile sizes.
   * - ``test_model.py``, ``model.mk``
     - Unit tests, and the targets ``cases``, ``check-cases`` and ``check-model``.

Frame-level behaviour
~~~~~~~~~~~~~~~~~~~~~

The model keeps the state that decides which curves, settings and grain each pixel sees:

* Four settings images: the register file, the core's pending copy, the active copy that a frame uses in the top
  and in every lane stage, and the image that the fabric replays after a core reset.
* The four lane banks as 2 x 2 x 256 words. They are refilled at the ``eol`` events of the Loader table, from the
  frame store or with the identity curve as ``curves_ready`` decided at the frame's row-0 refill. For every pixel
  that gives a bank pair weight, the model checks that the pair holds the tile row the pixel needs, so a fault in
  the refill schedule stops the model.
* Both histogram banks, the frame store by tile, and ``curves_ready``.
* The Gaussian table with a known flag per entry, the last completed template and its seed, a pending grain
  command and the generation in progress.
* Whether a frame is in progress, and whether beats are being discarded after a reset or MBIST.

Each pixel is checked against ``S >= floor * sum(s)``, and the model stops if the check fails.

Order of events
~~~~~~~~~~~~~~~

Some outcomes depend on time: whether a settings image is broadcast before an ``sof``, whether an access falls
inside a core reset, and whether the curve builder has finished a row before its bank or its curves are used
again. The model runs the ops and beats in the testbench's order and keeps, for each action, the earliest and the
latest core cycle it can happen in. Each event is a window anchored at the action that caused it, so only the
spread since that action counts. The model treats an event as past only when it is past in the latest case. Where
the order cannot be told, it stops with ``ModelError`` and names the case, so no vector depends on an order that
the documents leave open. The figures it assumes are below. A third, typical figure of each gives the run times
under Test vectors.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Action (core cycles)
     - Earliest
     - Latest
     - Typical
   * - AHB register access
     - 2
     - 24
     - 24
   * - Gaussian table access
     - 16
     - 40
     - 28
   * - End of a transfer after its ``COMMAND`` write
     - 12
     - 30
     - 20
   * - Lane broadcast after the transfer ends
     - 41
     - 60
     - 45
   * - Template generation (the specification's bound)
     - 0
     - 30,000
     - 30,000
   * - Start of MBIST after its ``COMMAND`` write, between frames and after the clearing of a reset or test
     - 12
     - 40
     - 24
   * - MBIST
     - 20,480
     - 30,000
     - 25,000
   * - Reset sequence after ``rst_n`` rises
     - 400
     - 2,000
     - 800
   * - Early ``sof`` hold without a grain command
     - 256
     - 2,000
     - 300
   * - Curve builder, one tile row
     - 564
     - 820
     - 820

MBIST cannot end sooner than 20,480 cycles, because March C- makes ten accesses to each of the 2,048 words of a
frame-store macro, one a cycle. The model needs that bound to know that a test is still running when a core reset
or a cleared ``STATUS`` meets it.

The specification bounds the builder at 820 cycles a tile row (564 alone, plus a refill of the same macro). The
model marks a row as suspect when a sample reaches its bank or the row is loaded within that time of the ``eol``
that completes it, and stops if a suspect row gets weight. ``gen_cases.py`` derives from the bound the smallest
tile height whose row lasts that long with 8-pixel tiles and the 330-cycle blanking, which is 4 lines.

Rules the documents leave open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model applies these rules. Those marked as tested are used by the cases. The others are kept out of them.

* A tile whose spread bins sum to 0 gets the whole identity word, mean 512 included (tested only by the unit tests).
* ``curves_ready`` is set at the last ``eol`` of a complete frame before the row-0 refill at that ``eol`` samples
  it, so the second frame after a reset uses the first frame's curves from its first line (tested).
* A pending image whose broadcast has ended applies at an early ``sof``, which is held for at least 256 cycles.
* A transfer replaces the pending image and restarts its broadcast. A transfer that ends within 20 cycles of an
  ``sof`` after an earlier transfer of the same frame therefore leaves that frame on its old image.
* A fabric reset also returns the replay image to the reset values.
* A core reset keeps the Gaussian table (tested by ``gauss``). Only MBIST makes it unknown.
* The template is generated from the Gaussian table as it is when the generation starts.
* Writes to ``ID`` and ``BIST_FAIL`` are ignored with OKAY (tested by ``gauss``).
* A Gaussian write during a generation is accepted only when it writes the value that the entry holds, so the
  template is the same whichever the order (tested by ``workload``).
* A Gaussian access that may reach the core before MBIST starts is ambiguous, since MBIST would overwrite it.
* A case must not end with discarded beats, because the testbench cannot tell them from beats in flight.
* The reset values of ``INC_X`` and ``INC_Y`` are ``ceil(2^(W+10) / 480)`` for every ``W``.
* The switch bubble after a core reset does not set ``STATUS.APPLIED`` (the interface says so); the cases clear
  the bit before they read it.

The identity curve keeps luma and chroma exactly, because the normalization and the chroma ratio round.

Checks
~~~~~~

``make check-model`` runs the unit tests (pytest, installed from PyPI) and the fraction check, with thread counts
pinned to 1. The unit tests
check the model against values worked by hand from the specification: four reciprocals, one pixel through every
stage, the identity curve for every input luma at ``W`` of 8, 10 and 12, the CDF of a flat histogram and of a
clipped one, saturating bins, the random register sequence, block offsets, template samples and the order of the
AR taps at lag 3, the frame store map, and a few frame-level cases (a late commit, a core reset, a builder given
too little time). A last test regenerates every case and compares it with the committed files byte for byte.
On the current model the 28 tests pass.

``check_fractions.py`` is the check of the third design-review finding. At 8K (``TILE_W`` and ``TILE_H`` of 480) and
4K (240) geometry, for ``W`` of 8, 10 and 12, it runs the input stage's running sum over every column and every
line. Every fraction must lie within 1 LSB of the exact ``(x - xc) / TW`` scaled to ``2^W`` (the one before each
centre included), the sum must never reach ``2^(W+10)``, and the fractions must equal the specification's formula.
With ``INC = ceil(2^(W+10) / TW)`` the worst error is 0.933 LSB and the largest sum at 8K and ``W`` = 10 is 1,046,615
of 1,048,576, so every line reads ``pass``. With ``--increment w-bit`` (an increment with only ``W`` fraction bits,
2 at ``W`` = 10) the fraction before each 8K centre is 958, 63.9 LSB short, and the check prints ``RESULT fractions
FAIL`` and exits 1. With ``--increment w-bit-ceil`` (3 at ``W`` = 10) the sum wraps and the check fails as well.

Test vectors
------------

Each run of the top-level testbench reads one directory ``tests/cases/NAME/``, written by ``model/gen_cases.py``
from fixed seeds. The Gaussian table of the runs with grain is a rounded normal distribution (sigma 512, clipped to
the signed 12-bit range) drawn from a fixed seed by the generator. Every file is read with ``$readmemh``, one word a
line in hexadecimal, after the line ``// generated by model/gen_cases.py; do not edit``.
The runs, files and ops below are those of release 1.0. Release 1.1 adds a file and an op and changes some of the
runs (Release 1.1 testbench).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Words
   * - ``params.hex``
     - 16 words of 32 bits: [0] frames (beats with ``sof``), [1] beats a line and [2] lines a frame of the first
       frame, [3] horizontal blanking, [4] vertical blanking, [5] input beats, [6] output beats, [7] ops,
       [8] output back-pressure (0 none, 1 single-cycle stalls, 2 long stalls, 3 both), [9] source gaps inside
       lines (0 or 1), [10] seed of the testbench's own random choices, [11] source mode (1 for ``workload``,
       2 for ``virus``, else 0), [12] first beat of the power window and [13] first beat after it (``virus``
       only), [14] and [15] zero.
   * - ``input.hex``
     - 122 bits ``{sof, eol, data[119:0]}`` for every beat the source offers, discarded ones included.
   * - ``expected.hex``
     - 122 bits ``{sof, eol, data[119:0]}`` for every beat the design outputs.
   * - ``ops.hex``
     - 96 bits ``{when[31:0], op[7:0], attr[7:0], addr[15:0], data[31:0]}``, in order of ``when``.

The source offers the beats in order. After a beat with ``eol`` it leaves the vertical blanking if the next beat
carries ``sof`` and the horizontal blanking otherwise. An early ``sof`` in the middle of a line follows the beat
before it with no blanking. The ops whose ``when`` equals a beat's index run after that blanking, in file order,
while the source is idle, and the beat is offered as soon as they have finished. Ops with ``when`` equal to the
number of input beats run after the last beat.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Op
     - Action
   * - 01
     - AHB write of ``data`` to ``addr``, with the attributes below.
   * - 02
     - AHB read of ``addr``, compared with ``data`` on all 32 bits (not compared when op 09 expects an ERROR), with
       the attributes below.
   * - 03
     - Read ``COMMAND`` until bits [2:0] are 0.
   * - 04
     - Drive ``rst_n`` low for ``data`` core cycles. The op returns at once and the reset ends by itself, so later
       ops can meet the core in reset. Outputs of beats accepted before it may be lost. A Gaussian access that is
       still waiting stays open across it.
   * - 05
     - Drive ``hresetn`` low for ``data`` ``hclk`` cycles.
   * - 06
     - Wait ``data`` core cycles.
   * - 07
     - Read ``STATUS`` in every ``hclk`` cycle until ``STATUS & data`` equals ``data``.
   * - 08
     - Inject a stuck-at fault in macro ``addr`` (the bit order of ``BIST_FAIL``): ``data`` is ``{bit[15:0],
       address[14:0], value}``. Each op 08 arms one more fault, up to 16, and all stay armed until op 0D.
   * - 09
     - The next AHB op must end with ERROR.
   * - 0A
     - Follows an op 04. ``data`` is the index in ``expected.hex`` of the first beat after the reset. Outputs before
       it may stop short of it, and outputs after the reset start there with none missing.
   * - 0B
     - Follows an op 05: AHB write issued in the first ``hclk`` cycle after ``hresetn`` rises.
   * - 0C
     - Wait until the output has reached beat ``data`` of ``expected.hex``, which the model sets to the number of
       beats that the input so far produces.
   * - 0D
     - Disarm every fault.
   * - 0E
     - Write ``data`` to ``STATUS`` in every ``hclk`` cycle until ``irq`` rises, then once more. ``IRQ_ENABLE`` must
       equal ``data``.
   * - 0F
     - ``data`` BUSY cycles inside the open burst, at ``addr``, the address of the transfer that follows.

The attributes of ops 01 and 02 are these. Every other op has ``attr`` 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - [1:0]
     - Size: 0 word, 1 byte, 2 halfword.
   * - [2]
     - SEQ: the transfer continues the open burst (the write or read before it, or a BUSY op) at the next address.
   * - [3]
     - The data phase must have a wait state, as a settings write right behind a ``COMMAND`` write that starts a
       transfer must.

A commit whose ``COMMAND`` write is followed only by op 03 before an ``sof`` is a commit just before that ``sof``:
the transfer ends within a few cycles of the ``sof``, before the 41-cycle broadcast, and the image applies one
frame later. Every other commit in the cases is followed by at least 200 cycles before the next ``sof``, except
the commit of image E in ``core_reset``, whose ``sof`` is held until the reset sequence ends. For that commit the
model takes the fabric's replay as done at most 200 cycles after ``rst_n`` rises (about 20 in the RTL), and it
stops with ``ModelError`` on a commit that may come before the replay or after the end of the sequence.

Frames are 128 pixels wide (``TILE_W`` 8, 32 beats a line) except the second frame of ``workload`` and both
frames of ``virus``. A narrow frame whose curves a later frame uses has ``TILE_H`` 4 (36 lines), which gives the
builder 1,448 cycles before a bank is reused at the minimum horizontal blanking of 330 cycles, against its bound
of 820. The first frame of ``virus`` has 4,096-pixel lines and ``TILE_H`` 2, which gives it 2,708 cycles. Other
frames are shorter.
Every case starts with 2,500 idle cycles, so that the reset sequence has ended, and clears
``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 13 57 10 10 10

   * - Run
     - Frames and what the run checks
     - Input beats
     - Output beats
     - Typical cycles
   * - ``workload``
     - Gaussian table loaded, grain near full strength (scaling points from 225 to 255, with steps of both signs, AR lag 3) with a new seed for each frame.
       Frame 1 (tiles of 8 by 4 pixels, textured, identity curve) builds curves that change from tile to tile.
       Frame 2 has 7,680-pixel lines (tiles of 480 by 2) of full-swing noise in every lane and updates the
       histograms. In frame 1 a second grain command replaces a pending one. While the first template is
       generated, six table entries are read and written again with the values they hold, so an access that
       disturbs the generator shows in the grain of frame 1. Minimum blanking: 330 cycles a line and 30,000
       between frames.
     - 35,712
     - 35,712
     - 176,290
   * - ``stalls``
     - Output back-pressure (single-cycle and long stalls) and source gaps over a building frame and a frame that
       uses its curves, so refills meet stalls with curves that differ between rows.
     - 1,728
     - 1,728
     - 34,582
   * - ``directed``
     - A dark frame (tile means near 80, corner tiles near 200) builds the curves. The next frame has stars of
       ``Y`` 800 over dark tiles, logos of ``Y`` 940 in the picture corners, input lumas 0, 1, 2, 15, 16, 17 and
       1023 with extreme chroma, a range table that is 0 from distance bin 8 on with ``RANGE_FLOOR`` 0, and a
       chroma ratio floor of 16 and maximum of 3.0.
     - 2,304
     - 2,304
     - 39,466
   * - ``settings``
     - Four frames. A commit just before the ``sof`` of frame 2 applies at frame 3, and ``STATUS.APPLIED``,
       cleared in frame 1, is read as clear in frame 2. A commit just after the ``sof`` of frame 3 and a second
       one later in it: the second applies at frame 4. The images change tile height, range table and floor,
       clip limit, luma and chroma clips and the ratio settings.
     - 4,608
     - 4,608
     - 85,950
   * - ``core_reset``
     - A commit in frame 1, then ``rst_n`` for 400 cycles in mid-line. The rest of frame 1 is offered during and
       after the reset and discarded. Frame 2 runs with the replayed image (the commit's) and the identity curve.
       Then image D is committed and ``rst_n`` is low for 50 cycles. Image E, with half the tile height of D,
       is committed about 240 cycles after ``rst_n`` rises, after the replay of D and before the reset sequence
       ends. The ``sof`` of frame 3 waits for the end of the sequence and must keep image D, because the
       broadcast of E waits for the replay's switch bubble to leave the lanes. Frame 3 is offered for 19
       lines of image D's 36, one more than a frame of image E holds, since the identity curve hides the
       other settings.
     - 2,336
     - 2,062
     - 33,624
   * - ``fabric_reset``
     - ``hresetn`` in mid-frame, a write in the first ``hclk`` cycle after it, reset values read back while the
       core keeps its settings. Then ``rst_n`` for 3,000 cycles, during which a whole image is written and
       committed (the transfer ends at once). Frame 2 runs with that image.
     - 1,728
     - 1,539
     - 29,686
   * - ``bist``
     - A building frame, and a frame with its curves and a template generated from an unloaded table (grain not
       applied). ``GRAIN_APPLY`` is committed and MBIST requested in line 5 of the second frame, which must
       still end with its own curves. The third frame is offered during MBIST and waits for it, then has the
       identity curve and no grain. ``STATUS`` and ``BIST_FAIL`` are read before and after.
     - 2,304
     - 2,304
     - 85,700
   * - ``bist_fault``
     - One frame, then five memory tests with stuck bits (below). ``BIST_FAIL`` must read exactly the faulted
       macros and ``STATUS.BIST_FAIL_ANY`` must be set after each. ``STATUS`` is polled in every cycle while a
       test runs, with ``BIST_DONE`` enabled in ``IRQ_ENABLE``. In the fourth test a Gaussian write waits for the
       end of the test and is read back then and after the ``COMMAND`` poll. In the fifth, ``BIST_DONE`` is cleared
       in every cycle (op 0E), so its event meets a clear.
     - 576
     - 576
     - 137,734
   * - ``early_sof``
     - No Gaussian table and no grain applied (the command only has to run, at lag 0), lane grain shift 2.
       ``STATUS.APPLIED`` is cleared in frame 1 and read as clear in frame 2, whose ``sof`` no image reaches.
       Frame 2 ends with an ``sof`` ten beats into tile row 4 while a grain command is pending, and the command
       runs during the hold. The curve builder is then on the odd tiles of row 3, which share a frame-store
       macro with the row-0 refill, so it must wait. Frame 3 ends early at a line start with no command
       pending. Frame 4 uses the rows built in frames 3, 2 and 1 (row 3 from frame 2), so a partial bank left
       uncleared shows in its rows 0 and 1. ``STATUS.SOF_EARLY`` is read at the end.
     - 3,818
     - 3,818
     - 97,768
   * - ``from_reset``
     - Five beats before the first ``sof`` (discarded), a building frame, and a second frame that uses its curves
       from the first line on.
     - 2,309
     - 2,304
     - 39,399
   * - ``gauss``
     - Gaussian entries across both macros and all fields written and read back, register field masks,
       ``INC_Y`` and ``CLIP_LIMIT`` read back with values of their own, unmapped addresses, unaligned accesses,
       byte and halfword transfers with ERROR (a halfword MBIST command among them), incrementing bursts with
       BUSY cycles over six table entries and over four scaling points ending on a BUSY, a ``LUMA_CLIP`` write
       that must wait for a transfer in flight and stay out of the committed image, Gaussian accesses with ERROR
       during a core reset, and the table read back unchanged after it. At the end a Gaussian write waits behind
       MBIST and ends with ERROR when a core reset cuts the test short. ``BIST_DONE`` stays clear and
       ``BIST_FAIL`` keeps 0.
     - 1,152
     - 837
     - 29,772
   * - ``virus``
     - The power virus (below). Gaussian table loaded, grain at full strength and applied. Frame 1 (tiles of 256 by
       2 pixels, textured, clip limit 4) builds curves that differ between every two neighbouring tiles. Frame 2
       has 7,680-pixel lines (tiles of 480 by 2) of full-swing noise in every lane at the minimum horizontal
       blanking of 330 cycles, and uses those curves while it updates the histograms.
     - 52,992
     - 52,992
     - 157,382

In ``bist_fault`` each of the 27 macros has one faulty word and stuck value, drawn from the case's seed over the
macro's whole size. Macro ``m`` (the bit order of ``BIST_FAIL``) is faulted in test ``t`` when bit ``t`` of ``m + 1``
is set, so every macro is faulted in at least one test, every fail bit reads 0 in at least one, and no two bits
share their pattern over the five tests. A fail bit wired to the wrong macro, or set without a fault, changes
at least one reading. The faults are disarmed after each test.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Test
     - ``BIST_FAIL``
     - Macros faulted
   * - 1
     - ``0x5555555``
     - every even-numbered macro
   * - 2
     - ``0x6666666``
     - 1, 2, 5, 6, 9, 10 and so on in pairs
   * - 3
     - ``0x0787878``
     - 3 to 6, 11 to 14, 19 to 22
   * - 4
     - ``0x7807F80``
     - 7 to 14, 23 to 26
   * - 5
     - ``0x7FF8000``
     - 15 to 26

A compare bit that ignores its data is only seen by a fault on that bit, when it is the only fault of its macro in
that test. The stuck bit is therefore not drawn but moves from test to test. The faults of each group of macros
that share one compare are taken by macro and then by test, and fault ``k`` (counted from 1) is placed at bit
``k * s`` modulo the word width, with the stride ``s`` below. In the top's groups the stride is the width over the
number of faults. The lane banks are counted across the four lanes with a stride of 3, which is prime to 34, so
their 44 faults reach every bit and the 8 to 12 faults of each lane are spread over the whole word.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 42

   * - Group
     - Macros
     - Width
     - Faults
     - Stride
     - Bits faulted
   * - Frame store
     - 0 to 2
     - 39
     - 4
     - 9
     - 9, 18, 27, 36
   * - Histogram
     - 3, 4
     - 64
     - 3
     - 21
     - 21, 42, 63
   * - Gaussian table
     - 5, 6
     - 64
     - 5
     - 12
     - 12, 24, 36, 48, 60
   * - Template
     - 7 to 10
     - 64
     - 8
     - 8
     - 8 to 56 in steps of 8, and 0 (bit 40 in macro 9, template bank 2, in the fourth test)
   * - Lane banks
     - 11 to 26
     - 34
     - 44
     - 3
     - all 34, and 3 to 30 in steps of 3 a second time

Every macro thus has a different bit in each test that faults it, 64 pairs of macro and bit in all. A compare bit
that ignores its data in one macro only is still missed unless that macro is faulted at that bit, which holds for
no more than four bits of any macro (bit 40, for example, is faulted in macro 9 and in no other template bank).

The typical cycles come from ``make cases`` and add up to 947,353.
Output stalls lengthen ``stalls`` by an amount that the testbench's random choices set, and a generation or MBIST
shorter than its bound shortens ``workload``, ``virus``, ``bist``, ``bist_fault`` and ``early_sof``. The largest
items are the Gaussian table load of ``workload`` and ``virus`` (2,048 writes, about 57,000 cycles), the generation
bound of 30,000 cycles and MBIST (about 25,000, six times in all). Only these two runs load the whole table.

``make cases`` writes the directories into ``tests/cases/``. ``make check-cases`` writes them into
``build/model/cases/`` and compares them with the committed files byte for byte. ``gen_cases.py --coverage`` prints
the lane's corner cases that each run reaches. The clamp of a curve value at 4095 is reached by none, since a built
or identity curve never exceeds 4095 between segments.

Power virus
~~~~~~~~~~~

``virus`` sets the activity of the power and static IR-drop analysis at both levels, the lane partition through
``dut.u_lane0`` and the top. Its second frame is an 8K stream at its worst. Every ``Y``, ``Cb`` and ``Cr`` of every
lane is uniformly random over 0 to 1023, on 7,680-pixel lines at the 330-cycle minimum blanking, so a beat arrives
in 1,920 of every 2,250 cycles. The grain is at full strength: every scaling point is 255, ``SCALE_SHIFT`` and the
template's ``GRAIN_SCALE_SHIFT`` are 0, and the template comes from AR lag 3 with an ``AR_SHIFT`` field of 2. The
seed (0x1154) and the 24 coefficients were taken from a random search for a template that fills the 10-bit range
with no sample clamped. No grain command comes between the frames, so the vertical blanking is 1,000 cycles.

The curves of frame 2 come from frame 1, whose tiles each have their own mean and spread (the ``textured``
content of the other runs). With 256-pixel tiles each tile gets 128 histogram samples, and with a clip limit of 4
the redistributed excess gives almost every segment a slope. A trial with the 8-pixel tiles of the other runs
left 83% of the slopes at 0 and grain on only 39% of the pixels of frame 2, because the grain is scaled by the
blended slope. In ``virus`` the scaled grain is nonzero at 99.7% of the pixels (211,351 of 211,968 in
``gen_cases.py --coverage``), against 44% in ``workload``.

Frame 2 has ``TILE_H`` 2 and so 18 lines. ``TILE_H`` must be even, and 4 would give 69,120 beats, more than the
testbench holds (65,536), and double the run. At 2,250 cycles a line every tile row gives the builder far more than
its 820 cycles.

The power window starts at the edge that takes the first beat of line 1 of frame 2 and ends at the edge that takes
the first beat of line 17. The refill of row 0 lies in the vertical blanking before the frame and the refill of row
1 in the blanking of line 0, so the window holds lines 1 to 16 with their blanking: 36,000 cycles, of which 30,720
(85.3%) offer a beat. Inside it the loader refills rows 2 to 8 and the builder builds rows 0 to 7 of the frame. The
table load, the generation, frame 1, the vertical blanking, lines 0 and 17 and the drain lie outside. Words 12 and
13 of ``params.hex`` name the window, and the testbench checks it (Checks, under Testbench). On the RTL the window
runs from 104,739.5 ns to 140,739.5 ns.

``gen_cases.py`` checks the model's state after the run, and a failed check raises ``CaseError``, which stops
``make cases``, ``make check-cases`` and ``make check-model``.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Check
     - Rule
     - Result
   * - ``check_virus_template``
     - The model's template is the one of the virus command, and frame 2 applies it. Generated again with both
       clamps at plus and minus 2^30, it must come out equal, and it must reach within 16 codes of -512 and 511.
     - -512 to 511, no sample changed by the clamps
   * - ``check_virus_curves``
     - In the curves that frame 2 loads, every two tiles that one blend can mix (neighbours across, down and
       diagonally) differ in their levels, their slopes and their means.
     - 503 pairs differ, each in 18 or more of the 32 segments. The four tiles of a 2 x 2 block have four
       different level and slope pairs in 99.3% of their segments.

Each check was seen to fail once with a change to the run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Failure printed
   * - ``AR_SHIFT`` field 1 instead of 2
     - ``virus: the template clips, 4805 samples differ from the unclamped filter``
   * - template ``GRAIN_SCALE_SHIFT`` 1
     - ``virus: the template spans only -256 to 256``
   * - frame 1 flat (``Y`` 500 everywhere)
     - ``virus: tiles (0, 0) and (0, 1) have the same levels``
   * - frame 1 of full-swing noise
     - ``virus: tiles (0, 8) and (1, 8) have the same means``
   * - a window of 17 lines
     - ``virus: a frame of 18 lines holds no window of 17 lines``

Testbench
---------

This section describes release 1.0's testbench. Release 1.1's adds the checks of the line event (Release 1.1
testbench).

The top-level testbench ``tb_delphos_tmo`` holds one instance of ``delphos_tmo`` (``dut``), with no parameter
override, and sees it only at its ports. A run is named by ``+test=NAME`` and reads the case directory of that name
(Test vectors). ``+period_ns`` sets the period of ``clk``, 1.0 ns when it is absent. ``hclk`` runs at 2.0 ns, and its
first edge falls 0.137 + 0.113 x (seed mod 16) ns after time 0, so the two clocks never share an edge at the nominal
period. A run that passes ends with the line ``BENCH PASS``. At the first failure the testbench prints what failed
and ``BENCH FAIL``, and stops with ``$fatal``, so the simulator exits with status 1.

``scripts/run_bench.sh`` builds the testbench once in ``build/tb/`` with Verilator (``--binary --timing``, four build
threads), runs the twelve cases or those named on its command line, prints one line a run with its time and
figures, and ends with ``N passed, N failed``. The logs are kept in ``build/tb/logs/``. The files are compiled in the
order ``tb/sram_fault_pkg.sv``, ``rtl/lib``, ``rtl/lane``, ``rtl/top``, ``models/sram``, ``models/cells`` and
``tb/tb_delphos_tmo.sv``.

Stimulus
~~~~~~~~

* ``rst_n`` is low for the first 16 ``clk`` cycles and ``hresetn`` for the first 8 ``hclk`` cycles. The scan inputs
  are held at 0.
* Inputs are driven at falling clock edges and outputs are sampled at rising edges, so the design's gated clocks
  never race with the testbench.
* The pixel source keeps a beat on the port until it is taken. With source gaps, it idles 1 to 4 cycles before one
  beat in 8 inside a line, and in one refused cycle in 16 it lowers ``pix_in_valid`` for a cycle without a
  transfer. Outside ``workload`` and ``virus``, data and tags carry random values while ``pix_in_valid`` is
  low.
* The output sink holds ``pix_out_ready`` low for a single cycle in one cycle of 8 when bit 0 of the back-pressure
  mode is set, and starts a stall of 15 to 142 cycles in one cycle of 512 when bit 1 is set.
* The AHB master issues NONSEQ transfers, SEQ transfers that continue a burst, BUSY cycles inside a burst, and
  word, halfword and byte sizes, as the ops ask. ``hready`` is ``hreadyout``. A write, or a read that is only
  compared, leaves its data phase open, so the address phase of the next transfer overlaps it as on a real bus.
  ``COMMAND`` polls and ``STATUS`` reads end their transfer before the next step, and a ``STATUS`` poll (op 07) or
  clear (op 0E) puts a new transfer on the bus in every cycle. A BUSY cycle carries the address and control of the
  transfer after it, and its data phase carries the inverted data of the last write, so a slave that takes it for
  a write corrupts a register. Between transfers the bus stays on the slave with ``hsel`` high, ``htrans`` IDLE,
  ``hwrite`` high and inverted write data, for the same reason. AHB ops wait until ``hresetn`` has been high for
  four ``hclk`` edges, except op 0B, whose address phase is on the bus in the first ``hclk`` cycle after the rise.
* Random choices come from the testbench's own generators, seeded by params word 10. A run therefore repeats
  exactly in every simulator and from every start state of the design.

The ops are applied as the Test vectors section gives them, with these details:

* Ops 04 and 05 return at once, and the pin rises by itself after the given number of cycles.
* Op 0A takes effect once ``rst_n`` has been low for four edges, because beats may still leave in the first three.
* Op 0C counts output beats up to the model's figure and fails when they have not come within 200,000 cycles.
  The end of a run waits for every expected beat and for the end of a reset sequence, fails if an accepted beat
  was neither output nor dropped as discarded, and then watches ``pix_out`` for 44 more edges (twice the latency),
  in which any beat is beyond the expected ones.
* A SEQ op must continue the open burst at the address after the last transfer, in the same direction and size,
  and a BUSY op must name that address. A burst ends with any other op and with the end of a group of ops.
* Op 08 adds a fault to the table of the package ``sram_fault_pkg``, whose SRAM models then return
  the stuck bit on every read of that word. A model compares its instance name with the table only while a fault
  is armed. A macro is matched by the instance of the block that holds it, anywhere in the name, and by the end of
  the name. The sign-off command's flattened netlists rename the first level inside a block (``u_lane0.u_u_banks``),
  so a single suffix of the RTL name would not match them. All 27 pairs of block and name end below were found in
  the flattened synthesized and final netlists of both levels that the last whole runs left (the top's 11 macros
  in its own netlist, the four banks in the lane's), by reading those netlists.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Macro number
     - Block
     - End of the name
   * - 0 to 2
     - ``u_frame_store``
     - ``macro[m].u_sram.u_macro``
   * - 3, 4
     - ``u_histogram``
     - ``bank[b].u_regfile.u_macro``
   * - 5, 6
     - ``u_grain``
     - ``gauss_bank[m].u_ram.u_macro``
   * - 7 to 10
     - ``u_grain``
     - ``template_bank[m].u_ram.u_macro``
   * - 11 + 4k + b
     - ``u_lanek``
     - ``gen_bank[b].u_sram.u_macro``

Checks
~~~~~~

Nothing is judged until a reset pin has been low for four edges of its clock, and every variable of the testbench is
set at time 0. A gate-level run that starts from random states is therefore judged as an RTL run is.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Output beats
     - Every beat taken at ``pix_out`` (``sof``, ``eol`` and 120 data bits) equals the next word of ``expected.hex``,
       within the segments that ops 0A mark. A mismatch prints the run, the beat index, both words and the pixels
       that differ.
   * - Output count
     - No beat beyond the last expected one, no beat before a core reset past the start of the next segment,
       every expected beat of the last segment by the end of the run, every op 0C reached, and no accepted beat
       that was neither output nor discarded.
   * - Held output
     - While ``pix_out_valid`` is high and ``pix_out_ready`` low, the beat stays on the port unchanged.
   * - Latency
     - Every beat is put on ``pix_out`` no earlier than 22 edges after the edge that accepted it, and no later
       than the later of two edges: 22 edges after its acceptance plus the edges at which ``pix_in_ready`` was low
       since then, and the edge that took the beat before it.
   * - Reset sequence
     - ``pix_in_ready`` is first high exactly 522 edges after the first edge with ``rst_n`` high.
   * - Input ready
     - In ``workload`` and ``virus``, ``pix_in_ready`` is high whenever the source offers a beat that does not
       carry ``sof``.
   * - Virus window
     - Words 12 and 13 of ``params.hex`` name whole lines, 16 or more, with no ``sof`` and no op inside, in a run
       with neither output stalls nor source gaps. The window must last exactly its beats plus the horizontal
       blanking of each of its lines.
   * - Core reset
     - From the fourth rising edge after ``rst_n`` falls, and while it stays low, ``pix_in_ready`` and
       ``pix_out_valid`` are low.
   * - Fabric reset
     - From the fourth ``hclk`` edge after ``hresetn`` falls, and while it stays low, ``hreadyout`` is high and ``irq``
       is low.
   * - Interrupt
     - At every ``hclk`` edge: where a ``STATUS`` read ends, ``irq`` equals ``|(hrdata[3:0] & IRQ_ENABLE)``.
       Elsewhere ``irq`` is high while a bit that the last read showed, and no write has cleared since, is enabled.
       It falls only at the edge after the data phase of a ``STATUS`` or ``IRQ_ENABLE`` write, and rises only while
       ``IRQ_ENABLE`` is not 0. A monitor follows the bus for this: ``IRQ_ENABLE`` and the clears take effect at
       the edge that ends their data phase with OKAY, and both are cleared by a fabric reset.
   * - AHB responses
     - Every transfer ends OKAY, or ERROR where op 09 asks for it. An ERROR takes two cycles, the first with
       ``hreadyout`` low, and an OKAY has no wait state with ``hresp`` high. The data phase of a BUSY cycle ends at
       its first edge with OKAY. A transfer with attribute bit 3 has a wait state. Reads compare all 32 bits.
   * - Known levels
     - After reset, ``pix_in_ready``, ``pix_out_valid``, ``hreadyout``, ``hresp`` and ``irq`` are never X or Z.
   * - Time limits
     - A beat is taken within 200,000 cycles of being offered, a transfer within 200,000 ``hclk`` cycles of wait
       states, a poll within 100,000 reads, and the whole run within twice its nominal length. A run whose output
       stays idle for 20,000 cycles with expected beats missing fails.
   * - Case files
     - Every file exists, its word count matches ``params.hex``, the ops are in order of ``when``, and all of them
       run.

The latency counts edges as the specification counts register stages (2 + 18 + 2): a beat is put on ``pix_out`` by
the edge before the first one at which the testbench samples it. A beat met no stall when ``pix_in_ready`` was high
at every edge from its acceptance to that edge and the beat before it was taken no later than 22 edges after the
acceptance. For such a beat both bounds are 22, so it is timed exactly. ``sof`` beats are timed like the others,
since the block holds them only with ``pix_in_ready`` low. Beats that the design discards all precede an ``sof``,
so they are dropped from the timing queue when an ``sof`` is output.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Line
     - Run
     - Meaning
   * - ``FIGURE cycles``
     - every run
     - core cycles from time 0 to the end of the run
   * - ``FIGURE gpixels_per_s``
     - ``workload``
     - 4 x beats accepted / cycles in which ``pix_in_valid`` was high / ``clk`` period in ns, from the first
       accepted beat on
   * - ``FIGURE latency_cycles``
     - ``workload``
     - the largest latency of a beat that met no stall, counted as in the latency check
   * - ``FIGURE traffic_start_ns``, ``FIGURE traffic_end_ns``
     - ``workload``
     - time of the first accepted beat and of the last output beat, a window for the power analysis
   * - ``FIGURE virus_start_ns``, ``FIGURE virus_end_ns``
     - ``virus``
     - time of the edges that take the first beat of the power window and the first beat after it, the steady
       state for the power analysis of both levels. A line before them gives the window's lines, its cycles and
       the cycles in which a beat is offered.

Seen failing
~~~~~~~~~~~~

Before the RTL existed, the testbench ran against a behavioural stand-in of ``delphos_tmo`` on hand-made cases. The
stand-in has an identity pixel path with the 22-edge latency and a small AHB slave, and it is not kept in the
repository. The clean stand-in passed every case in Verilator and in the four-state simulator, with the same cycle
counts in both. Each check below was then seen to fail once, with a fault planted in the stand-in or a broken case:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Failure printed
   * - one bit of beat 500 in ``expected.hex`` changed
     - ``output beat 500 differs from expected.hex``
   * - ``eol`` of beat 40 changed
     - ``output beat 40 differs from expected.hex``
   * - one beat more in ``expected.hex``
     - ``output stopped at beat 1152 of 1153 expected``
   * - one beat less in ``expected.hex``
     - ``output beat ... is beyond the 1151 expected beats``
   * - a read compared with a wrong value
     - ``read of 0x0000 returned 0x544d0100, expected 0x544d0101``
   * - op 09 before an access that ends OKAY
     - ``AHB read of 0x0000 got OKAY, expected ERROR``
   * - a missing case directory
     - ``case file tests/cases/nosuch/params.hex is missing``
   * - latency of 23 edges
     - ``beat 0 met no stall and took 23 cycles from input to output, not 22``
   * - ``pix_out_valid`` dropped during a stall
     - ``pix_out_valid fell ... before beat 51 was taken``
   * - pixel ports idle 5 cycles after ``rst_n`` falls
     - ``pix_in_ready (1) or pix_out_valid (0) still high 3 cycles after rst_n fell``
   * - ``hreadyout`` low in fabric reset
     - ``hreadyout low at 7.380 ns while hresetn is low``
   * - ``irq`` not masked by ``IRQ_ENABLE``
     - ``irq is 1 after STATUS read 0x00000008 with IRQ_ENABLE 0x1, expected 0``
   * - one output pixel changed, one output beat repeated
     - ``output beat 100 differs`` and ``output beat 51 differs``
   * - ``pix_in_ready`` low for a cycle inside a line
     - ``pix_in_ready low at core cycle 1166 while beat 87 of a line was offered in the workload``
   * - an ERROR of one cycle
     - ``ERROR response to 0x2000 without its first cycle``
   * - a read in the data phase of a write to the same register returns the old value
     - ``read of 0x0008 returned 0x00000008, expected 0x00000000``
   * - the slave takes IDLE cycles with ``hsel`` high for transfers
     - ``watchdog: run exceeded 410848 core cycles`` (a poll never ends)
   * - ``bist_fault`` with 17 ops 08, on the RTL
     - ``op 08 arms more than the 16 faults that the SRAM models hold``

On the RTL, the latency check found that an early ``sof`` is accepted at once and held inside the block. Because
``pix_in_ready`` comes from a register this is the only possible behaviour, and the interface says so. The
interrupt and latency rows above were printed by the earlier forms of those checks.

The checks of the fault table, the interrupt, the latency under stalls, the drain, the reset sequence, the AHB
transfer kinds and the meetings of requests were then seen to fail on copies of the RTL with one planted fault
each, built outside the repository, or on a wrong expectation or a broken case. Each fault below passed the
testbench as it stood before these checks, where that is given, and fails it now:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Fault
     - Run
     - Failure printed
   * - template macros 0 and 1 swapped in the compare of the memory test (passed before)
     - ``bist_fault``
     - ``op 28: read of 0x0010 returned 0x055554d5, expected 0x05555555``
   * - banks 1 and 2 of lane 0 swapped in ``BIST_FAIL`` (passed before)
     - ``bist_fault``
     - ``op 28: read of 0x0010 returned 0x05556555, expected 0x05555555``
   * - ``irq`` formed from ``STATUS`` and ``IRQ_ENABLE`` before the edge's update, one cycle late (passed before)
     - ``bist_fault``
     - ``irq is 0 at 33841.041 ns with STATUS read as 0x00000002 and IRQ_ENABLE 0x2``
   * - ``irq`` falling one cycle after the clear (passed before)
     - ``bist_fault``
     - ``irq fell at 33867.041 ns with no STATUS or IRQ_ENABLE write ending at the edge before``
   * - latency bound one edge tighter for beats with ``pix_in_ready`` low meanwhile
     - ``stalls``
     - ``beat 4 was put on pix_out 68 cycles after its acceptance, later than 22 with 46 edges of pix_in_ready
       low, and 4 edges after the beat before it was taken``
   * - ``sof`` beats expected one edge sooner
     - ``directed``
     - ``beat 0 was put on pix_out 22 cycles after its acceptance, later than 22 with 0 edges of pix_in_ready
       low ...`` (the bound printed is the unchanged one)
   * - latency expected as 23 edges
     - ``directed``
     - ``beat 0 was put on pix_out 22 cycles after its acceptance, before the latency of 23``
   * - the first op 0C of ``core_reset`` one beat beyond the model's count
     - ``core_reset``
     - ``op 22: drain still waits at output beat 1454 of 1455 after 200000 cycles``
   * - the start-up sequence one cycle longer (passed before)
     - ``from_reset``
     - ``pix_in_ready rose 523 cycles after rst_n rose, not 522``
   * - BUSY taken as a transfer (passed before)
     - ``gauss``
     - ``BUSY cycle at 0x2968 got a wait state or ERROR``
   * - BUSY taken as a transfer outside the table
     - ``gauss``
     - ``op 132: read of 0x00d0 returned 0x000000a5, expected 0x00000000``
   * - SEQ not taken (passed before)
     - ``gauss``
     - ``op 121: read of 0x2964 returned 0x00000198, expected 0x000006e3``
   * - ``hsize`` not checked (passed before)
     - ``gauss``
     - ``AHB write of 0x0004 got OKAY, expected ERROR``
   * - a write right behind a ``COMMAND`` write not held back (passed before)
     - ``gauss``
     - ``op 141: write of 0x0054 had no wait state behind the transfer in flight``
   * - the generator not pausing for an AHB table access (passed before)
     - ``workload``
     - ``output beat 0 differs from expected.hex``
   * - a Gaussian access taken and acknowledged during MBIST (passed before)
     - ``bist_fault``
     - ``op 87: read of 0x3770 returned 0x00000000, expected 0x000005a3``
   * - a ``STATUS`` clear winning over an event in the same cycle (passed before)
     - ``bist_fault``
     - ``op 108: irq still low after 100001 STATUS clears, so the event was lost``
   * - MBIST admitted inside a frame, at a line gap (passed before)
     - ``bist``
     - ``output beat 1376 differs from expected.hex``
   * - a waiting Gaussian access ending with OKAY when the core enters reset (passed before)
     - ``gauss``
     - ``AHB write of 0x2024 got OKAY, expected ERROR``

Two planted faults passed, and both are covered by a second guard in the RTL: the Gaussian crossing taking an
access during MBIST (the grain unit still holds it while the test owns the table), and MBIST admitted without the
frame flag (the sequencer also needs ``pix_in_ready`` low with no beat in flight and the loader and builder idle,
which inside a frame never meet). The fourth test of ``bist_fault`` first wrote its Gaussian entry 200 cycles
after the ``COMMAND`` write. On the clean RTL that write was performed before the test started, because the test
waited for the sequence after the test before it, and the read after the test returned 0. The interface now
gives that wait, the model stops on such a case (``Gaussian access that may reach the core before MBIST
starts``), and the case waits 2,000 cycles.

The checks of the ``virus`` window were seen to fail on the RTL, with wrong window words in ``params.hex`` and with
two faults planted in a copy of the testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Failure printed
   * - window start one beat late (beat 20,353)
     - ``virus window from beat 20353 to beat 51072 does not start and end at line starts``
   * - a window of 15 lines
     - ``virus window holds 15 lines, fewer than 16``
   * - window start at the ``sof`` of frame 2
     - ``virus window holds the sof of beat 18432, and so vertical blanking``
   * - window end at the last input beat
     - ``virus window from beat 20352 to beat 52992 does not lie inside the 52992 input beats``
   * - a window of 16 lines in frame 1
     - ``op 2119 falls inside the virus window, at beat 2048``
   * - one more blanking cycle before line 6 of frame 2
     - ``virus window lasted 36001 core cycles, not the 36000 of its 16 lines and their blanking``
   * - ``pix_in_ready`` forced low for one cycle in line 1 of frame 2
     - ``pix_in_ready low at core cycle 104841 while beat 20453 of a line was offered in the virus``

Once the checks of both tables were in one testbench, two faults from each table were planted again in copies
outside the repository, and each printed the same line as before: ``irq`` one cycle late (``bist_fault``), the
start-up sequence one cycle longer (``from_reset``), the window start one beat late and one more blanking cycle
before line 6 (``virus``). Two more faults on ``virus`` show that its beats are timed and counted like those of the
other runs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Failure printed
   * - latency expected as 23 edges
     - ``beat 0 was put on pix_out 22 cycles after its acceptance, before the latency of 23``
   * - the last beat left out of ``expected.hex``, with the output count and the drain one lower
     - ``output beat at core cycle 142682 is beyond the 52991 expected beats``

Run time and known limits
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of this section are release 1.0's. Release 1.1's are under Release 1.1 testbench, Run time.

All twelve cases together come to about 947,000 core cycles by the model's typical figures, and to 874,339 in
the RTL runs, where generations and MBIST end before their bounds. The SRAM models compare their instance name
with the fault table only while a fault is armed. On the first machine the earlier eleven runs (638,670 cycles) took
51 s and 59 s in two bench checks of the sign-off command (12,000 to 17,000 cycles a second, depending on the load
of the machine), over the 40 s that all runs may take together. On the second machine ``scripts/run_bench.sh`` ran
them one after another in 26.8 s (about 24,000 cycles a second), within the 40 s (``runs/2026-12-21-bench.rst``).
Each of the two later additions stayed within the 40 s there on its own. With the five memory tests of
``bist_fault`` (133,293 cycles, 7.4 s) the eleven runs took 32.2 s at a load average of 4 to 7, and 34.1 s at 7 to
11. With ``virus`` beside the earlier ``bist_fault``, the twelve runs took 33.7 s.

With both, and with the per-beat timing and the count of beats in flight applied to ``virus`` as well, the twelve
runs took 40.0 s and 39.0 s in two runs of ``scripts/run_bench.sh`` at a load average of 9 to 11 (``bist_fault``
7.6 s and 7.5 s, ``virus`` 6.8 s and 6.3 s). That is at the 40 s limit, with no margin left. The cycles are the
design's, so only a lighter load or fewer cycles would give the margin back. The four-state simulator (see
``tools/``) ran the same twelve in 8.4 s with four threads a run, with the cycle counts of Verilator and the same
``virus`` window.

The misses of the testbench are listed in ``signoff/pending`` under keys that start with ``bench``, one line each.
The limits that are known by reasoning are these:

* The latency rule takes every edge with ``pix_in_ready`` low as a reason for a beat to be later, whatever its
  cause. A pipeline that holds longer than its output or a held ``sof`` needs, and keeps ``pix_in_ready`` low
  while it does, passes. Only ``workload`` and ``virus`` check that ``pix_in_ready`` stays high inside
  a line.
* Between ``STATUS`` reads the testbench cannot see when an event is set, so it checks there only that ``irq``
  rises while ``IRQ_ENABLE`` is not 0 and falls behind a ``STATUS`` or ``IRQ_ENABLE`` write. The edge of a rise is
  checked exactly where ``STATUS`` is read, which op 07 does in every cycle.
* The 522-cycle reset sequence is checked with ``hresetn`` high, or rising within 2 ns of ``rst_n`` at the start of
  a run. A fabric that leaves reset later is not run.
* The fault table matches a macro by its block and the end of its instance name. ``bist`` and the earlier
  ``bist_fault`` with all 27 faults passed on the synthesized and the final netlists of both levels, from four
  start states each, in the gate-level check of lane run 8 and top run 4 (with the fault bits before the stride
  rule of Test vectors). A netlist that names the macros otherwise will not match.
* A settings write that waits behind a transfer when the core enters reset is not run, because the transfer may
  end either way in the same cycles. Only a Gaussian access held back by MBIST waits long enough for a core reset
  to meet it for certain.
* The lanes are seen only through the top, which always leaves bubbles between the last valid beat of a frame and
  the next ``sof``. A lane fault that shows only when a switching ``sof`` stalls directly behind a valid beat passes
  every run (Mutation check, Control 106). The lane's unit testbench in ``tests/unit/`` reaches that case, and CI
  runs it (Unit testbenches), but no sign-off bench does. The limit is listed in ``signoff/pending``
  (``bench_mutant_scale_load``).

These outcomes of the interface document (Where requests meet, Transfers and commands) are not run by any case:

* an entry written with a new value while a generation runs (the order is free, and only writes of the value an
  entry holds are run);
* a second grain command while a generation runs, which waits with ``COMMAND[1]`` at 1;
* an MBIST request while a test runs, and a grain command while MBIST runs;
* a transfer that ends while the broadcast of the one before it runs, which restarts the broadcast;
* a fabric reset during a transfer or a Gaussian access;
* a core reset during a settings write that waits for a transfer (above).

Release 1.1 testbench
---------------------

Release 1.1 adds the output line event (interface document, Output line event (release 1.1)). Release 1.0's
model, testbench and cases stay frozen, and the sections above describe them. Release 1.1 changes them through
its model, testbench and cases patches, which ``make eco-src`` applies after the RTL and unit patches to a copy of
the sources in ``build/delphos_tmo_line_event/src/``. Everything above holds for release 1.1 except where this
section says otherwise.

``make eco-cases`` runs the patched generator over a copy of release 1.0's cases and writes the difference as the
cases patch, with the file times left out of its headers so that the same cases always give the same patch.
``make check-eco-cases`` does the same and fails when the result differs from the committed patch. The testbench
takes ``+cases=DIR`` to read its case directories from ``DIR`` instead of ``tests/cases/``, which is how the
sign-off configuration of release 1.1 hands it the patched cases.

Model
~~~~~

The model carries LINE in the pending image, the active image and each frame, so a frame uses the LINE that was
active at its ``sof``, as the output copy of the interface does. At the ``eol`` of output line LINE of a frame it
records the index of that beat in ``expected.hex`` and a window in which the event reaches ``STATUS``. The
transfer is taken as 22 cycles after the beat's acceptance plus any output stall of op 10 on that beat, and the
latest transfer also allows for the refill that may hold the pipeline after an ``eol`` (262 cycles). The event
then reaches ``STATUS`` 4 to 14 core cycles after the transfer (8 typical), which covers the third to fifth
``hclk`` edge with a margin. A run with random output stalls has no bound on the transfer, so there the model
knows ``STATUS[4]`` only after a drain (op 0C).

The reset rules of the interface become these, and a case that falls between the bounds stops the model with
``ModelError``:

* An event transferred 8 or more cycles before ``rst_n`` falls is set. An event whose beat cannot leave before the
  fourth cycle after the fall is lost with the beat.
* A fabric reset clears ``STATUS[4]``. An event transferred 6 or more core cycles (3 ``hclk`` cycles) before
  ``hresetn`` rises is lost, and one transferred 6 or more core cycles after the rise is set.

Case files and ops
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Release 1.1
   * - ``events.hex``
     - New. One 32-bit word a line, after the same header line as the other files. Each word is the index in
       ``expected.hex`` of a beat whose transfer sets ``STATUS[4]``, in increasing order.
   * - ``params.hex`` word 14
     - The number of words in ``events.hex`` (zero in release 1.0).
   * - op 10
     - Hold ``pix_out_ready`` low for ``addr`` cycles once beat ``data`` of ``expected.hex`` is on ``pix_out``. With
       attribute bit 0 set, an ``sof`` must be taken at ``pix_in`` during the hold. The op must be armed before its
       beat reaches the port. The testbench prints the hold and the beats and ``sof`` beats taken meanwhile.
   * - op 0E
     - ``data`` may name bit 4, like the other event bits.

The generator names the input beat of an op 10, and the model turns it into the beat's place in
``expected.hex``. Op 10 comes on top of the random stalls of the back-pressure modes.

Line event checks
~~~~~~~~~~~~~~~~~

When the case is loaded, the number of words in ``events.hex`` must equal word 14 of ``params.hex``, and every word
must name a later beat than the one before, with ``eol`` set in ``expected.hex``.

During the run the testbench tracks ``STATUS[4]`` at every ``hclk`` edge:

* The transfer of a listed beat opens a slot, four at most at once. The slot may set the bit from the third ``hclk``
  edge after the ``clk`` edge of the transfer and must have set it by the fifth.
* A ``STATUS`` read compares bit 4 with the tracked state. While ``IRQ_ENABLE`` is 0x10, ``irq`` is compared with it
  at every edge. While ``IRQ_ENABLE`` has bit 4 among others, a low ``irq`` means that bit 4 is clear.
* A clear of bit 4 takes effect at the edge that ends its data phase. A clear after a slot's first edge and before
  its last leaves that event open, because either order is allowed, and the tracker then accepts both values
  until the slot closes.
* An event transferred in the last 8 ``clk`` cycles before ``rst_n`` falls, or during a core reset, is left open
  for 8 ``hclk`` edges.
* While ``hresetn`` is low the tracked bit is 0. An event transferred 3 or more ``hclk`` cycles before ``hresetn``
  rises is dropped. One closer to the rise, or within 3 ``hclk`` cycles after it, is left open for 8 edges.
* By the end of the run every listed beat must have been output, and every event that certainly set the bit must
  have been seen set by a read or by ``irq`` before a clear. The run then prints its tally, for example
  ``run core_reset: 3 line events, 3 seen set, 0 met a clear in their edges, 0 open or lost at a reset``.

The interrupt check of release 1.0 takes bit 4 of ``STATUS`` and ``IRQ_ENABLE`` like the other four bits.

Required cases
~~~~~~~~~~~~~~

Seven runs list 17 events in ``events.hex``: ``settings`` 4, ``core_reset`` 3, ``early_sof`` 3, ``stalls`` 2,
``fabric_reset`` 2, ``bist`` 2 and ``from_reset`` 1. In the runs of release 1.1 under Run time below, 15 of them were
seen set, the one of ``from_reset`` met a clear in its edges, and one of ``fabric_reset`` was lost in the fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Runs
   * - LINE 0
     - ``settings`` frames 1 and 2
   * - a line in the middle of the frame
     - ``settings`` frame 4 (line 12 of 18), ``core_reset`` frame 2 (line 9, replayed), ``fabric_reset`` frame 1
       (line 8)
   * - the last line
     - ``settings`` frame 3 (line 53 of 54), ``stalls`` (line 35), ``bist`` (line 17)
   * - a line beyond the frame
     - ``from_reset`` frame 1 (line 36 of 36), ``directed`` (0x2003, so that a copy narrower than 14 bits fires at
       line 3), and the runs with no event
   * - a stall across the chosen ``eol``
     - ``from_reset`` (400 cycles), ``stalls`` (1,600 cycles)
   * - the last line held while the next ``sof`` with a new LINE is taken
     - ``stalls`` (15 beats and one ``sof`` taken during the hold)
   * - a transfer in the middle of a frame applies at the next ``sof``
     - ``from_reset``, ``settings`` (image C2), ``early_sof`` frame 3
   * - a second transfer just after an ``sof``
     - ``settings`` (image C1)
   * - an early ``sof`` with a new LINE pending
     - ``early_sof`` frames 3 and 4
   * - a core reset in the middle of a frame
     - ``core_reset``. An event taken 12.5 ns before ``rst_n`` falls must stay set.
   * - a fabric reset in the middle of a frame
     - ``fabric_reset``. The core keeps its copy and its count, an event taken while ``hresetn`` is low is lost, and
       ``LINE_EVENT``, ``IRQ_ENABLE`` and ``STATUS[4]`` read back their reset values.
   * - a ``STATUS`` clear in the cycle of the event
     - ``from_reset``
   * - ``irq`` with ``IRQ_ENABLE[4]`` set
     - ``core_reset``, ``stalls``, ``early_sof``, ``bist``
   * - ``irq`` with ``IRQ_ENABLE[4]`` clear
     - ``settings``
   * - a write to another register after ``LINE_EVENT``
     - ``gauss`` (all 69 other registers of the image), ``from_reset`` (a ``LINE_EVENT`` write that waits behind a
       transfer)
   * - ``ID`` of 0x544D0101
     - ``gauss``, ``fabric_reset``
   * - MBIST sets no event
     - ``bist``

Changes to release 1.0's runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the writes and reads of the cases above, release 1.1 changes these runs of release 1.0:

* The vertical blanking of ``stalls``, ``settings`` and ``directed`` is 1,000 cycles instead of 10,000. On the RTL
  the three runs are 44,308 cycles shorter than in release 1.0, while the other changes add 2,185 to the other
  runs. In ``stalls`` the 1,600-cycle hold of the last ``eol`` is longer than the blanking, so the next ``sof`` is
  taken during it.
* ``gauss`` probes the unmapped address 0x006C instead of 0x0068, which is now ``LINE_EVENT``, and expects the new
  ``ID``.
* ``virus`` has a third frame with ``GRAIN_APPLY`` at 0 (Mutation check, below). The power window and its figures
  are unchanged, and the checks of the template and the curves now name frame 2 instead of the last frame.

Seen failing
~~~~~~~~~~~~

Each fault below was planted in a copy of the patched RTL, model or testbench outside the repository, and the
named runs failed on it.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Fault
     - Runs that failed
   * - the compare made after the count goes up
     - ``settings``, ``from_reset``
   * - the event at the presentation of the ``eol`` beat instead of its transfer
     - ``from_reset``, and ``stalls`` for a form that fires once
   * - the compare using the input copy
     - ``stalls``
   * - LINE applied at once instead of at the ``sof``
     - ``from_reset``
   * - the input copy bypassed
     - ``settings``, ``core_reset``
   * - the input copy loaded 40 cycles late
     - ``settings``
   * - the count kept over an early ``sof`` before LINE is reached
     - ``early_sof``
   * - the line toggle not masked by a core reset
     - ``core_reset``
   * - the replay skipping LINE
     - ``core_reset``
   * - ``STATUS[4]`` cleared by a core reset
     - ``core_reset``
   * - ``LINE_EVENT`` kept through a fabric reset
     - ``fabric_reset``
   * - the line toggle's synchronizer reset by the fabric reset, ``STATUS[4]`` kept through it
     - ``fabric_reset``
   * - ``IRQ_ENABLE[4]`` kept through a fabric reset
     - ``fabric_reset``
   * - a reset value of 0 for ``LINE_EVENT``
     - ``bist_fault``, ``fabric_reset``
   * - a clear winning over the event in the same cycle
     - ``from_reset``
   * - ``irq`` ignoring ``IRQ_ENABLE[4]``
     - ``settings``
   * - ``irq`` without bit 4
     - ``core_reset``
   * - a write to ``SCALE_POINT[10]`` aliased to ``LINE_EVENT``
     - ``gauss``
   * - the ``ID`` of release 1.0
     - ``gauss``
   * - ``IRQ_ENABLE`` read with four bits
     - ``gauss``
   * - ``STATUS`` read with four bits
     - ``settings``
   * - a ``LINE_EVENT`` write that does not wait for a transfer in flight
     - ``from_reset``
   * - the event two ``hclk`` edges late, and two early
     - ``core_reset``
   * - an output copy of eight bits
     - ``directed``
   * - in the model, the event one line late
     - ``settings``, ``early_sof``
   * - in the model, clears of bit 4 ignored
     - ``settings``

The testbench's own guards were seen to fail on broken cases: a count in ``events.hex`` that differs from word 14,
a listed beat without ``eol``, an op 10 armed after its beat, an event cleared before a read or ``irq`` showed
it, and a hold with attribute bit 0 too short for the ``sof``.

Three more faults passed ``core_reset``, ``fabric_reset`` and ``gauss``: the count kept through a core reset, the
once-a-frame flag cleared by it, and the output copy kept through it. They are listed under Known limits below.

Mutation check
~~~~~~~~~~~~~~

The mutation check of the sign-off command on the first configuration of release 1.1 caught 25 of 30 (83.3%,
against the 85% required) and 19 of 20 in control logic. Survivors 2, 5, 9 and 18 are those of release 1.0, in
files that release 1.1 does not change, and the record of release 1.0's mutation check gives why none of them
can change an output. The control survivor, 100, is reasoned in the same record.

Survivor 16 was new. It holds ``GRAIN_APPLY`` in the register file at 1. No run had a frame with a valid
template, grain that changes pixels and ``GRAIN_APPLY`` at 0. ``workload`` and ``virus``, the only runs that load
the Gaussian table, apply grain to every frame, and the templates of ``bist`` and ``early_sof`` come from a table
that was never loaded, so their frames cannot apply grain in a case.

``virus`` now ends with a third frame. After the drain of frame 2, ``GRAIN_APPLY`` is written to 0 and committed,
and frame 3 keeps the virus template, the scaling points of 255 and the curves that frame 2 built. The run ends
after 64 beats of its first line. This adds 1,293 cycles (144,024 on the RTL), all after the power window.

A copy of the patched RTL with the register's reset value and write data both tied to 1 passed the other eleven
runs and failed ``virus`` at the first beat of frame 3::

    MISMATCH run virus beat 52992 at core cycle 143917
      expected sof 1 eol 0 data 573cabfb2600a45d40fb8a6e3c96fe
      seen     sof 1 eol 0 data 573cabfb2600a57d40fb996e3c978e
      pixel 0: expected Y 766 Cb 805 Cr 739, seen Y 910 Cb 805 Cr 739
    run virus: output beat 52992 differs from expected.hex

Without the change all twelve runs pass. The mutation check of the sign-off command has not been run again with
the new frame.

Run time
~~~~~~~~

``scripts/run_bench.sh`` ran the twelve runs in a copy of release 1.0 and in a copy of release 1.1 with the patches
of this section, one after the other, in four alternating rounds on the same machine at a load average of 2 to
4.5. Release 1.1 was faster in every round.

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - Release
     - Core cycles, twelve runs
     - Run time, rounds 1 to 4
     - Mean
   * - 1.0
     - 874,339
     - 42.9, 42.7, 41.0, 39.2 s
     - 41.5 s
   * - 1.1
     - 832,216
     - 41.8, 39.8, 39.1, 36.4 s
     - 39.3 s

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Cycles, 1.0
     - Cycles, 1.1
     - Mean time, 1.0
     - Mean time, 1.1
   * - ``workload``
     - 160,514
     - 160,514
     - 6.97 s
     - 7.16 s
   * - ``stalls``
     - 33,094
     - 24,740
     - 1.43 s
     - 1.16 s
   * - ``directed``
     - 38,500
     - 29,502
     - 1.78 s
     - 1.44 s
   * - ``settings``
     - 84,230
     - 57,274
     - 3.50 s
     - 2.74 s
   * - ``core_reset``
     - 32,250
     - 32,820
     - 1.53 s
     - 1.56 s
   * - ``fabric_reset``
     - 28,912
     - 28,942
     - 1.29 s
     - 1.47 s
   * - ``bist``
     - 83,190
     - 83,196
     - 3.76 s
     - 3.88 s
   * - ``bist_fault``
     - 133,293
     - 133,293
     - 7.60 s
     - 7.41 s
   * - ``early_sof``
     - 71,553
     - 71,573
     - 3.57 s
     - 3.22 s
   * - ``from_reset``
     - 38,503
     - 38,623
     - 1.91 s
     - 1.71 s
   * - ``gauss``
     - 27,569
     - 27,715
     - 1.31 s
     - 1.21 s
   * - ``virus``
     - 142,731
     - 144,024
     - 6.80 s
     - 6.35 s

The typical cycles of the generator add up to 903,111 for release 1.1. The bench check of the sign-off command on
the first configuration of release 1.1, before the third frame of ``virus``, noted that the runs took 52 s in all,
against 50 s and 44 s in the two bench checks of release 1.0's release run. These three figures are over the 40 s
that keeps gate simulation quick.

Known limits
~~~~~~~~~~~~

* The return of the count, the once-a-frame flag and the output copy to their reset values in a core reset
  cannot be seen at the ports, because no beat leaves before the next ``sof`` reloads them. The three planted
  faults above pass.
* The once-a-frame flag cannot be tested at all, since the count never wraps within a frame.
* Frames have at most 54 lines, so a count that wraps at 64 passes.
* The 8-cycle rule of a core reset is probed only at 12.5 ns, and the rule of 3 ``hclk`` cycles around a fabric
  reset only far from its boundary.
* The timing of 3 to 5 edges is checked exactly only where ``IRQ_ENABLE`` is 0x10 alone.
* The event of ``from_reset`` always meets clears, so its edge is never confirmed as a set.
* In ``stalls`` the model predicts bit 4 only after drains.
* The window of 8 edges for events that a reset leaves open is a choice of the testbench, not a rule of the
  interface.
* No fault was planted for the MBIST case. The guard against a listed beat that the output passes over, and the
  one against listed beats still missing at the end of the run, were not seen failing.
* The frame of ``virus`` with ``GRAIN_APPLY`` at 0 covers 256 pixels of the first line, in the left column of
  tiles, and ``GRAIN_APPLY`` is not read back there.
* The top-level runs cannot see a core reset's return of the line count, the flag and the output copy, nor a
  count that wraps inside a frame. The unit testbench of the line event covers them (Unit testbenches); the sign-off
  command does not run it.

Unit testbenches
----------------

Two unit testbenches reach states that the top-level runs cannot, and ``make check-unit`` (in CI, about 6 s) runs
both, then runs each again on copies of the RTL with a planted fault from ``tests/cases/``, and fails unless every
fault makes its testbench fail with the message that ``tests/unit/unit.mk`` gives.

* ``tests/unit/tmo_lane_unit_tb.sv`` drives one lane against the lane formulas, with stalls, settings switches,
  refills and BIST, on release 1.0's RTL. Its fault is the grain scaling points loaded on a switching ``sof`` beat
  while the pipeline is stalled (``unit_scale_load_bad.patch``, lane control mutant 106).
* ``tests/unit/line_event_unit_tb.sv`` comes with release 1.1's unit patch and runs in a copy of the sources with
  the RTL and unit patches applied. Through the top it checks each event and the reset values of the three copies,
  the line count and the one-a-frame flag after a core reset. A stand-alone output stage takes 2^14 + 16 lines and
  then frames of that length with LINE 5, 100 and 16383, each with exactly one event at its line, and a reset at
  line 78 of a LINE 100 frame. Count and flag are compared in four states, so X fails. Its faults are an unreset
  output copy, count or flag, and a count that wraps at 64 lines (``line_event_reset_bad.patch``,
  ``line_count_reset_bad.patch``, ``line_flag_reset_bad.patch``, ``line_count_width_bad.patch``).

The reset checks read the count and the flag by their RTL names, so a rename stops the build and fails the check.
The expected messages hold exact values (LINE 45 at the testbench's core reset, line 78), so a change of the
testbench's timing also fails it.

Project checks
--------------

The sign-off command leaves a few targets to the project: the scan shift through every chain, a four-state
run after reset, flat timing across the lane boundary, the clock tree across the levels, and the floorplan
targets that it does not measure.
Each has a make target, and ``make checks`` runs them all and ends with ``checks: N passed, N failed``. A check
reads the final layout of a level (``6_2_final``) where one exists and the placed one (``3_3_repair``) before
that, and prints which. It copies the netlists it reads into ``build/checks/``, because other runs may rewrite
``build/`` meanwhile. Every check also runs on its own bad case in ``tests/cases/`` and fails unless that case
fails as recorded. A missing file or tool, a crash or a report line that is not there fails the check.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Files
     - Bad case
   * - ``check-scan``
     - ``scripts/scan_chains.py``, ``scripts/scan_shift_tb.sv``, ``scripts/liberty_cells.py``,
       ``scripts/write_netlist.tcl``
     - ``tests/cases/scan_bad/``
   * - ``check-xreset``
     - ``scripts/xreset_tb.sv``, ``scripts/liberty_cells.py``
     - ``tests/cases/xreset_bad.patch``
   * - ``check-targets``
     - ``scripts/check_targets.py`` (it takes the DEF reader of ``check_floorplan.py``)
     - ``tests/cases/targets_bad/``
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``, ``scripts/write_netlist.tcl``
     - ``tests/cases/flat_timing_bad.sdc``
   * - ``check-clock-tree``
     - ``scripts/clock_tree.tcl``, ``scripts/write_netlist.tcl``
     - the same layout against bounds of 1 ps and 10 ps

The targets are in ``scripts/checks.mk``. The simulator and the timer are called as ``tools/`` defines them,
with at most three threads.

Scan shift
~~~~~~~~~~

``scan_chains.py`` follows each chain from its ``scan_in`` pin through the ``SI`` pins of the scan flops, through
buffers and inverters, and at the top through each lane instance's own chain, to its ``scan_out`` pin. It fails
when a chain forks or stops, when a flop is on two chains or on none, when a chain holds flops of another clock,
and when a chain ends on the first stage of a synchronizer (a ``meta`` flop). It reports each chain's length and
whether it inverts (the kit's scan flops have ``QN`` alone).

The testbench then shifts a pseudo-random pattern through every chain at once, with ``scan_en`` and
``test_mode`` high and ``clk`` and ``hclk`` both at 10 ns. The cells are zero-delay models that
``liberty_cells.py`` writes from the kit's Liberty into ``build/checks/``, with a latch model of its own for the
clock gate. The functional inputs are left open. Since every flop takes its scan input, an unknown value from
them that reaches a scan output shows a flop that does not shift. A chain passes when its output stays unknown
for exactly its traced length from the all-X start, and the next 256 bits equal the pattern, inverted where the
chain inverts.

The run of ``make check-scan`` on ``6_2_final`` of both levels gave:

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 44

   * - Chains
     - Path
     - Flops
     - Result
   * - lane 0, 1
     - ``tmo_lane`` alone
     - 1,999 and 1,998
     - pass, known after exactly 1,999 and 1,998 shifts
   * - top 0 to 7
     - two through each lane instance
     - 1,999 and 1,998 each
     - pass
   * - top 8, 9
     - top ``clk`` flops
     - 2,912 each
     - pass
   * - top 10
     - top ``hclk`` flops
     - 1,301
     - pass, last flop ``u_control.u_ahb_slave.hrdata[29]``

Four-state reset
~~~~~~~~~~~~~~~~

``xreset_tb`` starts ``delphos_tmo`` from all X with both resets low, then releases them, applies a core reset
alone (30 cycles) and a fabric reset alone (10 ``hclk`` cycles), and reads ``STATUS`` after each. Data, tags and the
AHB address and control carry X whenever they are not valid or selected, and ``hready`` is ``hreadyout``. The
control outputs ``pix_in_ready``, ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``hreadyout``, ``hresp``
and ``irq`` are sampled at every falling edge of their clock from the fourth rising edge after time 0 on, through
all three resets (3,387 core cycles on the RTL). One of them unknown in any sample fails the run, and so does a
read that does not end within 200 ``hclk`` cycles. The check runs the top RTL and the synthesized netlists of
both levels.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Result of ``make check-xreset``
   * - RTL
     - pass. ``pix_in_ready`` rises 522 ns after the end of both resets and of the core reset.
   * - synthesized netlists
     - pass, with the same 522 ns, since the AHB slave leaves ``DEFER`` in reset (below).

The first run on the synthesized netlists failed: ``hreadyout`` was unknown from 8.37 ns, ``hresp`` and ``irq``
followed, no ``STATUS`` read ended, and ``pix_in_ready`` stayed unknown because the replay after reset never
completed. The failure was a weakness of the AHB slave, not of the netlist. In reset the slave keeps ``state`` at
``DEFER`` if it is there already, so that a transfer accepted during the reset is performed afterwards, and
``hreadyout`` is then low. An unknown state therefore stays unknown through the reset. The RTL run passes only
because ``if (!hrst_n)`` takes its else branch while the reset synchronizer is still unknown, which happens to
move ``state`` to ``DONE``. A probe run of our own on the RTL, with ``state`` forced to ``DEFER`` and the
fabric reset synchronizer to 0 at power-up, held ``hreadyout`` low through the whole fabric reset, which the
interface document (Reset behaviour) forbids, and then left ``DEFER`` to perform a transfer that no master
issued. A random start state of the sign-off command's gate-level runs can land there as well. The slave now
holds ``DEFER`` for at most one more reset cycle (interface document, Reset behaviour), and ``make checks`` on
the netlists synthesized from that RTL passes.

Floorplan targets
~~~~~~~~~~~~~~~~~

``check_targets.py`` reads a DEF and prints one ``PASS`` or ``FAIL`` line per target. Taps, fill and decoupling
cells are not counted as cells, and macros and lane instances are not counted as cells either.

* SLVT share at each level: SLVT cells over all cells, at most 35%.
* Partition utilization of the lane: cells and banks over the core, at least 56%, since the partition is
  sized for that figure and is paid for four times.
* Plain channels at both levels: from each side of a macro or lane instance to the next macro or the die
  edge across their common span (at least 1 um), a gap that no placement row enters. None may be wider
  than 12 um.
* Lane instances at the top: orientation and quadrant as the floorplan document gives them, their pins on
  the side facing the spine and in the half nearer the die centre.
* SRAMs at the top: eleven, upright (R0 or MY), each with its pin edge free of other macros and of the die
  edge.
* Top pins: ``pix_in_*`` on the west edge and ``pix_out_*`` on the east edge, both within the channel between
  the lanes, and the AHB, ``irq``, test, clock and reset pins on the north edge over the spine.

The lane's own bank orientation, pin order and chains stay with ``check_floorplan.py``. The run of
``make check-targets`` on ``6_2_final`` gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Lane
     - Top
   * - SLVT share
     - 35%
     - 11.8% (3,090 of 26,085)
     - 10.2% (4,043 of 39,748)
   * - partition utilization
     - at least 56%
     - 57.7%
     -
   * - widest plain channel
     - 12 um
     - 1.20 um
     - 11.88 um (between the lanes of one side)
   * - lane orientation, pin sides, SRAMs, top pins
     -
     -
     - pass

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` reads the lane netlist once, so that each of ``u_lane0`` to ``u_lane3`` is timed flat inside
the top, with the top's functional constraints at SS and FF. When both levels are routed it reads the top's
SPEF and the lane's SPEF at each lane path (``read_spef -path``) and times propagated clocks. Before that it
times the placed netlists with ideal clocks and no wire load, and says so. A path crosses the boundary when it
passes a pin of a lane instance. The check fails when the worst such path at either corner has negative setup
or hold slack, or when no path crosses. The worst slack of the whole block is printed and not judged here,
because the sign-off command times each level.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Corner
     - Check
     - Worst boundary path, ``make check-flat-timing`` on ``6_2_final`` with both SPEF files
   * - SS
     - setup
     - +125.9 ps, ``scan_in[2]`` to ``u_lane1/u_settings.gen_entry[9].pending_q[8]`` (``SI``)
   * - SS
     - hold
     - +74.5 ps, ``u_lane2/u_grain.luma_s18[1]`` to ``u_output.collect_data[61]``
   * - FF
     - setup
     - +303.1 ps, ``scan_in[2]`` to ``u_lane1/u_settings.gen_entry[9].pending_q[8]`` (``SI``)
   * - FF
     - hold
     - +36.8 ps, ``u_lane3/u_chroma.cb_s18[5]`` to ``u_output.collect_data[105]``

The same run gave +31.2 ps setup and +25.0 ps hold at SS, and +9.7 ps hold at FF, over the whole block. Note that
the FF view of the kit's SIMPLE RVT cells lacks the ``A`` to ``Y`` arc of ``XNOR2x2``, ``XNOR2xp5``, ``XOR2x2`` and
``XOR2xp5``, which the timer passes by (warning STA-1122), so paths through those cells are not timed at FF.

Clock tree across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_tree.tcl`` reads the same flat netlists and parasitics as the flat timing, one corner a session, and
takes every edge-triggered register clock pin and SRAM clock pin as a sink of its clock. A sink's insertion
delay is its clock arrival from the clock port. It groups the sinks as the spine's registers, each lane's
registers and the 27 SRAMs, and prints each group's minimum, mean and maximum. The spine's tree is built to the
lanes' own insertion delay, so the check fails when a lane's or the SRAMs' mean lies more than 30 ps from the
spine registers' mean (the lower of the sign-off command's two bounds on port registers in this kit, 5% of the
period or 30 ps), when a clock's skew over all its sinks exceeds 50 ps
(the tree builder's 20 ps at each level and those 30 ps between groups), or when a sink has no arrival. The
bad case runs the same layout against 1 ps and 10 ps, and must fail.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Corner
     - Clock
     - Insertion delay, mean of the spine and offset of each group
     - Skew over all sinks
   * - SS
     - ``clk``
     - spine 379.0 ps (5,824 sinks); SRAMs -2.5, lanes -6.2, -13.0, -9.2, -6.9 ps (3,997 each)
     - 31.4 ps over 21,839
   * - SS
     - ``hclk``
     - spine 262.5 ps (1,301 sinks)
     - 9.6 ps
   * - FF
     - ``clk``
     - spine 232.0 ps; SRAMs +3.9, lanes +8.8, +1.0, +4.1, +6.1 ps
     - 25.0 ps
   * - FF
     - ``hclk``
     - spine 160.3 ps
     - 8.4 ps

These figures come from ``make check-clock-tree`` on ``6_2_final`` of both levels of the release candidate (lane
run 8, top run 4). The tree reports of the flow (``final/clock_skew.txt`` of each level) count the
clock gates' pins and the lanes' clock pins as sinks too, so their skew is larger and not comparable.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The crossings of the top are listed under ``[[crossing]]`` in ``signoff/delphos_tmo.toml``, each with its reason:
the two reset pins into their ``reset_sync``, the settings request, acknowledge and replay request, the Gaussian
access request and acknowledge, the status toggles and levels through ``sync_bit``, and as ``qualified`` the
settings image, the grain command registers, the Gaussian index and data both ways and the ``BIST_FAIL`` bits,
which those handshakes hold stable. The lane has one clock and no asynchronous input, so its configuration
lists none. With these entries the crossings check of the sign-off command (``--only crossings``, on
``6_2_final``) found no unlisted crossing at either level. At the top it passed 11 of 12 items, and the twelfth
is the stale pending row ``delphos_tmo:crossings``, which now covers nothing. The lane passed 2 of 2. The check
judges structure alone, so the stability of held data rests on the testbench's runs.

Seen failing
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad case
     - Failure printed
   * - ``scan_bad/tmo_lane.v``: a flop with its scan enable tied low in chain 0, chain 1 ending on
       ``u_sync.meta``, a flop on no chain
     - ``chain 0: 3 flops, known after 2 shifts, 256 bits compared, 110 wrong``, ``scan_in[1] ends on
       u_sync.meta``, ``1 scan flops are on no chain`` (``scan_bad/expected``)
   * - ``xreset_bad.patch``: the reset of ``pix_out_sof`` removed from a copy of the RTL
     - ``FAIL pix_out_sof unknown``
   * - ``targets_bad/``: a lane at 20.8% with only SLVT cells and a 12.07 um channel, a top with a lane in the
       wrong orientation, two wide plain channels, SRAMs turned or against a neighbour, and three pins on
       the wrong edge
     - the 15 lines of ``targets_bad/expected``
   * - ``flat_timing_bad.sdc``: 900 ps of setup and 300 ps of hold uncertainty on ``clk``
     - ``FAIL 4 of 4 checks``

Limits
~~~~~~

* The scan shift runs with zero delay, so it finds broken, misordered or mis-clocked chains, not hold
  violations in shift. Those are the sign-off command's timing of the shift mode.
* Capture is not simulated. Only the shift path of every flop is exercised.
* The four-state run covers reset and idle traffic. No beat is sent, so X that a first frame would bring out
  is not looked for.
* A channel is plain when no placement row enters it. A gap with rows in it is taken as placement area at any
  width.
* Flat timing before routing has no wire load and ideal clocks, so its figures are only a check of logic and
  boundary registers.

Release 2.0, the 1.1 GHz grade
------------------------------

The grade has release 1.1's RTL, testbench and cases unchanged, and the testbench is locked. The sign-off command
runs its twelve runs at the first clock's period from each grade's design file, 0.908 ns, so the half period is
454 ps exactly and ``gpixels_per_s`` is that of the simulated clock. Both grade runs passed the twelve runs on RTL
and, under gate simulation, on the synthesized and final netlists (4.4053 Gpixel/s, latency 22 cycles, the
522-cycle reset sequence), with mutants and coverage at the release's figures (``runs/2026-12-22-grade.rst``).

No RTL changed for the grade, so the cycle-by-cycle comparison with release 1.1's RTL over the twelve runs and a
sweep of resets was not needed and was not written; the design files of both grade levels name release 1.1's
patched sources. ``make checks-1g1`` runs the project's five checks on the grade's two levels, with its
constraints and views. CI runs the lock, design and bench checks of ``delphos_tmo_1g1`` and takes the grade's lane
through placement with its floorplan check, equivalence proof and the early checks of both grade levels.

Release 2.1, the ECO-ready base
-------------------------------

The base has release 1.1's testbench and cases unchanged, on release 1.1's RTL with the revision patch
(``eco/revision/rtl.patch``). The testbench reads ``ID`` as 0x544D0101 in the ``gauss`` and ``fabric_reset``
runs, and both base runs passed the twelve runs on RTL and, under gate simulation, on both netlists, with mutants
and coverage at the grade's figures (``runs/2026-12-23-base.rst``). The kit has no simulation model of its tie
cells, so the base's configurations give the models in ``models/cells/`` to the sign-off command (``[sim]``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - What it does
     - Bad case
   * - ``check-revision-rtl``
     - Every file of the patched copy but the register file, the design's file list and the new wrapper is
       release 1.1's byte for byte, and the patched register file is proved equal to release 1.1's at every port
       and register (induction over two steps), with the tie cells' models. Runs in CI.
     - the patched register file with a revision of 0x02, which the proof refuses at ``read_data``
   * - ``check-revision``
     - On copies of the base's routed netlist, each bit's net moves from its tie cell onto the open partner in
       turn, and ``ID`` is read through the AHB port by netlist simulation: 0x544D0101 unmoved, and that value
       with the moved bit inverted after each of the eight moves. The lanes are simulated from their RTL, since
       the ``ID`` path does not pass through them.
     - ``tests/cases/revision_bad.patch`` keeps release 1.1's bit-0 term; synthesized, it leaves bit 0's tie
       cell without a load, and the move of bit 0 reads 0x544D0101 (``check-revision-bad``, in CI)
   * - ``check-revision-trial``
     - The same reads on the trial's netlist, which must read 0x544D01FE unmoved.
     - as above
   * - ``check-spares-lane``, ``check-spares-top``
     - ``scripts/check_spares.py`` on the level's final layout: spare cells known by connection (inputs on tie
       cells, outputs open), counts by kind, every planned group whole, the largest distance from a logic cell to
       a group (20 um) and to a spare flop, the fabric within 30 um of the worst-served logic cell against the
       class of fix (8 flops, 40 gates, 8 buffers), spare flops on a clock tree with no clock gate above them and
       off the chains. It writes the spare list of the hand-off. The top is measured over its spine.
     - ``tests/cases/spare_bad/``: a group removed, and a spare input cut from its tie net, each made from the
       placed layout by ``scripts/spare_bad_case.py`` and failing with exactly its recorded lines (lane in CI)
   * - ``check-spares-used-bad``
     - The check's used mode (Used fabric, below) on a used fabric made from the base's routed top, which must
       pass, and on the cases made from it.
     - the cases of the table below
   * - ``check-spares-hold``
     - The used mode on release 2.2's final top with the list of the spares that its change took into use. It
       writes the list of the spares left.
     - as above

``make checks-spare`` runs the five project checks on the base's two levels, then the spare checks of both
levels and the revision check. The scan stitch, the floorplan check (``make check-floorplan-spare`` in CI) and
the scan check leave out spare flops and report them. The lane's fabric has a group to spare everywhere: with any
one of its 44 groups removed the reach and the class still hold (all 44 tried on the placed lane), so its bad case
fails on the group missing from the plan alone. In the top, 11 of 18 groups near the north edge break the class
when removed alone.

Used fabric
~~~~~~~~~~~

A metal-only change on the base takes spares into use and moves no cell, so its layout keeps every group in
place, short of the cells that the change took. Given the change's list of used spares (``--used``, a TSV of
instance, kind, role, the logic cells served joined by ``+`` and the distance, after any ``#`` lines), the
check knows the cells of a group by name rather than by connection. A listed spare must stand in a group
under its listed kind, drive a load and leave no input open, and a listed flop must be clocked from ``clk`` or
``hclk``, behind a clock gate or not. Every other cell of a group is held to a spare's connections as before,
so a used spare that the list leaves out fails on its loads, and so does a group's tie cell that drives logic.
The plan, the share and the reach count the used spares in, and a used spare counts as a logic cell, since a
later change may need to reach it.

The check reports the used spares by group, and the fabric left within 30 um against the class of fix at two
places: the worst-served of the cells that the change serves (a used spare that serves no listed cell stands
for itself), and the worst-served logic cell of the level. These counts leave the used spares out. A remainder
below the class is printed as a ``SHORT`` line and does not fail the check. A metal-only change can neither
add nor move a spare, so no change to the layout could clear such a failure, and the base has little margin
where its fabric is thinnest (2 flops, 4 gates and 2 buffers over the class at the top's worst-served cell).
A failure would therefore stop any change that draws on that corner, however sound. The class stays a hard
check of the placed fabric. With the used spares given back, every logic cell must still have the class
within 30 um, as in the base, so a layout that lost or moved fabric still fails. The remainder goes into the
release record, and the next change is planned against it.

The cases start from a used fabric that ``scripts/spare_bad_case.py`` makes from the base's routed top by the
recipe ``tests/cases/spare_bad/top_used.recipe``. The AO22 of group 40 drives input B of the AOI21
``_37343_``, and flop 0 of group 40 copies bit 0 of the register file's line event on that register's gated
``hclk`` and joins the scan chain between bits 12 and 0. The copy leaves out the fill, taps and wiring, which
the check does not read, and the eight runs take about a minute. Each case must print exactly its recorded
``SHORT`` and ``FAIL`` lines, and fail exactly when it records a ``FAIL`` line. The figures below are from
``make check-spares-used-bad`` on release 2.1's routed top.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - Case
     - Change to the used fabric
     - Lines printed
   * - ``top_used``
     - none
     - none, and the worst-served cell of the change (``_37343_``) has 13 flops, 62 gates and 14 buffers left
   * - ``top_used_short``
     - five gates of group 57, beside the sliver at the north edge, used as well
     - ``SHORT 1 logic cells have fewer than 40 spare logic gates left within 30 um, the fewest 39 at
       load_slew23615``, and the check passes
   * - ``top_used_unlisted``
     - the AO22 left off the list
     - ``FAIL output Y of spare_40_ao22 drives 1 pins, such as _37343_ B``, and its inputs A1 and A2 off its
       tie net
   * - ``top_used_output``
     - the AO22's output cut from the AOI21
     - ``FAIL spare_40_ao22 is listed as used and its output Y is open``
   * - ``top_used_clock``
     - flop 0's clock pin cut
     - ``FAIL spare_40_flop0 is listed as used and its clock pin CLK is open``
   * - ``top_used_input``
     - input B of group 40's free XOR2 cut from the tie net
     - ``FAIL input B of spare_40_xor2 is open``
   * - ``top_used_list``
     - a wrong header, a wrong kind, a spare listed twice, a served cell and a spare not in the layout, a logic
       cell, and a distance that is not a number
     - one ``FAIL`` line for each (``top_used_list.expected``)
   * - ``top_used_fabric``
     - group 57 removed, a logic input on group 40's tie-low net, and flop 0's scan enable open and its clock
       on a data net
     - ``FAIL`` lines for the group missing from the plan, the open input, the clock, the tie cell, 2 cells
       over 20 um from a group and 15 short of the class with the used spares given back, and the matching
       ``SHORT`` line

Limits
~~~~~~

* The proof of the revision patch covers the register file alone. The rest of the design rests on the files being
  byte-equal to release 1.1's.
* The revision check moves the bit's net in the netlist, not in the layout; the trial does the same in the layout
  and the sign-off command checks its routing, DRC, LVS and timing.
* The spare check measures distances between cell centres in a straight line, not along routes. Group
  makeup beyond the plan's list, and spare cells outside any group, are reported and do not fail it.
* The class of fix is derived from release 1.1's change. Release 2.2 is the first fix made with the fabric (6
  flops, 20 gates and one buffer).
* The used mode takes the list's served cell as the place of the change and does not check that the spare is
  wired to it. The listed distance is printed beside the measured one and is not compared.
* A used spare is held only to a load on its output, no open input and, for a flop, a clock. Its function,
  and the reset, enable and scan joins of a used flop, are not checked by the spare check.
* The used mode's cases run on a copy of the routed top without fill, taps and wiring. The check's reading
  of a routed layout is exercised by ``check-spares-top``.
* A list that names no spare of the layout fails the check, and no case shows it.
* Neither ``check-spares-hold`` nor ``check-spares-used-bad`` runs in CI, since both read the base's routed top,
  which CI does not build. ``make checks-hold`` runs both.

Release 2.2, curve hold
-----------------------

Release 2.2 is release 2.1's top with ``CURVE_HOLD`` and ``ID`` 0x544D0102, changed by metal alone. The patches in
``eco/curve_hold/`` apply to a copy of release 2.1's sources: the RTL, the model, the testbench and the cases. The
sign-off command holds the edited top's final netlist to a synthesis of the patched RTL (``equiv``) and to the
patched RTL (``rtl``), so the project does not prove the change again; the checks below cover what those two do not.
They run at release 2.2's commit, since release 2.3 took the changes on routed tops out of the build and CI.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - What it does
     - Bad case
   * - ``check-hold-compare``
     - Release 2.1's testbench and cases on the release 2.1 and 2.2 RTLs, with a port trace bound into the
       testbench (``scripts/cycle_trace.sv``), compared edge for edge by ``scripts/cycle_compare.py``:
       ``pix_out_*``, ``pix_in_ready``, ``irq``, ``hrdata``, ``hreadyout`` and ``hresp``. The two ``ID`` reads may
       differ in bits 7 to 0 alone, and the trace stops if any copy of ``CURVE_HOLD`` is ever set.
     - a copy that gates every frame's completion, and one whose ``CLIP_LIMIT`` reads bit 16 as 1
       (``check-hold-compare-bad``)
   * - ``check-base-window``, ``check-hold-window``
     - ``tests/unit/base_window_tb.sv`` cuts a held frame with an early ``sof`` one, two and three cycles after
       the ``eol`` that ends tile row 2, with an image of another clip limit and tile size waiting, and reads the
       row's request registers and every builder word. On release 2.2 ``build_hold`` follows the row's own frame
       at all three delays and the held row writes nothing.
     - the request registers loaded a cycle late, which takes the next frame's values at two cycles too
       (``check-base-window-bad``)
   * - ``check-revision-hold``
     - The revision check on release 2.2's routed netlist: 0x544D0102 unmoved, and each moved bit read inverted.
     - as for the base
   * - ``check-hold-signals``
     - The existing nets that the gate list reads carry the RTL's signals (``wdata[16]``, ``hrst_n``,
       ``read_after_write`` and its complement, the decoded ``CLIP_LIMIT`` read), on 256 random patterns of the
       base's routed netlist in each of three simulations, two of them biased to the decoded address.
     - the register's reset read from a net of the other polarity
   * - ``check-hold-edits``
     - The committed edit list and list of used spares are those that ``flow/metal_eco_map.py`` makes from the
       gate list and the base.
     - none: the lists are generated files
   * - ``check-metal-eco-bad``
     - Gate lists that the mapper must refuse and edit lists that the metal-only stage must refuse before it
       routes, on the base's lane.
     - six cases in ``tests/cases/metal_eco_bad/``, each failing with its recorded message
   * - ``check-spares-hold``
     - The spare check's used mode on the release's top (Used fabric, above).
     - ``check-spares-used-bad``

Release 2.2 testbench
~~~~~~~~~~~~~~~~~~~~~

The model, the testbench and the cases of release 2.2 are ``eco/curve_hold/model.patch``, ``tb.patch`` and
``cases.patch``, applied after the RTL patch. The model takes ``CURVE_HOLD`` from bit 16 of ``CLIP_LIMIT``, which
reads back with bits 31 to 17 at 0, and ``ID`` is 0x544D0102. A held row takes the builder's time and clears its
bank like any other, but the frame store keeps its words, and a held frame leaves ``curves_ready`` as it found it.
The model builds a row at its own last ``eol``, so the row follows its own frame also when an ``sof`` comes in the
next cycle. It stops with ``ModelError`` on a case in which a row that is not held ends in the cycle before an early
``sof`` whose image has another clip limit or tile size, a case that release 2.2's model leaves out. Nine unit tests were added, and the unit tests (51) and the fraction check of ``check-model``
pass.

We added op 11 for the early ``sof`` cases. It replaces the blanking before beat ``when``, which must follow an
``eol``, with ``data`` idle cycles, and it must be the first op at its beat. With attribute bit 0 it must be the only
op there, and the testbench fails unless the beat is taken exactly ``data + 1`` edges after the ``eol`` before it.
It prints the gap, for example ``run early_sof: beat 3946 taken 1 cycle after the eol before it, with sof``. The
model refuses attribute bit 0 where the documents let the block hold the beat: after a refill ``eol``, in a run with
stalls or gaps, and at an ``sof`` that a generation or the row-8 build may hold.

The new cases sit in six of the twelve runs. New frames have 8-pixel tiles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Run and what it checks
   * - hold over two frames, release, a transfer that sets the bit mid-frame
     - ``stalls``. The commit in line 5 of frame 1 sets the bit, and frame 1 still writes the rows it ends after
       it. Frames 2 and 3 are held and map with frame 1's curves. The release is committed in frame 3 and applies
       at frame 4, which still maps with frame 1's curves and builds. Frame 5 (6 lines) maps with rows 0 to 2 of
       frame 4. Frame 4 starts 1,500 cycles after frame 3, because the model's 820-cycle bound a row is longer
       than a row of 2-line tiles.
   * - hold from reset
     - ``fabric_reset``. The image that is committed while ``rst_n`` is low sets the bit. Frame 2 and a new
       6-line frame 3 keep the identity curve. After the fabric reset ``CLIP_LIMIT`` reads 0x0000FFFF while
       the core keeps its hold.
   * - hold across MBIST
     - ``bist``. The commit in line 2 of frame 1 sets the bit, so frame 2 is held and MBIST runs under the hold
       (``BIST_FAIL`` reads 0). Frame 3, held after the test, keeps the identity curve. The release is committed in
       frame 3, and a new 4-line frame 4 keeps the identity curve. Frame 4 starts after 1,000 idle cycles instead
       of the run's 10,000.
   * - core reset in a held frame
     - ``core_reset``. Frame 1 is held when ``rst_n`` falls, and the replayed image holds. Frame 2 keeps the
       identity curve and sets no ``curves_ready``, so a new 6-line frame after it keeps it too. Image D clears
       the bit.
   * - early ``sof`` in a held frame, 1, 2 and 3 cycles after the ``eol``
     - ``early_sof``. After frame 4 come three held frames of 2-line tiles. Each is cut by an ``sof`` 1, 2 and 3
       cycles after the ``eol`` that ends row 1 (op 11). The released frame that follows has 6-line tiles and maps
       row 1 from the store more than 820 cycles after that ``eol``, so a wrongly written row would be there. The
       first two released frames are cut in line 5 by the next held frame.
   * - read right behind a write, field mask, ``ID``
     - ``gauss``. 0x00010100 is written and read back in the next address phase, and 0xFFFFFFFF reads back as
       0x0001FFFF. ``ID`` reads 0x544D0102 in ``gauss`` and ``fabric_reset``.

On release 2.1's RTL the six changed runs fail and the other six pass. On release 2.2's RTL all twelve pass. Each
fault below was planted alone in a copy of the patched RTL, and all twelve runs were run on it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Fault
     - Runs that failed
     - First message
   * - frame store write enable without the hold term
     - ``stalls``, ``early_sof``
     - ``run stalls: output beat 1728 differs from expected.hex`` (first beat of frame 3, Y 0 for 256)
   * - ``curves_complete`` without the hold term
     - ``core_reset``, ``fabric_reset``, ``bist``
     - ``run core_reset: output beat 1454 differs from expected.hex`` (frame after the held frame 2, Y 64 for
       673); ``bist`` at beat 2304, ``fabric_reset`` at beat 1539
   * - histogram engine request taking the input stage's active hold instead of the late copy
     - ``early_sof``
     - ``run early_sof: output beat 4074 differs from expected.hex`` (line 4 of the frame after the 1-cycle cut,
       pixel 3 Y 1023 for 1001)

Only the 1-cycle cut shows the third fault, as the request's timing predicts. In a copy of the model with the
wrong write forced at each cut alone, the 2- and 3-cycle cuts change beats 4372 and 4670, so those cases would show
the fault if it acted there.

The testbench's guards on op 11 were seen failing on edited copies of the cases. An exact op 11 moved in front of a
refill gave ``beat 3850 was taken 259 cycles after the eol before it, not 1``. A second op at the beat of an exact
op 11 failed, and so did an op 11 that was not first at its beat.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14

   * - Run
     - Cycles, 2.1
     - Cycles, 2.2
     - Mean time, 2.1
     - Mean time, 2.2
   * - ``stalls``
     - 24,740
     - 43,653
     - 1.95 s
     - 3.04 s
   * - ``core_reset``
     - 32,820
     - 35,666
     - 2.28 s
     - 2.82 s
   * - ``fabric_reset``
     - 28,942
     - 31,790
     - 2.01 s
     - 2.39 s
   * - ``bist``
     - 83,196
     - 85,542
     - 6.32 s
     - 5.25 s
   * - ``early_sof``
     - 71,573
     - 85,665
     - 5.00 s
     - 7.04 s
   * - ``gauss``
     - 27,715
     - 27,725
     - 1.96 s
     - 2.27 s
   * - twelve runs
     - 832,216
     - 873,271
     - 64.7 s
     - 69.2 s

The other six runs have the same cycles as before. The times are the means of three alternating rounds of the
bench script on release 2.1 and release 2.2 at a load average of 4 to 12, so only the cycles compare closely.
The typical cycles of the generator add up to 944,438.

Limits:

* The third fault shows only at the 1-cycle cut. A late copy that is late by more than one cycle was not planted.
* Frame 5 of ``stalls`` checks rows 0 to 2 of the released frame's curves alone.
* In ``fabric_reset`` the core's hold after the fabric reset is seen only as the identity curve of frame 3. No
  fault that drops the core's hold at a fabric reset was planted.
* That a held write takes no cycle from the loader is not measured. Only the existing latency and ready checks
  see the refills after held rows.
* The guard against an exact op 11 whose beat is never taken was not seen failing, since the beat timeout comes
  first.
* The 2.2 runs above are RTL runs. No gate-level run of release 2.2 was made here.
* The cases cut held frames after tile row 1, not 0, 2, 4 or 6. An early ``sof`` right after those rows meets the
  next frame's row 0 in the same histogram bank, and the specification says that the ``sof`` is held only for row 8,
  so the model treats the next frame's row 0 as unknown there and no case goes there.

The metal-only stage itself stops on any cell or fill cell that was added, removed, moved, resized or swapped, on
a route that ends with violations, on wiring or antenna faults, and on a net with other than one driver; the wire
comparison that follows it fails on any net whose wires changed without being in the edit list
(``flow/metal_eco_wires.py --strict``). The last was seen failing four times while the change was made: once on a
net whose escaped name the comparison did not read as listed, and three times on nets beside the change whose jogs
the router moved (run record *Release 2.2*).

``make checks-hold`` runs the five project checks on the release's top with the base's lane, then the checks of the
table above that read the layout.

Release 2.3, port fixes
-----------------------

Release 2.3 is release 2.2's function with seven faults at the ports mended in the RTL and ``ID`` 0x544D0103. The
patches in ``eco/port_fix/`` apply to a copy of release 2.2's sources: the RTL with the design file, the model and
generator, the cases, and one unit testbench. The top is laid out again, so every sign-off check runs on it,
``rtl`` and ``equiv`` included. The new cases were written from the documents by a writer who did not write the
RTL change, and each was run on release 2.2's RTL first.

The model follows the documents where release 2.2's model stopped or took another reading:

* After an early ``sof`` the row-0 refill waits for the row in build, so the next frame maps with the rows that the
  builder completed. The model refused such a case before.
* A row ended in the cycle before an early ``sof`` is built with its own frame's clip limit and tile size. The
  refusal of that case is gone.
* A transfer in flight at a fabric reset reaches the core whole, grain command included.
* MBIST cancels a pending or running generation, without ``GRAIN_DONE``, and cancels a grain command that reaches
  the core while the test is pending or runs. A generation that may or may not have ended at the test's start
  stops the model as ambiguous.

The unit tests are 58 (``make check-fix-model``). The generator writes the twelve runs of release 2.2 byte for byte
but for the ``ID`` reads of ``gauss`` and ``fabric_reset``, which expect 0x544D0103, and six new runs.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Run
     - What it drives and checks
     - First fault on release 2.2's RTL
   * - ``early_sof_refill``
     - ``TILE_W`` 16, ``TILE_H`` 4. Frame 2 is cut after tile row 0, and the next ``sof`` is taken exactly 301
       cycles after that row's last ``eol`` (exact op 11). Frame 3 must map with frame 2's row 0, which differs
       from frame 1's in all 16 tiles, and frame 1's other rows.
     - beat 2562, frame 3's line 0, on the pixels that weigh an odd tile
   * - ``sof_eol_line``
     - ``TILE_W`` 8, 420 cycles of blanking. Line 0 of every frame is one beat with ``sof`` and ``eol``. The image
       with ``TILE_H`` 2 applies at frame 2's one-beat line, which must load row 1. Frame 3 is cut, so frame 4
       starts with an early ``sof`` that carries ``eol``.
     - beat 1154, frame 2's line 2, the first line that weighs row 1
   * - ``request_window``
     - Tile row 2 of frame 2 ends with an ``eol`` that starts no refill, and the early ``sof`` of an image with
       another clip limit and ``TILE_H`` is taken one cycle later. Frame 3 weighs row 2 from the store before it
       builds its own.
     - beat 1857, frame 3's line 10
   * - ``grain_queue``
     - Generation A at lag 0 with no frame in progress, command B queued behind it, and an ``sof`` offered during
       A. The ``sof`` must wait for B, and the frame must take B's template and seed.
     - beat 0 (the ``sof`` was taken as B started)
   * - ``bist_cancel``
     - A grain command and then MBIST requested during a frame, and again with the generation already running
       and no frame. Compared ``STATUS`` reads after each test expect ``BIST_DONE`` alone.
     - ``op 39: read of 0x0008 returned 0x00000404, expected 0x00000002``
   * - ``fabric_reset_access``
     - Four fabric resets alone, each followed by Gaussian table writes and reads and a ``STATUS`` read in the first
       and fourth ``hclk`` cycles after the rise (op 0B), all compared.
     - ``AHB write of 0x200c got ERROR, expected OKAY``

``tests/unit/fabric_reset_unit_tb.sv`` runs the control unit alone against a behavioural generator and table, with
``hclk`` at 2.026 ns so that its trials meet the crossings at many phases. It cuts ``COMMAND`` = 3 with ``hresetn``
falling in the address phase, in the data phase and one to four cycles after, four trials each, and requires the
image and the grain command together, as written, or neither, and whole from the data phase on. It then makes one
access in each of the first six ``hclk`` cycles after a fabric reset: a ``STATUS`` read and a table read and
write, each after a reset of its own. The top-level testbench cannot cut a write, since its op 05 ends the data
phase first. On release 2.3's RTL it checks 853 conditions with no error. On release 2.2's it gives 24 errors: the
four data-phase trials torn (image as written, grain command at reset values) and cycles 1 to 4 with ERROR and
``STATUS`` 0x00000100, as the fault report saw.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it does
     - Bad case
   * - ``check-fix-runs``
     - The six new runs with release 2.3's testbench and cases (the simulator, four states): on release 2.3's RTL
       each must pass, and on release 2.2's each must fail at the first fault recorded in
       ``tests/cases/fix_faults/expected``. Runs in CI.
     - release 2.2's RTL; a record that names no fault fails the check (seen with a placeholder record)
   * - ``check-unit-fix``
     - The unit testbench on release 2.3's RTL, which must pass, and on release 2.2's, which must fail at its
       recorded first error. Runs in CI.
     - release 2.2's RTL; an empty record fails the check (seen)
   * - ``check-fix-cases``
     - The committed cases patch is what the patched generator writes over release 2.2's cases. Runs in CI.
     - none: the patch is a generated file
   * - ``check-fix-model``
     - The model's unit tests and the fraction check on the patched copy. Runs in CI.
     - as for release 1.0's model
   * - ``checks-fix``
     - The five project checks on the release's top with the base's lane, the spare checks of both levels on the
       release's plan, and the revision check at 0x544D0103.
     - those of each check

The sign-off command's bench takes twelve runs at most, so the release's configuration keeps release 2.2's twelve,
and ``make check-fix-runs`` runs the six new ones. The sign-off's gate-level runs, mutants and coverage therefore use
the twelve, and the netlists are held to the RTL by its ``rtl`` and ``equiv`` checks. All eighteen runs pass on
release 2.3's RTL in ``scripts/run_bench.sh`` (Verilator) as well.

Limits:

* ``grain_queue`` drives the ``sof`` that waits at the port between frames. The held early ``sof`` that the same
  mend covers is not driven, and both commands are at lag 0.
* ``bist_cancel`` bounds ``BIST_DONE`` only by the model's window for the test (20,480 to 30,000 cycles), and no
  ``STATUS`` read falls during a test. A grain command sent while MBIST is pending or runs is covered by the model's
  tests alone.
* ``fabric_reset_access`` reaches the first and fourth ``hclk`` cycles after the rise; the unit testbench covers one
  to six. The event mask right after a fabric reset is checked by neither.
* The unit testbench cuts ``COMMAND`` = 3 only. With ``hresetn`` falling in the address phase release 2.2 drops the
  write although its data phase ends OKAY; the documents allow that (not at all), and release 2.3 does the same.
* ``request_window`` changes ``TILE_H`` and the clip limit together and sees row 2 through blended pixels only.
  ``early_sof_refill`` holds one gap (the generator's ``--variant`` option writes others: release 2.2 fails from 0
  to 450 cycles and passes from 600 on), and ``sof_eol_line`` covers ``TILE_H`` 2 alone. On release 2.2 the run
  stops in frame 2, so its frame 4 is reached only on release 2.3.
* The model does not stop on an ``sof`` offered while a grain transfer is still crossing between frames, although
  the RTL can take that ``sof`` before the command arrives.

Release 2.4, status order
-------------------------

Release 2.4 is release 2.3's function with the order of levels and events in ``STATUS`` mended in the RTL and ``ID``
0x544D0104. The patches in ``eco/status_order/`` apply to a copy of release 2.3's sources: the RTL, the model's ``ID``
and its two tests that read it, the cases, and one testbench. The top is laid out again, so every sign-off check
runs on it, ``rtl`` and ``equiv`` included. The generator writes release 2.3's eighteen runs byte for byte but for
the ``ID`` reads of ``gauss`` and ``fabric_reset``, which expect 0x544D0104 (``make check-order-cases``).

The rule under test is the interface's: ``TEMPLATE_VALID`` keeps its value during MBIST and reads 0 from the first
``STATUS`` read that shows ``BIST_DONE``, and ``BIST_FAIL_ANY`` gives the test's result from that read on. The
top-level testbench cannot check it. Its ``STATUS`` poll (op 07) compares no bit of the reads that it makes, and a
compared read (op 02) expects one fixed value, so a case folder cannot see the one read in which a level lags its
event, and the testbench is locked. ``tests/unit/status_order_unit_tb.sv`` checks it instead. It was written from the
interface by a writer who did not write the RTL change, and it was run on release 2.3's RTL first.

The testbench drives the top's AHB port with no pixels, ``hclk`` at 2.026 ns and ``clk`` at 0.908 or 1.0 ns
(``+period_ns``). Each of its ten trials loads the Gaussian table, writes a settings image with ``TILE_W`` 8 and
``TILE_H`` 2 and ``COMMAND`` = 3, reads ``STATUS`` in every ``hclk`` cycle until ``GRAIN_DONE``, clears the events,
writes ``COMMAND`` = 4 and reads ``STATUS`` in every cycle until ``BIST_DONE`` and eight reads beyond. Every read is
compared:

* A read more than four reads before the first one that shows the event must show the old ``TEMPLATE_VALID`` and
  ``BIST_FAIL_ANY``. The test ends at a ``clk`` edge inside the core, and its event reaches ``STATUS`` three to five
  ``hclk`` edges later, so only the last four reads before it can fall after the end. They may show either value,
  but a level that has changed must not change back.
* The first read that shows the event, and every read after it, must show the new values. After MBIST that is
  ``TEMPLATE_VALID`` 0 and the test's result, after a generation ``TEMPLATE_VALID`` 1.
* ``BIST_FAIL`` must read the previous result before the test and the planted macro's bit after it. Trials 5 and 6
  plant a stuck-at fault in macro 2 and macro 20 (a frame store macro, then a lane bank), and trial 7 passes
  behind them, so ``BIST_FAIL_ANY`` rises, stays and falls.

The test ends a fixed number of ``clk`` cycles after the edge that takes the request, so the testbench sets the
phase at which the end meets ``hclk`` by waiting before each request until the distance from the last ``clk`` edge
to the request's ``hclk`` edge is within 1/40 of a ``clk`` period of its target. The ten targets cover one ``clk``
period. ``make check-unit-order`` runs the testbench at both periods on release 2.4's RTL, which must pass with no
error, and on release 2.3's, which must fail at the first error recorded in ``tests/cases/order_faults/expected``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - RTL and period
     - Result
     - First error
   * - release 2.4, 0.908 ns
     - 10 trials, 220,589 reads, 0 errors
     - none
   * - release 2.4, 1.0 ns
     - 10 trials, 242,904 reads, 0 errors
     - none
   * - release 2.3, 0.908 ns
     - 6 errors: ``TEMPLATE_VALID`` 1 in the first ``BIST_DONE`` read of trials 3, 4, 7 and 10, the old
       ``BIST_FAIL_ANY`` in trials 5 and 7
     - trial 3, read 10,911 returned 0x00000402
   * - release 2.3, 1.0 ns
     - 9 errors: ``TEMPLATE_VALID`` 1 in trials 1, 2, 3, 5, 6, 8 and 9, the old ``BIST_FAIL_ANY`` in trials 5 and 7
     - trial 1, read 12,016 returned 0x00000402

On release 2.4 ``TEMPLATE_VALID`` falls two reads before the first ``BIST_DONE`` read in every trial, inside the
window. A copy of the testbench with a window of one read failed on release 2.4 with 10 errors, so the window's
check was seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it does
     - Bad case
   * - ``check-unit-order``
     - The read order testbench at 0.908 and 1.0 ns on release 2.4's RTL, which must pass, and on release 2.3's,
       which must fail at its recorded first error. Runs in CI.
     - release 2.3's RTL; a missing or empty record fails the check
   * - ``check-order-runs``
     - Release 2.3's six new runs on release 2.4's RTL with its testbench and cases, each of which must pass. The
       sign-off bench takes twelve runs at most. Runs in CI.
     - none of its own, the runs' faults are those of ``check-fix-runs``
   * - ``check-order-cases``
     - The committed cases patch is what the patched generator writes over release 2.3's cases. Runs in CI.
     - none: the patch is a generated file
   * - ``check-order-model``
     - The model's unit tests and the fraction check on the patched copy. Runs in CI.
     - as for release 1.0's model
   * - ``checks-order``
     - The five project checks on the release's top with the base's lane, the spare checks of both levels on the
       release's plan, and the revision check at 0x544D0104.
     - those of each check

Limits:

* The testbench reads ``STATUS`` from the request on, with no pixels. MBIST behind a frame, a core or fabric reset
  during the test, ``COMMAND[2]`` and ``irq`` are not driven or compared there. The window of four reads comes from
  the interface's figure of three to five ``hclk`` edges, not from a view of the core's edge.
* The phases are those that the request can produce, one ``clk`` period at ten points, with ``hclk`` at 2.026 ns
  alone. The order itself rests on the crossing's structure, which the specification gives (Settings crossing and
  configuration bus).
* Faults are planted in macros 2 and 20 alone. The testbench was not run in Verilator.
