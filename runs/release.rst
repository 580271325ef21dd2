Change order routed as a whole, and make signoff on release 1.0
================================================================

The change order's incremental route, with the base's wires kept as regular nets, stopped twice with DRT-1231 on
flop pins that it had not touched (runs/make_signoff.rst, design review DR-41). The router raises that error when a
kept wire meets a pin away from every access point of its own session. So the route now removes every signal wire
and routes the whole block again from the change order's guides (flow/eco_plain.tcl, commit a2da8bb).

Cause and fix
-------------

The first try of the whole route stopped before routing, on the script's own check::

    ECO plain route: 131428 nets without wires (129053 of them released here), 2 of them without guides; 0 routed nets left
    Error: eco_plain.tcl, 72 ECO plain route: 2 nets to route have no guides, and the router would skip them

Both nets were added by the base's fix stage after its global route (``clknet_fix_split_1``, a leaf split to
``u_ccu/peers[107]``, and ``fix_hold_net_151544``, a hold cell to the SI pin of ``u_ccu/peers[219]``), so the
guide file has none for them. They are now guided over the box of their pins on M1 to M7, as flow/eco_export.tcl
guides new nets. flow/eco_export.tcl itself is left as it was, since the base's fix stage reads it too.

Route
-----

The change order's placement (flow/eco.tcl, 23:47 to 23:53 on 2026-12-22) repeated the earlier ones exactly:
562 instances added, 412 resized, 545 moved, none removed, 1,519 of 129,977 (1.17%, cap 3,899), 2,375 nets to
route. The route, on 14 threads, set beside the base's own detailed route on its placement (runs/make_signoff.rst):

=========================== ====================== ======================
Step                        Change order (a2da8bb) Base (fourth build)
=========================== ====================== ======================
Pin access                  3.8 minutes            3.3 minutes
Iteration 0                 40,942 markers, 18.2   39,957, 16.3
Iteration 1                 5,814, 22.8            5,599, 21.2
Iteration 2                 4,367, 16.1            4,133, 13.8
Iteration 3                 120, 8.9               131, 8.3
Iteration 4                 2, 1.9                 9, 1.8
Last                        0 after iteration 5    0 after iteration 8
Detailed route in all       68.0 minutes           62.5 minutes
Router's peak               47.7 GB                47.7 GB
=========================== ====================== ======================

Minutes follow the markers. tools/def_routed_diff.py then found 2,375 nets routed anew and 56,354 routed
differently from the base; the other 72,701 of the DEF's 131,430 nets came out with the routing that they had.
flow/eco_splice.tcl read the wiring of the 58,729 changed nets back into the placed database, and the flow's
finish report read setup +0.07 ps at SS with TNS 0, no hold miss, and no slew, capacitance or fanout violation.
``make eco`` took 5,004 s from the export to the GDS (23:59 to 01:23), after the 6 minutes of placement.

The worst setup path is the lane X2 loop (``g_lane[2].u_lane/x1_contribution[0]`` to ``result[23]``). The base
had +5.46 ps on the same loop; the whole route's new wiring took 5.4 ps of it.

Sign-off of the change order
----------------------------

``signoff run signoff/cancan_cre_eco.toml -j 12 --out build/signoff/eco4`` (01:25 to 01:56, 1,870 s) gave
**SIGNOFF PASS**: 30 checks passed; not applicable: antenna, rebuilt, levels, faults. Setup +0.071 ps at SS, hold
+6.768 ps at FF, 1.2704% of instances changed by sign-off's count (cap 3%), wire 1,048,200 um, 146.61 mW (an
estimate); routing 6 of 6, lvs 7 of 7, drc 3 of 3 (no marker outside the 18 stock rules in 96 of the die's 480
windows, 130,743 stock markers not judged), frozen 9 of 9, equiv 6 of 6, IR 2 of 2.

make signoff
------------

