Delphos-TMO interface
=====================

Delphos-TMO is seen from outside through two valid/ready pixel streams on the core clock ``clk``,
an AHB-Lite slave on the fabric clock ``hclk``, a level interrupt, and the scan ports.
This note gives every port and register, and the outcome wherever two requests can meet on one
address or resource. Arithmetic and timing inside the block are in the specification.

Ports of ``delphos_tmo``
------------------------

========================  =====  ======  ============================================================
port                      dir    clock   meaning
========================  =====  ======  ============================================================
``clk``                   in             core clock, 1.0 GHz
``rst_n``                 in     async   core reset, active low
``hclk``                  in             fabric clock, 500 MHz, asynchronous to ``clk``
``hresetn``               in     async   fabric reset, active low
``pix_in_valid``          in     clk     input beat offered
``pix_in_ready``          out    clk     input beat accepted when high together with valid
``pix_in_data[119:0]``    in     clk     four pixels; pixel ``k`` in ``[30k+29:30k]``: Y ``[9:0]``, Cb ``[19:10]``, Cr ``[29:20]``
``pix_in_sof``            in     clk     first beat of a frame
``pix_in_eol``            in     clk     last beat of a line
``pix_out_valid``         out    clk     output beat offered
``pix_out_ready``         in     clk     output beat taken when high together with valid
``pix_out_data[119:0]``   out    clk     four SDR pixels, same packing as the input
``pix_out_sof``           out    clk     first beat of a frame
``pix_out_eol``           out    clk     last beat of a line
``hsel``                  in     hclk    AHB-Lite slave select
``haddr[15:0]``           in     hclk    byte address
``htrans[1:0]``           in     hclk    IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``hwrite``                in     hclk    write when high
``hsize[2:0]``            in     hclk    only 2 (word) is legal
``hwdata[31:0]``          in     hclk    write data, in the data phase
``hready``                in     hclk    previous transfer on the bus has ended
``hreadyout``             out    hclk    this slave's data phase ends
``hresp``                 out    hclk    0 OKAY, 1 ERROR
``hrdata[31:0]``          out    hclk    read data
``irq``                   out    hclk    level, ``|(STATUS & IRQ_ENABLE)``
``scan_en``               in     both    scan shift enable, 0 in functional mode
``test_mode``             in     both    scan test mode, 0 in functional mode
``scan_in[10:0]``         in     both    chains 0 to 7: lane ``k`` chains ``2k`` and ``2k+1`` (``clk``); 8 and 9: top ``clk``; 10: top ``hclk``
``scan_out[10:0]``        out    both    chain outputs, same numbering
========================  =====  ======  ============================================================

Every output of the pixel and AHB interfaces, both ready outputs included, comes straight from a register.
A transfer on a pixel port happens in a cycle where valid and ready are both high.
``pix_in_valid`` may fall without a transfer. The block holds ``pix_out_valid`` and the data stable until the transfer.

Pixel stream rules
~~~~~~~~~~~~~~~~~~

* A frame is ``9 * TILE_H`` lines of ``16 * TILE_W`` pixels, that is ``4 * TILE_W`` beats a line.
  ``eol`` marks the last beat of each line and ``sof`` the first beat of each frame.
* Beats accepted after any reset or MBIST and before the first ``sof``, and beats accepted between the last line of
  a frame and the next ``sof``, are discarded. Discarded beats produce no output.
* An ``sof`` that arrives before the last line of the current frame has been accepted (an early ``sof``)
  ends that frame. Because ``pix_in_ready`` comes from a register, the ``sof`` beat is accepted, then held in the
  input register with ``pix_in_ready`` low while the block closes the frame:
  the partial histogram bank is cleared, tile row 0 is loaded into the lanes, and a grain command that is
  pending is run. ``STATUS.SOF_EARLY`` is set. The held beat then goes on as the first beat of a new frame.
  While it is held ``pix_in_ready`` is low, which the latency rule below counts, and the same holds for an
  ``sof`` beat held for the grain generator or the curve builder.
  Lines of the broken frame that were already accepted are output unchanged.
* A line with more or fewer beats than ``4 * TILE_W`` is not detected. Its pixels take positions from the
  count of beats since the last ``eol``.
