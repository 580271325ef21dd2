# Cancan-CRE

Cancan-CRE is the MPI collective reduction engine of one port group of a scale-out HPC switch. It forwards the
group's ingress packets to the crossbar, answers in-band configuration packets, steers collective packets by a
256-entry communicator table (binomial tree, recursive doubling and recursive halving), and reduces FP32, INT32 and
BF16 payloads (sum, max, min) in 64 accumulator slots across 8 lanes. A neighbouring group's 544-bit flit bus
crosses the block north to south through two register stages. The block is flat, in ASAP7, at 800 MHz, with 19
SRAM macros.

![routed layout without wires: units in colour, lanes in two alternating colours around the 16 accumulator macro columns, the corridor empty at the bottom left](runs/closure_route_layout.png)

The picture is the one-register base's final database without wires (`make picture`, flow/final_picture.tcl, on the
build of runs/unmerged_register.rst; the file keeps its older name): each unit in its own highlight colour, the
lanes in two alternating colours around the 16 accumulator macro columns (right), the communicator-table macros at
the top left, and the ECO corridor as the empty band at the bottom left.

**Status: both revisions are signed off.** The present netlist keeps one register for each lane's exponent bit
0 (commit ca19d69, design review DR-43), so that synthesis merges no registers and the sign-off configurations
need no `[[retimed]]` entry. `make signoff` on ca19d69 (runs/unmerged_register.rst) gave **SIGNOFF PASS** on the
base (out build/signoff/full, 28 checks passed) and on the change order (out build/signoff/eco, 29 passed),
and with the release bars on both (out full-release and eco-release, the record's 24 and 25 figures equal), and
the project's own checks of both revisions passed. Its base was built from an empty build folder in an earlier
`make signoff` that was stopped before the change order, and this run reused it, since every base stage's
inputs were equal; the issue's two uninterrupted runs from an empty build folder are still to do (Open items).

Release 1.0 (commit a2da8bb, runs/release.rst) signed off the earlier netlist, in which synthesis merged each
lane's `x1_exponent_next[0]` with the equal `x1_exponent_prior[0]`. Its rtl check rested on ABC proving the
registers behind the merged one, and one base run beside the change order's route gave ERROR on them
(runs/empty_folder.rst). The one-register RTL changed every lane's mapping, so both revisions were placed,
routed and closed again at the same flow settings: the base at +5.95 ps of setup at SS (release 1.0: +5.46),
the change order at +4.82 ps after its flavour repair stage (commit 1b7ed2b, DR-42; release 1.0 with that
stage: +4.31), and the rtl check left 1 of 57,700 compare points to random cycles, against 49 of 57,772.

The change order is routed as a whole from its guides (flow/eco_plain.tcl, design review DR-41): the router
ended with no marker, and sign-off passed routing, drc and lvs where an earlier held-net route had failed them
(out eco3, DR-39). The route left 0.81 ps of setup at SS in the flow's timing; the repair stage that follows it
swapped two cells of the lane paths to faster flavours, for 4.82 ps (DR-42).

`LANES` is 8 because at 4 lanes a BF16 beat spans four rows and the result misses its 9-cycle bound (design
review DR-9), and because a whole FP32 beat must be reduced each cycle to keep the beat rate.

## RTL freeze

The RTL was frozen at commit 5c41638. Three changes followed, each for a failing case: the lane queue, which
brings an own host's forwarded 4-beat BF16 result from 10 cycles to 9 (design review DR-16, reviewed again as
DR-30 to DR-32); the one-hot copy of the slot table's current slot, for a setup miss at the entry clock-gate
enables; and one register for each lane's exponent bit 0 in place of two equal ones that synthesis merged, for
the rtl check's error (DR-43; the function is unchanged).
The outline stays as frozen:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 235.440 | 196.560 | 46,278.1 |
| Core | 233.280 | 194.400 | 45,349.6 |

The core is 1.2 times as wide as it is high. It was 47.8% full at the start at freeze and is 48.7% full with the
lane queue (flow/floorplan_size.py keeps the frozen die).

## Targets and results

The figures of both revisions come from `make signoff` on commit ca19d69 (runs/unmerged_register.rst; out
build/signoff/full and build/signoff/eco, SIGNOFF PASS, and the release runs full-release and eco-release). The
project's own scripts ran in that run where the Run column names them. Timing at SS, TT and FF is on extracted
parasitics. Release 1.0's figures for the earlier netlist are in runs/release.rst and runs/eco_repair.rst.

