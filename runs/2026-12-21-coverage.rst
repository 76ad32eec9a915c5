Coverage
========

``signoff run signoff/delphos_tmo.toml --only coverage`` runs the eleven bench runs on the RTL and counts the lines
and branches that they reach (both arms of every ``if`` and ``?:``, every case item), with a module's instances
counted once. The bar is 90% of each.

First run
---------

The first run used the cases of commit ``4d661f7`` and was made with ``--out build/signoff/verif_coverage0``::

    FAIL  coverage     3 of 4 items passed, 75 s
          fail pending/*: nothing fails under the pending row delphos_tmo:coverage: remove the row
    lines     98.387 % (at least 90), 1830 of 1860 covered
    branches  95.477 % (at least 90), 781 of 818 covered

Both bars were met at once. The only failing item asked for the open item in ``signoff/pending``, which has been
removed.

Directed additions
------------------

Besides the cases written for the mutation check, three changes were made for what the runs did not reach:

* ``gauss`` writes a settings register right after a ``COMMAND`` write, so the AHB slave holds the write in its
  wait state until the transfer ends.
* ``early_sof`` ends frame 2 ten beats into tile row 4. The builder is then on the odd tiles of row 3, which share
  macro 1 with the row-0 refill of the early ``sof``, so it stops and its skid register takes the refused word.
  Frame 4 loads that row, so a fault on this path shows in its output. No run had reached it before.
* The grain command of ``early_sof`` runs at lag 0, which ends the generation after the Gaussian pass. This also
  shortens the hold of that run by about 23,500 cycles.

Result
------

The final run on the working tree, with all the new cases, was made with
``--only coverage,bench --out build/signoff/verif_coverage2``::

    PASS  bench        15 of 15 items passed, 143 s
          note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 145 s
    lines     98.926 % (at least 90), 1842 of 1862 covered
    branches  96.944 % (at least 90), 793 of 818 covered

The count of lines rose from 1860 to 1862 on the same RTL once the skid register's block ran. We take it that
the command counts the lines inside a clocked block only when the block has run, but did not confirm it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cases of ``4d661f7``
     - Present cases
   * - Lines
     - 98.387% (1830 of 1860)
     - 98.926% (1842 of 1862)
   * - Branches
     - 95.477% (781 of 818)
     - 96.944% (793 of 818)
   * - Lines of the list of points not reached
     - 38
     - 25
   * - Core cycles of the RTL runs
     - 651,504
     - 638,670

The write wait state of the AHB slave, the builder's skid register and its hold arms (``curve_builder.sv`` 398,
506, 527 to 569), the divider's stall and the end of a generation at lag 0 are now reached.

Not reached
-----------

The remaining points fall into three groups.

Saturations and clamps that no legal case reaches:

* ``lane_normalize.sv`` 145 and 146: ``y12`` and ``slope_b`` above 4095. A built or identity curve never exceeds
  4095, and the blend is a weighted mean of curve values.
* ``histogram_engine.sv`` 339 and ``tile_sums.sv`` 87: a bin at 65,535 and a tile sum at 2^28. At the 8K tile of
  480 by 480 a tile takes 120 x 480 = 57,600 samples, so only larger tiles, and runs of millions of cycles, get
  there.
* ``input_stage.sv`` 484: the fraction accumulator saturates only with an ``INC_X`` above the value that the
  specification gives software.
* ``grain_generator.sv`` 359 and 361: the Gaussian pass clamps at 511 only for a table entry of 2046 or more at a
  scale shift of 0, which the table of the cases does not hold. The clamp at -512 cannot act, since
  ``(-2048 + 2) >> 2`` is -512.

Cases kept out on purpose:

* ``curve_builder.sv`` 392 and 393: a tile whose spread bins sum to 0. The documents leave the mean of such a tile
  open, so the cases avoid it (Verification, Rules the documents leave open).

Control paths that need rare timing or long runs:

* ``ahb_slave.sv`` 126 and 134: a Gaussian access that is already waiting when the core enters reset. The ops run
  one at a time and cannot express it (``bench_reset_during_wait`` in ``signoff/pending``).
* ``mbist_ctrl.sv`` 71, 86, 87 and 111: an MBIST request during a running test, and the test start delayed by a
  Gaussian access. Each would add a test of about 25,000 cycles.
* ``core_sequencer.sv`` 101, 107 and 118, ``settings_core.sv`` 98, 305 and 310 and ``settings_fabric.sv`` 118: the
  waiting arms of handshakes (a replay that arrives after the clears end, a bubble met by a stalled spine, an
  MBIST start met by a grain command, a grain command that meets a running generation or a cancel, a fabric
  request that meets the core reset flag).
* The ``default`` items of three state machines (``core_sequencer.sv`` 138, ``grain_generator.sv`` 217,
  ``mbist_ctrl.sv`` 90), which no state code reaches.

Not checked
-----------

Toggle coverage is not asked for, because the RTL is hand-written. The points above were judged from the RTL and
the documents; no test was tried for the control paths of the last group.