* The output carries exactly one beat for every input beat that was not discarded, in order, with the
  same ``sof`` and ``eol``.
* With no stall at the output, a beat appears on ``pix_out_*`` 22 cycles after the cycle in which it was
  accepted. A beat accepted at ``clk`` edge E is in the ``pix_out`` register from edge E + 22, so the sink can take
  it at edge E + 23 at the earliest. The pipeline holds only in cycles in which ``pix_in_ready`` is low. A beat
  therefore never appears earlier than 22 cycles after its acceptance, and it appears no later than the later of
  two cycles: 22 cycles after its acceptance plus one for each cycle in which ``pix_in_ready`` was low meanwhile,
  and the cycle in which the beat before it is taken.
* ``pix_in_ready`` is low only during a refill of the lane curve banks (at most 262 cycles after
  the ``eol`` of the line before a tile-row centre), while a held early ``sof`` is being served, while the
  grain template of the next frame is not ready at ``sof``, while the last tile row of the previous frame is still
  being built at ``sof`` (at most 820 cycles after its last ``eol``), during reset and the clearing after it, during
  MBIST, and when the output has been stalled long enough to fill the output buffer.
  Between frames ``pix_in_ready`` stays low while a grain command is pending or its generation runs, while the last
  tile row is built and while MBIST is requested or runs, so beats then wait instead of being discarded.

Reset behaviour
~~~~~~~~~~~~~~~

=========================  ====================================================================================
event                      outcome
=========================  ====================================================================================
``rst_n`` low alone        Core domain reset. Both pixel ports idle (``pix_in_ready`` and ``pix_out_valid`` low)
                           within 3 ``clk`` cycles of ``rst_n`` falling and stay low until the clearing below ends.
                           Beats in flight are lost. The register file keeps its contents. Core-side memory
                           accesses from AHB complete with ERROR while the core is in reset.
                           An event of any ``STATUS`` bit that occurs 8 or more ``clk`` cycles before ``rst_n``
                           falls is set in ``STATUS``, and one in the last 8 cycles may be set or lost.
``rst_n`` rises            Two ``clk`` cycles of synchronizer, then the core clears both histogram banks
                           (128 cycles) while it writes the linear default curve into all four banks of every
                           lane (512 cycles), and it receives the fabric's replay of the last committed settings
                           image and loads it into the active copies, lanes included. Only then does
                           ``pix_in_ready`` rise. It is first high at edge R + 522, where R is the first ``clk``
                           edge at which ``rst_n`` is high (it is loaded at edge R + 521), when ``hresetn`` is
                           high by then or rises together with ``rst_n``.
                           A fabric that stays in reset longer delays the replay, and ``pix_in_ready`` with it.
                           The grain template is invalid, so grain stays off until a grain command completes.
``hresetn`` low alone      Fabric domain reset. Registers return to reset values, ``hreadyout`` is high,
                           ``irq`` is low. The core domain keeps running with the settings it has.
                           A ``COMMAND`` write whose data phase or transfer is cut by the reset reaches the core
                           whole, as written, or not at all.
``hresetn`` rises          The slave accepts an address phase in the first ``hclk`` cycle after the rise.
                           If that is before its synchronized reset has ended, ``hreadyout`` is held low in the data
                           phase until the slave is out of reset, and the transfer is then performed.
Both low                   Both domains reset. After both rise, the outcome is that of ``rst_n`` rising, with
                           the reset values of the settings as the replayed image.
=========================  ====================================================================================

Ports of ``tmo_lane``
---------------------

All lane ports are on ``clk``. Every input is registered at the lane boundary, and every output comes from a register.
``WEIGHT_BITS`` is written ``W``.

