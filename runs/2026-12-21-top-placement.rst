Top placement at W = 11
=======================

``make place-top`` at commit ``6803e5a``, with the lane's placed views. Die 254.5 by 276.5 um, spine 122.6 um,
spine utilization 55.5% planned, 78% of the die counting the lanes and SRAMs.

Summary of ``build/delphos_tmo/reports/summary.txt``::

    worst slack max 24.4
    tns max 0.0
    worst slack min 15.6
    Design area 54811 um^2 78% utilization.

The top is timed with each lane as its timing view, so paths inside the lanes are not part of these figures.
Design repair added 10,556 buffers (where they sit was not read yet). SLVT
cells are 6.9% of the top's cells. The trial global route ends with 6 short gcell edges.

Open: the die is wider than the plan's estimate (see the first-synthesis record); no clock tree, routing or
extracted timing yet.
