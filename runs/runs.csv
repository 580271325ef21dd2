run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synthesis_vt,synth,,,,,,10166,LVT RVT SLVT in synthesis gave 26.2% SLVT cells; SLVT left out of synthesis from then on
first_placement,place,0.9,0,-0.1,0,,14291,func SDC at SS with ideal clocks; hold at FF with ideal clocks; overflow from a global route of the placed cells
macro_clocks_detached,cts,-74.3,-2156,,,,,trial tree on the first placement with the macro clock pins taken off for the build; no repair; macros clocked 762 to 949 ps at SS against 299 to 383 for registers
macro_clocks_gated,cts,0.14,0,10.0,,,,trial tree on the first placement with the macro clock pins on their gates; setup and hold repair after the tree (2310 hold buffers); estimated parasitics
second_placement,place,28.3,0,-13.5,0,,15135,"func SDC at SS with ideal clocks; 100857 cells synthesized, 106905 placed; 16 scan chains stitched"
first_route,cts,0.10,0,-73.8,,,16707,121998 cells (105866 placed); 2107 clock buffers; hold repair with BUFx2 only stopped at 3444 failing endpoints after 12576 buffers; estimated parasitics
first_route,global_route,-311.2,-37610,,0,,,"global-route parasitics before the repair in flow/post_grt.tcl; 546 failing setup endpoints, lane X2 loop worst; 30.3% routing usage"
full_route,place,6.32,0,,,,15504,RTL 5c41638; 103230 cells synthesized; 110108 placed (13441 buffers); func SDC at SS with ideal clocks; die 235.440 x 196.560 um; lanes 10 to 110 um off their columns (runs/lane_placement.rst)
full_route,cts,-0.04,-0.08,-23.3,,,,repair after the tree with HB cells free: hold from -90.5 ps on 12772 endpoints to -23.3 ps; +5.2% cell area; port registers within 64.6 ps of their mean at SS (derates off)
full_route,global_route,-2.27,-5.11,1.99,0,,,0 overflow at 29.9% usage; -116.1 ps on 408 endpoints before repair; setup repair 45 min (289 buffers; 1029 Vt swaps; SLVT 1.40%); hold repair 15 min; figures after legalization
slice_regions,place,,,,,,,inclusive region per slice for the lane cells; global placement diverged (GPL-0305) with the region utilization read as -58%
slices_west,place,,,,,,,macro columns at 29.4 to 85% of the core width; lanes no nearer their columns after global placement; stopped there
full_route,detailed_route,,,,,45380,,first iteration of detailed routing at 14 threads (49 min; 41 GB); three quarters of the violations on M2; stopped in the second iteration
grt_layers,global_route,,,,0,,,trial global route of the full route tree database without pin access: M2 0.55 and M3 0.45 cut M2 demand by a third and raised M7 from 18726 to 82731; 2% more wire
lane_seeding,place,-43.8,-889,,,,,lanes placed into their slice strips by rank after global placement and the flow's repair on a copy of the placed database; slow corner only; not hooked into the flow (runs/lane_seeding.rst)
signoff_route,place,6.32,0,,,,15504,clean build of 9d05463 (RTL 5c41638); synthesis placement and tree repeat the full route exactly
signoff_route,cts,-0.04,-0.08,-23.3,,,,same as the full route
signoff_route,global_route,-3.45,-5.32,8.33,0,,,layer adjustment M2 0.55 M3 0.45; 35.7% usage; -132.8 ps on 279 endpoints before repair; 46 minutes of repair
signoff_route,detailed_route,,,,,1131,,with the corridor obstructions: 1112 of the violations at the ninth iteration were M4 and M6 shorts against them; stopped in the tenth iteration
signoff_route,detailed_route,,,,,0,,obstructions removed for detailed routing; 6 iterations in 98 minutes at 14 threads; 45.1 GB
signoff_route,signoff,-5.56,-9.77,-9.05,,379,17873,signoff run: setup at SS func; hold at FF; 70 slew misses at SS; IR 3.84% VDD 4.20% VSS; 379 DRC markers (M6.W.2 and V7.M7.EN.1) in the 96 of 480 windows judged; LVS passes; cell area without macros; SIGNOFF OPEN once every miss was listed
views_readback,views,,,,,,,previous routed base; Liberty setup arcs equal the block's own at SS and FF; clock-to-output within 1.4 ps once the SDC's output load is held back from the model (10.0 to 15.1 ps over at SS before); ECO views from the same database as a stand-in
closure_route,synth,,,,,,14061,105699 cells with the lane queue (DR-16) and the one-hot current slot; cell area without macros
closure_route,place,22.31,0,,0,,15897,func SDC at SS with ideal clocks; 111842 cells at 52.7%; die kept at the frozen outline
closure_route,cts,-4.95,-9.38,-32.35,,,,after the tree stage's repair; 639 hold buffers and RSZ-0064
closure_route,global_route,-10.25,-92.94,5.30,0,,,new grid with M7 straps; 37.3% usage; -148.0 ps on 355 endpoints before repair; 29 minutes of repair
closure_route,detailed_route,,,,,40094,,14 threads: 40094 violations after the first iteration; stopped by the kernel at 49 GB in the second; restarted on 8 threads
closure_route,detailed_route,,,,,210,,8 threads and 24 GB swap; 40094 then 5665 4321 353 violations; stalled at 216 to 210 from the tenth iteration: pt_out pins at the south edge shorting the corridor's M4 and M6 obstructions
closure_route,repair,6.14,0,-0.16,,,,51 flavour swaps (18 for setup; 33 for hold) chosen under constraints/func.sdc on extracted parasitics and applied in a database-only session; flow's own extraction
closure_route,signoff,6.14,0,-0.16,,0,18109,signoff out closure2 on c4e3c2f: lvs drc ir and setup pass; open: hold on one scan path; slew 8 pins SS and 2 TT; clock-pin slew 82.7 ps; one port register 72 ps; 207 router markers at pt_out pins
eco_closure,eco_place,4.54,0,10.0,,,,make eco on the closure route: 1157 of 130129 instances changed (0.89%); 2030 nets to route again; before routing with the moved nets estimated
eco_closure,eco_route,,,,,13,,every routed net held as fixed metal; database read from DEF; 1068 violations after the first iteration and 13 after the 12th; 25 minutes; peak 32.0 GB; 165 changed nets left without wires and the script stopped before writing
eco_closure,eco_route,,,,,0,,route in passes: the 165 unguided nets guided over their pins and routing layers set; pass 1 5 violations (22 min; 30.5 GB); pass 2 0 (16 min); the final report then lost its SPEF annotation on the database read from DEF; superseded by the splice
fix_stage,fix_iter1,6.14,0,2.07,,0,,make fix first run: 13 instances changed; 29 nets routed among held wires (7 min; 16 GB); routed result: setup -1.07 ps (lane-4 leaf buffer sized up); data slew worse; leaf upsizing and slew buffers taken out
fix_stage,fix_iter2,6.14,0,2.07,,0,,make fix: 6 delay cells for hold; 3 clock pins moved (merge_data[99]; eg_valid; first_valid); corridor strip 4 um; 9 instances changed; 21 nets routed among held wires (3.4 min; 10.3 GB)
fix_stage,signoff,6.14,0,1.99,,9,18110,signoff out fix2 on 0e2dfe6: slack and port skew pass; open: slew 8 pins SS 2 TT; clock-pin slew 71.8 ps on 26 pins; 9 routing markers; rtl failed under load and passed alone (out fix2_rtl)
eco_fixed,eco_place,6.14,0,10.02,,,,make eco on the fixed base: 1151 of 130135 instances changed (0.88%); 2017 nets to route again; moved nets estimated
eco_fixed,eco_route,,,,,0,,pass 1 5 violations (28.5 min; 27.6 GB; shared machine); pass 2 0 after the grid fix (1.5 min); 2022 nets spliced back; flow report 100 slew pins at SS
rebuild,place,32.41,0,,0,,15897,commit 50cdbe6; 111842 cells at 52.7%; func SDC at SS with ideal clocks; the first try with the corridor blockage at 30 um stopped in detailed placement (DPL-0036 on 9 pt_out port buffers)
rebuild,cts,-4.95,-10.95,-32.35,,,,commit 6562d6a; 6 leaf buffers moved to their registers (CTS_LEAF_REACH 15 um); 562 hold buffers and RSZ-0064; one clock leaf over 54 ps on placement estimates (eg_valid 73.1)
rebuild,global_route,-23.81,-408.68,9.98,0,,,corridor obstructions from 8 um; slew repair after hold repair; -138.6 ps on 341 endpoints before repair; 65 minutes; two clock leaves over 54 ps at SS on global-route parasitics (peers[107] 74.4; eg_valid 61.1)
rebuild,detailed_route,,,,,0,,second start from the saved global route at 20:28; 14 threads; 39957 violations after iteration 0 (as in the first start); 0 after iteration 8; 3 h 3 min; peak 47.7 GB with 0.4 GB swap; 1017313 um wire; no antenna violation
rebuild,repair,-0.12,-0.12,1.67,,,,make final repair stage; 9 flavour swaps; -14.56 ps (slot-table clock-gate enables) to -0.12 ps at g_lane[1] result[15]; 12 minutes
rebuild,fix,-0.12,-0.12,2.77,,0,,make final fix stage: 2 delay cells for hold; first_valid moved to a nearer leaf; 6 nets routed among held wires; route check: 3 of 82 markers on those nets released and routed again; second check none on them
rebuild,final,-0.12,-0.12,2.77,,,,flow final report on extracted parasitics (6_finish.rpt); no slew or capacitance violation
rebuild,eco_place,1.68,,10.03,,,,make eco on the rebuilt base: 1518 of 129977 instances changed (1.17%); 2376 nets to route again; figures on placement estimates for the changed nets; route pass 1 at 187 violations after its second iteration when the session ended
rebuild,signoff,-0.124,,2.64,,0,,signoff out rebuild: FAIL; routing and electrical only on stale pending rows (removed); setup -0.124 ps on 1 endpoint; clock-pin slew 64.3 ps at TT on 1 pin; rtl 207 registers behind the 8 merged x1_exponent_next[0]; drc lvs ir met
second_rebuild,signoff,5.458,0,2.047,,0,,signoff out rebuild2: PASS (28 checks); clock-pin slew 57.9 ps at TT; IR 1.035% estimate
third_rebuild,final,5.46,0,,,0,,make final from an empty build folder in 3 h 03 min (detailed route 73 min on 14 threads); finish report equal to the second rebuild's
third_rebuild,signoff,5.458,0,2.047,,0,,signoff out rebuild3: PASS (28 checks); figures equal to rebuild2 to the last digit
third_rebuild,eco,5.65,0,,,,,make eco: 1519 of 129977 instances (1.17%); 2375 nets routed; route check left 249 markers on routed nets; 94 min
third_rebuild,eco_signoff,5.65,0,6.424,,53,,signoff out eco3: FAIL on routing (216 markers and 1 short) drc (53) lvs (1 short); timing slew clock slew IR met
fourth_build,final,5.46,0,,,,,make final from an empty build folder in 2 h 54 min; finish report as on the third rebuild
fourth_build,eco_route,,,,,642,,make eco with flow/eco_plain.tcl: 1519 of 129977 instances as before; router 5916 then 642 markers; stopped twice by DRT-1231 in iteration 2 (runs/make_signoff.rst)
fourth_build,signoff_release,5.458,0,2.047,,0,,signoff --release out release: PASS (29 checks; record 24 of 24 figures equal); no marker outside the stock classes in 96 of 480 windows
release,eco_route,0.07,0,,,0,,make eco with the whole block routed again from its guides (flow/eco_plain.tcl at a2da8bb): router 40942 then 0 markers after iteration 5 in 68 min; 58729 nets spliced; finish report setup +0.07 ps at SS (runs/release.rst)
release,eco_signoff,0.071,0,6.768,,0,,signoff out eco4: PASS (30 checks); routing drc lvs pass; 1.2704% changed by sign-off's count
empty_folder,final,5.46,0,,,,,make signoff from an empty build folder: base in 2 h 42 min; router 39957 then 0 markers after iteration 8 as on the fourth build (runs/empty_folder.rst)
empty_folder,eco_route,0.07,0,,,0,,make eco inside the same make signoff: 76 minutes; router 40942 then 0 markers after iteration 5 as in release 1.0
empty_folder,signoff_release,5.458,0,2.047,,0,,make signoff rc 0 in 5 h 01 min: full and full-release PASS (28 and 29 checks; record 24 of 24); rtl check passed in every run
empty_folder,eco_signoff_release,0.071,0,6.768,,0,,eco and eco-release PASS (29 and 30 checks; record 25 of 25)
eco_repair,eco_repair,4.31,0,6.77,,,,flow/eco_repair.tcl on the change order's spliced database: 1 swap (AO211x2 LVT to SLVT on the g_lane[2] X2 loop); setup at SS +0.07 to +4.31 ps (runs/eco_repair.rst)
eco_repair,signoff_release,5.458,0,2.047,,0,,make signoff with the repair stage on the kept build (1 h 32 min): full and full-release PASS (28 and 29 checks; record 24 of 24)
eco_repair,eco_signoff_release,4.311,0,6.768,,0,,eco and eco-release PASS (29 and 30 checks; record 25 of 25); 1.2712% changed by sign-off's count
unmerged_register,place,-24.54,-116.1,,,,,RTL with one register for the lanes' exponent bit 0 (branch unmerged-register); func SDC at SS with ideal clocks; release 1.0's netlist had +32.41 (runs/unmerged_register.rst)
unmerged_register,global_route,-11.71,,,0,,,after the global-route repair; release 1.0 -23.81; wire 1223203 um
unmerged_register,final,5.95,0,,,,,router 38369 then 0 markers after iteration 8; repair -2.40 to +5.95 ps
unmerged_register,signoff,5.952,0,5.379,,0,,out x1-full: 28 passed; record failed on wire length only (992170 against release 1.0's 1017300); rtl 7 of 7 without [[retimed]]: 1 of 57700 points on random cycles
unmerged_register,eco_route,0.81,,5.90,,0,,change order on the one-register base (commit ca19d69): markers 25343 to 0 after iteration 5; flow timing after the route
unmerged_register,eco_repair,4.82,,5.90,,,,two flavour swaps (lane 3 OR2x2 LVT to SLVT; OA211x2 RVT to LVT)
unmerged_register,signoff,5.952,0,5.379,,0,18056.9,make signoff on ca19d69 (out full): SIGNOFF PASS 28; release run PASS 29 with record 24 of 24
unmerged_register,eco_signoff,4.815,0,5.9,,0,18125.7,make signoff on ca19d69 (out eco): SIGNOFF PASS 29; release run PASS 30 with record 25 of 25; changed 1.3314%
