Top-level testbench
===================

The self-checking testbench compares every output beat with the reference model's expected stream in eleven runs
(``scripts/run_bench.sh`` and ``signoff run signoff/delphos_tmo.toml --only lock,design,bench``).

First full run
--------------

Nine of eleven runs passed on the first integrated RTL. Two failed:

- ``workload``: beat 1152, the ``sof`` of the second frame, differed from the model (pixel 0: Y 191 against 768).
  The second frame changes the tile width from 8 to 480 pixels. Probes at the histogram showed every sample of line
  3 of the first frame counted in tile column 0: a line start inside a frame took its tile width from the pending
  image (already broadcast and waiting for the next ``sof``) instead of the active one, so tile row 0's curves were
  wrong and frame 2 used them. Fix in the input stage: the pending tile size applies only on an ``sof`` beat.
- ``early_sof``: the early ``sof`` beats were accepted and reached the output 29,542 and 283 cycles later, which the
  bench counted against the 22-cycle latency. ``pix_in_ready`` comes from a register, so an early ``sof`` cannot be
  refused at the port; it is accepted and held inside while the frame closes. The interface now says so, and the
  bench counts a held ``sof`` beat as stalled. The data of every beat already matched.

Two arithmetic points were also settled here. With truncation, an identity curve gave ``y12 = 4Y - 1`` and a chroma
ratio of 255, moving chroma one code toward 512. The normalization and the chroma ratio now round, which the model,
the specification and the lane's unit test follow.

Result
------

At commit ``4d661f7`` all eleven runs pass in Verilator and in the sign-off command's bench check::

    PASS  bench        15 of 15 items passed, 85 s
    figures: bench_cycles=1.6052e+05 bench_gpixels_per_s=4 bench_latency_cycles=22

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
   * - workload
     - 160,518
   * - stalls
     - 33,116
   * - directed
     - 38,522
   * - settings
     - 84,252
   * - core_reset
     - 32,274
   * - fabric_reset
     - 28,934
   * - bist
     - 92,632
   * - bist_fault
     - 33,861
   * - early_sof
     - 71,577
   * - from_reset
     - 38,525
   * - gauss
     - 24,459

The cycle counts above are those of ``bash scripts/run_bench.sh`` on the RTL at commit ``fe24eff`` (638,670 in
all); the table had kept older counts of four runs, which the runs of the second review changed.

On the first machine the runs took 51 s and 58 s together in two bench checks of the sign-off command, against
the 40 s that keeps gate simulation and mutants quick. They were cut from 1.44 million cycles (March C- with one
pattern instead of two, the generator bound at the measured 30,000 cycles, no Gaussian table load in
``early_sof``). On the second machine ``scripts/run_bench.sh`` ran the eleven runs one after another in 26.8 s
(the sum of their wall times, the Verilator build left out, with the machine otherwise idle), and in 28.5 s while a
sign-off run's mutants loaded it, so the aim is met there. The time depends on the machine, and no margin was
measured on the first one.

Twelve runs
-----------

The bench now has twelve runs: ``virus`` was added (run record *Power virus run*), ``bist_fault`` runs five memory
tests that fault all 27 SRAMs, every beat is timed, and the AHB master issues SEQ, BUSY, byte and halfword
transfers. ``bash scripts/run_bench.sh`` on the RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Wall time (s)
   * - workload
     - 160,514
     - 7.0
   * - stalls
     - 33,094
     - 1.3
   * - directed
     - 38,500
     - 1.6
   * - settings
     - 84,230
     - 3.5
   * - core_reset
     - 32,250
     - 1.4
   * - fabric_reset
     - 28,912
     - 1.3
   * - bist
     - 83,190
     - 3.4
   * - bist_fault
     - 133,293
     - 7.4
   * - early_sof
     - 71,553
     - 2.9
   * - from_reset
     - 38,503
     - 1.6
   * - gauss
     - 27,569
     - 1.2
   * - virus
     - 142,731
     - 6.6

The wall times were taken with the machine's load average at 9 to 11 and add up to 39 to 40 s. In the sign-off
command's bench checks the twelve runs took 40 s (lane run 8) and 41 s (top run 4), at or just over the 40 s that
keeps gate simulation and mutants quick. This stands as a listed weakness (``bench_time``).
