Signoff route
=============

The second run of every stage on the frozen RTL (commit 5c41638), from a clean build folder with ``make final`` on
commit 9d05463: 8 threads to global routing, 14 for detailed routing. It differs from the full route only in the
global router's layer adjustment (0.55 on M2 and 0.45 on M3, ``flow/pre_grt.tcl``).

To the tree
-----------

Synthesis, placement and the tree repeated the full route exactly: 103,230 cells synthesized, 110,108 placed at
51.8% with setup at +6.32 ps (SS, ideal clocks), and after the tree setup -0.04 ps and hold -23.3 ps on a few scan
inputs (RSZ-0064). Placement took 21 minutes and the tree with its repair 13.

Global route
------------

No overflow, at 35.7% of the routing resources against 29.9%, since the adjustment takes resources off M2 and M3::

    Layer         Resource        Demand        Usage (%)
    M2              533954        284618           53.30%
    M3              897572        506290           56.41%
    M4              954357        343079           35.95%
    M5             1042529        406041           38.95%
    M6              695313        159446           22.93%
    M7              849641         73463            8.65%
    Total wirelength: 1252913 um

Before repair the lanes' X2 loop read -132.8 ps on 279 endpoints (the full route: -116.1 ps on 408). Setup and hold
repair took 46 minutes together (289 buffers, 1,219 cells resized, 1,077 of them to a lower Vt, and 225 hold
buffers). After legalization::

    wns max -3.45
    tns max -5.32
    worst slack min 8.33

The stage took 65 minutes, 7 of them pin access. The congestion map and the cells before detailed routing are in
``runs/signoff_route_grt_congestion.png`` and ``runs/signoff_route_grt_cells.png``.

Detailed route
--------------

The layer adjustment cut the first iteration from 49 to 20 minutes and its violations from 45,380 to 37,372, a
third fewer on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    379      0    359      0     27      0     23      0
    EOL                  0      0   1516      0    175      0    136      0     12      0      7      0      0
    Metal Spacing      136      0    644      0   1460      0    413      0    231      0    116      0      0
    Recheck             31      0   7417      0   4714      0   1353      0    366      0     95      0     18
    Short                0      1   1592     42    597     44   1843     69    245     11    520      7      2
    eolKeepOut           0      0  11022      0    711      0    952      0     66      0     20      0      0

============ ============ ========== ============
Iteration    violations   minutes    peak memory
============ ============ ========== ============
0            37,372       20         41.3 GB
1            6,036        30         45.0 GB
2            4,165        21         45.0 GB
============ ============ ========== ============

The second iteration's 45 GB is within 2 GB of the machine's memory. A later run at 14 threads beside any other
job would fail, so detailed routing runs alone.

Corridor obstructions
---------------------

From the fourth iteration the count stayed near 1,150 (1,236, 1,214, 1,185, 1,171, 1,136, 1,131), and at the ninth
1,112 of the 1,131 were shorts on M4 (810) and M6 (302). The router's report after the fifth iteration names the
source of 1,169 of its 1,214 violations::

    violation type: Short
        srcs: obstruction:  obstruction:  net:net33654
        bbox = (71.8810, 5.9520) - (71.9650, 5.9760) on Layer M4

They lie over the whole ECO corridor (x 2.6 to 117.7 um, y 0 to 18.8 um) on 731 nets. The corridor holds its M4
and M6 tracks by obstructions, but the cells placed under it at half density reach M5 and above through M4
landings, and every such landing is a short against the obstruction that no iteration can remove. The run was
stopped in the tenth iteration, after 1 hour 51 minutes of detailed routing.

The global route already keeps the band's tracks free, since its capacity there is zero on M4 and M6. The
obstructions are therefore removed for detailed routing only (``flow/pre_drt.tcl``), and detailed routing was
started again from the saved global route.

Second detailed route
---------------------

Without the obstructions the router finished in 1 hour 38 minutes with no violation and no antenna violation
(``5_route_drc.rpt`` empty, ``check_antennas``: 0 net and 0 pin violations), peak 45.1 GB:

============ ============ ==========
Iteration    violations   minutes
============ ============ ==========
0            34,650       24
1            4,071        31
2            2,524        19
3            57           10
4            8            2
5            8            1
6            0            5
============ ============ ==========

Total wire length 1,020,761 um (M2 15%, M3 30%). Fill, the final report and the GDS (6_final.gds, 184 MB) took 20
minutes more.

The routed wires take most of the corridor's held tracks, mainly with via landings of the cells beneath it
(``tools/corridor_tracks.py`` on ``6_final.odb``, band from ``2_floorplan.odb``)::

    M4: 428 tracks in the band, 60 clear, 368 used by 1470 nets (901.9 um of wire and landings)
    M6: 172 tracks in the band, 103 clear, 69 used by 327 nets (98.7 um of wire and landings)
    FAIL  ECO corridor: 163 M4 and M6 tracks clear over the whole band, at least 550 wanted

