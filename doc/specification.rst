Delphos-TMO specification
=========================

Delphos-TMO maps a 10-bit PQ YCbCr 4:4:4 stream to 10-bit SDR at four pixels per cycle of a 1.0 GHz clock,
and adds AV1 luma film grain after the tone curve. Each pixel is tone-mapped by a blend of four local curves,
one for each of the nearest tile centres, weighted by distance to the centres and by the difference between
the pixel's luma and each tile's mean luma. The curves of a frame are built from its own histograms and used in
the next frame. The SoC carries two copies, one per video plane.

This document is the specification from which the RTL, the reference model (``model/``) and the testbench are
written. Ports and registers are in the interface document. Every formula below is exact: the model and the
RTL must agree bit for bit. ``W`` is ``WEIGHT_BITS``, 11 in this release (see Sizing).
Integer division ``/`` truncates, ``>>`` is an arithmetic shift (it rounds toward minus infinity on signed
values), and ``clamp(x, lo, hi) = min(max(x, lo), hi)``.

Structure
---------

=================  ================  ============================================================================
level              module            contents
=================  ================  ============================================================================
top                ``delphos_tmo``   input stage, histogram engine, curve builder, frame store, loader, grain
                                     generator, grain fetch, output stage, AHB-Lite slave and register file,
                                     settings crossing, configuration bus, MBIST controller; 11 SRAMs
lane partition     ``tmo_lane``      the per-pixel datapath of one pixel of every beat; 4 SRAMs;
                                     instances ``u_lane0`` to ``u_lane3``
=================  ================  ============================================================================


Lane ``k`` processes pixel ``k`` of every beat.

Memories
~~~~~~~~

============================  =====  =========================  ==========================================================
memory                        count  macro                      contents
============================  =====  =========================  ==========================================================
lane curve bank               16     ``fakeram7_256x34``        per lane, bank ``(p, q)`` for tile-row parity ``p`` and
                                                                tile-column parity ``q``: 8 tiles of 32 segment words
histogram bank                2      ``fakeregfile_128x64``     16 tiles of 32 bins of 16 bits, four bins a word
frame store                   3      ``fakeram7_2048x39``       144 tiles of 32 segment words
Gaussian table                2      ``fakeram_256x64``         2048 signed 12-bit entries, four a word
grain template                4      ``fakeram_256x64``         73 x 82 signed 10-bit samples, six a word
============================  =====  =========================  ==========================================================

A segment word is 34 bits: level ``[11:0]``, slope ``[23:12]`` and the tile's mean luma ``[33:24]``.
In the frame store it takes bits ``[33:0]``. Bits ``[38:34]`` are written as zero and never read.

Clocks and resets
-----------------

``clk`` (1.0 ns) clocks the pixel path, all 27 SRAMs, both levels' logic and MBIST. ``hclk`` (2.0 ns) clocks the
AHB-Lite slave and the register file. The two are asynchronous. In scan shift both are driven at 10 ns.
``rst_n`` and ``hresetn`` each pass a two-flop synchronizer (``reset_sync``) in their own domain. Every register
has a synchronous reset or none, because the kit's scan flops have no asynchronous reset. The core reset is
registered once more in the spine and drives each lane's ``rst_n``.
What a reset of each domain alone does is given in the interface document.

Release 2.0 is the 1.1 GHz grade of release 1.1, with ``clk`` at 0.908 ns and ``hclk`` unchanged. Every figure in
cycles below holds for it as written, and its function and port behaviour are release 1.1's cycle for cycle.

Positions and fractions (input stage)
-------------------------------------

The input stage counts beats ``b`` since the last ``eol`` and lines ``l`` since ``sof``, and gives pixel ``k`` of the
beat the column ``x = 4b + k``. With ``TW`` = TILE_W and ``TH`` = TILE_H, tile column ``c`` covers
``[c*TW, (c+1)*TW)`` and has its centre at ``xc(c) = c*TW + TW/2``. Because ``TW`` is a multiple of 8, every centre
falls on pixel 0 of a beat, so the four pixels of a beat always share one centre interval.

