Second rebuild
==============

The build cache was lost with the machine again between sessions, so the base is built once more from synthesis
(``make route``, then ``make final``) on the flow of commit 4057757 and later. Synthesis, floorplan, placement,
the tree and global routing run on 8 threads and detailed routing on 14, as in the first rebuild (run record
Rebuild), with a 24 GB swap file beside the machine's 47 GB. Started at 03:14.

Changes in the run
------------------

Each change lies in a stage after global routing, except the router's markers, which only add reports, so the
stages up to global routing repeat the first rebuild's.

=================================== =============================================== ===============================
Miss of the rebuilt base (out       Change                                          Where
rebuild)
=================================== =============================================== ===============================
setup -0.124 ps at                  the register that launches an endpoint's worst  flow/repair.tcl
``g_lane[1].u_lane/result[15]``     path is a candidate of the repair's flavour
from ``x1_contribution[25]``        swaps too; other registers stay out
clock-pin slew 64.3 ps at TT at     a leaf whose outlying pins have no leaf of the  flow/fix.tcl
``u_ccu/peers[107]``, no other      same root within reach is split: its buffer is
``route_clk`` leaf within reach     cloned onto the same input net, next to the
                                    pins nearer the worst pin than the buffer
rtl: 207 registers unmatched behind ``[[retimed]]`` lists                           signoff/cancan_cre.toml,
the 8 merged                        ``g_lane*.u_lane.x1_exponent_next[0]``          signoff/cancan_cre_eco.toml
``x1_exponent_next[0]``
3 hours of detailed routing,        the router writes its markers after every       flow/config.mk
39,957 markers after the first      iteration (``-drc_report_iter_step 1``)
iteration
=================================== =============================================== ===============================

Equivalence with the merged registers listed
--------------------------------------------

The first rebuild's entry used ``?`` for the brackets, and the check takes only ``*`` as a wildcard, so it
matched no register. Two entries were tried with ``signoff run --only rtl`` on this rebuild's placed database
(3_place.odb, which holds the scan flops, their chains and the merged registers), in two runs side by side and
beside the tree stage:

============================================== ========= =====================================================
``[[retimed]]`` registers                       Out       Result
============================================== ========= =====================================================
``g_lane*.u_lane.x1_exponent_next[0]``          try_rtl_a PASS, 7 of 7 items, 335 s; 49 of 57,772 compare
                                                          points rest on 20,000 random cycles
``g_lane*.u_lane.x1_exponent_next``             try_rtl_b PASS, 7 of 7 items, 335 s; 50 points on random
                                                          cycles
============================================== ========= =====================================================

The points left to the random cycles are the 32 ``entry[289]`` and ``entry[319]`` bits of the release FIFO, 16
status-FIFO bits, and the communicator table's ``wd_in[59]`` (points.txt of out try_rtl_a). The narrower entry
(the bit alone) is the one in both configurations. A first try of each stopped at once on "each [[retimed]] needs
its reason", with "try" as the reason; the check wants a reason that says why. The check has not yet run on the
final netlist with the entry.

Scripted fixes tried on the tree database
-----------------------------------------

Both post-route changes were run once on this rebuild's tree database (4_cts.odb) with placement parasitics, in
scratch sessions that load the stage's procedures, to see that they run and act as meant; neither wrote a
database:

- flow/repair.tcl's setup swaps with a margin of -25 ps: 4 endpoints under it; ``u_comm_table/_2713_`` (AND3x1,
  RVT to LVT) took ``valid[186]`` from -35.0 to -7.9 ps, and the launching register
  ``u_ingress/read_pointer[0]`` (SDFHx1, LVT to SLVT), a register that the repair could not swap before, took
  ``valid[187]`` from -8.6 to +7.9 ps. Worst setup in that session went from -41.87 to -23.29 ps, and hold was
  unchanged (-55.54 ps). These are the scratch session's figures (sign-off SDC, no derating file loaded), not
  the tree stage's, whose report gave -4.95 ps.
