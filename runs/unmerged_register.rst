One register for the lanes' exponent bit 0: both revisions built and signed off
===============================================================================

The rtl check's error on an empty-folder rebuild ("nothing behind [[retimed]] changed in the random cycles",
runs/empty_folder.rst) comes from the pair of registers that synthesis merges in every lane:
``x1_exponent_next[0]`` and ``x1_exponent_prior[0]`` both hold the inverse of bit 0 of the issued exponent. The
``[[retimed]]`` entry that lists the merged register makes the check want the random cycles to move what lies
behind it wherever its proof leaves those registers, and random port stimulus never reaches a lane. Without the
entry, the check left the same registers unmatched in the first rebuild's runs (runs/rebuild.rst). Either way the
verdict rests on ABC proving the lanes' registers.

This run tries the fix at that cause: the RTL keeps one register, so that synthesis has nothing to merge and
the check matches every register by name.

The change
----------

Commit ca19d69 on main (first made as commit 7b34a38 on a branch ``keep-pair``, and again as 7888463 on a
branch ``unmerged-register``, neither of which is in this repository's history; ca19d69 has the same file
contents as 7888463): in rtl/cre_lane.sv, ``x1_exponent_next`` is declared
``[7:1]`` and loaded with bits 7 to 1 of the incremented exponent, and the lanes' one-above compare reads
``{x1_exponent_next, x1_exponent_prior[0]}``. The ``[[retimed]]`` entry is taken out of both sign-off
configurations. No line is added or removed, and the function is unchanged. The three lines, as changed::

    logic [7:1]  x1_exponent_next; // bit 0 would equal x1_exponent_prior[0], which serves for both
    x1_exponent_next <= 7'((issue_raw[30:23] + 8'd1) >> 1);
    info.one_above = word[30:23] == {x1_exponent_next, x1_exponent_prior[0]};

Checks on the RTL
-----------------