| Target | Specification | Base | Change order | Run |
|---|---|---|---|---|
| Clock, mode func | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV | setup +5.95 ps at SS, +326.8 at TT, +485.9 at FF; hold +14.1 ps at SS, +9.7 at TT, +5.38 at FF | setup +4.82 ps at SS (+0.81 in the flow's timing before its repair stage), +321.4 at TT, +480.5 at FF; hold +15.8 ps at SS, +13.7 at TT, +5.9 at FF | signoff run |
| Clock, mode shift | 10 ns | setup +5.53 ns; hold met at every corner (+5.38 ps at FF) | setup +5.53 ns; hold +5.9 ps at FF | signoff run |
| Uncertainty | setup 30 ps, hold 8 ps | in constraints/clock.sdc | the same | |
| Port registers near the mean clock arrival | within 5% of the period (62.5 ps) | 32.7 ps at SS, 35.7 at TT, 37.8 at FF; none of 1,771 over | 33.7 ps at SS, 36.6 at TT, 38.7 at FF; none of 1,771 over | signoff run |
| Ingress beats per cycle | at least 0.98 | 1.000 | the same RTL | signoff run (bench) |
| Lookups per cycle | at least 0.98 | 1.000 | the same RTL | signoff run (bench) |
| FP32 elements per lane and cycle | at least 0.98 | 1.000 (8 per cycle at 8 lanes) | the same RTL | signoff run (bench) |
| Header latency | at most 6 cycles | 6 | the same RTL | signoff run (bench) |
| Result latency | at most 9 cycles | 9 (BF16), 8 (FP32, INT32); an own host's forwarded 4-beat BF16 contribution: 9 with two or more idle ingress cycles after the partner's 4-beat BF16 contribution, 10 after one, 11 back to back | the same RTL | signoff run (bench); DR-16 in doc/design_review.rst |
| Pass-through latency | exactly 2 cycles | 2 | the same RTL | signoff run (bench) |
| Outline | width 1.2 x height, 48% at start | 235.440 x 196.560 um die, 47.8% at start at freeze, 48.7% with the lane queue; frozen | the same outline | runs/full_route.rst, runs/closure_route.rst |
| Layers | signals M1 to M7, M8 and M9 power | signal wires on M2 to M7 (0.992 m), none on M8 or M9; supply pins on M9 | signal wires on M2 to M7 (1.024 m), none on M8 or M9 | signoff run, tools/check_floorplan.py |
| Vt mix | SLVT at most 25% of cells | 1.50% SLVT (1,959 cells) | 1.50% SLVT (1,960 cells) | tools/check_vt.py on the final databases (make vt-mix, make eco-vt-mix) |
| Power on the workload | no limit | 146.2 mW, an estimate (macros at the specification's 4 and 6 mW: 105.6 mW) | 146.5 mW, an estimate | signoff run |
| Clock-pin slew | at most 60 ps at TT | 46.3 ps worst; none of 18,044 clock pins over | 47.9 ps worst; none of 18,044 over | signoff run |
| Signal slew | at most 0.32 ns | none over (worst 0.306 ns at SS) | none over (worst 0.283 ns at SS) | signoff run |
| Static IR drop | at most 2% per rail | 1.032% (7.22 mV) on VDD, 0.80% on VSS, from the bump points, an estimate with the macros at 4 and 6 mW | 1.032% (7.22 mV) on VDD, 0.80% on VSS, an estimate | signoff run |
| DRC, LVS | no class of error beyond a stock block's | DRC: no marker outside the stock classes; LVS passes; no routing marker | DRC: no marker outside the stock classes; LVS passes; no routing marker | signoff run |
| Changed instances | at most 3% | | 1.33% by sign-off's count (1.3314%); 1,600 of 130,411 instances (1.23%) by flow/eco.tcl's, which leaves fill and taps out, and two flavour swaps by the repair stage | signoff run (goals), flow/eco.tcl, flow/eco_repair.tcl |
| Scan | 16 chains, a shift through every chain | 18,042 scan flops, 1,127 to 1,128 a chain; the shift simulation of the final netlist passes on all 16 | chains as the base's (frozen logic); the shift simulation of its final netlist passes on all 16 | make scan-sim, make eco-scan-sim, make floorplan-check |
| Coverage | 90% lines and branches | 100% of lines (615) and branches (248) | the same RTL | signoff run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 18 of 20 (90%); three survivors | the same RTL | signoff run |
| Cells | at most 1.5 x 100,000 (locked limits); about 50,000 estimated in the requirements | 105,518 synthesized, 130,392 placed (58.0% of the core) | 131,023 placed | signoff run, the final report |

Figures that rest on the macros' typical-only Liberty are estimates.

## Change order

The change order moves the 545 `pt_out` pins to the west half of the south edge and sets the ingress input and
egress output budgets to 550 ps in func. `make eco` runs it on the base's final database (flow/eco.tcl), routes the
whole block again from the change order's guides with every net regular (flow/eco_export.tcl,
flow/eco_plain.tcl), carries the wiring of every net whose routing changed back into the placed database
(tools/def_routed_diff.py, flow/eco_splice.tcl), and streams its GDS. There is no RTL or test patch: the change
order leaves the RTL as it is.

On the one-register base (runs/unmerged_register.rst) it changed 1,600 of 130,411 instances (1.23% by its own
count, 1.33% by sign-off's, cap 3%): 631 added (slew buffers with 30% margin on the moved nets, and hold
buffers), 424 resized and the 545 port buffers moved under their pins. The router ended with no marker after its
fifth iteration (57 minutes on 14 threads, peak 47.8 GB), and 58,669 nets came back with new routing, among them
the change order's 2,513. On release 1.0's base the same script changed 1,519 of 129,977 (runs/release.rst).
`make eco-check` finds all 18,193 flops, clock gates and macros in their base cell, place and orientation, and
fails on a copy with one flop moved and one resized.

Two earlier routes failed. The held-net route kept every untouched net as special wiring and left 216 routing
markers, 53 deck markers and one short where its nets met held ones (out eco3, design review DR-39). The
incremental route with the base's wires as regular nets stopped twice with DRT-1231 on untouched flop pins (DR-41,
runs/make_signoff.rst). Routing the whole block costs timing: setup at SS went from +5.95 ps on the base to +0.81
ps in the flow's timing, on the lane result paths. The repair stage that follows the route (flow/eco_repair.tcl,
design review DR-42) swaps logic cells one threshold-voltage flavour faster for setup under 3 ps, or slower for
hold under 5 ps, on the extracted spliced database with the change order's budgets; registers, clock gates and the
clock network keep their cells, and no wire moves. It swapped two cells (`g_lane[3].u_lane/_11417_`, OR2x2 LVT to
SLVT, and `g_lane[3].u_lane/_11829_`, OA211x2 RVT to LVT) and took setup at SS to +4.82 ps; sign-off agrees
(+4.815 ps, out eco). The stage and the final report after it take about 16 minutes.

