Release 2.3: port fixes
=======================

Release 2.2 and release 1.0 (the same RTL at these points) broke the interface and the specification at seven
places at the ports. We mended all seven in the RTL as one change, wrote a case for each from the documents that
fails on release 2.2 and passes now, and laid the top out again on release 2.1's lane. The change is the patch layer
``eco/port_fix/`` on release 2.2's sources; the level is ``delphos_tmo_1g1_fix`` with the configuration
``signoff/delphos_tmo_1g1_fix.toml``. The changes on routed tops of releases 1.1 and 2.2 left the build and CI in
the same work, and run at release 2.2's commit ``a96cf76``.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Cause
     - Mend
   * - 1. Early ``sof`` soon after a tile row ends: the next frame loads a row mixed from two frames
     - The row-0 refill started one cycle after the early ``sof`` while the builder still wrote that row, and the
       loader's priority let it read ahead of the writes. Only the release of the held beat waited for
       ``build_busy``.
     - ``input_stage``: the early ``sof`` refill waits until ``row_done`` and ``build_busy`` have fallen, and the
       held beat waits for it.
   * - 2. A grain command queued behind a running generation writes the template during the next frame
     - In the idle cycle after a generation the waiting command was offered and accepted while the input stage saw
       neither ``cmd_busy`` nor ``generating``, and let the held or waiting ``sof`` through.
     - ``grain_generator``: an offered command counts as ``cmd_busy``. The input stage's release and gap terms, the
       only other readers of the pair once fault 4 was mended, close that cycle with it.
   * - 3. A fabric reset that cuts a ``COMMAND`` write or its transfer hands the core a torn command
     - The committed image was held under a raised request, but the grain command came straight from the
       register file, which ``hresetn`` clears.
     - ``settings_fabric``: the grain command's 214 bits are part of the committed image; ``control_unit`` wires
       the core's capture to them.
   * - 4. MBIST requested with a generation pending or running waits for it, which ends with ``GRAIN_DONE``
     - The sequencer held the test in ``RUN`` until the generator was idle.
     - ``core_sequencer`` admits the test once the frame has left; ``bist_go`` cancels the generation and any
       command waiting or offered in that cycle (``grain_generator``, ``settings_core`` through
       ``control_unit``).
   * - 5. An ``sof`` beat that also carries ``eol`` loses the refill of row 1 (``TILE_H`` 2)
     - The ``eol`` of an ``sof`` beat was dropped, and the decision came from the previous frame's line state.
     - ``input_stage``: the ``sof`` beat's own line and ``TILE_H`` decide it, and after an early ``sof`` the
       row-1 refill follows the row-0 refill.
   * - 6. Table accesses in the first ``hclk`` cycles after a fabric reset end with ERROR, ``STATUS`` shows
       ``CORE_RESET``
     - The level synchronizers of ``status_crossing`` were reset by the fabric reset and read before they had
       sampled the core.
     - The four level synchronizers run through a fabric reset, as the event toggles do, which also closes the
       same window in the event mask.
   * - 7. The request-window erratum: a row ended one cycle before an early ``sof`` takes the next frame's clip
       limit and tile size
     - The row request took them from the active image in the cycle in which the row ended.
     - ``input_stage`` gives the histogram engine copies one cycle late (36 flops, 34 read), as ``CURVE_HOLD``
       already had.

``ID`` is 0x544D0103. The RTL patch touches nine files of ``rtl/top``; ``verilator --lint-only -Wall`` gives the
same 11 warnings on release 2.2's RTL and on release 2.3's.

Cases
-----