=========================  =====  ===================================================================
port                       dir    meaning
=========================  =====  ===================================================================
``clk``                    in     core clock
``rst_n``                  in     synchronous reset, active low, already synchronized by the top
``scan_en``                in     scan shift enable
``test_mode``              in     scan test mode (clock gates open)
``scan_in[1:0]``           in     scan chain inputs
``scan_out[1:0]``          out    scan chain outputs
``in_advance``             in     pipeline enable; when low every stage holds
``in_valid``               in     the beat is a pixel (a bubble otherwise)
``in_sof``                 in     first beat of a frame
``in_eol``                 in     last beat of a line
``in_switch``              in     with ``in_sof``: stages switch to the pending settings copy
``in_y[9:0]``              in     input luma (PQ)
``in_cb[9:0]``             in     input Cb
``in_cr[9:0]``             in     input Cr
``in_fx[W-1:0]``           in     horizontal fraction toward tile column ``c0 + 1``
``in_fy[W-1:0]``           in     vertical fraction toward tile row ``r0 + 1``
``in_px``                  in     parity of ``c0``
``in_py``                  in     parity of ``r0``
``in_edge_x``              in     the neighbour column has zero weight
``in_edge_y``              in     the neighbour row has zero weight
``in_col_even[2:0]``       in     index in the even-column banks of the even tile column used
``in_col_odd[2:0]``        in     index in the odd-column banks of the odd tile column used
``in_grain[9:0]``          in     signed luma grain sample, 0 when grain is off
``out_valid``              out    the beat is a pixel
``out_sof``                out    tag of the beat
``out_eol``                out    tag of the beat
``out_switch``             out    tag of the beat
``out_y[9:0]``             out    SDR luma
``out_cb[9:0]``            out    SDR Cb
``out_cr[9:0]``            out    SDR Cr
``ld_en``                  in     bank refill write
``ld_row_parity``          in     row parity of the bank pair written
``ld_addr[7:0]``           in     word address in both banks of the pair
``ld_data_even[33:0]``     in     word for the even-column bank
``ld_data_odd[33:0]``      in     word for the odd-column bank
``cfg_valid``              in     configuration write
``cfg_addr[5:0]``          in     configuration entry
``cfg_data[11:0]``         in     configuration value
``bist_start``             in     one-cycle start of the lane memory test
``bist_done``              out    level, high from the end of the test until the next start
``bist_fail[3:0]``         out    fail bit per bank, index ``2 * row_parity + column_parity``
=========================  =====  ===================================================================

The top drives ``in_*`` and ``ld_*`` of all four lanes from the same spine registers, except that each lane
takes its own pixel, fractions, column indices, edge flags and grain sample.
``in_grain`` is late: it carries the sample of the beat that was presented on the other ``in_*`` ports exactly three
enabled cycles earlier, so that the top can fetch it from the template in parallel with the lane's first stages.
A beat with ``in_sof`` and ``in_switch`` high and ``in_valid`` low is a bubble that only switches the settings copies.
The top sends one after a core reset, once the replayed image has been broadcast. It gives no output pixel
(``out_valid`` low) but its ``out_sof`` and ``out_switch`` tags come out 18 cycles later like any beat.
``ld_en`` is never high while a
beat that reads the pair being written is in the bank read stage: the top drains that stage first.
``in_advance`` stays low only while the output buffer cannot take what is in flight.

Lane configuration entries
~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ======================  ========================================================
address      entry                   use of ``cfg_data``
===========  ======================  ========================================================
0 to 15      ``RANGE_WEIGHT[i]``     ``[W-1:0]`` range weight for distance bin ``i``
16           ``RANGE_FLOOR``         ``[W-1:0]`` least range weight (0 is taken as 1)
17 to 33     ``SCALE_POINT[i]``      ``[7:0]`` grain scaling at input luma ``64 * i``
34           ``SCALE_SHIFT``         ``[1:0]`` grain scaling shift minus 8
35           ``LUMA_CLIP_LO``        ``[9:0]``
36           ``LUMA_CLIP_HI``        ``[9:0]``
37           ``CHROMA_CLIP_LO``      ``[9:0]``
38           ``CHROMA_CLIP_HI``      ``[9:0]``
39           ``RATIO_FLOOR``         ``[9:0]`` input luma below which the chroma ratio is 1
40           ``RATIO_MAX``           ``[11:0]`` largest chroma ratio, 8 fraction bits
===========  ======================  ========================================================

Each entry is written into the lane's pending copy. The whole pending copy becomes active in each stage
when a beat with ``in_sof`` and ``in_switch`` passes that stage. Addresses 41 to 63 are ignored.
After reset the pending and active copies both hold the reset values of the registers below.

Registers
---------

