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
an empty folder and a 24 GB swap file.

The base was built from nothing in 2 h 42 min (20:38 to 23:20). Stage times from the flow's logs: synthesis
3.7 minutes, global placement 8.6, placement repair 2.4, detailed placement 3.3, clock tree 8.1, global route
30.5, detailed route 75.2 minutes on 14 threads (peak 48.5 GB), finish report 7.1. The router's markers per
iteration were those of the fourth build: 39,957, 5,599, 4,133, 131, 9, 2, 2, 1, 0. The finish report gave
setup +5.46 ps at SS, as on the fourth build.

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

Cause, as far as these runs show
--------------------------------

The error was not reproduced: no run here left ABC at a lower effort. Earlier full runs that shared the machine
ran ABC with a conflict limit of 100 and left the registers behind the merged ones unproved, with the entry
(runs/fix_stage.rst) and without it (runs/rebuild.rst). The reported run took 5,790 s against about 290 s here,
which points to the same lowered effort, under which the merged registers' fan-out is not proved and random
port stimulus does not move it. What sets the lower effort was not found: neither busy processes, held memory,
a low patience nor the change order's route beside an rtl-only run brought it about.

The cause in the project is the merged register: with it, the 223 registers can only be proved, at the full
effort. Keeping both registers in synthesis, so that every RTL register has its partner by name and no
``[[retimed]]`` entry is needed, changes the netlist and needs both revisions built and closed again; it was not
done in this session, and how to keep the pair through synthesis has not been worked out.