- ``.ci/run`` on a clean clone of 7b34a38 with an empty HOME: 14 passed, 0 failed, rc 0 in 1,092 s; on 638bfe3
  (the change order's repair stage added, runs/eco_repair.rst) 14 passed in 1,246 s. In both, bench 14 of 14,
  coverage 3 of 3, mutants 2 of 2 with the same three survivors as before (20, 97 and 102).
- The rtl check alone on the placed database that this CI run built (3_3_place_gp.odb, scan flops stitched),
  with the configuration of 7b34a38 and only the database path changed (``signoff run ... --only rtl -j 2``, out
  try_rtl_unmerged): **PASS**, 7 of 7 items in 248 s. ABC at ``-C 3000`` as before; 1 of 57,700 compare points
  left to the random cycles (the communicator table's ``wd_in[59]``), against 49 of 57,772 with the merged
  registers in every run of runs/empty_folder.rst. The release FIFO and status-FIFO bits that those runs left
  undecided were proved too.

What the change does to synthesis
---------------------------------

Synthesis maps each lane with ABC on its own, and the change altered every lane's mapping, though the logic is
the same. Three ways of writing the one register were synthesised (``make synth`` in scratch folders), with the cells of
each lane module from the synthesis report:

=============================================== ==========================================
RTL                                             Cells per lane (lane 0 / lanes 1 to 6 / 7)
=============================================== ==========================================
release 1.0 (the pair, merged by synthesis)     6,560 / 6,746 / 6,760
``7'((exponent + 1) >> 1)`` (commit 7b34a38)    6,655 / 6,733 / 6,567
a named 8-bit sum, bits 7 to 1 taken            6,552 / 6,489 / 6,681
``exponent[7:1] + exponent[0]``                 6,753 / 6,539 / 6,702
=============================================== ==========================================

None repeats release 1.0's mapping, so the fix cannot keep the signed-off layout: both revisions must be built and
closed again.

The build
---------

``make signoff`` in a clean clone of the branch (commit 638bfe3, with the change order's repair stage), with an
empty build folder, from 03:01 (restarted at 03:17 to take in commit 638bfe3; synthesis and floorplan kept):

=============================== ====================== ======================
Stage, worst setup at SS        Commit 638bfe3          Release 1.0 (empty
                                                        folder run)
=============================== ====================== ======================
placement (signoff SDC, ideal   -24.54 ps, TNS -116.1  +32.41 ps, TNS 0
clocks)                         ps, lane X2 loop
clock tree, after its repair    -4.67 ps               -4.95 ps
global route, after its repair  -11.71 ps, no overflow -23.81 ps, no overflow
                                wire 1,223,203 um      wire 1,253,137 um
=============================== ====================== ======================

The change order's sign-off runs beside the base's held 41 GB (runs/eco_repair.rst), so this build's detailed
route, which began at 04:35, was stopped at 04:37 (SIGSTOP, at 2 GB) while those runs went on, and resumed at
05:55. It ended at 07:09 with the markers 38,369, 5,495, 3,845, 108, 5, 3, 1, 1 and 0 (release 1.0: 39,957 to 0
after iteration 8), peak 46.5 GB. Then, at the same flow settings:

- repair: setup at SS -2.40 to +5.95 ps, X2 loop +0.6 to +12.0 ps, 7 cells swapped faster for setup and 11
  slower for hold (release 1.0: -14.56 to +5.46 ps, 7 and 20);
- fix stage: one hold cell (``u_ingress/port_hdr[36]`` SI, 1.3 to 30.9 ps), one clock leaf split for clock-pin
  slew (59.1 to 16.2 ps), 4 instances changed and 5 nets routed again;
- finish report: setup +5.95 ps at SS, TNS 0; GDS at 07:28.

``make signoff`` was stopped at 07:31, as the change order's export began: its route and sign-off would have
ended after this session. The base was judged on its own instead.

Sign-off of the base
--------------------

``signoff run signoff/cancan_cre.toml -j 10 --out build/signoff/x1-full`` in the clone (07:28 to 07:50,
beside the project's own checks) gave **SIGNOFF FAIL** on one check, record: 28 checks passed and only the
comparison with the committed record failed, on wire length (992,170 um against release 1.0's recorded 1,017,300,
outside the record's band of 20,300). The record holds release 1.0's netlist's figures; ``make signoff`` runs with
``--record`` and would have written this netlist's. Every design check passed:

- rtl 7 of 7 in 384 s, without a ``[[retimed]]`` entry: 1 of 57,700 compare points on the random cycles (the
  communicator table's ``wd_in[59]``); equiv 6 of 6; gatesim 22 of 22; mutants 29 of 30 and 18 of 20, the same
  three survivors;
- timing: setup +5.95 ps at SS, +326.8 at TT, +485.9 at FF; hold +14.1 ps at SS, +9.7 at TT, +5.38 at FF (release
  1.0: +5.46 setup at SS and +2.05 hold at FF); clock-pin slew 46.3 ps worst; port registers within 37.8 ps of
  their mean;
- routing 6 of 6, drc 3 of 3, lvs 7 of 7, IR drop 1.032% (an estimate), power 146.24 mW (an estimate);
- 105,520 cells synthesized, 130,392 placed (58.0% of the core), cell area 18,057 um2.

Own checks on this base (``make -k checks`` in the clone): reset simulation 14 passed; SLVT 1.50% of standard
cells (1,959); scan shift 18 passed on all 16 chains of the final netlist; floorplan and scan targets 117 passed;
corridor 600 of 600 tracks clear.

The change order and make signoff
---------------------------------

The RTL and configuration change landed on main as commit ca19d69. ``make signoff`` on it ran in the
project's checkout with ``build/`` linked to the same build folder, from 08:45 to 10:56 on 2026-12-24. Before
it, each base stage's input sum was made again (``make -s build/flow/stamps/<stage>.sum``, synthesis to GDS)
and came out equal to the one that the base build had written, so make kept the base and its change order's
placement, and began at the change order's export:

- change order on the base (flow/eco.tcl, placed in the base build's session): 631 added, 424 resized and 545
  moved, 1,600 of 130,411 instances (1.23% by its count, cap 3,912); 2,513 nets to route again;
- whole-block route from the change order's guides (08:45 to 09:47): the router's markers per iteration
  25,343, 4,902, 3,626, 91, 6 and 0; detailed route 57 minutes on 14 threads, peak 47.8 GB; 2,513 nets routed
  anew and 56,156 again; wire 1,024,076 um;
- flavour repair (flow/eco_repair.tcl, 09:47 to 09:57): setup at SS +0.81 to +4.82 ps, hold at FF +5.90 ps
  unchanged. It swapped ``g_lane[3].u_lane/_11417_`` (OR2x2 LVT to SLVT, endpoint ``result[26]``, 0.81 to
  5.07 ps) and ``g_lane[3].u_lane/_11829_`` (OA211x2 RVT to LVT, endpoint ``result[21]``, 2.08 to 15.89 ps),
  and undid a third swap that gained nothing; the final report followed (to 10:03).

Both sign-off runs with ``--record`` then ran side by side (10:03 to 10:30) with the views and the project's
own checks beside them, and both runs with the release bars after them (10:30 to 10:56). No make error is in
the run's log, and the release runs start only when every earlier step passed, so it ended with rc 0:

=========================== ====================================== ======================================
Run (out build/signoff/)    Base                                   Change order
=========================== ====================================== ======================================
``--record`` (full, eco)    **SIGNOFF PASS**, 28 passed            **SIGNOFF PASS**, 29 passed
``--release`` (full-release **SIGNOFF PASS**, 29 passed, record    **SIGNOFF PASS**, 30 passed, record
and eco-release)            24 of 24                               25 of 25
rtl                         7 of 7; 1 of 57,700 compare points     7 of 7; the same point
                            on random cycles (``wd_in[59]`` of
                            the communicator table's meta macro)
setup, func                 +5.952 ps SS, +326.8 TT, +485.9 FF     +4.815 ps SS, +321.4 TT, +480.5 FF
hold, func                  +14.1 ps SS, +9.7 TT, +5.379 FF        +15.8 ps SS, +13.7 TT, +5.9 FF
setup, shift                +5.532 ns SS                           +5.530 ns SS
port registers from their   32.7 ps SS, 35.7 TT, 37.8 FF; none of  33.7 ps SS, 36.6 TT, 38.7 FF; none of
mean arrival (62.5 allowed) 1,771 over                             1,771 over
clock-pin slew at TT        46.3 ps worst; none of 18,044 over     47.9 ps worst; none of 18,044 over
signal slew                 0.306 ns worst (SS)                    0.283 ns worst (SS)
IR drop, an estimate        1.032% (7.22 mV) VDD, 0.797% VSS       1.032% (7.22 mV) VDD, 0.797% VSS
power, an estimate          146.2 mW                               146.5 mW
wire                        992,166 um                             1,024,080 um
cell area                   18,056.9 um2                           18,125.7 um2
changed instances                                                  1.3314% (cap 3%)
mutants                     29 of 30, 18 of 20; the same three     the same
                            survivors
=========================== ====================================== ======================================

``--record`` wrote these figures into runs/signoff.csv in place of release 1.0's, and the release runs compared
against them. The 18,193 flops, clock gates and macros keep their base cell, place and orientation in the
change order (``make eco-check``, which failed as it must on its broken copy). Views: ``make views`` wrote both
revisions, and ``make views-check`` passed on both at both corners. Own checks: reset simulation 14 passed;
SLVT 1.50% of standard cells on the base (1,959) and on the change order (1,960); scan shift 18 passed on
all 16 chains of each revision's final netlist; floorplan and scan targets 117 passed; corridor 600 of 600
tracks clear.

Worst slack on the changed interfaces (``make eco-slack``; setup at SS, hold at FF, ps):

======================== ================ ================ ======================
Interface                Base,            Base,            Change order,
                         base budgets     ECO budgets      ECO budgets
======================== ================ ================ ======================
ingress inputs           332.0 / 11.6     232.0 / 11.6     229.9 / 11.0
egress outputs           433.9 / 26.0     333.9 / 26.0     351.8 / 28.0
pass-through south pins  498.6 / 37.5     498.6 / 37.5     466.3 / 65.3
======================== ================ ================ ======================

What is still open
------------------

Both revisions of the one-register netlist are signed off, with the release bars, and the rtl check no longer
rests on a merged pair. This build does not count as one of the issue's two runs from an empty build folder: its
base began from an empty folder in a clean clone, but that ``make signoff`` was restarted once, its detailed
route was paused for 80 minutes, and it was stopped before the change order, which this run built on the kept
base. The two runs of ``make signoff`` from an empty build folder, each about 5 h 20 min on this machine, are
still to do; two cannot run side by side, since each detailed route takes about 47 GB.