- flow/fix.tcl's leaf split on ``clknet_leaf_16_u_ccu/route_clk``: 1 of its 8 pins (``u_ccu/peers[107]``) went
  to the clone at (16.28, 126.77) um; the leaf's worst clock-pin slew on placement estimates fell from 43.2 to
  19.8 ps; the moved pin's arrival was 472.0 ps against 465.2 ps for the pins left on the leaf.

Synthesis to global routing
---------------------------

Each stage repeated the first rebuild's figures exactly, in far less time on a machine that nothing else shared
(only the local CI run, during global routing's repair):

================================== ============================== ==============================
Stage                              First rebuild                  Second rebuild (start to end)
================================== ============================== ==============================
synthesis                          105,699 cells                  105,699 cells (03:14 to 03:18)
placement                          111,842 cells at 52.7%,        the same (03:21 to 03:44)
                                   setup +32.41 ps ideal clocks
tree                               setup -4.95 ps, hold -32.35,   tree done at 03:55
                                   26 minutes
global route                       -23.81 ps / TNS -408.68,       the same, 1,253,137 um, the same
                                   hold +9.98, 65 minutes         two leaves over 54 ps (peers[107]
                                                                  74.4 ps); 37 minutes
================================== ============================== ==============================

Detailed route
--------------

Started at 04:33 on 14 threads and ended at 05:48 with no violation: 1 hour 10 minutes, pin access 3 minutes 51
seconds, peak 47.8 GB, the swap file unused at the end. The router repeated the first rebuild's run marker for
marker (39,957, 5,599, 4,133, 131 after iterations 0 to 3) and its 1,017,313 um of wire, and the antenna check
found no violation. The first rebuild's two starts took 52 and 60 minutes for the first two iterations (11 and
more hours of processor time) against 17 and 24 here (3 h 45 and 5 h 15 of processor time), so its 3 hours came
from the machine it shared, not from the design.

============ ============ ========== ======================= ==========
Iteration    Violations   Minutes    Processor time (h:mm)   Peak (GB)
============ ============ ========== ======================= ==========
0            39,957       17.4       3:45                    44.9
1            5,599        24.2       5:15                    47.8
2            4,133        16.0       3:25                    47.8
3            131          9.4        1:59                    47.8
4 to 8       9 to 0       2.9        0:19                    47.8
============ ============ ========== ======================= ==========

The router's markers after iterations 1 to 3 (``python3 tools/drt_markers.py``, 20 um tiles):

- after iteration 1: 5,599 markers, 2,859 on M2 and 1,884 on M3; the rules most met were M2 end-of-line keep-out
  (1,842) and M3 spacing (1,193); a supply net is one side of 1,544 (VSS 1,183, VDD 361), mostly M3 spacing to
  the grid's via stacks; no 20 um tile held more than 174 (x 20 to 40, y 40 to 60), so the markers are spread
  over the die rather than in one crowded place;
- after iteration 2: 4,133, VSS on 860 and VDD on 245;
- after iteration 3: 131, VSS on 28 and VDD on 9.

Repair and fix stages, first run
--------------------------------

``make final`` went on at 06:07 (a waiter meant to start it when ``make route`` ended matched its own command line
and waited 15 minutes for nothing).