Two writers who did not write the RTL change wrote the cases from the documents and the fault report, each in a
copy of release 2.2's sources, and showed each case failing on release 2.2 and a variant of it outside the fault's
window passing there (``doc/verification.rst``, Release 2.3). The sign-off command's bench takes twelve runs at
most (``design: bench/runs, 18 runs (at most 12)`` on the first try), so the configuration keeps release 2.2's
twelve, and ``make check-fix-runs`` runs the six new ones::

    check-fix-runs: early_sof_refill passes on release 2.3
    check-fix-runs: sof_eol_line passes on release 2.3
    check-fix-runs: request_window passes on release 2.3
    check-fix-runs: grain_queue passes on release 2.3
    check-fix-runs: bist_cancel passes on release 2.3
    check-fix-runs: fabric_reset_access passes on release 2.3
    check-fix-runs: the 6 runs fail on release 2.2's RTL at their recorded faults
    check-unit-fix: release 2.3 passes, checked 853 conditions, 0 errors
    check-unit-fix: release 2.2 fails as it must: ERROR 1711000: hresetn 0 cycles after the data phase began:
        written image, grain command seed 0x0000 param 0x000 coefficient 0 0x00, written 0x1123 0x122 0x07

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 28

   * - Fault
     - Case
     - First fault on release 2.2 (``tests/cases/fix_faults/expected``)
     - Release 2.3
   * - 1
     - ``early_sof_refill``
     - ``MISMATCH run early_sof_refill beat 2562 at core cycle 19701``
     - pass
   * - 2
     - ``grain_queue``
     - ``MISMATCH run grain_queue beat 0 at core cycle 53692``
     - pass
   * - 3
     - unit testbench
     - ``ERROR 1711000: hresetn 0 cycles after the data phase began: written image, grain command seed 0x0000 ...``
       (4 of 4 data-phase trials torn)
     - pass, 853 conditions
   * - 4
     - ``bist_cancel``
     - ``run bist_cancel: op 39: read of 0x0008 returned 0x00000404, expected 0x00000002``
     - pass
   * - 5
     - ``sof_eol_line``
     - ``MISMATCH run sof_eol_line beat 1154 at core cycle 20701``
     - pass
   * - 6
     - ``fabric_reset_access``, unit testbench
     - ``run fabric_reset_access: AHB write of 0x200c got ERROR, expected OKAY``; unit cycles 1 to 4 ERROR after
       3, 2, 1 and 1 wait states, ``STATUS`` 0x00000100
     - pass
   * - 7
     - ``request_window``
     - ``MISMATCH run request_window beat 1857 at core cycle 24914``
     - pass

On release 2.3's RTL all eighteen runs passed in ``scripts/run_bench.sh`` (Verilator at 1.0 ns), and the twelve of
the configuration in the sign-off command's bench at 908 ps. The generator writes the twelve existing runs byte for
byte but for the ``ID`` reads of ``gauss`` and ``fabric_reset`` (0x544D0103); the model's 58 unit tests pass.

Layout
------

The top was synthesized from the patched RTL and laid out with release 2.1's top settings on its lane, 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 top (rebuilt here)
     - Run 1
     - Run 2 (release)
   * - synthesis: cells, registers
     - 23,584, 7,217
     - 23,924, 7,474
     - same netlist
   * - placed (ideal clocks): WNS, TNS
     - +3.9, 0 ps
     - -47.5, -254.4 ps
     - -46.9, -243.4 ps
   * - global route overflow at the end
     -
     -
     - 1 edge; detailed route 2,702 markers, 0 at the end
   * - final SS setup / hold
     - +49.8 / +42.8 ps
     - +45.4 / +46.8 ps
     - +51.8 / +42.0 ps
   * - final FF setup / hold
     - +209.9 / +14.9 ps
     - +215.4 / +12.8 ps
     - +225.4 / +15.5 ps
   * - cell area
     - 55,723 um2
     - 55,778 um2
     - 55,788 um2
   * - spare check
     - pass
     - FAIL, 2 cells with 37 gates within 30 um
     - pass, worst 45 gates

At placement the worst path runs inside the grain generator's MAC, from ``u_mac.product[1][9]`` to
``u_mac.accumulator[16]`` through a chain of full adders on LVT cells, which the change did not touch; the repair
after the clock tree meets it.

Run 1's spare check failed at two repair buffers. ``rebuffer12640`` carries the scan link from the divider's
``divisor_q[13]`` near (164, 62) um to ``u_output.collect_data[106]`` at (185.3, 112.9) um, 55 um long, and stood at
(185.6, 69.7) um, 22.7 um from every logic cell of the stitched placement that the plan reads; four groups lay within
30 um, the fifth at 30.5 um. ``flow/spare_plan.py --long-nets 20`` adds points along the line from any cell of a net
to the nearest other cell of that net when they are more than 20 um apart, since the repair buffers such a wire. The
release's plan took 7,657 such points and kept 108 groups; the base's plan without the option is byte for byte as
before. Run 2 restarted from the spare stage.

