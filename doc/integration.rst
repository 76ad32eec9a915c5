Delphos-TMO integration
=======================

Delphos-TMO is delivered as one hard macro, ``delphos_tmo``, which holds its own logic, eleven SRAMs and four copies
of the hardened lane partition ``tmo_lane`` (``u_lane0`` to ``u_lane3``). The SoC places two copies of the macro,
one per video plane. Nothing inside the macro is shared between copies, so each copy needs its own AHB-Lite address
window, and its scan ports and bumps are its own. Both copies read the same ``ID`` value, and software tells them
apart by their base address alone.

``make handoff`` writes the views of both levels (routed database and DEF, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC). The
figures below come from the final layouts and from the whole sign-off runs made on them: lane run 8 (run record
*Lane sign-off*, Sixth to eighth runs) and top run 4 (run record *Top sign-off*, Fourth run), whose figures the
release run from a clean checkout repeated exactly with SIGNOFF PASS at both levels (run record *Release 1.0*).
Figures of the project's own checks come from ``make checks`` on the same two layouts.

Outline and pins
----------------

The macro is 255.15 by 277.56 um (70,819 um2) and a lane is 65.934 by 132.84 um (8,758.7 um2), as top run 4 and lane
run 8 read them. The lanes stand two on each side of a central spine, with an 11.88 um channel between the upper and
the lower pair (*Floorplan*, Top level). The pixel streams enter and leave in that channel, and every other pin is on
the north edge over the spine.

The pin map below is read from the top's LEF of the final layout. Positions are pin centres in um from the lower left
corner of the macro in R0, along the edge named, and the pixel rows give the extent of the pin shapes. The five unread
inputs ``hwdata[31:28]`` and ``htrans[0]`` (see AHB-Lite slave) sit apart from the bus, ``hwdata[31]`` at 67.6 um
and the others at 187.6 to 187.8 um, but still need a driver.

.. list-table::
   :header-rows: 1
   :widths: 16 38 8 12 26

   * - Interface
     - Ports
     - Edge
     - Layers
     - Position (um)
   * - pixel input
     - ``pix_in_valid``, ``pix_in_data[119:0]``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_ready``
     - west
     - M2, M4, M6
     - y 133.34 to 144.22
   * - pixel output
     - ``pix_out_valid``, ``pix_out_data[119:0]``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_ready``
     - east
     - M2, M4, M6
     - y 133.34 to 144.22
   * - AHB-Lite slave
     - ``hsel``, ``haddr[15:0]``, ``htrans[1]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[27:0]``, ``hready``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - north
     - M5, M7
     - x 79.1 to 88.1
   * - clocks and resets
     - ``hclk``, ``hresetn``, ``clk``, ``rst_n``
     - north
     - M5, M7 (``clk``)
     - x 81.5, 82.1, 118.3 and 126.9
   * - scan chains 0 to 3 (west lanes)
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - north
     - M5, M7
     - x 67.0 to 67.3
   * - scan chains 4 to 7 (east lanes)
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - north
     - M5, M7
     - x 187.8 to 188.2
   * - scan chains 8 to 10 (spine)
     - ``scan_in[10:8]``, ``scan_out[10:8]``
     - north
     - M5, M7
     - inputs x 67.4 to 67.5, outputs x 140.8 to 140.9
   * - test control
     - ``test_mode``, ``scan_en``
     - north
     - M5
     - x 105.0 and 127.7
   * - supply
     - ``VDD``, ``VSS``
     - over the die
     - M9, M8
     - M9 straps of 0.98 um at 3.0 um a rail (84 of ``VDD``, 85 of ``VSS``), bumps on M9

Besides the M9 straps the LEF lists as supply pins the ends of the M8 straps on the east and west edges, the ends of
14 to 16 M5 straps and 8 M7 straps of each rail on the south edge, and one M6 strap of each rail that crosses the
channel from edge to edge. The drop figures assume that the supply enters at the bumps alone. The macro obstructs M1
to M9 over its whole outline, so the SoC has no routing layer across it. The LEF declares no symmetry, and no
placement of the macro other than R0 has been checked.

Inside the macro each lane has every signal pin on its east edge, on M4 at every second track, and faces the spine
(*Floorplan*, Lane partition). Its supply pins are M7 straps of 0.544 um over its full height, 15 of each rail at
4.32 um, which the top's M8 straps cross. The lane's LEF of the final layout gives these figures, and the drop check
of lane run 8 fed each rail over its 15 pin shapes.

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 20

   * - Lane pin group
     - Pins
     - Layer, edge
     - y from the lane's south end (um)
   * - ``in_*``
     - 77
     - M4, east
     - 10.03 to 17.35
   * - ``ld_*``
     - 78
     - M4, east
     - 19.25 to 33.96
   * - ``out_*``
     - 34
     - M4, east
     - 38.54 to 41.74
   * - ``cfg_*``
     - 19
     - M4, east
     - 42.86 to 44.62
   * - ``bist_*``
     - 6
     - M4, east
     - 47.66 to 48.17
   * - clock, reset and scan
     - 8
     - M4, east
     - 49.87 to 50.86