The repair stage (flow/repair.tcl, 12 minutes) started from the first rebuild's figures, setup -0.12 ps (TNS
-38.00 ps) and hold +2.70 ps at the same endpoints, and made 25 swaps: 5 faster for setup, as in the first
rebuild (the slot table's entry clock-gate enables from -12.1 to +0.9 ps by ``place27266`` to SLVT), and 20
slower for hold, each of them now a launching register (SDFHx1, LVT to RVT), which took 20 endpoints under 5 ps to
between 4.6 and 15.3 ps. The setup endpoint at ``g_lane[1].u_lane/result[15]`` stayed at -0.12 ps: its three
tries, one a round, were buffers and an AND gate of its fan-in, each undone, and the rounds then ended with nothing
kept, so its launching register, last in the list ordered by hold slack, was never tried. The launching register
now comes first and is taken whenever it qualifies.

The fix stage found no hold endpoint under 2 ps before its clock edits, split the ``route_clk`` leaf (1 of 8 pins,
``u_ccu/peers[107]``, to the clone; 71.2 to 19.8 ps on the estimates), moved ``u_passthrough/first_valid`` to a
nearer leaf for port skew as in the first rebuild, then stopped at the next delay cell on EST-0104 ("inconsistent
parasitics state"): with no resizer edit before the clock edits, the estimator does not follow them. The stage now
sets its parasitics up again after the clock edits when the first hold round changed nothing (placement estimates,
the repair's SPEF over them, the changed nets estimated anew). Both stages ran again from the repair.

Repair and fix stages, second run
---------------------------------

The repair stage (started 06:20) took the launching register first: ``g_lane[1].u_lane/x1_contribution[25]``
(SDFHx1, LVT to SLVT) took ``result[15]`` from -0.1 to +4.3 ps, and two more of the same lane's launching
registers, ``x1_contribution[23]`` and ``[29]``, took it to +5.5 ps, over the stage's 5 ps margin; 7 swaps for
setup and the same 20 for hold. After the repair, on its extracted parasitics at SS and FF: setup +5.46 ps (TNS
0), hold +2.70 ps, the X2 loop +13.7 ps.

The fix stage found no hold endpoint under 2 ps, split the ``route_clk`` leaf (``u_ccu/peers[107]`` to
``clkbuf_fix_split_1`` at (16.28, 126.77) um, 71.2 to 19.8 ps on the estimates), moved
``u_passthrough/first_valid`` from ``clknet_leaf_49_clk_regs`` to ``clknet_leaf_10_clk_regs`` (arrival 478.7 to
433.9 ps against the port registers' mean of 417.5 ps), set its parasitics up again, and then put one delay cell
at ``u_ccu/peers[219]`` SI (1.6 to 17.1 ps). Worst register clock-pin slew after the edits, on the estimates:
54.9 ps at ``u_egress/eg_valid``. 4 instances changed and 7 nets to route again.

The fix stage's route (every other net held, flow/eco_route.tcl) reported no violation. The route check's first
round (flow/route_check.tcl) found 137 markers in the routed nets' boxes, 4 of them on routed nets; their 5 nets
were released and routed again. The second round found 292 markers in the boxes, none on a routed net, and only
reported. The finish stage's report (6_finish.rpt): setup +5.46 ps at SS, hold +2.05 ps at FF, fmax 803.5 MHz.
The GDS was streamed at 06:51.

Sign-off
--------

``signoff run signoff/cancan_cre.toml -j 7 --out build/signoff/rebuild2 --record`` on the second rebuild's GDS
(flow of commit 66cbbf5, started 06:52, 40 minutes beside the change order's route): **SIGNOFF PASS**, 28 checks
passed, with N/A for frozen (the base has no earlier revision), antenna, rebuilt, levels, faults and record. Its
figures (report.json of that run, and runs/signoff.csv):

================================ ==================================================
Figure                           Out rebuild2
================================ ==================================================
Setup, func, SS / TT / FF        +5.458 / +338.6 / +470.9 ps
Hold, func, SS / TT / FF         +11.9 / +8.2 / +2.05 ps
Setup, shift                     +5.417 ns
Clock-pin slew, worst            57.857 ps at TT (limit 60 ps)
Port registers from the mean     28.35 ps at the worst corner (limit 62.5 ps)
Clock latency at SS              384.7 ps
Static IR drop                   1.035% (7.25 mV) on VDD, an estimate (macros typical only)
Power on the workload            146.38 mW, an estimate
DRC                              no marker outside the stock classes (131,074 stock markers)
Router markers                   0
rtl                              7 of 7 levels passed
Placed cells, utilisation        129,958, 58.09%
Wire length                      1,017,315 um
Timed endpoints                  77,344
Mutants                          29 of 30 (96.7%), 18 of 20 in control (90%)
Coverage                         100% of lines and branches
================================ ==================================================

The signoff/pending rows of the base (SLACK and CLOCKS) had nothing left under them and were removed.

``make eco`` started on this base at 06:52 and was in its route passes when the machine was shut down at about
07:40; with it went the build cache, so the change order, its sign-off and the views were not made on this base.
