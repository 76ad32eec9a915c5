Integration notes
=================

Delphos-TMO is delivered as one hardened top level, ``delphos_tmo``, which holds four copies of the hardened lane
partition ``tmo_lane``. The SoC places two copies of the top, one per video plane. This note lists what the SoC
must provide and what it can rely on. Ports and registers are specified in the interface document.

Clocks and resets
-----------------

- ``clk`` is the 1.0 GHz pixel clock and ``hclk`` the 500 MHz AHB clock. They may be asynchronous to each other.
  Both must run during reset, because every register of the block has a synchronous reset from its own
  two-flop synchronizer.
- ``rst_n`` and ``hresetn`` are asynchronous active-low inputs and may be asserted and released independently.
  Hold each low for at least four cycles of its own clock.
- After ``rst_n`` rises, the block clears its histograms, writes the default curve into the lanes and applies the
  last committed settings before ``pix_in_ready`` rises, about 800 core cycles later.

Pixel ports
-----------

- Both streams are valid/ready with every output from a register. The input takes 450 ps of the period outside
  the block and the output 400 ps; the pins are on the west edge (input) and the east edge (output).
- The source must leave at least 330 cycles (1,320 pixels at four a cycle) after each ``eol`` and, when grain is
  on, at least 30,000 cycles after the last line of a frame. With less, ``pix_in_ready`` falls, no data is lost, and
  throughput drops below four pixels a cycle.
- A frame is 16 tiles wide and 9 tiles high. ``TILE_W`` must be a multiple of 8 and ``TILE_H`` even.

Software sequence
-----------------

1. After reset, write the settings image (tile size, increments, range table and floor, scaling points, clips,
   ratio settings), then write ``COMMAND`` with bit 0. The image applies at the next ``sof``.
2. Load the Gaussian table (2,048 entries at ``0x2000``) once, and again after every MBIST.
3. During each frame, write the grain seed and parameters of the next frame and write ``COMMAND`` with bit 1
   (a transfer with a grain command). Set ``GRAIN_APPLY`` in the image for frames that carry grain.
4. MBIST is started by ``COMMAND`` bit 2 and runs between frames, about 25,000 core cycles. Read ``BIST_FAIL`` after
   ``STATUS.BIST_DONE``.

Test
----

- ``scan_en`` and ``test_mode`` are 0 in functional mode. In shift mode both clocks run at 100 MHz and both
  signals are 1. The block has eleven chains: 0 to 7 through the lanes, 8 and 9 on ``clk`` at the top, 10 on
  ``hclk``. The test ports sit on the north edge.

Physical
--------

- The top routes signals on M1 to M7 and uses M8 and M9 for its power grid. Supply bumps alternate VDD and VSS
  at a 50 um pitch over the whole block.
- The static IR-drop limit of 3% at 1.25 times the power-virus power is shared as 0.6% inside each lane and 1.8%
  in the top, from the bumps.