Clocks and port budgets
-----------------------

``clk`` is the 1.0 GHz core clock and ``hclk`` the 500 MHz fabric clock. They are asynchronous, and every crossing
between them is inside the macro. Both are timed with 30 ps (``clk``) and 60 ps (``hclk``) of setup uncertainty and
8 ps of hold uncertainty. In scan shift both run at 10 ns.

Every port budget counts from the clock edge at the mean arrival of the macro's own registers, not from the clock
pin. The SoC may use the time in the table outside the macro, and the macro takes the rest of the period. A minimum
of 0 means that the SoC must hold an input until that edge has reached the registers. Each input is timed with a
``BUFx2_ASAP7_75t_L`` driving it and each output with 4 fF of load, so a heavier load or a weaker driver is not
covered. The budgets are set in the functional and shift SDC of each level and held by the sign-off limits of the
level. In shift mode the functional ports keep their functional budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 36 10 16 16

   * - Interface
     - Ports
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
   * - pixel input
     - ``pix_in_*`` inputs and ``pix_in_ready``
     - ``clk``
     - 450
     - 0
   * - pixel output
     - ``pix_out_*`` outputs and ``pix_out_ready``
     - ``clk``
     - 400
     - 0
   * - AHB-Lite slave
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready`` in, and ``hreadyout``,
       ``hresp``, ``hrdata``, ``irq`` out
     - ``hclk``
     - 1,000
     - 0
   * - scan, functional mode
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 450
     - 0
   * - scan, functional mode
     - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 1,000
     - 0
   * - scan, shift mode
     - ``scan_in[10:0]``, ``scan_out[10:0]``
     - both at 10 ns
     - 2,000
     - 0
   * - resets
     - ``rst_n``, ``hresetn``
     - none
     - 1,000 from the pin to the first synchronizer stage
     - no hold check
   * - lane, inside the macro
     - every lane port
     - ``clk``
     - 600
     - 0

The budgets assume that the SoC's registers at the other end of each path see the clock edge when the macro's
registers do. That is at the mean arrivals below, counted from the macro's clock pins over every register of the
clock at that level (5,824 on ``clk`` and 1,301 on ``hclk`` in the top, 3,997 in a lane). Any difference between the
SoC's clock tree and these figures comes out of the SoC's share. The last column gives how far the registers on port
paths lie from that mean at the worst corner, against the sign-off limit of 50 ps (``clk``) and 100 ps (``hclk``).

.. list-table::
   :header-rows: 1
   :widths: 10 10 11 11 11 19 28

   * - Level
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Port registers (ps)
     - Run
   * - top
     - ``clk``
     - 355.6
     - 268.7
     - 218.8
     - 7.6 (SS)
     - *Top sign-off*, Fourth run
   * - top
     - ``hclk``
     - 246.7
     - 186.5
     - 152.3
     - 5.1 (SS)
     - *Top sign-off*, Fourth run
   * - lane
     - ``clk``
     - 151.6
     - 114.1
     - 94.0
     - 7.0 (FF)
     - *Lane sign-off*, Sixth to eighth runs (run 8)

In the same runs all the registers of a clock at a level lie within 21.7 ps of each other (top ``clk``, at FF),
9.6 ps (top ``hclk``, at FF) and 14.0 ps (lane, at FF).

``make check-clock-tree`` times both levels flat, with each lane's netlist and parasitics in place, and gives the
insertion delay from the clock pin of the macro to every register and SRAM clock pin. Its figures are late
arrivals, so they sit above the mean arrivals above. The spine's tree is built to the lanes' own insertion delay,
and the lanes and SRAMs stay within 13.0 ps of the spine's mean at both corners (bound 30 ps). The table comes from
``make checks`` on the final layouts of both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 27 27

   * - Clock
     - Sinks
     - Count
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``
     - spine registers
     - 5,824
     - 363.9 / 379.0 / 388.5
     - 221.6 / 232.0 / 243.9
   * - ``clk``
     - SRAMs
     - 27
     - 369.2 / 376.5 / 385.8
     - 228.5 / 235.8 / 242.3
   * - ``clk``
     - ``u_lane0`` registers
     - 3,997
     - 363.9 / 372.8 / 380.9
     - 231.6 / 240.7 / 246.6
   * - ``clk``
     - ``u_lane1`` registers
     - 3,997
     - 357.1 / 366.0 / 374.1
     - 223.9 / 233.0 / 238.9
   * - ``clk``
     - ``u_lane2`` registers
     - 3,997
     - 360.9 / 369.8 / 377.9
     - 227.0 / 236.1 / 241.9
   * - ``clk``
     - ``u_lane3`` registers
     - 3,997
     - 363.1 / 372.1 / 380.1
     - 229.0 / 238.1 / 243.9
   * - ``clk``
     - skew over all 21,839 sinks (bound 50)
     -
     - 31.4
     - 25.0
   * - ``hclk``
     - spine registers (all)
     - 1,301
     - 257.6 / 262.5 / 267.2, skew 9.6
     - 156.2 / 160.3 / 164.5, skew 8.4

