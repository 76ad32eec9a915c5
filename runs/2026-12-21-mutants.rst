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

Control logic: 16 of 20 caught (bar 70%), which passes. The survivors of the first draw, each of which needs a
better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What a test must do
   * - 2
     - grain command accepted while a generation is being cancelled
     - a grain command in the cycle that MBIST or a reset cancels the generator
   * - 5
     - builder waits on a frame-store macro that the loader does not read
     - a builder row whose timing the output depends on, against a refill of the other macro
   * - 8
     - lane memory test's compare register not reset
     - a reset during or right after a lane memory test
   * - 9
     - builder's last-row flag not reset
     - a core reset while the builder runs, then a frame that uses the built curves
   * - 11
     - settings replay pulse inverted
     - pending settings that differ from the active ones across a frame
   * - 15
     - one bit of a template macro's compare stuck
     - a fault in a template macro, on that bit or on the whole word
   * - 16
     - ``INC_Y`` read back from another register
     - a read of ``INC_Y`` after writing a distinct value
   * - 18
     - start value of the row centre counter (masked by the edge flag)
     - probably no effect on any output; to be proved or shown
   * - 27
     - configuration broadcast never ends
     - a settings change whose image must reach the lanes

Control survivors 91, 93, 96 and 100 point at the memory test's second operation, a settings clock gate's reset
enable, the memory test ending after the frame store's group, and a lane tag's reset. A fault in a macro of the
second or third group would catch 96.
