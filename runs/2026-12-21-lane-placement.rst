Lane placement at W = 11
========================

``make place-lane`` at commit ``6803e5a`` (8 threads): synthesis, floorplan, bank placement, pins, taps, grid, scan
swap, global placement, scan stitch and design repair. Outline 64.7 by 129.6 um for 56% planned, 57% placed.

Summary of ``build/tmo_lane/reports/summary.txt``::

    worst slack max -13.6
    tns max -43.8
    worst slack min -6.0
    Design area 4990 um^2 57% utilization.

The worst path is the final adder of ``w = rw * s`` in stage 5 of the blend, a chain of full adders after a weak
inverter that drives two full-adder inputs with a 214 ps slew::

    u_blend.weight_low_s4[22] (SDFHx1_ASAP7_75t_R) ... u_blend.weight_sum_s5[21]   -13.6 ps
    u_blend.weight_s5[4] ... u_blend.numerator_low_s6[18]                           (next in line)

Timing repair after the clock tree is expected to size that inverter; the stage-1 bank read has over 400 ps to
spare. SLVT cells are 13.0% of the lane's cells (limit 35%). The trial global route ends with 16 short gcell edges
between the banks, where the blend multipliers sit. The placed netlist is proven equal to the RTL (``make
equivalence-lane``, scan held off) and ``make check-floorplan`` passes.

Hold before repair is -6.0 ps at input ports (``cfg_addr`` and ``in_cr`` straight into their boundary registers),
which hold repair after the clock tree covers.