Top run 4 times the lanes through their Liberty views. Timed flat with both levels' parasitics (``make
check-flat-timing`` in the same ``make checks``), the worst path across a lane boundary has +125.9 ps of setup slack
at SS and +36.8 ps of hold slack at FF, and the worst path of the whole macro +31.2 ps of setup at SS and +9.7 ps of
hold at FF (run record *Flat timing across the levels*, Final layouts).

Pixel streams
-------------

The source must leave at least 330 ``clk`` cycles of horizontal blanking after every ``eol`` (*Delphos-TMO
specification*, Loader) and, when grain is on, at least 30,000 cycles between the last line of a frame and the next
``sof`` (*Delphos-TMO specification*, Grain). With less, ``pix_in_ready`` falls and no data is lost, but the macro
no longer takes four pixels a cycle. The 30,000 cycles hold with up to 481 Gaussian table reads, or 240 writes, or
any mix costing at most 481 cycles during the generator's first pass, which pauses one cycle for a read and two for
a write. When the output is not stalled, a beat accepted at ``clk`` edge E is in the ``pix_out`` register from edge
E + 22, so the sink can take it at edge E + 23 at the earliest. That is the ``workload`` figure of lane run 8 and top
run 4, and the testbench holds every beat of every run to it (*Delphos-TMO interface*, Pixel stream rules).

AHB-Lite slave
--------------

The slave takes word transfers only (``hsize`` 2 and ``haddr[1:0]`` zero). A byte or halfword transfer, or one at an
unaligned address, gets the two-cycle ERROR response and changes nothing. NONSEQ and SEQ transfers are taken alike,
each at its own address, so an incrementing burst walks through consecutive registers or table entries. IDLE and
BUSY cycles get a zero-wait OKAY response and are ignored, including a BUSY that ends an undefined-length burst.
The slave therefore never reads ``htrans[0]``, and no writable field reaches ``hwdata[31:28]``. Reads of unmapped
addresses return 0 and writes to them are ignored, both with OKAY (*Delphos-TMO interface*, Registers).

Register accesses have no wait state. The exceptions are those where two requests meet on one resource
(*Delphos-TMO interface*, Transfers and commands and Where requests meet):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - Gaussian table entry (0x2000 to 0x3FFC)
     - Waits until the core has performed it, normally 7 to 14 ``hclk`` cycles. The grain generator pauses for it,
       and an entry written during a generation may or may not be used by that generation.
   * - Gaussian table entry while MBIST runs
     - Waits until the test ends, up to the MBIST run time (Test).
   * - Gaussian table entry while the core is in reset, or when it enters reset during the wait
     - Ends with ERROR, also when the access waits behind MBIST. One that meets the fall of ``rst_n`` ends with
       OKAY if the core performed it first, and a write that ends with ERROR may have been performed.
   * - Write to the settings image or ``COMMAND`` while a settings transfer is in flight
     - Waits until the transfer ends (6 to 12 ``hclk`` cycles after the ``COMMAND`` write), then takes effect.
   * - Settings or ``COMMAND`` write right behind a ``COMMAND`` write
     - Waits one cycle, whatever value the ``COMMAND`` write carried, also one that starts nothing.
   * - Two writes to one register
     - Take effect in bus order.
   * - ``STATUS`` clear in the cycle of an event of the same bit
     - The bit stays set, and ``irq`` with it when the bit is enabled.

Because an access during MBIST holds the bus for the rest of the test, software should read ``COMMAND[2]`` as 0
before it touches the Gaussian table. The testbench runs ``gauss``, ``bist_fault`` and ``workload`` reach every row
but an entry written with a new value during a generation. A fabric reset during a transfer or a table access, and a
core reset during a write that waits for a transfer, are not run either (*Verification*, Run time and known limits).
Those runs passed on the RTL and on the synthesized and final netlists of both levels in lane run 8 and top run 4.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are asynchronous active-low inputs and may
be asserted and released in any order. Each enters a two-flop synchronizer of its own clock, and every register
behind it has a synchronous reset, so the clock of a domain must run while its reset is low. No minimum pulse is
specified. The shortest resets simulated were 16 ``clk`` cycles of ``rst_n`` together with 8 ``hclk`` cycles of
``hresetn`` at the start of every testbench run, and 30 ``clk`` cycles of ``rst_n`` alone and 10 ``hclk`` cycles of
``hresetn`` alone in ``make check-xreset``. The SoC should not go below them.

