Release 2.4: status order
=========================

Release 2.3 (``ID`` 0x544D0103) could return ``BIST_DONE`` in a ``STATUS`` read that still showed ``TEMPLATE_VALID``
1, against the interface's rule that the level reads 0 from the first read that shows the event. We mended the
order in the status crossing, checked the same rule for ``BIST_FAIL_ANY`` and found it broken too, wrote a
testbench for both that fails on release 2.3 and passes now, and laid the top out again on release 2.1's lane. The
change is the patch layer ``eco/status_order/`` on release 2.3's sources; the level is ``delphos_tmo_1g1_order``
with the configuration ``signoff/delphos_tmo_1g1_order.toml``, and ``ID`` is 0x544D0104.

Cause and mend
--------------

The MBIST controller pulses ``done`` as it leaves its last state, and the crossing flips the ``BIST_DONE`` toggle
in the next ``clk`` cycle. The template is invalidated three cycles later (the sequencer's ``TEST_END``, its
``restore`` register, the generator's ``template_valid``), and the crossing registered that level once more before
its synchronizer. On its way to ``STATUS`` the toggle passes one ``hclk`` register more than a level, about 2.0 ns,
against a lag of 2.7 ns at 908 ps and 3.0 ns at 1.0 ns. Whenever the first ``hclk`` edge after the toggle came
less than about 0.7 or 1.0 ns after it, the first read that showed ``BIST_DONE`` returned 0x402.

The fail bits are captured into the fabric's ``BIST_FAIL`` register at the edge of the same toggle, and in the same
cycle the event set ``STATUS.BIST_DONE``. A read whose address phase ended at that edge took the new event bit
and ``BIST_FAIL_ANY`` from the register before the capture, so a poll of back-to-back reads always showed the last
test's ``BIST_FAIL_ANY`` beside the new ``BIST_DONE``.

The mends are in ``status_crossing`` alone, besides the revision:

* The crossing's copy of ``TEMPLATE_VALID`` falls at the edge that flips the ``BIST_DONE`` toggle and stays low
  until the core's level has fallen (one flop on ``clk``). A level that changes at the toggle's edge is captured by
  its synchronizer no later than one ``hclk`` edge after the toggle, even with either synchronizer resolving late or
  the crossing paths differing by their 1 ns bound, and the toggle's extra register covers that edge.
* ``BIST_DONE`` is set in ``STATUS`` one ``hclk`` cycle after the capture (one flop on ``hclk``).

``GRAIN_DONE`` and ``TEMPLATE_VALID`` already changed at the same ``clk`` edge, and ``COMMAND[2]`` falls a cycle
before the ``BIST_DONE`` toggle, so neither needed a change.

Testbench
---------

The top-level testbench is locked and cannot see the fault: its ``STATUS`` poll (op 07) compares no bit of the
reads it makes, and a compared read (op 02) expects one fixed value. A writer who did not write the mend wrote
``tests/unit/status_order_unit_tb.sv`` from the interface and the fault report. It runs ten trials of generation
and MBIST on the top at requests placed at ten phases over one ``clk`` period, reads ``STATUS`` in every ``hclk``
cycle and compares every read (``doc/verification.rst``, Release 2.4)::

    check-unit-order: release 2.4 at 0.908 ns passes, checked 10 trials at 908 ps, 220589 reads, 0 errors
    check-unit-order: release 2.4 at 1.0 ns passes, checked 10 trials at 1000 ps, 242904 reads, 0 errors
    check-unit-order: release 2.3 fails at its recorded first error at both periods
    0.908  ERROR trial 3 at 908 ps: MBIST read 10911 returned STATUS 0x00000402, expected TEMPLATE_VALID 0 in the
           first read that shows BIST_DONE
    1.0    ERROR trial 1 at 1000 ps: MBIST read 12016 returned STATUS 0x00000402, expected TEMPLATE_VALID 0 in the
           first read that shows BIST_DONE

On release 2.3 the first ``BIST_DONE`` read showed ``TEMPLATE_VALID`` 1 in 4 of 10 trials at 908 ps and 7 of 10 at
1.0 ns, and the old ``BIST_FAIL_ANY`` in trials 5 and 7 at both periods (the first failing test and the passing test
behind the failing ones). On release 2.4 ``TEMPLATE_VALID`` falls two reads before the first ``BIST_DONE`` read in
every trial. A copy with the allowance before the event cut from four reads to one failed on release 2.4 with 10
errors. With an empty record ``make check-unit-order`` failed as it must.

Release 2.3's six new runs pass on release 2.4's RTL (``make check-order-runs``), the model's 58 tests pass, and the
generator writes release 2.3's cases but for the ``ID`` reads of ``gauss`` and ``fabric_reset``.

Layout
------

The top was synthesized from the patched RTL and laid out with release 2.3's settings on release 2.1's lane, 8
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Run 1
     - Run 2 (release)
   * - synthesis: cells, registers
     - 23,924, 7,474
     - 23,976, 7,476
     - same netlist
   * - placed (ideal clocks): WNS, TNS
     - -46.9, -243.4 ps
     -
     - -8.5, -15.0 ps
   * - global route overflow at the end, detailed route markers at the end
     - 1 edge, 0
     -
     - 5 edges, 0
   * - final SS setup / hold
     - +51.8 / +42.0 ps
     - +45.6 / +37.3 ps
     - +38.1 / +33.4 ps
   * - final FF setup / hold
     - +225.4 / +15.5 ps
     - +217.6 / +15.0 ps
     - +210.3 / +13.7 ps
   * - cell area
     - 55,788 um2
     - 55,814 um2
     - 55,847 um2
   * - spare check
     - pass, worst 45 gates
     - FAIL, 1 cell with 6 flops, 27 gates, 6 buffers within 30 um
     - pass, worst 10 flops, 44 gates, 8 buffers

Run 1's spare check failed at ``load_slew12783`` (170.5, 29.4) um. It buffers the scan link from the histogram
builder's ``clipped_pair_q[0][13]`` at (130.4, 27.5) um to ``u_output.collect_data[117]`` at (185.4, 105.0) um, 91 um
long, which shares its net with a functional load. The repair buffered it along its route, east along the south
edge of the spine and then north, and the buffer stood 30 um from the straight line that gave the plan its points,
with three groups within 30 um. ``flow/spare_plan.py --long-net-paths manhattan`` puts the points on both L-shaped
routes instead (21,414 points, 109 groups); without the option the plans of releases 2.1 and 2.3 are byte for byte
as before. Run 2 restarted from the spare stage.

The top's spare bad cases are recorded on run 2's placed top (``tests/cases/spare_bad_order``). That placement has
one repair buffer at the spine's west edge, ``rebuffer11652``, with 39 spare gates within 30 um, which both bad
cases report beside their planted fault; it is gone from the routed top. Group 57 at the north edge breaks the class
at the input buffer of ``rst_n`` when it is removed, as every group there does, so its case records four faults.

Sign-off and checks
-------------------

The top's configuration on the working checkout with ``--record``, 11 threads, 40 minutes::

    SIGNOFF PASS delphos_tmo_1g1_order: 30 passed; not applicable: antenna, rebuilt, faults, record
    (record: 20 figures were written to runs/signoff.csv, not compared)

The lane is release 2.1's and was not signed off again here. Figures against release 2.3's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4
   * - setup SS / TT / FF
     - +57.7 / +170.6 / +223.0 ps
     - +39.5 / +156.2 / +207.4 ps
   * - hold SS / TT / FF
     - +41.7 / +27.1 / +16.3 ps
     - +35.2 / +23.5 / +14.1 ps
   * - power at the virus
     - 204.8 mW
     - 204.6 mW
   * - static drop VDD / VSS
     - 1.385% / 1.477%
     - 1.386% / 1.478%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - ``frozen`` against release 2.1's top
     - ports, pins, pin order, outline: 0 changes
     - ports, pins, pin order, outline: 0 changes
   * - mutants, all / control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines / branches
     - 98.84% / 96.25%
     - 98.84% / 96.25%
   * - synthesized cells, registers (sign-off's count)
     - 23,909, 7,474
     - 23,961, 7,476

The survivors are release 2.3's: mutants 2, 5, 9 and 18 and control 94 and 101. No test was added for them.

``make checks-order``::

    checks: 5 passed, 0 failed
    check-spares-lane: PASS
    check-spares-order: PASS
    check-revision-order: PASS unmoved read ID 0x544d0104, each of the eight moved bits read inverted
    check-scan: delphos_tmo_1g1_order PASS 11 chains (chains 8, 9 and 10: 2,962, 2,962 and 1,552 flops)
    check-flat-timing: SS setup +50.0 ps, SS hold +77.1 ps, FF setup +215.8 ps, FF hold +38.6 ps
    check-clock-tree: SS clk skew 23.0 ps, hclk 9.7 ps; FF clk skew 24.5 ps, hclk 12.7 ps over both levels
    check-targets: top SLVT share 12.0% (5,225 of 43,692 cells)

Not done or not checked
-----------------------

* The read order testbench covers one ``hclk`` period (2.026 ns), ten phases and faults in two macros, and drives
  no pixels, resets or ``irq`` around the test (``doc/verification.rst``, Release 2.4, Limits). It is outside the
  sign-off command's bench, which keeps release 2.2's twelve runs, so its mutants and coverage do not include it.
* The setup slack at SS is 18 ps below release 2.3's. The worst path was not traced against release 2.3's.
* Workload (typical) power and the MBIST run time were not measured.