The slave takes word accesses only (``hsize`` 2, address bits ``[1:0]`` zero). Any other size or an unaligned
address gets the two-cycle ERROR response and changes nothing, so a byte or halfword transfer ends with ERROR
at an aligned address too. Reads of unmapped addresses return 0 and writes to them are ignored, both with OKAY.
Fields not listed read 0. Every access has zero wait states, except Gaussian table accesses and the settings
and ``COMMAND`` writes given in Transfers and commands.

NONSEQ and SEQ transfers are taken alike, each at its own address, so an incrementing burst walks through
consecutive registers or table entries. IDLE and BUSY cycles get a zero-wait OKAY response and are ignored,
including a BUSY that ends an undefined-length burst.

Control and status
~~~~~~~~~~~~~~~~~~

=======  ===============  ======  ===========  =====================================================================
address  name             access  reset        fields
=======  ===============  ======  ===========  =====================================================================
0x0000   ``ID``           RO      0x544D0100   identification
0x0004   ``COMMAND``      W / RO  0            write: ``[0]`` COMMIT, ``[1]`` GRAIN, ``[2]`` BIST; read: ``[0]`` transfer in flight, ``[1]`` grain command pending or running, ``[2]`` MBIST pending or running
0x0008   ``STATUS``       W1C/RO  0            ``[0]`` SOF_EARLY, ``[1]`` BIST_DONE, ``[2]`` GRAIN_DONE, ``[3]`` APPLIED (W1C events); ``[8]`` CORE_RESET, ``[9]`` BIST_FAIL_ANY, ``[10]`` TEMPLATE_VALID (read only)
0x000C   ``IRQ_ENABLE``   RW      0            ``[3:0]`` enables for the events of ``STATUS``
0x0010   ``BIST_FAIL``    RO      0            ``[2:0]`` frame store 0 to 2, ``[4:3]`` histogram banks, ``[6:5]`` Gaussian table, ``[10:7]`` template, ``[26:11]`` lane ``k`` bank ``b`` at bit ``11 + 4k + b``
=======  ===============  ======  ===========  =====================================================================

``CORE_RESET`` is 1 while the core domain is in reset and falls about 16 ``clk`` cycles after ``rst_n`` rises, long
before the clearing ends.

Settings image
~~~~~~~~~~~~~~

These registers are read and written freely. They reach the core only through a transfer (below).

=======================  =====================  ============  ======================================================
address                  name                   reset         fields
=======================  =====================  ============  ======================================================
0x0040                   ``TILE_SIZE``          480, 480      ``[9:0]`` TILE_W in pixels (a multiple of 8), ``[25:16]`` TILE_H in lines (even)
0x0044                   ``INC_X``              4370          ``[W+9:0]`` horizontal fraction step a pixel, ``ceil(2^(W+10) / TILE_W)``
0x0048                   ``INC_Y``              4370          ``[W+9:0]`` vertical fraction step a line, ``ceil(2^(W+10) / TILE_H)``
0x004C                   ``CLIP_LIMIT``         0xFFFF        ``[15:0]`` histogram clip limit a bin (release 2.2: ``[16]`` CURVE_HOLD)
0x0050                   ``GRAIN_APPLY``        0             ``[0]`` add grain to frames that have a valid template
0x0054                   ``LUMA_CLIP``          0, 1023       ``[9:0]`` low, ``[25:16]`` high
0x0058                   ``CHROMA_CLIP``        0, 1023       ``[9:0]`` low, ``[25:16]`` high
0x005C                   ``RATIO``              16, 0x400     ``[9:0]`` RATIO_FLOOR, ``[27:16]`` RATIO_MAX
0x0060                   ``RANGE_FLOOR``        1             ``[W-1:0]``
0x0064                   ``SCALE_SHIFT``        0             ``[1:0]``
0x0080 + 4i, i < 16      ``RANGE_WEIGHT[i]``    2^W - 1       ``[W-1:0]``
0x00C0 + 4i, i < 17      ``SCALE_POINT[i]``     0             ``[7:0]``
0x0140                   ``GRAIN_SEED``         0             ``[15:0]``
0x0144                   ``GRAIN_PARAM``        0             ``[1:0]`` AR_LAG (0 to 3), ``[5:4]`` AR_SHIFT minus 6, ``[9:8]`` GRAIN_SCALE_SHIFT
0x0180 + 4i, i < 24      ``AR_COEFF[i]``        0             ``[7:0]`` signed coefficient, AV1 order
=======================  =====================  ============  ======================================================