After ``rst_n`` rises the core clears both histogram banks, writes the linear default curve into every lane, takes
the fabric's replay of the last committed settings image, and only then raises ``pix_in_ready``. It is first high at
edge R + 522, where R is the first ``clk`` edge at which ``rst_n`` is high (it is loaded at edge R + 521), when
``hresetn`` is high by then or rises together with ``rst_n`` (*Delphos-TMO interface*, Reset behaviour). A fabric
that stays in reset longer delays the replay, and ``pix_in_ready`` with it, by an amount that no run has measured.
The testbench checks the 522 cycles after every core reset of every run, and the runs passed on the RTL and on both
netlists of each level in lane run 8 and top run 4. ``make check-xreset`` in the same ``make checks`` measured
522.0 ns at the 1 ns period, after both resets and after a core reset alone, on the RTL and on the synthesized
netlists. Software then writes the settings image and ``COMMAND[0]``, and loads the Gaussian table before the first
grain command (*Delphos-TMO interface*, Transfers and commands).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome (*Delphos-TMO interface*, Reset behaviour)
   * - ``rst_n`` alone
     - Both pixel ports are idle within 3 ``clk`` cycles and beats in flight are lost. The register file keeps its
       contents. The Gaussian table keeps them as well, which the interface leaves open and the testbench run
       ``gauss`` reads back. A settings transfer ends at once and its image is kept for the replay, a grain or MBIST
       request in it is dropped, and a Gaussian table access ends with ERROR unless the core performed it first. A
       running MBIST ends without ``BIST_DONE``. After the release the core replays the last committed image and
       grain stays off until a grain command completes.
   * - ``hresetn`` alone
     - The registers and the replay copy return to their reset values, ``hreadyout`` is high and ``irq`` is low. The
       core keeps running with the settings it has. A transfer in the first ``hclk`` cycle after the release waits
       with ``hreadyout`` low and is then performed. A later core reset alone replays the reset values.
   * - both
     - After both rise, the core starts as after ``rst_n`` with the reset values as the replayed image.

Test
----

Every flip-flop is on one of eleven scan chains, and no chain mixes the two clocks. In shift mode ``scan_en`` and
``test_mode`` are 1, every clock gate is open, and ``clk`` and ``hclk`` both run at 10 ns. Both are 0 in functional
mode. The chain lengths and inversions below are those that ``make check-scan`` traced on the final netlists of both
levels in the same ``make checks``, before it shifted a pattern through every chain at once. An inverting chain
returns the pattern inverted.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 14 12

   * - Chains
     - Clock
     - Path
     - Flops
     - Inverts
   * - 0, 2, 4, 6
     - ``clk``
     - chain 0 of ``u_lane0`` to ``u_lane3``
     - 1,999 each
     - yes
   * - 1, 3, 5, 7
     - ``clk``
     - chain 1 of ``u_lane0`` to ``u_lane3``
     - 1,998 each
     - no
   * - 8, 9
     - ``clk``
     - spine
     - 2,912 each
     - no
   * - 10
     - ``hclk``
     - spine, fabric domain
     - 1,301
     - yes

A full load of the longest chain is 2,912 shifts, 29.1 us at 10 ns. The shift runs with zero delay in that check, and
shift timing is the sign-off's timing of the shift mode.

MBIST tests all 27 SRAMs with March C-, the lanes' banks in parallel with the top's own. It is started and read
through the AHB-Lite slave.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Address
     - Register
     - Bits
     - Use
   * - 0x0004
     - ``COMMAND``
     - ``[2]``
     - Write 1 to request MBIST. Reads 1 while it is pending or running.
   * - 0x0008
     - ``STATUS``
     - ``[1]``, ``[9]``
     - ``BIST_DONE``, set at the end and cleared by writing 1. ``BIST_FAIL_ANY``, read only.
   * - 0x000C
     - ``IRQ_ENABLE``
     - ``[1]``
     - Raises ``irq`` on ``BIST_DONE``.
   * - 0x0010
     - ``BIST_FAIL``
     - ``[26:0]``
     - One bit per macro. Frame store ``[2:0]``, histogram banks ``[4:3]``, Gaussian table ``[6:5]``, template
       ``[10:7]``, and lane ``k`` bank ``b`` at bit ``11 + 4k + b``.

MBIST starts once the last line of the current frame has left the output and the frame's last tile row has been
built (at most 820 cycles after its last ``eol``), and at once when no frame is in progress and no row is being
built. It holds ``pix_in_ready`` low while it runs. A request made during the clearing after a core reset or an
earlier test waits for the clearing to end. Afterwards the histograms are cleared, the lanes run on the default curve
until a frame of curves has been built, the grain template is invalid, and the Gaussian table must be loaded again.
A core reset during the test ends it without ``BIST_DONE``, ``BIST_FAIL`` keeps the result of the last completed
test, and ``COMMAND[2]`` reads 0 after the reset.

Its run time is about 24,500 ``clk`` cycles (24.5 us), which is the specification's estimate (*Delphos-TMO
specification*, MBIST). No run has measured it, because the testbench prints the cycles of a whole run only.

The runs ``bist`` and ``bist_fault`` passed on the RTL and under gate simulation on the synthesized and final
netlists of both levels, from four start states each, in the release run. ``bist_fault`` faults every one of the
27 SRAMs over five memory tests, and each SRAM's stuck bit moves from test to test across its word (*Verification*,
Test vectors), which answered a mutant that ignored one bit of the template SRAMs' compare (*Top sign-off*, Fourth
run).

Supply and power
----------------

