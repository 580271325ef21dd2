First placement
===============

This is the first run of ``make place`` on the full design, from synthesis through floorplan, scan swap, global
placement, setup repair at both corners and detailed placement. The RTL was the working tree at commit 55ce3c4,
which held an uncommitted edit of ``cre_rewrite.sv`` at the time, so the netlist matches no commit exactly. Timing
below is read with ``constraints/func.sdc`` at SS with ideal clocks, since the tree is not built yet.

Floorplan
---------

``flow/floorplan_size.py`` took the cell area of the synthesis report and sized the core as described in the plan.

================================ ====================
Synthesized cell area            11,876 um2
Macro area (19 macros, LEF)      8,006 um2
Core (width x height)            222.912 x 185.760 um
Starting utilization             48.0%
Die                              225.072 x 187.920 um
================================ ====================

The macros went where the floorplan script put them, with no overlap, no pin edge within 8 um of another macro and
nothing in the ECO corridor. The corridor's 600 free M4 and M6 tracks end at y = 20.51 um.

.. image:: first_placement_cells.png

Cells
-----

================================ =========== ==============
Item                             synthesis   after placement
================================ =========== ==============
Standard cells                   90,441      114,009
Flops                            14,282      14,282
Clock gates                      115         115
Buffers                          6,590       14,846
Tie cells                        23          15,335
Cell area                        11,876 um2  14,291 um2
Utilization                      48.0%       53.8%
================================ =========== ==============

All flops but the two of the reset synchronizer are SDFH after the scan swap. Each scan flop has its own TIELO on SI until the chains are stitched, which accounts for 14,280 of the tie cells
and 628 um2. The Vt mix after placement is 52.6% LVT, 47.2% RVT and 0.2% SLVT (225 swaps by the setup repair).

Timing
------

The setup repair found 203 failing endpoints after global placement and detailed placement (worst -87.5 ps) and
closed them with 247 resized cells, 225 of them Vt swaps::

       0* |  0 |   0 | 0 | 0 | 0 | +0.0% |  -87.506 | -10749.8 | -5265.4 | 203 | g_lane\[4\].u_lane/result\[30\]
    final |  2 | 247 | 3 | 0 | 5 | +0.0% |    0.070 |  -7200.0 |     0.0 |   0 | g_lane\[6\].u_lane/result\[25\]

================================ =============================
Setup WNS at SS                  +0.9 ps
Setup TNS at SS                  0
Hold WNS at FF (ideal clocks)    -0.1 ps, 5 pass-through inputs
X2 loop, result to result        +5.1 ps
================================ =============================

All of the 20 worst endpoints are lane result registers (+0.9 to +5.4 ps). The worst path starts at the X1 operand
select register and goes through the one-cycle FP32 add::

    Startpoint: g_lane[4].u_lane/x1_source[0]$_DFF_P_
    Endpoint: g_lane[4].u_lane/result[27]$_DFF_P_
        10   17.8   36.1   31.1   88.9 v g_lane[4].u_lane/place37495/Y (BUFx6f_ASAP7_75t_L)
        10    8.4   19.8   47.1  136.0 v g_lane[4].u_lane/place37488/Y (BUFx6f_ASAP7_75t_L)
        20   22.5   49.8   38.9  174.9 v g_lane[4].u_lane/place37484/Y (BUFx4f_ASAP7_75t_SL)
        16   13.5   90.5   68.8  351.3 ^ g_lane[4].u_lane/_07304_/Y (OA31x2_ASAP7_75t_L)
                                1192.0   data arrival time
                                   0.9   slack (MET)

The one-bit operand select fans out to the whole 32-bit operand through a 40-load buffer tree, which costs about
175 ps before the adder starts. The loop is met with no margin for clock skew, so it will fail once the tree and
extracted parasitics arrive unless the select is replicated or the lane is restructured in the RTL.

Congestion
----------

A global route of the placed cells with the functional constraints loaded (``flow/place_report.tcl``) reports no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              868502        332941           38.34%             0 /  0 /  0
    M3             1181480        546971           46.30%             0 /  0 /  0
    M4              849570        181790           21.40%             0 /  0 /  0
    M5              940070        235772           25.08%             0 /  0 /  0
    M6              631842        131419           20.80%             0 /  0 /  0
    M7              776996         23220            2.99%             0 /  0 /  0
    Total          5248460       1452113           27.67%             0 /  0 /  0

.. image:: first_placement_congestion.png

The hottest areas are the rows between the accumulator banks, where the lanes reach their macro columns, and the
control band west of the first column. The macros and the corridor show full because their M1 to M4 (macros) and
M4 and M6 (corridor) resources are blocked. The placer's own estimate ended at a weighted congestion of 1.50.

Constraints
-----------

``signoff run --early`` on the placed database passed lock, placement (taps), exceptions, constrained and sdc in both
modes, with 33,706 timed endpoints and 8 covered by the four exceptions. It notes that rst_n is timed by its
``set_max_delay`` alone.

Run time
--------

On 8 threads: synthesis 9.6 min, floorplan 4.5 min, global placement 23.6 min, repair_design 5.2 min, detailed
placement with setup repair 8.2 min, 56 min for ``make place`` in all.

Not checked
-----------

Clock tree, hold repair, routing and extraction were not run. The hold figure uses ideal clocks. The SRAM timing
rests on typical-only Liberty with a 10% derate and is an estimate.
