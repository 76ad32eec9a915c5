Power virus run
===============

``virus`` is the twelfth run of the top-level testbench and the run whose activity gives the power of both levels
(``[power]`` in both sign-off configurations). It is written by ``model/gen_cases.py`` and checks every output beat
against the model like the other runs.

What it holds
-------------

* Frame 1 builds the curves: 4,096-pixel lines of 256 by 2 pixel tiles, clip limit 4, and content in which every
  tile has its own mean and spread. With the other runs' 8-pixel tiles, 83% of the curve slopes came out 0, and
  grain, which the blended slope scales, reached 39% of the pixels. With this frame the scaled grain is nonzero on
  99.7% of the run's pixels (the workload: 44%).
* Frame 2 is the virus: 7,680-pixel lines (tiles of 480 by 2), the minimum horizontal blanking of 330 cycles, and
  Y, Cb and Cr uniformly random over 0 to 1023 in every lane. It blends frame 1's curves, and its histograms update
  through the whole frame.
* Grain at full strength: the Gaussian table loaded, every scaling point 255, both scaling shifts 0, AR lag 3 with
  ``AR_SHIFT`` 2, and 24 coefficients and a seed (0x1154) from a random search for a template that fills its range
  unclamped. The model reports the template from -512 to 511 with no sample changed by either clamp.
* Curves: all 503 pairs of tiles that one blend can mix differ in their levels, slopes and means, each pair in at
  least 18 of 32 segments, and in 99.3% of the segments the four tiles of a blend give four different curves.
* A tile height of 2 keeps the run to 142,731 cycles. A height of 4 would need 69,120 beats, more than the bench's
  65,536, and odd heights are not allowed. At 2,250 cycles a line the curve builder's 820 cycles a row are met.

The run prints its steady state::

    FIGURE virus_start_ns 104739.5
    FIGURE virus_end_ns 140739.5

That is lines 1 to 16 of frame 2 with their blanking, 36,000 cycles, after the curve reload of tile row 1 in line 0's
blanking. A beat is offered in 30,720 of them (85.3%). The testbench fails the run unless the window holds whole
lines, at least 16, no frame start, no op, no stall and no gap, and lasts exactly its beats plus 330 cycles a line.
Each of these was seen to fail once: the window one beat late, 15 lines, a window from frame 2's first beat, one
ending on the last input beat, one over frame 1's op, one extra blanking cycle (``virus window lasted 36001 core
cycles``) and ``pix_in_ready`` forced low for one cycle. The model's checks failed on a clipping template (AR shift
field 1), a weak one (template scaling shift 1), a flat frame 1 and a frame 1 of noise.

Power
-----

Power is signoff's, at TT, over the window, with the SRAM figures of the specification added to the kit's
placeholder views.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload (earlier window)
     - Virus
     - Run
   * - ``tmo_lane``
     - 23.5 mW (whole run)
     - 28.4 mW
     - lane whole run 7
   * - ``delphos_tmo``, four lanes included
     - 162.0 mW (traffic window)
     - 183.6 mW
     - top whole run 4

Of the top's 183.6 mW, the four lanes take 113.7 mW, the eleven SRAMs 62.2 mW (25.7 mW by the specification's
figures and 36.5 mW of the kit's placeholder views), and the top's own cells 7.7 mW. The plan estimated about 185 mW. The drop at
this power is in the run record *Static drop at the power virus*.

Not checked: the run was not simulated with cell delays, so glitch power is left out, and the four-state simulator
ran it on the RTL only.