The event bits of ``STATUS`` are set by their events and cleared by writing ones. An event in the cycle in which
a write clears its bit leaves the bit set. A read returns ``STATUS`` as it stands after the edge that ends the
read's address phase, including a clear whose data phase ends at that edge.

``irq`` comes from a register and equals ``|(STATUS[3:0] & IRQ_ENABLE)`` in every ``hclk`` cycle. It rises at the
edge at which an enabled event bit is set, or a set bit is enabled, and it falls at the edge that ends the data
phase of the write that clears the last enabled bit or its enable. In the cycle in which the data of a ``STATUS``
read is on ``hrdata``, ``irq`` agrees with it.

The reset values of ``INC_X`` and ``INC_Y`` are those for 480-pixel tiles at ``W`` = 11.

Gaussian table
~~~~~~~~~~~~~~

Entry ``i`` (0 to 2047) of the Gaussian table is at ``0x2000 + 4i``, in ``[11:0]`` as a signed value.
Reads return the 12 bits with zeros above. Each access waits (``hreadyout`` low) until the core has
performed it, normally 7 to 14 ``hclk`` cycles. An access during MBIST waits until the test has ended. While the
core domain is in reset the access ends with ERROR. An access that meets the fall of ``rst_n`` in its wait ends
with ERROR, or with OKAY if the core performed it first. A write that ends with ERROR may have been performed.
MBIST overwrites the table: software must load it again after MBIST.

Transfers and commands
----------------------

A write to ``COMMAND`` with ``[0]`` or ``[1]`` set starts one transfer of the whole settings image to the core.
With ``[1]`` set the transfer also carries a grain command. While a transfer is in flight, writes to the settings
image and to ``COMMAND`` wait (``hreadyout`` low) until it ends, so no image is ever half written. A settings or
``COMMAND`` write in the address phase right behind a ``COMMAND`` write waits one cycle, whatever value that write
carried. Reads never wait.
The transfer ends when the core has taken the image into its pending copy, 6 to 12 ``hclk`` cycles after
the write. While the core domain is in reset, a transfer ends at once on the fabric side: the image is kept
as the one that the core will receive when it leaves reset, and a grain or MBIST request in that write is dropped
(``COMMAND`` reads 0). The fabric keeps a copy of the image of the last transfer for the replay. A fabric reset
returns that copy to the reset values, so a later core-only reset replays the reset values.
The replay and a ``COMMAND`` write with bit 2 alone, which carries no image, use the same handshake as a transfer.
While either is in flight ``COMMAND[0]`` reads 1 and settings and ``COMMAND`` writes wait.

The core makes the image active at the first ``sof`` that is accepted after the lane copies have been
broadcast (41 cycles after the transfer ends). That ``sof`` beat carries ``in_switch`` through the lanes,
and ``STATUS.APPLIED`` is set when it leaves the last lane. The replay after a core reset does not set it.
A transfer that ends while a broadcast runs restarts the broadcast with the newer image. One that ends after the
broadcast has ended but before that ``sof`` replaces the image that was ready. An ``sof`` accepted before its
broadcast ends applies neither, and the next one applies the newer image. A transfer that ends after that ``sof``
but before its beat has left the lanes waits in the core: it is broadcast only after the beat has left, so the frame
that the first image was applied to keeps it throughout. Of images transferred in one frame, the last is applied.

The grain command is taken by the generator when its transfer ends: it copies ``GRAIN_SEED``,
``GRAIN_PARAM`` and ``AR_COEFF`` at once. It starts after the ``eol`` of the last line of the current frame,
or at once when no frame is in progress, and generates the template of the next frame. A second grain
command while one is pending or running replaces the pending one, or waits (``COMMAND[1]`` reads 1) until
the running one ends. At ``sof`` the template that was completed last, with its seed, becomes the frame's.
If a generation is still running at ``sof``, the ``sof`` beat is held until it ends. A command waiting behind that
generation runs next, the ``sof`` stays held until it ends, and the frame takes its template.
``STATUS.GRAIN_DONE`` is set when a generation ends.

