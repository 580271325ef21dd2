Second placement
================

``make place`` at commit f78e0a1: the RTL with the 16-beat release FIFO and the held-release rule (718cd67), and
the scan chains stitched after global placement. The review fixes of 4d2021c and f386975, two small changes in
``cre_classifier``, came after this run started and are not in it. Timing is read with ``constraints/func.sdc`` at
SS with ideal clocks, by ``flow/place_report.tcl``.

The release FIFO's 8 extra entries took the egress from 11,841 to 19,945 cells and the synthesized cell area from
11,876 to 13,375 um2. The core grew with it, since it is sized from each synthesis.

================================ ================= =================
Item                             first placement   second placement
================================ ================= =================
Cells after synthesis            90,441            100,857
Core (width x height)            222.9 x 185.8 um  230.7 x 192.2 um
Die                              225.1 x 187.9 um  232.8 x 194.4 um
Cells after placement            114,009           106,905
Flops                            14,282            17,178
Tie cells                        15,335            1,039
Cell area                        14,291 um2        15,135 um2
Utilization after placement      53.8%             52.2%
Setup WNS / TNS at SS            +0.9 ps / 0       +28.3 ps / 0
Hold WNS at FF, before the tree  -0.1 ps           -13.5 ps
Global-route overflow            0                 0
Routing usage                    27.7%             27.7%
================================ ================= =================

The stitch joined the 17,176 scan flops into 16 chains of 1,073 and 1,074 flops and removed 17,192 tie cells::

    Scan stitch: 17176 flops in 16 chains of 1073 to 1074, 17192 tie cells removed

Setup repair after detailed placement started from -59.1 ps, all in the lanes' X2 loop, and ended at +0.07 ps
with 81 cells resized (75 of them Vt swaps)::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -59.071 |    -1231.3 |    -2396.3 |    178 | g_lane\[6\].u_lane/x1_sticky_limit\[7\]$_DFF_P_/D
    final |       1 |      81 |        0 |      0 |     0 |    +0.0% |    0.070 |        0.0 |        0.0 |      0 | g_lane\[7\].u_lane/result\[20\]$_DFF_P_/D

The report reads +28.3 ps on the same database because it estimates the wires after a global route. The worst 20
endpoints are all X2 result registers of lanes 5, 7 and 4, so the accumulate loop (design review DR-1) is still
the binding path. The hold misses are at macro inputs (``waddr_in``, ``wd_in``), as expected before the tree, and
are left to the hold repair after it.

.. image:: second_placement_cells.png

.. image:: second_placement_congestion.png

The congestion map shows the same picture as the first run: the rows between the accumulator banks and the
control band west of the first bank column are the hot spots, and the ECO corridor's held M4 and M6 tracks read
as full. No layer overflows; M3 is the busiest at 46.9%.

Run times on 8 threads: synthesis 10 min, floorplan 6 min, global placement 27 min, repair_design 7 min, detailed
placement with repair 11 min.
