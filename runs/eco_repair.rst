The change order's flavour repair, and make signoff with it
===========================================================

The change order's whole-block route (design review DR-41) left +0.071 ps of setup at SS, on the lane X2 loop
(``g_lane[2].u_lane/result[23]``), and nothing after the route could mend a worse draw. A repair stage now follows
that route (flow/eco_repair.tcl and flow/eco_repair_apply.tcl, ``$(ECO_STAMPS)/eco_repair.done`` in the
Makefile; design review DR-42):

- It reads the spliced routed database (kept as 6_1_spliced.odb, so that the stage can run again), extracts it,
  and reads the change order's sign-off SDCs (constraints/func.sdc and constraints/eco.sdc) after the parasitics,
  as sign-off reads them.
- Endpoints under ECO_REPAIR_SETUP_MARGIN (3 ps) get one logic cell of their fan-in swapped one
  threshold-voltage flavour faster; endpoints under ECO_REPAIR_HOLD_MARGIN (5 ps) at the fast corner get one
  swapped slower where its setup slack exceeds 40 ps. A swap is kept only if the endpoint gains and neither
  worst slack falls. Registers, clock gates and the clock network are never swapped, since the change order's
  limits keep flops and clock gates in their base cells (``make eco-check``); the base's repair may swap a
  launching register, this one may not.
- The swaps are written as a list and applied in a session with only the database loaded, so that every wire
  stays as routed; then the flow's final report runs again. With no swap, the change order's final report is
  kept.

A scratch run of the stage on release 1.0's change order (copies of its 6_1_fill.odb and SDC, 03:05 to 03:16)
swapped one cell and took setup at SS from +0.07 to +4.31 ps; the apply session wrote the database.

make signoff with the stage
---------------------------

``make signoff`` ran in the project's checkout at 04:19 on 2026-12-24, on commit 1b7ed2b (release 1.0's stage
inputs and the repair stage; the build folder of the empty-folder run, runs/empty_folder.rst). Every base stage
and the change order's placement and route kept their stamps, since none of their inputs changed; the run made
the repair stage, the change order's GDS, both sign-off runs with the views and the own checks beside them, and
the runs with the release bars.

The repair (04:19 to 04:26, then the final report to 04:35), from its log::

    ECO REPAIR before: worst setup 0.07 ps, worst hold 6.77 ps
    ECO REPAIR: g_lane[2].u_lane/_10725_ AO211x2_ASAP7_75t_L to AO211x2_ASAP7_75t_SL for setup
        g_lane[2].u_lane/result[23]$_DFF_P_/D, 0.07 to 6.73 ps, kept
    ECO REPAIR: 1 cells swapped to a faster flavour for setup, 0 to a slower one for hold
    ECO REPAIR after: worst setup 4.31 ps, worst hold 6.77 ps

After the swap no endpoint was under 3 ps, so the second round swapped nothing.

================================= ======================================= ========================================
Step                              Base (out under build/signoff/)         Change order
================================= ======================================= ========================================
``signoff run --record -j 6``     full: SIGNOFF PASS, 28 passed           eco: SIGNOFF PASS, 29 passed
(04:37 to 05:17)                  setup +5.458 ps SS, hold +2.047 ps FF   setup +4.311 ps SS, hold +6.768 ps FF
``signoff run --release -j 6``     full-release: SIGNOFF PASS, 29 passed,  eco-release: SIGNOFF PASS, 30 passed,
(05:17 to 05:54)                  record 24 of 24 figures equal           record 25 of 25 figures equal
================================= ======================================= ========================================

Against release 1.0's change order (out eco of runs/empty_folder.rst), sign-off's figures differ only in setup at
SS (+0.071 to +4.311 ps; TT +341.9 and FF +474.2 ps unchanged), one more resized cell (412 to 413), the changed
share (1.2704% to 1.2712% by sign-off's count, cap 3%), the power figures by under 0.001 mW (146.611 mW, an
estimate) and the simulation's time. Hold, clock skew, port skew, clock-pin slew, IR drop, wire length and every
other figure are equal. The base's
figures equal release 1.0's. runs/signoff.csv changed in the change order's setup slack and changed share only.

The rtl check passed in all four runs (7 of 7 items; 2,198 s on the base and 2,247 s on the change order side by
side beside the views, 2,210 and 2,207 s with the release bars), each with the same 49 of 57,772 compare points
left to the random cycles as in every run of runs/empty_folder.rst. The two sign-off runs with the views beside
them held 41 GB of the machine's 47 GB and 4 GB of swap (``free`` at 04:52, with another build's detailed route
stopped beside them at 2 GB): a detailed route of 48 GB beside them would not have fitted without heavy swapping.

Own checks in the same run: reset simulation 14 passed; SLVT 1.11% (1,449 cells) on both revisions; scan shift
18 passed on both netlists; floorplan and scan targets 117 passed; corridor 600 of 600 tracks clear; eco-check:
18,193 flops, clock gates and macros in their base cell, place and orientation, and the broken copy fails (2 of
18,193); views of both revisions written and read back. ``make eco-slack`` gave release 1.0's table to the tenth
of a picosecond (README, Change order): the swapped cell lies on a lane's X2 loop, away from the changed
interfaces.

``make signoff`` ended with rc 0 at 05:54, 1 h 32 min after it began (peak resident set 18.0 GB). From an empty
build folder the stage adds about 16 minutes to the 5 h 01 min of runs/empty_folder.rst.