Writing ``COMMAND[2]`` requests MBIST. It starts once the last line of the current frame has left the output and
the frame's last tile row has been built (at most 820 cycles after its last ``eol``), and at once when no frame is
in progress and no row is being built. It holds ``pix_in_ready`` low while it runs. A request made
during the clearing after a core reset or an earlier test waits for the clearing to end. A request made while a test
runs starts a second test after it.
MBIST tests all 27 macros and then sets ``STATUS.BIST_DONE`` and ``BIST_FAIL``. Afterwards the histogram banks
are cleared, the lanes get the linear default curve until one frame of curves has been built, the template
is invalid and the Gaussian table must be loaded again. ``TEMPLATE_VALID`` keeps its value during the test and reads
0 from the first ``STATUS`` read that shows ``BIST_DONE``, and ``BIST_FAIL_ANY`` gives the test's result from that read
on. A grain command that reaches the core while MBIST is pending or runs is cancelled with the test, without
``GRAIN_DONE``. A core reset during MBIST ends the test without
``BIST_DONE``: ``BIST_FAIL`` keeps the result of the last completed test, ``COMMAND[2]`` reads 0 after the
reset, and the table must be loaded again.

Where requests meet
-------------------

===================================================  ========================================================================
requests                                              outcome
===================================================  ========================================================================
Loader and curve builder on the frame store           The loader has priority. The builder waits, and row ``r`` of the next
                                                      frame is written only after row ``r`` of this frame has been loaded.
Bank refill and pixels in flight                      The refill starts only when no beat is in the bank read stage and
                                                      ``pix_in_ready`` is low until it ends. Beats read before the refill use
                                                      the old row.
Generator and grain fetch on the template             The generator writes only between frames. A frame whose ``sof`` would
                                                      meet a running generation is held at ``sof``.
AHB Gaussian access and the generator                 The AHB access takes the next free cycle and the generator pauses for it.
                                                      An entry written while a generation runs may or may not be used by it.
AHB Gaussian access and MBIST                         The access waits until MBIST ends.
MBIST request and pixel traffic                       MBIST waits for the end of the frame and the build of its last tile
                                                      row. Beats offered while it runs wait.
MBIST request and the clearing after reset or test    MBIST starts when the clearing has ended.
Settings transfer and ``sof``                         As in Transfers and commands: an image is applied whole, at one ``sof``,
                                                      in the top and in every lane stage.
Settings write while a transfer is in flight          The write waits until the transfer ends, then takes effect.
Two AHB writes to one register                        Bus order.
``STATUS`` clear and an event of the same bit         The bit stays set, and ``irq`` with it when the bit is enabled.
Early ``sof`` and a pending grain command             The command is run while the ``sof`` beat is held.
Core reset and a waiting Gaussian access              The access ends with ERROR, also when it waits behind MBIST. If the
                                                      core performed it first, it ends with OKAY (Gaussian table).
Fabric reset and a ``COMMAND`` write                  The transfer reaches the core whole, as written, or not at all.
Core reset and MBIST                                  The test ends without ``BIST_DONE``, as in Transfers and commands.
===================================================  ========================================================================

Output line event (release 1.1)
-------------------------------

Release 1.1 adds an interrupt at a chosen output line, so that software can transfer the next frame's settings
and grain command before that frame's ``sof``. Release 1.0 has no ``LINE_EVENT`` register, reads ``STATUS[4]``
and ``IRQ_ENABLE[4]`` as 0, and its ``ID`` is 0x544D0100. Everything else is the same in both releases.

=======  ================  ======  ===========  ================================================================
address  name              access  reset        fields
=======  ================  ======  ===========  ================================================================
0x0000   ``ID``            RO      0x544D0101   identification of release 1.1
0x0008   ``STATUS``        W1C/RO  0            ``[4]`` LINE_REACHED (W1C event), beside the bits of release 1.0
0x000C   ``IRQ_ENABLE``    RW      0            ``[4:0]`` enables for the events of ``STATUS``
0x0068   ``LINE_EVENT``    RW      0x3FFF       ``[13:0]`` LINE, in the settings image
=======  ================  ======  ===========  ================================================================