The supply enters through 30 bumps of 20 um pads at a 50 um pitch, 5 columns by 6 rows centred on the die, with
``VDD`` and ``VSS`` alternating like a chessboard. The table gives the bump centres in um from the lower left corner
of the macro, as the top's sign-off configuration holds them for top run 4 (918 ``VDD`` and 891 ``VSS`` source
points along the M9 straps under the pads). The grid that carries them down to the cells is derived in
*Floorplan*, Power grid.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - y \\ x
     - 27.58
     - 77.58
     - 127.58
     - 177.58
     - 227.58
   * - 263.78
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 213.78
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 163.78
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 113.78
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 63.78
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 13.78
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The drop figures hold for bumps at exactly these places. Each copy must therefore be placed with its bump centres
on the SoC's bump grid and with ``VDD`` where the table has it, so two copies side by side stand a multiple of
50 um apart (300 um leaves a gap of 44.85 um). A SoC grid of another pitch or registration needs a new drop run of
the top with the SoC's bumps.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 56

   * - Level
     - Layer
     - Straps (width at pitch, um)
     - Use
   * - top
     - M9
     - 0.98 at 3.0
     - bump landing, power only
   * - top
     - M8
     - 0.98 at 3.0
     - power only, crosses the lanes' M7 supply pins
   * - top
     - M7, M6, M5
     - 0.544 at 8.64, 0.288 at 8.64, 0.12 at 4.32
     - core grid, with denser straps of their own over every SRAM
   * - top
     - M1, M2
     - 0.018 rails
     - cell rows
   * - lane
     - M7
     - 0.544 at 4.32
     - supply pins (15 a rail), reached from the top's M8
   * - lane
     - M6, M5
     - 0.288 at 8.64, 0.12 at 2.16
     - core grid, with M6 twice as dense over the banks and the datapath between them, and M5 at 1.08 over the
       banks
   * - lane
     - M1, M2
     - 0.018 rails
     - cell rows

The power of record is that of the bench run ``virus``, the power virus, over its steady state (104,739.5 to
140,739.5 ns): full-swing noise in every lane on 7,680-pixel lines at the minimum blanking, grain at full strength,
four different curves in every blend and the histograms updating. Power is at TT with ``clk`` at 1 ns and ``hclk``
at 2 ns, and the top counts each lane at the lane's own figure. The ``workload`` figures of the earlier layouts are
given as typical ones, over its traffic window (the lane over the whole run).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Power
     - Virus (mW)
     - Workload (mW)
     - Runs
   * - lane
     - 28.4
     - 23.5
     - *Lane sign-off*, Seventh run; Fifth run for the workload
   * - top, four lanes included
     - 183.6
     - 162.0
     - *Top sign-off*, Fourth run; Third run for the workload
   * - two copies of the top
     - 367.2
     - 324.0
     - twice the top's figures

The drop limit is 3% of the 0.7 V supply on each rail at 1.25 times the power-virus power, which is 2.4% at the
virus power that the sign-off runs measure. It is shared as 0.6% inside each lane, from its M7 pins to its cells,
and 1.8% in the top, from the bumps to its cells and to the lanes' pins. The drop ahead of the bumps belongs to
neither share. The figures below are static drops at the virus power, with ideal supplies at the top's bumps and at
the lane's M7 pins. The top's check takes each lane as one instance whose current enters at the middle of each of
its M7 pin shapes, so the lanes' row is the drop at the middle of their straps.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 14 24 20

   * - Level
     - Rail
     - Drop at the virus
     - Share
     - Worst place
     - Run
   * - lane
     - VDD
     - 1.65 mV, 0.236%
     - 0.6%
     - leaf clock buffer at (40.6, 61.8) um
     - *Lane sign-off*, Seventh run
   * - lane
     - VSS
     - 2.14 mV, 0.305%
     - 0.6%
     - leaf clock buffer at (25.9, 39.4) um
     - *Lane sign-off*, Seventh run
   * - top
     - VDD
     - 8.66 mV, 1.237%
     - 1.8%
     - ``u_lane1`` and ``u_lane3``
     - *Top sign-off*, Fourth run
   * - top
     - VSS
     - 9.24 mV, 1.321%
     - 1.8%
     - ``u_lane0`` and ``u_lane2``
     - *Top sign-off*, Fourth run

From a bump to a lane cell the drop is at most 1.473% on VDD and 1.626% on VSS, against 2.4% at the virus power
(3% at 1.25 times). ``make ir-maps`` draws each rail of both levels from the voltage files of these runs, on the
scale of the level's share, into ``runs/pictures/``. The attempts behind the grid are in the run record *Static
drop at the power virus*.

Release 1.1
-----------

Release 1.1 adds the output line event (interface, Output line event) as a functional ECO on release 1.0's routed
top. Ports, pin shapes and order, outline and the place of every cell that release 1.0 had are unchanged, which
the sign-off command's ``frozen`` check of the release 1.1 configuration held against release 1.0's routed top
before fill. The lane is release 1.0's, views included. ``make handoff`` writes release 1.1's views into
``build/handoff/delphos_tmo_line_event/`` under the same file names as release 1.0's (``delphos_tmo.lef`` and so
on), so an SoC that takes release 1.1 swaps the folder and keeps its placement, pin connections and bumps.