Sign-off and checks
-------------------

The lane's configuration (release 2.1's lane, rebuilt here byte-equal to its digests) and the top's, on the working
checkout, the top's with ``--record`` to write its row of ``runs/signoff.csv``::

    SIGNOFF PASS tmo_lane_1g1_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS delphos_tmo_1g1_fix: 30 passed; not applicable: antenna, rebuilt, faults, record
    (record: 20 figures were written to runs/signoff.csv, not compared)

The top's run took 58 minutes at 6 threads, beside the end of the lane's. Its figures against release 2.2's release
run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - setup SS / TT / FF
     - +56.2 / +166.7 / +219.0 ps
     - +57.7 / +170.6 / +223.0 ps
   * - hold SS / TT / FF
     - +42.3 / +27.3 / +13.1 ps
     - +41.7 / +27.1 / +16.3 ps
   * - power at the virus
     - 204.7 mW
     - 204.8 mW
   * - static drop VDD / VSS
     - 1.386% / 1.478%
     - 1.385% / 1.477%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - ``frozen`` against release 2.1's top
     - base layers, ports, pins, pin order, outline: 0 changes
     - ports, pins, pin order, outline: 0 changes
   * - mutants, all / control
     - 26 of 30, 20 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines / branches
     - 99.04% / 97.10%
     - 98.84% / 96.25%
   * - synthesized cells, registers (sign-off's count)
     -
     - 23,909, 7,474

The survivors are mutants 2, 5, 9 and 18 and control 94 and 101, the changes that the mutation record
(``2026-12-21-mutants.rst``, Survivors) reasoned to have no effect under inputs the interface allows, as 2, 5, 9, 18
and control 93 and 100 of release 1.0's draw: a command that meets a cancel (now also ``bist_go``) still loads the
parameter registers while the state returns to idle; the builder's wait on a macro the loader does not read; the
builder's last-row flag without reset; the row centre counter's start value; lane 1's pending entry 27 and lane 2's
``sof`` tag at stage 15 through reset. Release 2.2's draw caught all 20 control mutants because it drew others. No
test was added for them. Coverage is 0.2 and 0.85 points below release 2.2's. The run lists 32 points that the
twelve runs of its bench leave uncovered, among them the branch of a grain command waiting while a generation runs
(``settings_core.sv:318``), which ``grain_queue`` drives outside the sign-off; which points the change moved out of
reach was not traced, since release 2.2's list was not made on this machine.

``make checks-fix``::

    checks: 5 passed, 0 failed
    check-spares-lane: PASS
    check-spares-fix: PASS
    check-revision-fix: PASS unmoved read ID 0x544d0103, each of the eight moved bits read inverted
    check-scan: delphos_tmo_1g1_fix PASS 11 chains (chains 8, 9 and 10: 2,962, 2,961 and 1,551 flops)
    check-flat-timing: SS setup +67.1 ps, SS hold +116.4 ps, FF setup +230.5 ps, FF hold +42.2 ps
    check-clock-tree: SS clk skew 23.9 ps, hclk 11.4 ps; FF clk skew 22.9 ps, hclk 11.6 ps over both levels
    check-targets: top SLVT share 11.4% (4,855 of 42,584 cells)

Not done or not checked
-----------------------

* The six new runs are outside the sign-off command's bench, so its gate-level runs, mutants and coverage do not
  include them; the netlists are held to the RTL by its ``rtl`` and ``equiv`` checks.
* The limits of the cases are listed in ``doc/verification.rst`` (Release 2.3): the held early ``sof`` behind a
  queued command, a ``STATUS`` read during MBIST, the event mask right after a fabric reset, and ``COMMAND`` values
  other than 3 cut by a fabric reset are not driven.
* Workload (typical) power and the MBIST run time were not measured.