``irq`` equals ``|(STATUS[4:0] & IRQ_ENABLE[4:0])`` in every ``hclk`` cycle, with the same rise and fall rules as
in release 1.0. Bits ``[31:14]`` of ``LINE_EVENT`` and ``[31:5]`` of ``IRQ_ENABLE`` read as 0.

``LINE_EVENT`` is a settings register like the others of the image. A write waits while a transfer is in flight,
the value reaches the core only through a transfer, and it becomes active in the core at the same ``sof`` as the
rest of that image (or at the replay after a core reset). No frame has 16,383 lines (at most 9 x 1022 = 9,198),
so with the reset value 0x3FFF no event is ever set, and software that never writes the register sees the
behaviour of release 1.0.

Lines are counted at ``pix_out``. The count is 0 from the transfer of a frame's ``sof`` beat and goes up by one at
each transfer of a beat with ``pix_out_eol``; a transfer is a cycle with ``pix_out_valid`` and ``pix_out_ready``
both high. ``STATUS.LINE_REACHED`` is set when the beat with ``pix_out_eol`` that ends output line LINE of a frame
is transferred, so LINE 0 fires at the ``eol`` of the frame's first line. It is set at most once a frame. The
event crosses to ``hclk`` like the other events, and the bit is set 3 to 5 ``hclk`` cycles after the ``clk`` edge
of that transfer.

The core keeps three copies of LINE, because the output can still be sending a frame when the next frame's
``sof`` has been accepted at the input:

=============  =======================================================================================
copy           loaded
=============  =======================================================================================
pending        with the whole image when a transfer ends in the core
input          from the pending copy at the accepted ``sof`` that makes the image active, like the other
               settings of the top; directly at the replay after a core reset
output         from the input copy when a ``sof`` beat is loaded into the ``pix_out`` register
=============  =======================================================================================

The compare uses the output copy, so for lines of ``4 * TILE_W`` beats a frame's event always uses the LINE that
was active when the frame's ``sof`` was accepted at the input, however long the output is stalled. A second
transfer that ends during a frame changes only the pending copy, and applies at the next ``sof`` like the rest of
its image. All three copies are 0x3FFF after a core reset until the replay loads the input copy. A line of
``4 * TILE_W`` beats is longer than the pipeline and the output buffer together, so a frame that has a whole line at
the output keeps its output copy until that line has left. A frame whose lines are shorter can take, at its ``sof``
beat, the input copy then current, which may be the next frame's LINE, and its own event need not fire. A frame cut
by an early ``sof`` before its first ``eol`` can take the next frame's LINE at its ``sof`` beat, but it has no line
to count.

=============================================  ==========================================================================
requests                                       outcome
=============================================  ==========================================================================
``STATUS`` clear of bit 4 and the event        The bit stays set, and ``irq`` with it when ``IRQ_ENABLE[4]`` is set.
Early ``sof`` at the output                    The ``sof`` beat restarts the count with the new output copy. A line of the
                                               cut frame that was not reached never fires.
Stall across the chosen line's ``eol``         The event waits for the transfer of that ``eol`` beat.
Last line held while the next ``sof`` enters   The held frame keeps its output copy and its event. The new value is used
                                               from that frame's own ``sof`` beat at ``pix_out``.
Core reset (``rst_n`` low)                     The count, the three copies and the one-a-frame flag return to their reset
                                               values. No event is set until a ``sof`` beat has left the output after the
                                               reset. An event transferred 8 or more ``clk`` cycles before ``rst_n`` falls
                                               is set in ``STATUS``. One in the last 8 cycles before the fall may be set
                                               or lost.
Fabric reset (``hresetn`` low)                 ``LINE_EVENT`` returns to 0x3FFF, and ``STATUS[4]`` and ``IRQ_ENABLE[4]``
                                               to 0. The core keeps its copies and its count, and events reach ``STATUS``
                                               again once the fabric is out of reset. An event transferred 3 or more
                                               ``hclk`` cycles before ``hresetn`` rises is lost, one transferred 3 or more
                                               ``hclk`` cycles after the rise is set, and one between may be set or lost.
A settings write after ``LINE_EVENT``          ``LINE_EVENT`` keeps its value.
MBIST                                          No beat leaves the output, so no event is set.
=============================================  ==========================================================================