For software the changes are ``ID`` (0x544D0101), ``LINE_EVENT`` at 0x0068 and bit 4 of ``STATUS`` and
``IRQ_ENABLE``. A driver that wants the next frame's settings in place before its ``sof`` writes ``LINE_EVENT`` once
(it travels with the settings image, so a commit is needed for it to take effect), enables ``IRQ_ENABLE[4]``, and
on the interrupt writes the next image and ``COMMAND``, then clears ``STATUS[4]``.

The figures of release 1.1 come from the whole sign-off run of ``signoff/delphos_tmo_line_event.toml`` on the ECO's
final layout and from ``make checks-eco`` on it (run record *Release 1.1 ECO*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, worst, extracted (SS)
     - +87.5 ps
     - +66.7 ps (``haddr[2]`` to ``hrdata[5]``)
   * - hold, worst, extracted (FF)
     - +10.0 ps
     - +4.5 ps (a scan path of the spine)
   * - clock skew over both levels, SS / FF
     - 31.4 / 25.0 ps
     - 44.5 / 25.5 ps
   * - flat timing across the lane boundary, setup / hold
     - +125.9 / +36.8 ps
     - +125.0 / +36.7 ps
   * - power at the virus window
     - 183.6 mW
     - 183.6 mW
   * - static drop, top share (VDD / VSS)
     - 1.237% / 1.321%
     - 1.237% / 1.321%
   * - scan chains 8, 9 and 10
     - 2,912, 2,912 and 1,301 flops
     - 2,918, 2,964 and 1,335 flops
   * - top's own cell area
     - 5,262 um2
     - 5,362 um2

Port budgets, pin map, bumps, reset sequence and the MBIST registers are those of release 1.0. The read path from
``haddr`` to ``hrdata`` has 66.7 ps of slack left against the 1.0 ns input budget, 59.9 ps less than release 1.0's +126.6 ps,
because the new fields join behind it.

Release 2.0, the 1.1 GHz grade
------------------------------

Release 2.0 is release 1.1's function, register map, ``ID`` and port behaviour with ``clk`` at 908 ps (1.101 GHz,
4.405 Gpixel/s). Both levels are implemented again from RTL. Each keeps the outline and the signal pin shapes of the
release that it replaces, release 1.0's lane and release 1.1's top, which the ``frozen`` check of each grade
configuration held (ports, pins, pin order and outline), so the grade drops into the SoC floorplan in place of
release 1.1. Bumps and supply pins are the release's. ``make handoff`` writes the grade's views into
``build/handoff/tmo_lane_1g1/`` and ``build/handoff/delphos_tmo_1g1/``, named after the level
(``tmo_lane_1g1.lef``, ``delphos_tmo_1g1_ss.lib`` and so on), with the grade's constraints. The cells keep their
names, ``tmo_lane`` and ``delphos_tmo``, and the Liberty libraries are named ``tmo_lane_1g1_ss`` and so on, so an SoC
flow that links both releases can tell them apart.

The grade's constraints differ from the release's in three numbers: the ``clk`` period is 908 ps, the crossing
and reset-pin bounds are 908 ps in both modes, and the lane's ports give the spine 545 ps (the lane keeps 40% of
the period, 363 ps, at its pins). Port delays at the top stay in nanoseconds (pixel in 450 ps, out 400 ps, AHB
1.0 ns), since the neighbours' clock-to-output and wires do not shrink with the grade.

