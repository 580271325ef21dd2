Closure route
=============

The closure run rebuilds the base from synthesis with every fix that the signoff route's misses called for
(run record Signoff route), so that one run from a clean build, then the repair stage, then ``signoff run`` gives
the verdict. It ran from commit 179e0d0 onwards (the flow's inputs did not change after it; later commits touched
records, tools outside the flow, the repair stage before it ran, and the route's thread count) with synthesis,
floorplan, placement and the tree on 8 threads.

Changes in the run
------------------

=========================== =================================================== =====================================
Miss                        Fix                                                  Record
=========================== =================================================== =====================================
setup -5.6 ps, slot-table   ``current_slot`` kept one-hot beside its index, so   this record
entry clock-gate enables    the written-entry bypass reads a flop, not a 64-way
                            decode
result latency 10 cycles    lane queue: BF16 beats pass CC at the beat rate       run record Function, DR-16, DR-30
(DR-16)                                                                          to DR-32
slew 70 pins at SS          placement and global-route repairs aim 20% under      this record
                            the slew and capacitance limits
static drop 3.84 / 4.20%,   M7 straps, denser M8 and M9, M5 at half pitch         run record Power grid with M7 straps
M6.W.2, V7.M7.EN.1
corridor 163 of 600 tracks  no cell under the band, obstructions kept through     run record Change order on the
                            detailed routing                                     routed base
last misses after routing   repair stage by threshold-voltage swaps               run record Repair stage
=========================== =================================================== =====================================

The lane queue grew synthesis from 103,230 to 105,699 cells. The die stays at its frozen 235.440 x 196.560 um
(``flow/floorplan_size.py`` now keeps it; the queue had made the script size a 238.032 x 198.720 um die), and the
core starts 48.7% full.

The first placement stopped in the detailed placer's check::

    [WARNING DPL-0004] Placed in rows check failed (283).
     PHY_EDGE_ROW_0_Left_477 ...  (93 row ends and 190 taps under the corridor's full blockage)

The corridor's blockage now covers each of its rows' free sites between the taps and row ends (283 spans).

Figures
-------

================================== ============================= =============================
Stage                              Signoff route (5c41638)       Closure route
================================== ============================= =============================
synthesis cells                    103,230                       105,699
placement, cells and utilization   110,108 at 51.8%              111,842 at 52.7%
placement setup, SS, ideal clock   +6.32 ps                      +22.31 ps (lane 3 result)  
tree, after its repair             setup -0.04, hold -23.3 ps    setup -4.95, hold -32.35 ps
global route overflow, usage       0, 35.7%                      0, 37.3%
global route, before repair        -132.8 ps, 279 endpoints      -148.0 ps, 355 endpoints
global route, after repair         -3.45 / TNS -5.32, +8.33 ps   -10.25 / TNS -92.94, +5.30 ps
================================== ============================= =============================

The global-route repair took 29 minutes (909 cells resized, 246 buffers, 405 hold buffers). It reached +0.005 ps
before the final legalization, which moved cells by 1,639 um in all and left -10.25 ps.

Detailed routing on 14 threads ended its first iteration with 40,094 violations in 22 minutes at 41 GB, and the
kernel stopped it in the second iteration at 49 GB (the signoff route had peaked at 45.1 GB)::

    [INFO DRT-0199]   Number of violations = 40094.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 50% with 29805 violations.
        elapsed time = 00:15:13, memory = 44625.58 (MB).
    Command terminated by signal 9

It was restarted from the saved global route on 8 threads, with a 24 GB swap file added on the build disk.
Memory stayed at 40 to 44 GB and the swap was not used. The violations fell quickly and then stalled:

========= =========== ====================
iteration violations  time (8 threads)
========= =========== ====================
0         40,094      32 min
1         5,665       about 35 min
2         4,321       about 36 min
3         353
4 to 10   268 to 233  a few minutes each
11 to 64  216 to 210  15 to 40 s each
========= =========== ====================

From the tenth iteration on, every violation was a short of a ``pt_out_data`` net against the corridor's M4 or
M6 obstruction (126 on M4, 87 on M6, 3 cut spacing on V4 and V6 at iteration 39)::

    violation type: Short
        srcs: obstruction:  obstruction:  net:pt_out_data[14]
        bbox = (62.1970, 0.4480) - (62.2660, 0.4800) on Layer M6

All 210 markers of the last report lie at y 0.06 to 3.6 um and x 58.9 to 117.7 um: the base's ``pt_out`` pins on
M5 and M7 at the south edge between x 58.96 and the band's east end at 117.72 um, whose access needs M4 and M6 pads
and jogs right at the edge. No cell stood under the band, so the earlier cause (cells' M4 landings) is gone, but
the obstructions also cover the pins of the base revision that lie inside the band. The fix is for the next run:
the obstructions leave the pin-access strip at the south edge free (a few um), and the band is raised to keep
600 tracks.

The detailed route ended after its 64th iteration with 205 violations, all of this kind. They are shorts against
obstructions, which are not drawn in the GDS; the wires themselves are the base's ``pt_out`` pin accesses, which
the change order reroutes anyway (run record Change order on the routed base). The fix of the corridor for the
next full run is recorded above; this route was taken on to finish and sign-off as it is.

Pictures of the global route: runs/closure_route_grt_cells.png (cells; the corridor band at the bottom left is
empty) and runs/closure_route_grt_congestion.png (routing use per tile, most tiles at 60 to 80%).

Repair stage on the stalled route
---------------------------------

The flow went on past the 205 remaining shorts to fill and the repair stage, whose figures on the extracted
database (flow's own extraction, both corners) were:

================================ ==================== ====================
Figure                           before the repair    after the repair
================================ ==================== ====================
setup, worst / TNS               -9.65 / -61.02 ps    +6.14 / 0 ps
hold, worst                      -2.92 ps             -0.16 ps
X2 loop                          +11.0 ps (lane 0)    +11.0 ps
slew over 0.32 ns at SS          8 pins, worst 0.424  unchanged (no wire-free fix)
register clock-pin slew at SS    89.2 ps, 4 leaves    unchanged
================================ ==================== ====================

The stage swapped 18 cells to a faster flavour (setup endpoints under 5 ps: 14, then none after eight rounds) and
15 to a slower one (hold endpoints under 5 ps: 36, then 25 with no slower cell left). The worst slew pins are a
hold buffer and its load (``hold51151`` into ``u_classifier/lk_eop``, 0.424 ns). These figures stand on a route
with 205 shorts and have not been judged by sign-off.

Finish and the first sign-off
-----------------------------

``make final`` then ran the finish and the GDS on this route (commit f1b27cc's flow), and ``signoff run
signoff/cancan_cre.toml -j 8`` (signoff 1.6d, out build/signoff/closure, commit 4717d23) gave, before it was
stopped in its last check (routing) once the causes below were known:

========================= ===================================================================================
Check                     Result
========================= ===================================================================================
lock, size, design,       PASS (bench 14/14, coverage 3/3, gatesim 22/22, equivalence 6/6, crossings 4/4,
placement, bench, ...     mutants 2/2, macros, power, parasitics, corners, rtl, constrained, sdc)
slack                     setup met at every corner; hold -2.7 ps at FF on ``in_data[3]`` into
                          ``u_ingress/port_data[3]`` and -0.2 ps on one release-FIFO entry (2 of 37,785)
ir                        PASS: the grid with M7 straps is under 2% on both rails
electrical                slew at SS: 8 pins over 0.32 ns, worst 0.424 ns (``hold51151`` into
                          ``u_classifier/lk_eop``); at TT: 2 pins, 0.3232 and 0.3209 ns
clocks                    clock-pin slew at TT 82.7 ps against 60 on 27 of 18,044 pins; port-register skew
                          72.0 ps at SS against 62.5 on one register (``u_passthrough/first_valid``)
lvs                       ``gds/wires``: 17 wires of the database missing from the GDS
drc                       M6.W.2 and V7.M7.EN.1 gone; new: V1.M2.EN.2 (32,737 markers), M3.S.6 (2,275),
                          M2.S.6 (416), V1.S.3 (20), M2.S.2 (2)
========================= ===================================================================================

Three causes were found and fixed in the flow before the second sign-off:

- **Wire patches lost in the repair stage.** The route (``5_2_route.odb``) holds 146,973 M2 patches that give
  each V1 its M2 end-cap. The repair stage wrote its database from the session in which it had run extraction,
  and extraction reorders every wire: the written database had no patch left, which the deck reads as
  V1.M2.EN.2 at tens of thousands of V1 (its rule opens the M2 beyond each V1 by 2.5 nm, so a via pad's 5 nm
  alone does not count), with the corner-spacing markers beside them. The old signoff route had its patches
  and no such marker. The repair stage now writes a list of swaps, and ``flow/repair_apply.tcl`` applies it to
  the routed database in a session that loads only the database (51 swaps; the written database is the same
  size as the routed one, 240.6 MB, against 312.1 MB for the reordered one).
- **Wires drawn short in the GDS.** The reordered wires ended with short stubs written as ``( 9120 * ) ( 9117 *
  0 )``, which OpenDB draws segment by segment and KLayout as one path, 3 to 6 nm shorter (``gds/wires``, 17
  places). ``tools/def_stubs.py`` drops such covered stubs from the DEF before streaming. With the patches kept,
  the final DEF has none (0 dropped), so it stays as a guard.
- **Port budgets against a stale reference pin.** The repair stage read the SDC that the flow had written at the
  tree stage, in which the budgets' reference pin (``at_mean_arrival``) was the one chosen then; sign-off chooses
  it again on the routed tree. The stage now reads constraints/func.sdc after the extracted parasitics, as
  sign-off does, and then saw ``in_data[3]`` at -2.5 ps (sign-off: -2.7) and swapped its input buffer to RVT
  (+0.6 ps). It swapped 33 cells for hold (was 15) and 18 for setup.

The clock-pin slew and the port-register skew come from the tree (long leaf wires: a faster leaf flavour lowers a
BUFx12f's own transition by about 8%, against the 27% needed), and the slew pins from wires; neither has a fix
that keeps every wire, so both stand in signoff/pending.