For each pixel:

* Left of ``xc(0)``: ``c0 = 0``, ``c1 = 1``, ``edge_x = 1``.
* From ``xc(15)`` on: ``c0 = 15``, ``c1 = 14``, ``edge_x = 1``.
* Otherwise ``c0 = (x - TW/2) / TW``, ``c1 = c0 + 1``, ``edge_x = 0``, and
  ``fx = min((x - xc(c0)) * INC_X >> 10, 2^W - 1)``.

``fx`` is 0 wherever ``edge_x`` is 1. The hardware forms ``(x - xc(c0)) * INC_X`` with a saturating accumulator
that restarts at 0 at each centre and adds ``4 * INC_X`` a beat, and ``k * INC_X`` for pixel ``k``, so no divider and
no multiplier is needed. Software programs ``INC_X = ceil(2^(W+10) / TW)``, with which the largest fraction before
a centre is within one step of full scale and never wraps (for ``TW`` up to 1016 at ``W`` = 10).
Rows follow the same rules with ``l``, ``TH``, ``yc(r) = r*TH + TH/2``, rows 0 to 8, ``INC_Y`` and ``edge_y``, giving
``r0``, ``r1`` and ``fy``. ``TH`` is even.

The lane receives ``px = c0 & 1``, ``py = r0 & 1``, ``fx``, ``fy``, the edge flags, and the bank indices
``col_even = ce >> 1`` and ``col_odd = co >> 1``, where ``ce`` is whichever of ``c0`` and ``c1`` is even and ``co`` the other.

Lane datapath
-------------

For each beat that is valid, lane ``k`` takes ``Y``, ``Cb``, ``Cr`` (10 bits each) and the fields above, and computes
the four tiles ``(p, q)`` for ``p, q`` in ``{0, 1}``: row parity ``p`` is row ``r0`` when ``p = py`` and ``r1`` otherwise, and
column parity ``q`` is ``c0`` when ``q = px`` and ``c1`` otherwise.

Bank read
~~~~~~~~~

Bank ``(p, q)`` is read at address ``{col_q, Y[9:5]}`` (``col_0 = col_even``, ``col_1 = col_odd``). Each returns
``level_pq``, ``slope_pq`` and ``mean_pq``. With ``f = Y[4:0]``:

* curve value ``v_pq = min(level_pq + ((slope_pq * f) >> 5), 4095)``
* range distance ``d_pq = |Y - mean_pq|``
* range weight ``rw_pq = max(RANGE_WEIGHT[d_pq >> 6], floor)``, with ``floor = max(RANGE_FLOOR, 1)``

Spatial weights
~~~~~~~~~~~~~~~

``fxe = edge_x ? 0 : fx`` and ``fye = edge_y ? 0 : fy``. Column weights: ``wx_q = 2^W - fxe`` for ``q = px`` and
``wx_q = fxe`` otherwise. Row weights ``wy_p`` alike from ``py`` and ``fye``. Spatial weight
``s_pq = (wx_q * wy_p) >> W``, from 0 to ``2^W``.

Blend
~~~~~

* ``w_pq = rw_pq * s_pq`` (``2W + 1`` bits, carried at full width)
* ``S = sum w_pq``, ``N = sum w_pq * v_pq``, ``P = sum w_pq * slope_pq``

The four spatial weights sum to at least ``2^W - 3``, and every range weight is at least 1, so ``S >= 2^W - 3``.
The model asserts ``S >= floor * sum s_pq`` for every pixel. This is why a highlight over dark tiles, or a picture
corner where one tile carries all the spatial weight, never gives a zero sum.

Reciprocal
~~~~~~~~~~

``recip(X)`` for an integer ``X >= 1`` gives the exponent ``e`` and a 21-bit ``r1`` with ``1/X`` close to
``r1 * 2^-(20+e)``:

#. ``e`` is the index of the leading one of ``X``.
#. ``m = X << (15 - e)`` if ``e <= 15``, else ``m = X >> (e - 15)``. So ``2^15 <= m < 2^16``.
#. ``i = (m >> 9) & 63`` and ``r0 = SEED[i] = 2^17 / (2i + 129)`` (a 64-entry constant table, 514 to 1016).
#. ``t = m * r0`` and ``u = 2^26 - t`` (one Newton step, ``u`` is positive).
#. ``r1 = (r0 * u) >> 15``.

Normalization
~~~~~~~~~~~~~

With ``(e, r1) = recip(S)`` and ``sh = e - 15``, shift ``N`` and ``P`` alike: ``Nn = N >> sh`` and ``Pn = P >> sh``
when ``sh >= 0``, else ``N << -sh`` and ``P << -sh``. Then

* ``y12 = min((Nn * r1 + 2^34) >> 35, 4095)``, the tone-mapped luma with two fraction bits
* ``slope_b = min((Pn * r1 + 2^34) >> 35, 4095)``, the weight-blended local slope

Both round, so that where every weighted tile has the same curve value the result is that value exactly
(truncation gives one less, because ``r1`` lies slightly below ``2^35 / m``).
* ``y10 = min((y12 + 2) >> 2, 1023)``

Chroma
~~~~~~

``ratio = 256`` (1.0 with 8 fraction bits) when ``Y < max(RATIO_FLOOR, 1)``. Otherwise, with ``(e, r1) = recip(Y)``,
``ratio = min((y12 * r1 + 2^(e+13)) >> (e + 14), RATIO_MAX)``, rounded so that the identity curve gives a
ratio of exactly 256 for every ``Y`` (truncation gives 255 and moves chroma one code toward 512). For ``C`` in Cb and Cr:
``c = 512 + (((C - 512) * ratio) >> 8)``, then ``c = clamp(c, 0, 1023)`` and ``c = clamp(c, CHROMA_CLIP_LO, CHROMA_CLIP_HI)``.

Grain
~~~~~

``g`` is the signed 10-bit grain sample of the pixel (0 when grain is off for the frame). The scaling function is
linear between 17 points at input luma ``64i``: with ``i = Y >> 6`` and ``j = Y & 63``,
``sc = SP[i] + (((SP[i+1] - SP[i]) * j) >> 6)``. Then

