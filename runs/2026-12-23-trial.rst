Trial of a metal-only change
============================

The trial proves on a copy of release 2.1's routed top the stage that the first metal-only release will use. It
moves every revision bit to the other cell of its tie pair, so that ``ID`` reads 0x544D01FE. It is a record, not a
release.

The stage
---------

``flow/metal_eco.tcl`` (``make metal-eco``, ``flow/metal_eco.mk``) starts from the base's final, filled database
(``build/delphos_tmo_1g1_spare/6_2_final``) and reads an edit list, one line a net: the net, the pin that it leaves
and the pin that it takes. For the trial ``flow/metal_eco_edits.py`` writes the list from the base's DEF: each bit's
net leaves the cell that drives it and takes its open partner. The stage frees every old pin before it takes any new
one, so two nets can trade pins, and releases the cells and nets of the change, which the base holds against the
repairs, while their pins move. Only the changed nets lose their wires, inside an incremental global route, and the
detailed router routes them again, keeping every other sound wire. No cell or fill cell is added, moved, resized or
removed, and the stage stops if one is, or if the route, the wiring check or the antenna check finds a fault. The
flow's final stage then writes the database, DEF, netlist, SPEF and reports, and the GDS merges the base's lane.
Two records compare the result with the base: ``wires.txt``, the wires of every net by layer, which names any net
that changed without being listed, and ``masks.txt``, an XOR of every layer of the two GDS files.

Result
------

.. code-block:: text

   metal eco: _21196_ moves from u_control.u_register_file.gen_revision[0].u_revision.u_tie_high/H
              to u_control.u_register_file.gen_revision[0].u_revision.u_tie_low/L
   metal eco: _21337_ moves from ...gen_revision[1].u_revision.u_tie_low/L to ...gen_revision[1].u_revision.u_tie_high/H
   ...
   nets compared: 42740
   nets changed: 8 (8 listed, 0 others)
   special nets unchanged: yes
   layers touched: M2:8 M3:5 V1:8 V2:5

============  ==================  ===============  ==============
net           layers              before (um)      after (um)
============  ==================  ===============  ==============
_21196_       M2, M3, V1, V2      0.216            0.378
_21337_       M2, V1              0.432            0.270
_21410_       M2, M3, V1, V2      1.692            1.458
_21476_       M2, M3, V1, V2      0.360            0.486
_21490_       M2, M3, V1, V2      0.522            0.864
_21602_       M2, V1              0.630            0.792
_21662_       M2, M3, V1, V2      0.882            0.792
_21718_       M2, V1              0.216            0.378
============  ==================  ===============  ==============

The GDS differs from the base's on four of 49 layers, M2 (48 polygons), V1 (18), V2 (18) and M3 (27); every
front-end layer, M1, V0 and M4 to M9 are equal, so the change needs four masks. The stage took 6 s (detailed
route 1 s), and ``make metal-eco`` with the GDS and both records 3.5 min.

The trial's configuration (``signoff/delphos_tmo_1g1_spare_trial.toml``) holds base layers, pins, pin order and
outline against the base's final DEF. ``make metal-eco-signoff`` ran ``frozen``, ``routing``, ``drc``, ``lvs`` and
``slack`` in 21 min 27 s at 4 threads, beside other runs:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 110 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  routing      6 of 6 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 285 s
   PASS  drc          3 of 3 items passed, 1280 s
   SIGNOFF PARTIAL delphos_tmo_1g1_spare_trial (not signed off): 5 passed

=====================================  ====================  ====================
figure                                 base                  trial
=====================================  ====================  ====================
base layers, pins, pin order, outline  --                    0 changes
cells resized, moved                   --                    0, 0
cells added, removed (frozen figures)  --                    8, 8
nets rerouted                          --                    8
setup slack, func SS                   +54.6 ps              +54.6 ps
hold slack, func FF                    +13.0 ps              +13.0 ps
routing rules, shorts, opens           0, 0, 0               0, 0, 0
=====================================  ====================  ====================

Every slack of both modes at SS, TT and FF equals the base's sign-off run in every digit. The frozen check counts
the eight cells whose output moved to another net as added and removed, while it finds no change in the base layers,
which compare every cell and fill cell by master and place.

``make check-revision-trial`` read ``ID`` by netlist simulation of the trial's netlist: 0x544D01FE unmoved, and each
bit moved back on a copy reads that value with the bit inverted (0x544D01FF, 0x544D01FC, ... 0x544D017E), 9 of 9.

Practice on release 2.0
-----------------------

Before the base was routed, the same rules ran on a copy of release 2.0's routed top with a stand-in edit that
changes no function: four pairs of tie cells of the same kind trade drivers, eight nets in all
(``tests/cases/metal_eco_tie_swap.tsv``), one pair in the spine and three at the histogram register files' pins,
where the wiring is densest. Its run of the same five checks passed, with every slack equal to release 2.0's, eight
nets rerouted on M2 to M4 and no other net changed. A harder edit across the two register file banks (about 7 um)
routed up to M6, and no other net changed. Bad edit lists (a new pin on a net with other loads, an old pin not on the
net) stopped the stage.

Not checked
-----------

* The kit's DRC deck runs on a sample of the die's windows (146 of 728). Whether a sampled window covers the eight
  edits was not determined; the router's own rule check of the whole die (``routing``) passed.
* The router keeps other wires by its own rule, not by a lock; ``wires.txt`` names any that it moves, and none moved
  here, but the stage does not stop on them.
* The trial moves tie-cell wires only. No spare gate or flop has been taken into use.