The figures come from the whole sign-off runs of both grade configurations and from ``make checks-1g1``
(run record *Release 2.0: the 1.1 GHz speed grade*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - setup, worst, extracted (SS), lane / top
     - +41.6 / +66.7 ps
     - +44.3 / +36.2 ps
   * - hold, worst, extracted (FF), lane / top
     - +8.3 / +4.5 ps
     - +9.4 / +6.1 ps
   * - clock skew over both levels, SS / FF
     - 44.5 / 25.5 ps
     - 25.5 / 20.5 ps
   * - flat timing across the lane boundary, setup / hold
     - +125.0 / +36.7 ps
     - +62.2 / +43.2 ps
   * - power at the virus window, lane / top with lanes
     - 28.4 / 183.6 mW
     - 31.5 / 202.5 mW
   * - static drop, lane share (VDD / VSS)
     - 0.236% / 0.305%
     - 0.224% / 0.309%
   * - static drop, top share (VDD / VSS)
     - 1.237% / 1.321%
     - 1.369% / 1.461%
   * - static drop, bump to lane cell (VDD / VSS, limit 2.4%)
     - 1.473% / 1.626%
     - 1.593% / 1.770%
   * - scan chains 8, 9 and 10
     - 2,918, 2,964 and 1,335 flops
     - 2,941, 2,941 and 1,335 flops
   * - SLVT share, lane / top
     - 11.8% / 10.7%
     - 13.1% / 12.3%

The reset sequence (522 ``clk`` cycles from ``rst_n`` to ``pix_in_ready``), the latency of 22 cycles and the MBIST
registers are release 1.1's in cycles, so at 908 ps each takes 9.2% less time.

Release 2.1, the ECO-ready base
-------------------------------

Release 2.1 is release 2.0 laid out again as a base for metal-only changes: the same function, register map,
``ID`` (0x544D0101), port behaviour, clocks and constraints (``constraints/*_1g1.*.sdc``), outline and pins, with a
spare-cell fabric in both levels and a revision field of tie-cell pairs (floorplan notes, Release 2.1). The
``frozen`` check of each base configuration held ports, pins, pin order and outline against release 2.0's routed
lane and top, so the base drops into the SoC floorplan in place of release 2.0. ``make handoff`` writes its views
into ``build/handoff/tmo_lane_1g1_spare/`` and ``build/handoff/delphos_tmo_1g1_spare/``, named after the level, with
the grade's constraints and the spare list of the level (``LEVEL.spares.tsv``: instance, kind, clock, x and y in
um), which a later metal-only change starts from. The lane's Liberty libraries are named ``tmo_lane_1g1_spare_ss``
and so on, and the top's flow, its sign-off run and the flat-timing check link them.

A later release made from this base by metal alone keeps every cell and fill cell in place. It can change
``ID[7:0]`` by moving the revision bits' wires, and take spare cells by moving their inputs off the tie nets
(floorplan notes, Using the fabric by metal alone). The trial of such a change on a copy of the base moved all
eight revision bits (0x544D01FE) on M2 and M3 alone (run record *Trial of a metal-only change*).

The figures come from the whole sign-off runs of both base configurations and from ``make checks-spare`` and
``make checks-1g1`` (run record *Release 2.1: the ECO-ready base of the 1.1 GHz grade*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup, worst, extracted (SS), lane / top
     - +44.3 / +36.2 ps
     - +44.5 / +54.6 ps
   * - hold, worst, extracted (FF), lane / top
     - +9.4 / +6.1 ps
     - +8.4 / +13.0 ps
   * - clock skew over both levels, SS / FF
     - 25.5 / 20.5 ps
     - 33.6 / 36.5 ps
   * - flat timing across the lane boundary, setup / hold
     - +62.2 / +43.2 ps
     - +59.3 / +38.8 ps
   * - power at the virus window, lane / top with lanes
     - 31.5 / 202.5 mW
     - 31.9 / 204.7 mW
   * - static drop, lane share (VDD / VSS)
     - 0.224% / 0.309%
     - 0.232% / 0.266%
   * - static drop, top share (VDD / VSS)
     - 1.369% / 1.461%
     - 1.386% / 1.478%
   * - static drop, bump to lane cell (VDD / VSS, limit 2.4%)
     - 1.593% / 1.770%
     - 1.618% / 1.744%
   * - SLVT share, lane / top
     - 13.1% / 12.3%
     - 13.5% / 11.9%
   * - spare cells, lane / top
     - none
     - 660 in 44 groups / 1,590 in 106 groups

Workload power
~~~~~~~~~~~~~~

The power of record is the virus's. The typical figures below are those of the testbench run ``workload``, taken
by the sign-off command's own power check on copies of each configuration in which only the run and its window
change (``make workload-power``, ``scripts/workload_config.py``): the lane over the whole run, the top's own cells
over the traffic window, and each lane copy at the lane's figure. The top's check does not take a lane's figure from
a run of the power check alone, so the copy gives it as the lane's macro power, which is how the check counts a
lane from a whole run.

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk``
     - Virus (mW)
     - Workload (mW)
   * - lane, release 1.1 (release 1.0's lane)
     - 1.0 ns
     - 28.4
     - 23.53
   * - top with lanes, release 1.1
     - 1.0 ns
     - 183.6
     - 162.31
   * - lane, release 2.0
     - 908 ps
     - 31.5
     - 26.02
   * - top with lanes, release 2.0
     - 908 ps
     - 202.5
     - 178.83
   * - lane, release 2.1
     - 908 ps
     - 31.9
     - 26.40
   * - top with lanes, release 2.1
     - 908 ps
     - 204.7
     - 180.98

At 908 ps the lane draws 10.6% and the top 10.2% more than release 1.1 at 1.0 GHz, about as the clock rises
(10.1%), and the base 1.5% and 1.2% more than the grade, for its spare flops on the clock trees. SRAM power is the
specification's figure at one access per cycle and does not follow activity; it is 68% of the lane's workload power
and 91% of the top's own. With the lanes also taken over the traffic window, the tops of releases 1.1 and 2.0 read
167.5 and 184.6 mW, 3.2% more. All four lane copies count at the first lane's figure, although they carry different
pixels. The runs are listed in the run record *Release 2.1: the ECO-ready base of the 1.1 GHz grade* (Workload
power).

Release 2.2, curve hold
-----------------------

Release 2.2 is release 2.1's top with ``CURVE_HOLD`` (``CLIP_LIMIT[16]``) and ``ID`` 0x544D0102, made by metal and
vias alone on the base (floorplan notes, Release 2.2). For the integrator:

* Every cell and fill cell of release 2.1's top is in place, and ports, pins, pin order and outline are unchanged
  (``frozen`` of the release's run against ``build/delphos_tmo_1g1_spare/6_2_final.def``). The lane is release 2.1's
  ``tmo_lane_1g1_spare``, unchanged, with its views and GDS.
* Only the masks of the metal and via layers from M2 to M7 (V1 to V6) differ from release 2.1's: the GDS comparison
  in ``LEVEL.masks.txt`` lists 12 of 49 layers, and no front-end layer. The edit list (``LEVEL.edits.tsv``), the used
  spares with their distances (``LEVEL.used_spares.tsv``), the spares that remain (``LEVEL.spares.tsv``, 1,563) and
  the wire comparison by net and layer (``LEVEL.wires.txt``) are in ``build/handoff/delphos_tmo_1g1_hold/`` with the
  views (``make handoff`` at release 2.2's commit).
* Scan chains 8 and 9 gain three and one flops and end with the opposite polarity of release 2.1's, chain 10 gains two
  and keeps its polarity. Test patterns of release 2.1 must be regenerated for the new chain lengths (2,944, 2,942 and
  1,337 flops).
* Software reads ``ID`` 0x544D0102 and bit 16 of ``CLIP_LIMIT``. With ``CURVE_HOLD`` never set the ports behave as in
  release 2.1 cycle for cycle, ``ID`` aside (``make check-hold-compare``). The interface states the hold.
* The constraints are the grade's, unchanged. The timing views are ``delphos_tmo_1g1_hold_ss`` and so on.

Release 2.3, port fixes
-----------------------

Release 2.3 is release 2.2's function with seven faults at the ports mended and ``ID`` 0x544D0103, its top laid out
again (floorplan notes, Release 2.3). For the integrator:

* The top drops in place of release 2.2's: ports, pins, pin order and outline are release 2.1's (``frozen`` of the
  release's run against ``build/delphos_tmo_1g1_spare/6_2_final.def``). The lane is release 2.1's
  ``tmo_lane_1g1_spare``, unchanged. Every mask of the top differs from release 2.2's.
* The views, the spare list (``LEVEL.spares.tsv``) and the grade's constraints under the level's name are in
  ``build/handoff/delphos_tmo_1g1_fix/`` (``make handoff``), the lane's in ``build/handoff/tmo_lane_1g1_spare/``.
* Scan chains 8, 9 and 10 hold 2,962, 2,961 and 1,551 flops (``make check-scan`` in ``make checks-fix``), so test
  patterns of earlier releases must be regenerated.
* Software reads ``ID`` 0x544D0103. The register map is release 2.2's. The behaviours that the interface states at
  the ports are those of this release; the commit message of the change and its run record list where releases 1.0
  to 2.2 differ from them.
* The constraints are the grade's, unchanged. The timing views are ``delphos_tmo_1g1_fix_ss`` and so on.

Release 2.4, status order
-------------------------

Release 2.4 is release 2.3's function with the order of levels and events in ``STATUS`` mended and ``ID`` 0x544D0104,
its top laid out again (floorplan notes, Release 2.4). For the integrator:

* The top drops in place of release 2.3's: ports, pins, pin order and outline are release 2.1's (``frozen`` of the
  release's run against ``build/delphos_tmo_1g1_spare/6_2_final.def``). The lane is release 2.1's
  ``tmo_lane_1g1_spare``, unchanged. Every mask of the top differs from release 2.3's.
* The views, the spare list and the grade's constraints under the level's name are in
  ``build/handoff/delphos_tmo_1g1_order/`` (``make handoff``).
* Scan chains 8, 9 and 10 hold 2,962, 2,962 and 1,552 flops (``make check-scan`` in ``make checks-order``), so test
  patterns of earlier releases must be regenerated.
* Software reads ``ID`` 0x544D0104. The register map is release 2.2's. A ``STATUS`` read that shows ``BIST_DONE`` shows
  ``TEMPLATE_VALID`` 0 and the test's ``BIST_FAIL_ANY``, as the interface states. A driver that must also run on
  release 2.3 or earlier should read ``STATUS`` once more after the first read that shows ``BIST_DONE``.
* The constraints are the grade's, unchanged. The timing views are ``delphos_tmo_1g1_order_ss`` and so on.

Estimates
---------

These figures rest on views or numbers that no measurement of the SRAMs backs:

* The kit's SRAMs have a typical timing view alone. The SDC of both levels derates them by 10% either way at every
  corner, so the timing of every SRAM path is an estimate.
* The kit's SRAM views give all four sizes the same placeholder internal power and leakage.
  The sign-off adds the specification's figure to each instance (1.2 mW for a lane bank, 3.5 mW for a frame-store
  macro, 1.8 mW for a Gaussian or template macro, 2.2 mW for a histogram bank; at 908 ps 1.33, 3.86, 1.99 and
  2.43 mW). Every power and drop figure above rests on both, as the power check of each run notes.
* Activity comes from a simulation without cell delays, so glitch power is left out.
* The kit has no layout for its SRAMs, which stay empty cells in the GDS.
* The MBIST run time is the specification's estimate.