* ``gs = (g * sc + 2^(n-1)) >> n`` with ``n = 8 + SCALE_SHIFT``
* ``gt = (gs * slope_b) >> 7`` (slope 128 is a gain of 1, the identity curve's slope)
* ``yo = clamp(clamp(y10 + gt, 0, 1023), LUMA_CLIP_LO, LUMA_CLIP_HI)``

The lane outputs ``yo`` and the two chroma values.

Bank ports
~~~~~~~~~~

Each bank serves the lane's memory test, the refill and the stage-1 read, in that order of priority. A bank is
read only for a valid beat, so the outputs of a bubble are undefined (its tags are defined). The bank clock stops
with the pipeline, so that a beat held in stage 1 keeps its read data. A refill therefore needs lane stages 0 and 1
to hold no valid beat: ``ld_en`` may rise at the earliest in the third spine-enabled cycle after the last valid
beat was presented, and the next valid beat may be presented in the cycle after the last ``ld_en``.

Settings in the lane
~~~~~~~~~~~~~~~~~~~~

The lane's settings are the configuration entries of the interface document. A ``RANGE_FLOOR`` or
``RATIO_FLOOR`` of 0 is stored as 1. Each pipeline stage that uses a
setting reads the active copy, and switches from the pending to the active copy when a beat with ``sof`` and
``switch`` passes it. A frame therefore sees one image in every stage of every lane.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

=====  ==================================================================================
cycle  lane stage
=====  ==================================================================================
0      input register (all ``in_*`` ports)
1      bank address from registered luma segment and column index, parity selection, macro access
2      curve values, range distances, spatial weights
3      range weights
4-5    ``w_pq`` (multipliers split over two stages)
6-7    ``w_pq * v_pq``, ``w_pq * slope_pq``, ``S``
8-16   sums, reciprocal, normalization, ratio, chroma, grain scaling (in parallel where the data allows)
17     add and clip
18     output register
=====  ==================================================================================

The stage-1 path is exactly one cycle: from the input register through the address mux into the macro.
The other rows are a plan. The RTL may move work between stages 2 and 17, but the lane's latency from
input register to output register is exactly 18 cycles. The input stage and distribution take 2 cycles and the
collection and output register 2, so a beat appears at ``pix_out`` 22 cycles after the cycle it was accepted in,
against the 24-cycle limit.

Every lane stage is enabled by the lane's registered copy of ``in_advance``, through one clock gate for each stage
group (``clock_gate``, test enable from ``test_mode``). The spine registers that feed the lanes use the spine copy,
one cycle earlier. This is safe because the lane copy is the spine copy delayed by exactly the one register
between them: at a stall the lane takes one more beat, and at a restart it waits one cycle longer.
Every top register fed by lane outputs uses the lane's copy (delayed the same way), so no beat is lost or repeated.

Histogram engine
----------------

One luma sample a cycle is taken: pixel 0 of every accepted beat, every line. Its bin is ``Y >> 5`` and its tile
column ``c = x0 / TW`` for ``x0 = 4b``. Line ``l`` of tile row ``r = l / TH`` accumulates into bank ``r & 1``, at word
``8c + (bin >> 2)``, field ``bin & 3`` (bits ``16*field + 15`` down to ``16*field``). Counts saturate at 65535.
Back-to-back updates of one word are forwarded, so every sample counts. The engine also sums the samples of
each tile (28 bits) in registers, one set for each bank.

Both banks are cleared through their write ports (128 cycles, in parallel) after reset and after MBIST, before
``pix_in_ready`` first rises. An early ``sof`` clears the bank of the partial tile row.

Curve builder
-------------

When the last line of tile row ``r`` (line ``(r+1) * TH - 1``) has been accepted, the builder processes the 16 tiles of
that row from the idle bank, with the clip limit and tile size of that frame. For tile ``c`` with bins ``b[0..31]``:

#. It reads the tile's 8 words and writes them back as zero.
#. ``excess = sum max(b[s] - L, 0)`` and ``b'[s] = min(b[s], L)``, with ``L`` = CLIP_LIMIT.
#. ``b''[s] = b'[s] + (excess >> 5)``, and ``T = sum b''[s]``.
#. ``level[s] = (cdf[s] * 4095) / T`` with ``cdf[s] = sum of b''[j] for j < s``, and ``level[32] = 4095``.
   ``slope[s] = level[s+1] - level[s]``. If ``T`` is 0 the tile gets the default curve.
#. ``mean = sum_c / ((TW / 4) * TH)``, at most 1023.
#. It writes the 32 words ``{mean, slope[s], level[s]}`` to the frame store.

A mean divisor of 0 (``TILE_W`` below 4) gives a mean of 1023, and luma sums saturate at 28 bits.

The default curve is the identity: ``level[s] = 128 s``, ``slope[s] = 128``, ``mean = 512``.
The builder uses one divider, pipelined to retire one division a cycle, and processes the even tiles of a row
before the odd ones, because the even tiles share a macro with the next refill. A tile row takes 564 cycles from
its last sample to its last frame-store write, or at most 820 when a refill reads the same macro meanwhile.
A row must therefore last at least 820 cycles (``TH`` lines with their blanking). At 8K (1,920 beats and 330
blanking cycles a line) every ``TH`` meets it, and the narrowest frames (``TILE_W`` = 8, 32 beats a line) need
``TH`` = 4 or more, since two lines of 362 cycles are too short.
Row 8 of a frame and row 0 of the next share bank 0, so the next ``sof`` beat is held while row 8 is still being built.
With the vertical blanking the generator needs this never happens in a stream, and it is listed among the reasons
for ``pix_in_ready`` to be low.

A row request takes the clip limit and tile size of its frame, and in release 2.2 on also its ``CURVE_HOLD`` bit,
from copies of the frame's values one cycle late, so that a row ended just before an early ``sof`` keeps its own
frame's values. The builder processes a held row exactly as any other and offers every word to the frame store,
which accepts it without writing it (below).

Frame store
-----------

Tile ``(r, c)`` lies in macro ``(r + (c & 1)) mod 3`` at address ``256 * (2 * (r / 3) + (c & 1)) + 32 * (c >> 1) + s``.
The even and odd tiles of one row are in different macros, so a refill reads two words a cycle.
Curves built in frame N are used in frame N+1. Row ``r`` of frame N+1 is written only after row ``r`` of frame N has
been loaded, which the load times below give without an interlock, so the store is single-buffered.
The loader has priority over the builder.
In release 2.2 a word of a held row is accepted on the builder's handshake as before, but the macro is not written:
the write enable is cleared for the builder's words alone, so the access becomes a read of that word whose data
nobody takes. The memory test's writes and the loader's reads are never gated.

Loader
------

The loader writes one bank pair (both column parities of one row parity) in all four lanes at once: 256 cycles,
two words a cycle, ``ld_data_even`` for column tiles ``2i`` and ``ld_data_odd`` for ``2i + 1`` at address ``32i + s``.
It starts only when no beat is in the lanes' bank read stage, and holds ``pix_in_ready`` low until it ends.
A refill takes at most 262 cycles from the ``eol`` that starts it, inside the 330-cycle horizontal blanking of 8K60
(1320 blanking pixels at four pixels a cycle).

============================================  =====================================================
event                                         refill
============================================  =====================================================
``eol`` of line ``yc(r) - 1``, r = 0 to 7       row ``r + 1`` into pair ``(r + 1) & 1``
``eol`` of the last line of a frame           row 0 into pair 0
early ``sof`` (held)                          row 0 into pair 0, once the row in build has been written
after reset and after MBIST                   default curve into both pairs (512 cycles)
============================================  =====================================================

Lines above ``yc(0)`` use row 0 alone and lines from ``yc(8)`` on use row 8 alone, the neighbour having zero weight,
so a frame needs only the row-0 pair at its start.

Source of curves: a flag ``curves_ready`` is set at the ``eol`` of the last line of a complete frame (one that started
with ``sof`` and reached its last line without an early ``sof``), and cleared by reset and MBIST. The row-0 refill at
the start of a frame samples the flag, and every refill of that frame takes the frame store if it was set, else the
default curve. So the first frame after reset or MBIST uses the default curve, and the second uses the first's curves
throughout. After an early ``sof`` the store holds the rows built most recently, which the next frame uses.
In release 2.2 a held frame (``CURVE_HOLD`` set in its image) never sets ``curves_ready``, since the end-of-frame
signal to the loader is gated by the frame's bit, one cycle late like the row requests. The next frame's row-0
refill then samples the flag as the held frame left it, so it takes the store's curves if the flag was set and the
default curve if not.

Grain
-----

Template generation
~~~~~~~~~~~~~~~~~~~

The generator follows the AV1 luma grain synthesis for 10-bit video, with its own copy of ``GRAIN_SEED``, the
lag ``L`` (AR_LAG), ``AR_SHIFT``, ``GRAIN_SCALE_SHIFT`` and the 24 coefficients ``a[]`` taken when the command is accepted.

The random number generator is a 16-bit register ``R``. ``next(bits)``:
``bit = (R ^ (R >> 1) ^ (R >> 3) ^ (R >> 12)) & 1``, ``R = (R >> 1) | (bit << 15)``, result ``(R >> (16 - bits)) & (2^bits - 1)``.

A lag of 0 leaves every sample of the first pass unchanged, so the generator skips the second pass. A command
cancels a pending one. Reset and MBIST cancel a pending or running generation, which then ends without
``GRAIN_DONE``.

#. ``R = seed``. For rows ``y = 0..72`` and columns ``x = 0..81`` in raster order:
   ``T[y][x] = clamp((G[next(11)] + 2^(n-1)) >> n, -512, 511)`` with ``n = 2 + GRAIN_SCALE_SHIFT`` and ``G`` the
   Gaussian table. (The clamp is this design's. AV1 leaves the first pass unclamped. The clamp changes a sample
   only for table values of 2046 and 2047 at ``GRAIN_SCALE_SHIFT`` 0, which the AV1 Gaussian sequence does not
   contain, so with that sequence the template is AV1's.)
#. For ``y = 3..72`` and ``x = 3..78`` in raster order:
   ``sum`` over ``dr = -L..0`` and ``dc = -L..L``, stopping before ``(0, 0)``, of ``T[y+dr][x+dc] * a[pos]`` with ``pos``
   counting from 0, then ``T[y][x] = clamp(T[y][x] + ((sum + 2^(k-1)) >> k), -512, 511)`` with ``k = AR_SHIFT + 6``.

Sample ``(y, x)`` is stored in word ``w = 14y + x / 6``, field ``x mod 6`` (bits ``10f + 9`` down to ``10f``), in template
macro ``w & 3`` at address ``w >> 2``. Gaussian entry ``i`` is in macro ``i >> 10``, address ``(i >> 2) & 255``, field ``i & 3``
(bits ``16f + 11`` down to ``16f``).

The generator starts after the ``eol`` of the last line of the frame in which its command arrived (or at once when
no frame is in progress, or while an early ``sof`` is held) and finishes within 30,000 cycles (29,519 at lag 1 to 3
with no table access meanwhile, 5,999 at lag 0), which the plan's bound of 40,000 allows. This bound is the minimum
vertical blanking that the block needs when grain is on.
The first pass pauses one cycle for each AHB read of the Gaussian table and two for each write made during it.
The 29,519 cycles leave 481 of the 30,000, so the bound holds with up to 481 such reads, 240 such writes, or any
mix that costs at most 481 cycles.
At ``sof`` the last completed template and its seed become the frame's, and the frame has grain when
GRAIN_APPLY is set and a valid template exists. Reset and MBIST make the template invalid.

Block offsets and fetch
~~~~~~~~~~~~~~~~~~~~~~~

The picture is cut into 32 x 32 blocks. For block row ``by = l >> 5``: ``R = seed ^ (((37 by + 178) & 255) << 8) ^ ((173 by + 105) & 255)``,
then for each block column ``bx`` from 0 in turn, ``rand = next(8)``, ``ox = 9 + 2 (rand >> 4)`` and ``oy = 9 + 2 (rand & 15)``.
Pixel ``(x, l)`` takes ``g = T[oy + (l & 31)][ox + (x & 31)]``. Block overlap is not supported. The four samples of a beat lie
in one or two consecutive template words, which are in different macros, so the fetch reads two words a cycle.

Output stage
------------

The lane results, their tags and ``valid`` are collected in one register stage and then go to the output register, or
into a skid FIFO when the output is stalled. The collection register uses the lane copy of the enable. The spine
enable falls as soon as the FIFO could not take all beats still in flight. The FIFO is deep enough for the enable's
register stages plus one, so ``pix_out_valid`` never drops a beat and never repeats one.

In release 1.1 the output stage also counts output lines and sets the line event. The count restarts with the
transfer of a ``sof`` beat and goes up with each transfer of an ``eol`` beat. When the ``eol`` beat that ends line
LINE is transferred, and the frame has not yet had its event, the event pulses into the status crossing's fifth
toggle. LINE is the stage's output copy, which it takes from the input stage's copy when a ``sof`` beat is loaded
into the output register. The interface document gives the register and the outcomes.

Settings crossing and configuration bus
---------------------------------------

The fabric side holds the settings image and the reset values. A transfer is one four-phase request and acknowledge
handshake across the two synchronizers (``sync_bit``). The image is held stable by the fabric while the request is
up, and the core copies it into its pending registers when it sees the synchronized request, which is the
``qualified`` crossing scheme. Event bits (``SOF_EARLY``, ``BIST_DONE``, ``GRAIN_DONE``, ``APPLIED``) cross from core to
fabric as toggles through ``sync_bit``. Levels (``CORE_RESET``, ``TEMPLATE_VALID``, ``BIST_FAIL``) cross through
``sync_bit`` and, for the fail bits, are qualified by the done toggle.

A level that an event reports must reach ``STATUS`` no later than the event. On its way to ``STATUS`` a toggle passes
one ``hclk`` register more than a level, so a level that changes at the same ``clk`` edge as the toggle, or earlier, is
never behind it, at any phase of the two clocks and with either synchronizer resolving a cycle late. The core
invalidates the template three cycles after the test ends. The crossing's copy of ``TEMPLATE_VALID`` therefore falls
at the edge that flips the ``BIST_DONE`` toggle and stays low until the core's level has fallen, and it rises at the
edge that flips the ``GRAIN_DONE`` toggle. The fail bits are captured at the edge of the ``BIST_DONE`` toggle, and the
event is set in ``STATUS`` one ``hclk`` cycle later, so that ``BIST_FAIL_ANY`` is final in the read that first shows
it.

When the core has a pending image it broadcasts the 41 lane entries on ``cfg_*``, one a cycle, and marks the image
ready. The next ``sof`` accepted after that carries ``switch``: the top's own settings change at that beat, and each lane
stage at the same beat. The core starts no new broadcast until that beat has left the lanes.
After a core reset the fabric replays the last image that a transfer carried (or the reset values), and the core
writes it straight into its active copies and the lanes' active copies before ``pix_in_ready`` first rises.

Release 1.1 adds ``LINE_EVENT`` to the image and a fifth event toggle (``LINE_REACHED``). The core's pending copy of
LINE is loaded with the rest of the image, and the input stage's copy at the ``sof`` that makes the image active, or
at the replay. Both copies and the output copy have clock gates of their own, because they take 0x3FFF in a core
reset, when the gates of the other settings stay shut.

MBIST
-----

The MBIST controller runs March C- (``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``) on each
of the 11 top macros with a solid data pattern (its elements write and read both values of every bit), about
24,500 cycles, and starts the engine of each lane, which tests its four banks the same way at the same time. A mismatch sets the macro's fail bit. It starts between frames, and the
sequence after it is given in the interface document.

Scan
----

Every flip-flop is on a scan chain in the layout. Chains never mix domains: per lane two ``clk`` chains, at the top two
``clk`` chains and one ``hclk`` chain. Clock gates take ``test_mode`` on their test enable, so in shift every
register is clocked. The RTL has the scan ports with outputs tied low. Chains are stitched by location in the layout,
and no chain ends on the first stage of a synchronizer.

Sizing
------

``W`` sets the width of the fractions, the range and spatial weights and the blend. It is a parameter of ``tmo_lane``
and the top, set once from the first synthesis cell count (8 to 12 accepted) to come nearest 24,000 instances
a lane and 16,000 of the top's own, the plan's figures at the time. Throughput does not depend on it.

The planned size of the top's own logic is 22,800 instances. The first synthesis gave about 22,700, since the
settings image is held three times (the fabric's register file, its copy for the replay and the core's pending
copy), the histogram engine keeps a luma sum for every tile, and the curve builder has its own divider. The lane stays planned at 24,000 instances.

Release 1.1 adds 92 flops and 4 clock gates to the top: the field in the register file and its replay copy, the
core's three copies, the 14-bit line count, its one-a-frame flag, ``STATUS[4]``, ``IRQ_ENABLE[4]`` and the fifth
event toggle with its synchronizer. The ECO that makes the change added 358 cells and removed 42.