Revision field (releases 2.0 to 2.4)
------------------------------------

``ID[31:8]`` is 0x544D01 in every release, and ``ID[7:0]`` is the minor revision: 0x00 in release 1.0, 0x01 in
releases 1.1, 2.0 and 2.1, 0x02 in release 2.2, 0x03 in release 2.3 and 0x04 in release 2.4. The register map of
releases 2.3 and 2.4 is release 2.2's. The register map and every behaviour at the ports of releases 2.0 and 2.1 are
release 1.1's. In release 2.1 each bit of ``ID[7:0]`` comes from a pair of tie cells, so that a later release built
from release 2.1's base by metal alone reads its own minor revision there, and releases 2.3 and 2.4 keep the pairs.
Software should identify a release by the whole of ``ID``.

Curve hold (release 2.2)
------------------------

Across a channel change or a decoder mute the decoder sends black or repeated frames, and curves built from them
would map the first frames of the new stream with a visible flash. Release 2.2 adds ``CURVE_HOLD``, a setting that
stops the curve builder from replacing the curves in use. Everything else is release 2.1's, and with ``CURVE_HOLD``
never set every port behaves as in release 2.1 cycle for cycle, ``ID`` aside.

=======  ================  ======  ===========  ================================================================
address  name              access  reset        fields
=======  ================  ======  ===========  ================================================================
0x0000   ``ID``            RO      0x544D0102   identification of release 2.2
0x004C   ``CLIP_LIMIT``    RW      0x0000FFFF   ``[15:0]`` histogram clip limit a bin, ``[16]`` CURVE_HOLD, in the
                                                settings image
=======  ================  ======  ===========  ================================================================

Bits ``[31:17]`` of ``CLIP_LIMIT`` read as 0. ``CURVE_HOLD`` is a bit of the settings image like the clip limit
beside it. A write waits while a transfer is in flight, the value reaches the core only through a transfer, and it
becomes active at the ``sof`` that makes its image active (or at the replay after a core reset). A read returns the
value after the cycle's write, so a read in the address phase right behind a write to ``CLIP_LIMIT`` returns the
written bit.

A frame whose active image has ``CURVE_HOLD`` set is a held frame. In a held frame the histogram engine and the
builder run as in any other frame: each tile row is read and cleared on time, and the next ``sof`` is held while
row 8 is built. Nothing is written to the frame store, and the builder never waits for that. A held frame does not
count as complete for the source of curves, so it never sets ``curves_ready``. The frame after a held frame is
therefore mapped with the curves that the held frame used, from the frame store if ``curves_ready`` was set at the
held frame's row-0 refill, else the default curve. The first frame with the bit clear builds curves again, and the frame after
it uses them.

Every tile row follows the hold of its own frame. The row's request to the builder takes the bit from a copy of the
frame's value that is one cycle late, so a row whose last ``eol`` is accepted in the cycle before an early ``sof`` of a
frame with another value still follows the frame it belongs to. Delays here count from the cycle in which the ``eol``
was accepted.

=============================================  ==========================================================================
requests                                       outcome
=============================================  ==========================================================================
Hold set from reset or after MBIST             The default curve stays until a complete frame with the bit clear has
                                               been built, and the frame after that one uses its curves.
Transfer that sets or clears it mid-frame      The frame in progress keeps its value. The new value applies from the next
                                               ``sof``, with the rest of its image.
Early ``sof`` in a held frame                  The cut frame has written nothing, also when the ``sof`` is accepted one,
                                               two or three cycles after the ``eol`` that ends a tile row. The frame that
                                               the ``sof`` starts follows its own value.
Core reset (``rst_n`` low) in a held frame     The replay after the reset carries the committed image with its bit, so
                                               the frames after the reset are held until a transfer clears it.
Fabric reset (``hresetn`` low)                 ``CURVE_HOLD`` returns to 0 in the register file and in the committed image.
                                               The core keeps its copies until the next transfer or replay.
MBIST                                          The test writes and reads all 27 macros as in release 2.1. The hold
                                               gates only the builder's writes to the frame store, never the test's,
                                               and never the loader's reads.
Loader and builder on the frame store          The loader keeps priority. A held write takes no cycle from the loader.
=============================================  ==========================================================================
