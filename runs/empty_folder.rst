make signoff from an empty build folder, and the rtl check's merged registers
===============================================================================

A full base sign-off run on a base rebuilt from an empty folder with release 1.0's files, made beside the
change order's detailed route (``signoff run signoff/cancan_cre.toml -j 4``), was reported to give::

    ERROR rtl          0 of 1 items passed, 5790 s
            error run: nothing behind [[retimed]] changed in the random cycles (g_lane[0].u_lane.result[0],
            g_lane[0].u_lane.result[10], g_lane[0].u_lane.result[11] and 220 more); check the design's clocks
            and each reset's level

with every other check passed. Its out folder was not kept, and this machine had restarted since, so this
session began with an empty build folder.

The build
---------

``make signoff`` ran in the project's checkout from 20:38 on 2026-12-23, on commit 1d70240 (release 1.0's stage
inputs; the later commits of this session change documents, the run records, a comment in the sign-off
configurations and a measurement target of the Makefile, none of them a stage input), with ``build/`` linked to
an empty folder and a 24 GB swap file. Its sign-off runs read the configurations as committed in 779940e, which
changed a comment in them.

The base was built from nothing in 2 h 42 min (20:38 to 23:20). Stage times from the flow's logs: synthesis
3.7 minutes, global placement 8.6, placement repair 2.4, detailed placement 3.3, clock tree 8.1, global route
30.5, detailed route 75.2 minutes on 14 threads (peak 48.5 GB), finish report 7.1. The router's markers per
iteration were those of the fourth build: 39,957, 5,599, 4,133, 131, 9, 2, 2, 1, 0. The finish report gave
setup +5.46 ps at SS, as on the fourth build.

``make eco`` followed inside the same run (23:20 to 00:36, 76 minutes): placement as on every earlier build
(562 added, 412 resized, 545 moved, none removed, 1,519 of 129,977 instances, 1.17%), the whole-block route from
the change order's guides with the same markers as release 1.0's (40,942, 5,814, 4,367, 120, 2, 0; 23:24 to
00:29), 58,729 nets spliced back, finish report setup +0.07 ps at SS.

``make signoff`` ended with rc 0 at 01:39, 5 h 01 min after it began (peak resident set 48.8 GB):

================================= ======================================= ========================================
Step                              Base (out under build/signoff/)         Change order
================================= ======================================= ========================================
``signoff run --record -j 6``     full: SIGNOFF PASS, 28 passed           eco: SIGNOFF PASS, 29 passed
(00:36 to 01:06)                  setup +5.458 ps SS, hold +2.047 ps FF   setup +0.071 ps SS, hold +6.768 ps FF
``signoff run --release -j 6``    full-release: SIGNOFF PASS, 29 passed,  eco-release: SIGNOFF PASS, 30 passed,
(01:06 to 01:39)                  record 24 of 24 figures equal           record 25 of 25 figures equal
Reset simulation                  14 passed                               the same RTL
Vt mix                            SLVT 1.11% (1,449 cells)                SLVT 1.11%
Scan shift, 16 chains             18 passed                               18 passed
Floorplan and scan targets        117 passed
Corridor                          600 of 600 M4 and M6 tracks clear
ECO limits                                                                18,193 flops, clock gates and macros in
                                                                          place; the broken copy fails (2 of
                                                                          18,193)
Views and read-back               written and read back, all pass         written and read back, all pass
================================= ======================================= ========================================

Lock passed in all four runs, the checkout having the locked limits beside it. The record in runs/signoff.csv
came out unchanged, every figure equal to release 1.0's. ``make eco-slack`` gave release 1.0's table to the
tenth of a picosecond (README, Change order).

The rtl check: what it does
---------------------------

From the check's out folder (rtl/abc.log.cmd, simulator/run.c, rtl/points.txt): the check builds one miter of
the RTL and the final netlist, runs ABC on it with ``&fraig -x -C 3000; &sat -a -z -C 3000`` (a conflict limit
of 3,000), writes what ABC left undecided to rtl/abc.rest.aig, and simulates that in 64 bit-parallel runs of
20,000 cycles. A ``[[retimed]]`` entry makes the registers behind the listed ones rest on those random cycles
when the proof leaves them, and the check wants the random cycles to move some of them.

The 223 registers of the error are the lanes' ``result`` bits and the like, behind each lane's
``x1_exponent_next[0]``, which synthesis merges with the equal ``x1_exponent_prior[0]``. They sit behind the
lane's clock gate, which opens only for a contribution that the slot engine issues, and the block processes a
packet only when its ``dst`` equals ``node_id``. ``make random-ports`` (tools/random_ports.sv) drives every input
of the RTL with a new random value in every cycle for 20,000 cycles, reset released after 4:

=================================== ==================== =====================
Figure                              Random ``dst``       ``dst`` set to
                                                         ``node_id``
=================================== ==================== =====================
COLL packets with ``combine`` to    1                    635
this node
lane 0 clock-gate enable cycles     0                    0
lane 0 ``result`` changes           0                    0
egress beats                        9,843                24
=================================== ==================== =====================

With ``dst`` matched, the random credits break the link protocol and the egress stalls. Random port stimulus
did not move these registers in either run: the rtl check passes only when ABC proves them, and where it leaves
them to the random cycles it stops with the error above.

The rtl check: runs
-------------------

All with ``signoff run ... --only rtl``; "placed" is a copy of this build's 3_3_place_gp.odb (scan flops stitched,
merged registers in place), given by a configuration in build/ that differs from signoff/cancan_cre.toml in the
database path and the named settings alone:

================== ===================================== =========================== ===================
Out                Database, setting, load               ABC                         Result
================== ===================================== =========================== ===================
try_rtl_a, _b      placed; two runs side by side         -C 3000 in both             PASS, 285 and 282 s
try_rtl_c          placed; rtl, equiv, gatesim, -j 6     -C 3000                     PASS (all three)
try_rtl_d          placed; -j 1                          -C 3000                     PASS, 275 s
try_rtl_e          placed; 14 busy loops at nice 19      -C 3000                     PASS, 303 s
try_rtl_f          placed; 34 GB held by another process -C 3000                     PASS, 275 s
try_rtl_g, _h      placed; patience 0.05 and 0.2         -C 3000                     PASS, 305 and 302 s
try_rtl_i          placed; no ``[[retimed]]`` entry      -C 3000                     PASS, 304 s
rtl-alone          final (6_final.odb), committed        -C 3000                     PASS, 280 s
                   configuration, change order's
                   placement beside it
rtl-beside-route   final, committed configuration,       -C 3000                     PASS, 292 s
                   nice 10, -j 2, beside the change
                   order's detailed route (14 threads,
                   46 GB in use)
================== ===================================== =========================== ===================

Every run proved 18,064 of the RTL's 18,112 registers and left the same 49 compare points to the random cycles
(the release FIFO's ``entry[289]`` and ``entry[319]`` bits, 16 status-FIFO bits and the communicator table's
``wd_in[59]``), none of them behind the merged registers. The ``[[retimed]]`` entry changed nothing in a run at
this effort (try_rtl_a against try_rtl_i: the same points.txt).

In the full runs of ``make signoff`` the rtl check passed too, 7 of 7 items, on the base (out full, 1,769 s;
out full-release) and on the change order (out eco, 1,809 s; out eco-release), with the same 49 points.

The mutants check writes its proofs into the same rtl/ folder, as rtl/abc.aig with ``-C 100``. A watch of
rtl/abc.log.cmd during out full saw 25 such commands on small AIGs (8 to 12 kB) from 00:56 to 01:03, the mutants
check passing at 1,610 s, and then the rtl check's one command with ``-C 3000`` on its 312 kB AIG at 01:03:06.
``signoff run --only rtl,mutants`` on the placed database (out try_rtl_mut, 01:26) showed the same order: 61
mutant proofs from 01:29:47, then the rtl check's at 01:34:57; both passed. So a conflict limit of 100 read in
rtl/ after a full run is a mutant's proof, and the earlier records that read it as the rtl check's lowered effort
(runs/fix_stage.rst) may have read the mutants check's file.

Cause, as far as these runs show
--------------------------------

The reported error was not reproduced: sixteen runs of the check on this session's builds passed,
four of them inside ``make signoff`` and one beside the change order's detailed route. What is established:

- the registers behind the merged ``x1_exponent_next[0]`` pass only by proof, since random port stimulus does not
  reach the lanes (``make random-ports``);
- every run seen here proved them with ABC at a conflict limit of 3,000, with or without the entry.

What made the reported run leave them to the random cycles, in 5,790 s against 280 to 1,809 s here, was not
found. Two explanations fit and neither was seen: a proof left incomplete in a slower run, or the rtl and
mutants checks, which share rtl/abc.aig, abc.rest.aig and abc.cases, overlapping so that one reads the other's
files. The second would lie in the command itself.

The cause in the project is the merged register: with it, those registers can only be proved. Keeping both
registers in synthesis, so that every RTL register has its partner by name and no ``[[retimed]]`` entry is
needed, changes the netlist and needs both revisions built and closed again; it was not done in this session,
and how to keep the pair through synthesis has not been worked out.
