Flat timing across the levels
=============================

``make check-flat-timing`` on ``6_2_final`` of both levels (the layouts of commit ``fe24eff``): the lane netlist
in each of the four instances with the lane's SPEF at each instance path, the top's netlist and SPEF, the top's
functional constraints, propagated clocks, one session with SS and FF. A path crosses the boundary when it passes
a pin of a lane instance.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Worst boundary slack (ps)
     - Worst slack of the whole block (ps, not judged by the check)
   * - SS
     - setup
     - +87.2, ``scan_in[7]`` to ``u_lane3/u_chroma.gen_chroma[6].chroma_q[17]`` (``SI``)
     - +37.0
   * - SS
     - hold
     - +54.9, ``u_lane3/u_chroma.cb_s18[2]`` to ``u_output.collect_data[102]``
     - +21.4
   * - FF
     - setup
     - +297.6, ``u_lane1/u_chroma.gen_chroma[4].chroma_q[1]`` to ``scan_out[3]``
     - +241.7
   * - FF
     - hold
     - +35.6, ``u_lane3/u_chroma.cb_s18[2]`` to ``u_output.collect_data[102]``
     - +7.8

The check passed, and its bad case (900 ps of setup and 300 ps of hold margin added by
``tests/cases/flat_timing_bad.sdc``) failed all four checks as it must. The whole-block figures equal the worst of the two
levels' own final reports (the lane's +37.0 ps of setup at SS, the top's +21.4 and +7.8 ps of hold), so the worst
paths lie inside a level, not across the boundary. The make signoff run of ``40e95ef`` ran the same check on its own rebuild and passed.

Worst hold path across the boundary at FF (``build/checks/flat_timing/boundary_hold_FF.txt``)::

    Startpoint: u_lane3/u_chroma.cb_s18[2]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_output.collect_data[102]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    Corner: FF
    
     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock clk (rise edge)
     196.8  196.8   clock network delay (propagated)
       0.0  196.8 ^ u_lane3/u_chroma.cb_s18[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      41.7  238.6 ^ u_lane3/u_chroma.cb_s18[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      11.4  250.0 v u_lane3/_27176_/Y (INVx1_ASAP7_75t_SL)
       1.4  251.4 v u_output.collect_data[102]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            251.4   data arrival time
    
       0.0    0.0   clock clk (rise edge)
     216.8  216.8   clock network delay (propagated)
       8.0  224.8   clock uncertainty
      -9.5  215.2   clock reconvergence pessimism
            215.2 ^ u_output.collect_data[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.6  215.8   library hold time
            215.8   data required time
    -------------------------------------------------------
            215.8   data required time
           -251.4   data arrival time
    -------------------------------------------------------
             35.6   slack (MET)

Worst setup path across the boundary at SS (``build/checks/flat_timing/boundary_setup_SS.txt``)::

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: u_lane3/u_chroma.gen_chroma[6].chroma_q[17]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: SS
    
     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock clk (rise edge)
     390.7  390.7   clock network delay (propagated)
     450.0  840.7 ^ input external delay
      15.2  855.9 ^ scan_in[7] (in)
      25.1  881.0 ^ rebuffer1360/Y (HB1xp67_ASAP7_75t_SL)
      33.0  914.0 ^ rebuffer1362/Y (BUFx3_ASAP7_75t_L)
      50.4  964.4 ^ load_slew15166/Y (BUFx2_ASAP7_75t_R)
      45.9 1010.3 ^ rebuffer1364/Y (BUFx4_ASAP7_75t_L)
      34.3 1044.5 ^ rebuffer10431/Y (BUFx3_ASAP7_75t_SL)
     110.9 1155.4 ^ u_lane3/input1504/Y (HB1xp67_ASAP7_75t_R)
       5.8 1161.2 ^ u_lane3/u_chroma.gen_chroma[6].chroma_q[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
           1161.2   data arrival time
    
    1000.0 1000.0   clock clk (rise edge)
     331.3 1331.3   clock network delay (propagated)
     -30.0 1301.3   clock uncertainty
       0.0 1301.3   clock reconvergence pessimism
           1301.3 ^ u_lane3/u_chroma.gen_chroma[6].chroma_q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -52.9 1248.4   library setup time
           1248.4   data required time
    -------------------------------------------------------
           1248.4   data required time
           -1161.2   data arrival time
    -------------------------------------------------------
             87.2   slack (MET)

Final layouts
-------------

The same check on the layouts of the release candidate (lane run 8, top run 4), from ``make checks``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Worst boundary slack (ps)
     - Worst slack of the whole block (ps, not judged by the check)
   * - SS
     - setup
     - +125.9, ``scan_in[2]`` to ``u_lane1/u_settings.gen_entry[9].pending_q[8]`` (``SI``)
     - +31.2
   * - SS
     - hold
     - +74.5, ``u_lane2/u_grain.luma_s18[1]`` to ``u_output.collect_data[61]``
     - +25.0
   * - FF
     - setup
     - +303.1, ``scan_in[2]`` to ``u_lane1/u_settings.gen_entry[9].pending_q[8]`` (``SI``)
     - +268.0
   * - FF
     - hold
     - +36.8, ``u_lane3/u_chroma.cb_s18[5]`` to ``u_output.collect_data[105]``
     - +9.7

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The top reads each lane through its abstract (``tmo_lane.lef``: M4 signal pins, M7 supply pins) and its timing views
(``tmo_lane_ss.lib``, ``_tt.lib``, ``_ff.lib``) alone: in the flow (``TOP_MACRO_LEFS``, ``TOP_MACRO_LIBS``) and in its
sign-off run, whose ``[[macro]]`` gives the lane's LEF, Liberty and GDS (the GDS only for the merged layout). With
those views the top's run 4 read +87.5 ps of setup at SS and +10.0 ps of hold at FF, on paths of the top. Flat, with
the lanes' netlists and parasitics in place, the worst paths that cross the boundary have +125.9 ps and +36.8 ps,
so the views are pessimistic at the boundary, and the worst paths of the whole block are inside the lanes (+31.2 ps
setup at SS, against the lane's own +41.6 ps, and +9.7 ps of hold at FF, against +8.3 ps in the lane's run and
+10.0 ps in the top's). Inside the top the lane's own paths read about 10 ps less setup than in the lane's run, and
none fails. The cause of that difference was not analysed.
