Third rebuild of the base, and the change order on it
=====================================================

The machine was shut down at about 07:40 on 2026-12-22 while the change order was routing on the second rebuild
(runs/second_rebuild.rst), and the build cache went with it. The base was rebuilt from an empty build folder with
the flow of commit 0aa2c89 (the second rebuild's flow with nothing changed in a stage's inputs), to build the
change order, its sign-off and the views on it.

``make final`` started at 09:18 on an idle machine (15 cores, 47 GB and a 24 GB swap file).

Base stages
-----------

Stage times from the flow's logs: synthesis 4 minutes (105,680 cells, as before), floorplan 2.5, placement 20
and its pictures, tree 11.5, global route 39, detailed route 73 (10:38 to 11:51, 14 threads, peak 48.9 GB with
11 GB of swap in use beside the CI run), then the repair, the fix stage with its route and check rounds, the
finish (8 minutes) and the GDS at 12:21: 3 h 03 min from an empty build folder to GDS.

The repair made the second rebuild's 27 swaps (7 faster for setup, 20 slower for hold) and the finish report gave
the same figures: setup +5.46 ps at SS (TNS 0), fmax 803.5 MHz, the X2 loop +13.7 ps after the repair.

Sign-off of the base
--------------------

``signoff run signoff/cancan_cre.toml -j 7 --out build/signoff/rebuild3 --record`` (12:21 to 12:53, beside the
change order): **SIGNOFF PASS**, 28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record. Its 22 recorded figures equal the second rebuild's to the last digit (``--record`` left runs/signoff.csv
unchanged): setup +5.458 ps, hold +2.047 ps, 77,344 timed endpoints, 146.38 mW (an estimate), wire 1,017,300 um.
The build repeats exactly at the pinned thread counts.

The own checks (``make -k checks``, 12:53 to 12:58, all passed): reset simulation 14 passed; SLVT 1,449 cells,
1.11% (limit 25%); scan shift through all 16 chains of the final netlist; floorplan check 117 passed, with 18,042
scan flops on 16 chains of 1,127 to 1,128 and the corridor's 647 held M4 and M6 tracks; corridor_tracks 600 M4
and M6 tracks clear over the whole band (at least 550 wanted). Clock report (make clock-report), arrival at the
clock pins on the final SPEF:

============================= ======== ======== ======== ======== ==========
Group at SS                   Pins     Min      Mean     Max      Worst off
============================= ======== ======== ======== ======== ==========
port registers                1,754    361.1    375.2    398.3    23.1
macro clock pins              35       299.2    379.8    412.7    80.6
============================= ======== ======== ======== ======== ==========

============================= ======== ======== ======== ======== ==========
Group at FF                   Pins     Min      Mean     Max      Worst off
============================= ======== ======== ======== ======== ==========
port registers                1,754    213.3    232.5    257.0    24.5
macro clock pins              35       195.1    231.5    255.8    36.4
============================= ======== ======== ======== ======== ==========

``make views-base`` wrote the base's views (13:06), each Liberty from a session with one corner loaded.

Change order
------------

``make eco`` ran from 12:20 to 13:54 on the base's final database (flow/eco.tcl): 283 corridor placement
blockages removed, 20,299 clock-tree cells, clock gates, flops and macros held, the 545 ``pt_out`` pins moved to
x 2.00 to 117.72 um on the south edge and their port buffers under them; repair with 30% slew and 20%
capacitance margins: 562 instances added, 412 resized, 545 moved, none removed, 1,519 of 129,977 instances
(1.17%, cap 3,899), with 2,375 nets to route again.

================================= ==================================================================
Route step                        Result
================================= ==================================================================
Pass 1 (every other net held)     3 violations, 30 minutes, peak 37.8 GB
Pass 2 (their nets released)      0 violations, 1 minute
Route check, round 1              2,286 markers in the routed nets' boxes, 319 on routed nets; 421
                                  signal nets named in them released and routed again (one pass, 0
                                  violations, 24 minutes, peak 45.1 GB); 2,614 nets spliced back,
                                  239 of them released held nets
Route check, round 2              2,203 markers in the boxes, 249 on routed nets; reported only
================================= ==================================================================

The route check's rounds did not converge here as they did on the base's fix stage (3 markers, then none): the
change order routes 2,375 nets among held ones, and a released held net comes back with new markers of its own
against the nets held in the next round. The finish report of the change order: setup +5.65 ps at SS (TNS 0),
fmax 803.6 MHz.

Sign-off of the change order
----------------------------

``signoff run signoff/cancan_cre_eco.toml -j 12 --out build/signoff/eco3 --record`` (13:55 to about 14:25):
**SIGNOFF FAIL**, 24 passed; failed routing, clocks and electrical, open drc and lvs. Clocks and electrical failed
only on pending rows of the fixed base's change order with nothing left under them (now removed): the 30% slew
margin of the change order's repair brought the moved ``pt_out`` nets under the limit (worst signal slew 0.281 ns
at FF, none over), and the clock-pin slew is the rebuilt base's (57.8 ps at TT, none over). Timing: setup +5.65 ps
at SS, +335.1 at TT, +469.2 at FF; hold +13.2 ps at SS, +11.9 at TT, +6.4 at FF; shift setup +5.42 ns; port
registers within 29.0 ps of the mean. IR 1.035% on VDD and 0.80% on VSS, power 146.6 mW (estimates). Changed
cells 1.27% by sign-off's count (cap 3%). What failed, all where routed nets meet held ones (design review
DR-39), stands in signoff/pending: 216 routing markers (187 corner spacing, 24 end-of-line keep-out, 4
end-of-line spacing, 1 M5 short between ``g_lane[5].u_lane/_01201_`` and ``results_bf16[96]``), 53 deck markers
(12 M2.S.6, 41 M3.S.6) and the same short in lvs.

Own checks of the change order: ``make eco-check`` passed (18,193 flops, clock gates and macros in their base cell,
place and orientation) and failed on the broken copy (2 of 18,193 differ); SLVT 1.11% (tools/check_vt.py);
scan shift through all 16 chains of its final netlist, 18 passed (tools/scan_shift.py). ``make eco-slack``: the
table in the README. ``make views-eco`` wrote its views and ``make views-check`` read back both revisions' LEF and
Liberty at both corners and passed.

DRC on more windows of the base
-------------------------------

``signoff run signoff/cancan_cre.toml --only drc --seed 1`` and ``--seed 2`` (out drc_seed1 and drc_seed2, 18
minutes each on 4 cores) drew 96 other windows each and passed, with no marker outside the stock classes. With
the sign-off run's draw that is three draws of 96 of the 480 windows; the draws may overlap, and the windows they
covered together were not counted, so the whole die has not been judged.