A track with a single landing on it counts as used, so this is the strictest reading. The corridor needs either
no cells under its band or its hold kept by the global route alone; that is a floorplan change for the next run.

Final report of the flow
------------------------

The flow's own final report (``6_finish.rpt``, both corners in one session, SPEF read once) gives setup -5.55 ps
(TNS -9.77 ps, 2 endpoints), a slot-table clock-gate enable at SS, and 10 hold misses, the worst -9.05 ps. Its
static drop is 1.48% on VDD and 1.91% on VSS with the platform's supply points. Sign-off's figures follow.

Sign-off
--------

``signoff run signoff/cancan_cre.toml -j 8 --out build/signoff/full --record`` on the routed base. Function and
logic pass in full (design, bench, coverage, mutants, gatesim on both netlists, size, equiv, rtl, structure,
crossings), as do placement, macros, grid, routing, LVS, parasitics, corners and power. The misses, all in
signoff/pending::

    FAIL  slack        39 of 42 items passed
        fail setup/func/SS: -0.005555 ns, u_slot_table/current_slot[5] to u_slot_table/g_entry[37].u_gate/u_icg/ENA;
             2 of 36055 endpoints miss, by 0.00977 ns in all
        fail hold/func/FF: -0.009046 ns, u_slot_table/packed_low[57] to u_egress/g_release[8].entry[57];
             10 of 36055 endpoints miss, by 0.03871 ns in all
    FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 70 pins over; worst u_egress/g_release[0].u_gate/u_icg/ENA 0.371 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.8426 % (at most 2), 26.9 mV at g_bank[1].u_bank/g_column[3].u_ram/u_macro (216.13, 75.84)
        fail drop/VSS: 4.1979 % (at most 2), 29.4 mV at g_bank[0].u_bank/g_column[2].u_ram/u_macro (186.106, 30.624)
    FAIL  drc          3 of 5 items passed
        fail rule/M6.W.2: 317 of 'Max. vertical width of M6 : 640nm'
        fail rule/V7.M7.EN.1: 62 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The worst setup paths at SS (``timing/func/SS/setup.rpt``) are the slot-table clock gate (-5.6 ps), lane 5's
``x1_sticky_limit`` (-4.2 ps) and the lanes' X2 loop, ``result`` back to ``result``, at +3.0 ps (lane 2) and +6.5
ps (lane 3): the one-cycle loop of DR-1 closes on extracted parasitics with nothing to spare. The pass-through
south pins have +558.5 ps of setup and +85.1 ps of hold at SS (``tools/port_slack.tcl`` on the final database), and
the global route carried the pass-through bus with no overflow.

The DRC markers are M6 pieces 54 nm wide and 1.30 to 1.54 um tall on the 5.4 um pitch of the grid's via stacks
from M5 to M8, over the whole die; the deck ran on 96 of the die's 480 windows, so the full count is larger. The
static drop was taken from the 135 bump points of the configuration; the worst places lie east of the last VDD
bump column (x 190 um) and between VSS columns, and rest on the 4 and 6 mW per macro that the specification gives
as estimates, so they are estimates too. Power on the workload is 145.4 mW.

The clock check passes at the port registers (40.7 ps from the mean at SS, 41.8 ps at TT and 41.5 ps at FF, against
62.5 ps, 0 of 1,766 over) but fails clock-pin slew at TT at one pin (66.8 ps against 60, u_egress/eg_data[165]).
Exceptions, constrained and sdc pass. The run's verdict was SIGNOFF FAIL (23 passed; failed ir, drc, slack,
clocks, electrical), since the pending list still held the rows of the last session when it started. With the
list brought up to date, the same command on the same build (``--out build/signoff/full2``, without ``--record``)
gave::

    SIGNOFF OPEN cancan_cre (not signed off): 24 passed; open: ir, drc, slack, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults

The check ``record`` passed there against the figures of the first run.

The project's own checks on the final database (``make checks``) pass but one: the reset simulation (14 passed),
the Vt mix (SLVT 1.42% of 127,720 cells), the scan shift simulation of the final netlist (16 chains, 17,179
flops, 18 passed), the floorplan check (115 of 115, corridor obstructions read from the floorplan database) and
the clock report, which puts the port registers within 34.7 ps of their mean arrival at SS and 40.2 ps at FF
(derates off; 64.6 ps on the tree database with placement parasitics). ``tools/corridor_tracks.py`` fails as
described above. ``make views`` wrote the GDS, LEF, netlist, Liberty and SPEF of each corner, each corner in a
session of its own, and the SDC of each mode.

Not run
-------

``make eco`` on the routed base and its sign-off run, and a repair stage for the timing misses.
