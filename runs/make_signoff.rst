Fourth build from an empty folder, and make signoff
===================================================

The machine was restarted between sessions and the build cache went with it. The base was built again from an
empty build folder, and ``make signoff`` then built and judged both revisions, with the change order's new route
(flow/eco_plain.tcl, design review DR-39).

Base build
----------

``make final`` ran from 17:59 to 20:54 on 2026-12-22 with the flow of commit fca04ca (15 cores, 47 GB and a 24 GB
swap file): 10,468 s, 2 h 54 min to GDS. Stage times and peaks from the flow's logs: synthesis 3.7 minutes
(105,680 cells), placement 10.6 and its repair 2.8, tree 9.3, global route 38.4, detailed route 67.3 minutes on
14 threads (peak 48.9 GB), finish report 8.8. The repair and fix stages repeated the third rebuild's: the fix stage
changed 4 instances and routed 7 nets with the others held; its route check released 5 nets in the first round
and found no marker on routed nets in the second. The finish report: setup +5.46 ps at SS, TNS 0, as on the third
rebuild. None of the base stages' inputs changed between fca04ca and the commit that ``make signoff`` ran on, so
``make signoff`` found every base stage done.

make signoff
------------

``make signoff`` started at 20:54:47 on commit fffa620 (the change order's new route, and the recipe that builds
the change order alone and then runs both sign-offs side by side with the release bars, the views and the own
checks).

The change order's placement (flow/eco.tcl, 20:54 to 20:59) repeated the third rebuild's exactly: 283 corridor
placement blockages removed, 20,299 clock-tree cells, clock gates, flops and macros held, the 545 ``pt_out`` pins
moved to x 2.00 to 117.72 um, 562 instances added, 412 resized, 545 moved, none removed: 1,519 of 129,977
(1.17%, cap 3,899), with 2,375 nets to route again. ``make eco`` after a clean ``make final`` thus gives the same
changed-instance count as on the third rebuild.

The new route (flow/eco_plain.tcl) read the placed database from DEF with the base's wires of the 129,053
untouched nets in place as regular nets, and the router worked incrementally (its log's figures, 14 threads):

=================================== ======================================================================
Step                                Attempt 1 (20:59 to 21:39)             Attempt 2 (21:39 to 22:24)
=================================== ======================================================================
Nets without wires                  2,375                                  2,376 (one released)
Pin access                          4.0 minutes                            4.0 minutes
Iteration 0 (nets without wires)    5,916 violations, 15.9 minutes         5,919 violations, 18.5 minutes
Iteration 1 (repair)                642 violations, 16.0 minutes           642 violations, 17.1 minutes
Iteration 2                         stopped after 2 minutes: DRT-1231,     stopped after about 2 minutes:
                                    pin u_egress/g_status[0].entry[54]     DRT-1231, pin
                                    $_DFF_P_/D has no access point         u_ingress/g_entry[4].data[21]
                                                                           $_DFF_P_/SI has no access point
Router's peak                       47.7 GB                                47.7 GB
=================================== ======================================================================

The machine's peak was 50.1 GB with swap. Both pins belong to flops that the change order does not touch, on nets
that it did not route. In the router's source the message means that the net's wire reaches the pin inside a
repairing worker's box while none of the pin's access points from this session's pin access lies there; that was
read in the source, not traced on these two pins (design review DR-41). Attempt 2 released
the first pin's net (net32964) and went as far as attempt 1 before it met the second. The recipe's third attempt
started at 22:24 and was stopped at 22:28: each attempt takes 40 to 45 minutes to reach that iteration, each so
far has met a new pin, and the change order's GDS and sign-off could not have finished before this session's
landing time. ``make signoff`` was stopped with it; the change order has no GDS from this route.

What the route shows so far: among regular neighbours the router found the change order's markers itself (5,916
after its first iteration, most of them among the 2,375 new routes) and its first repair iteration brought them to
642, where the held-net route had reported none and left 216 for sign-off. Whether it converges to none is not
known.

Toward the next attempt, the router's pin access was run alone on the stock gcd design read from DEF
(``pin_access`` after the block's routing layers are set; the old ``-bottom_routing_layer`` form stops with
DRT-0511). Each pin's preferred access point can be read afterwards (dbITerm getPrefAccessPoints, in the
instance's own coordinates); the full list of a pin's access points (dbMPin getPinAccess) comes back as an
unconverted vector in both Tcl and Python here and could not be read. tools/ap_misses.tcl compares each routed
net's vias with its pins' preferred points: on gcd (the test database with 28 of 431 nets unrouted) 675 of 1,100
routed pins on 360 of 403 nets have their via elsewhere, input2/A for one at (693, 3699) against a preferred point
at (693, 3591) on the same pin, so the preferred point is not where the earlier route met the pin, and this
criterion would release most nets. Not tried yet: more access points for each pin (the router's
``-min_access_points``), and a route from the .odb, which keeps the access points of the route that drew the wires.

Base sign-off with the release bars
-----------------------------------

``signoff run signoff/cancan_cre.toml --release -j 12 --out build/signoff/release`` on this build: a first
attempt with ``--record`` as well stopped at once with SIGNOFF ERROR ("CI and releases compare figures with the
record; write it in a run of your own"), so the release run compares with the third rebuild's recorded figures,
which this build's finish report repeats. ``make signoff``'s recipe now records in the plain runs and applies the
release bars in a second pair of runs when both pass.

The release run (22:29 to 22:57, 1,689 s, with the project at commit fffa620 and the base built by ``make final``
from commit fca04ca's flow) gave **SIGNOFF PASS**: 29 checks passed, record among them (24 of 24 figures equal to
the recorded ones); not applicable: frozen, antenna, rebuilt, levels, faults. Setup +5.458 ps, hold +2.047 ps,
77,344 timed endpoints, 146.38 mW (an estimate), wire 1,017,300 um; drc on 96 of the die's 480 windows with no
marker outside the 18 stock rules (131,074 stock markers, not judged); routing and LVS passed.

Own checks and views on this base
---------------------------------

``make -k checks views-base`` (22:33 to 22:47, 855 s, beside the release run) passed every check: reset
simulation 14 passed; SLVT 1,449 cells, 1.11% (limit 25%); the clock report at SS and FF with the third rebuild's
figures (port registers 361.1 to 398.3 ps at SS, at most 23.1 ps from their mean; 213.3 to 257.0 ps at FF, 24.5);
scan shift through all 16 chains of the final netlist, 18 passed; floorplan check 117 passed (18,042 scan flops on 16 chains of 1,127 to 1,128);
corridor 600 M4 and M6 tracks clear over the whole band. The base's views were written in build/views/
(``cancan_cre.*``). The change order's own checks, its views and ``make eco-slack`` need its final database, which
this build does not have.


The next run routed the change order as a whole from its guides, which ended without a marker and passed
sign-off, and ``make signoff`` then ran to its end on release 1.0 (runs/release.rst).