Release 1.0 is commit a2da8bb. ``make signoff`` ran on a clean clone of it from 02:01 on 2026-12-23, with its
``build/`` linked to the build folder in which ``make final`` had built the base from an empty folder (flow of
commit fca04ca, runs/make_signoff.rst) and ``make eco`` had built the change order from the files of a2da8bb
(above). None of the stages' inputs differ between those commits and a2da8bb, so make found both revisions built,
and the run judged them, wrote their views and ran the project's own checks. It did not rebuild the revisions
from an empty folder: that takes about 5 h 30 min (2 h 54 min for the base, 89 minutes for the change order, then
71 minutes of sign-off runs), more than was left of this session.

``make signoff`` ended with rc 0 after 4,238 s (02:01 to 03:11):

================================= ======================================= ========================================
Step                              Base (out under build/signoff/)         Change order
================================= ======================================= ========================================
``signoff run --record -j 6``     full: SIGNOFF PASS, 27 passed           eco: SIGNOFF PASS, 28 passed
(02:01 to 02:36)                  setup +5.458 ps SS, hold +2.047 ps FF   setup +0.071 ps SS, hold +6.768 ps FF
``signoff run --release -j 6``    full-release: SIGNOFF PASS, 28 passed,  eco-release: SIGNOFF PASS, 29 passed,
(02:36 to 03:11)                  record 24 of 24 figures equal           record 25 of 25 figures equal
Views and read-back               written; Liberty arcs within 1.9 ps of  written; within 1.5 ps at SS and
                                  the block's at SS, 1.6 at FF            1.3 at FF
Reset simulation                  14 passed                               the same RTL
Vt mix                            SLVT 1.11% (1,449 cells)                SLVT 1.11% (1,449 of 130,520)
Scan shift, 16 chains             18 passed                               18 passed
Floorplan and scan targets        117 passed                              not a target of this revision
Clock report, port registers      361.1 to 398.3 ps at SS, 213.3 to       (sign-off: at most 29.0 ps from the
                                  257.0 at FF                             mean at every corner)
ECO limits                                                                18,193 flops, clock gates and macros in
                                                                          place; the broken copy fails (2 of
                                                                          18,193)
Corridor                          600 of 600 M4 and M6 tracks clear
================================= ======================================= ========================================

Only lock was not applicable in the runs of the clone, which has no locked limits beside it to compare with. The
same check passed in the project's own checkout in the eco4 run above, and ``signoff lock`` passed there too. The
record's figures in runs/signoff.csv are those of this run. The base's equal the earlier ones, and the change
order's replace those of the held-net route (setup 0.071 for 5.65 ps, hold 6.768 for 6.424 ps, 146.611 mW for
146.576).

Worst slack on the changed interfaces
-------------------------------------

``make eco-slack`` in that run (tools/port_slack.tcl on each final database with its own SPEF; setup at SS, hold
at FF, ps). The base's database is the fourth build's (flow of fca04ca, the same as a2da8bb's), the change order's
that of a2da8bb:

======================== ================ ================ ======================
Interface                Base,            Base,            Change order,
                         base budgets     ECO budgets      ECO budgets
======================== ================ ================ ======================
ingress inputs           400.2 / 6.6      300.2 / 6.6      292.2 / 12.0
egress outputs           486.8 / 34.2     386.8 / 34.2     388.5 / 34.4
pass-through south pins  498.3 / 39.5     498.3 / 39.5     448.8 / 70.4
======================== ================ ================ ======================

The new budgets take 100 ps of setup from the ingress and egress paths. Moving the pass-through pins to the west
half of the south edge costs their paths 49.5 ps of setup at SS and adds 30.9 ps of hold slack at FF.

What was not run
----------------

- ``make signoff`` from an empty build folder on a2da8bb (above).
- The whole route leaves the change order 0.071 ps of setup at SS. No margin was added back: the flow's
  repair stage could swap flavours on the routed change order, but the sign-off passed without it.