Worst slack on the three changed interfaces (tools/port_slack.tcl through `make eco-slack` in `make signoff` on
ca19d69, on each revision's final database and SPEF; setup at SS, hold at FF, ps):

| Interface | Base, base budgets | Base, ECO budgets | Change order, ECO budgets |
|---|---|---|---|
| ingress inputs | 332.0 / 11.6 | 232.0 / 11.6 | 229.9 / 11.0 |
| egress outputs | 433.9 / 26.0 | 333.9 / 26.0 | 351.8 / 28.0 |
| pass-through south pins | 498.6 / 37.5 | 498.6 / 37.5 | 466.3 / 65.3 |

The new budgets take 100 ps from the ingress and egress setup slack. Moving the pass-through pins costs their
paths 32.3 ps of setup at SS and adds 27.8 ps of hold slack at FF.

## Building and checking

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME` (OpenROAD, Yosys with read_slang),
Verilator, Icarus Verilog, Python 3, GNU make, and the sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan-target check, the reset simulation, the Vt mix and the DEF stub script, each also on a bad input that it must fail |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan swap and stitching, placement with timing repair |
| `make final` | clock tree, routing, the repair stage (threshold-voltage swaps chosen on the extracted routed database and applied to it with only the database loaded), the fix stage, fill and GDS |
| `make repair` | the repair stage alone, from the routed database before fill |
| `make fix` | the last fixes on the routed base (flow/fix.tcl): delay cells for hold, clock pins moved to nearer leaves for clock-pin slew and port skew; the changed nets routed with every other net held, then the router's checker on the spliced database and up to two more rounds for the nets of its markers (flow/route_check.tcl); nothing is routed when nothing changed |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) in build/views/, named `cancan_cre.*` and `cancan_cre_eco.*` |
| `make views-check` | each Liberty view and the LEF read back as a macro, with the setup and clock-to-output arcs of twelve ports against the block's own timing |
| `make eco` | the change-order revision, a script on the base's final database, into build/eco/; its detailed route draws the whole block again from the change order's guides, and a flavour repair follows it (flow/eco_repair.tcl) |
| `make eco-check`, `make eco-slack` | the change order's limits on flops, clock gates and macros (and the same check failing on a broken copy); worst slack of the changed interfaces on both revisions |
| `make signoff` | every stage to GDS and the ECO revision; then `signoff run --record` on both revisions side by side with the views and the project's own checks of both beside them; if both pass, `signoff run --release` on each |
| `make picture` | the routed layout's picture in runs/ |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset simulation, Vt mix, floorplan and scan targets, clock skew and insertion at each corner |
| `make random-ports` | a measurement, not a check: the RTL under random values on every input for 20,000 cycles, counting lane 0's clock-gate enables and result changes (tools/random_ports.sv) |

`build/` holds every result and is never committed. Stages are redone when the content of their inputs changes.
Detailed routing runs on 14 threads and needs about 48 GB (47.7 GB on the rebuilt base): give a machine of 47 GB a swap file of 24 GB first.
From an empty build folder `make signoff` took 5 h 01 min on this machine (runs/empty_folder.rst): the base in
2 h 42 min (detailed routing 75 minutes on 14 threads, peak 48.5 GB), the change order in 76 minutes, the
sign-off runs with views and checks in 30 minutes and the runs with the release bars in 33. The change order's
repair stage, added since, takes about 16 minutes more (runs/eco_repair.rst). On the one-register netlist, with
the base kept, `make signoff` took 2 h 11 min: the change order from its export to its final report in 78
minutes, the sign-off runs in 27 and the release runs in 26 (runs/unmerged_register.rst). The two sign-off runs
with the views beside them held 41 GB of memory: start no detailed route beside them.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `cancan_cre` |
| tb/ | the self-checking testbench and the macro simulation models |
| model/ | the reference model and the generator of the test vectors |
| tests/cases/ | generated test vectors and the inputs that the project's checks must fail on |
| constraints/ | SDC by mode (`func`, `shift`), the flow's SDC and the change order's budgets |
| flow/ | ORFS configuration and the floorplan, pin, macro, power-grid, scan, repair and ECO scripts |
| signoff/ | sign-off configurations of both revisions, the locked limits and the pending list |
| tools/ | the project's own checks, report scripts and the CI script |
| doc/ | the plan, the interface specification, the design-review record and integration notes |
| runs/ | the table of runs and a record of each run that decided something |

## Open items

signoff/pending holds no sign-off row. The project's own row lane_placement stays: each lane sits 10 to 110 um
from its macro column and the egress unit fills the middle of the slices; four attempts (slice regions, slices
moved west, lane seeding, the release FIFO fenced east) did not help (runs/lane_placement.rst,
runs/lane_seeding.rst, runs/egress_east.rst, design review DR-29). Still to do:

- The rtl check's error on an empty-folder rebuild of release 1.0 ("nothing behind [[retimed]] changed in the
  random cycles", in a base run made beside the change order's route) was not reproduced; it came from the
  registers behind a pair of lane registers that synthesis merged, which random port stimulus never reaches
  (`make random-ports`: no lane clock-gate enable in 20,000 cycles), so their verdict rested on ABC's proof
  finishing. The fix at that cause is on main (commit ca19d69, DR-43): one register, no merge and no
  `[[retimed]]` entry, and `make signoff` on it passed on both revisions with the release bars
  (runs/unmerged_register.rst). Still to do: two runs of `make signoff` from an empty build folder on it, each
  about 5 h 20 min; the build of that record began from an empty folder but was stopped once before its change
  order and finished on the kept base, so it counts as neither.
