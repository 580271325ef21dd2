# Cancan-CRE

Cancan-CRE is the MPI collective reduction engine of one port group of a scale-out HPC switch. It forwards the
group's ingress packets to the crossbar, answers in-band configuration packets, steers collective packets by a
256-entry communicator table (binomial tree, recursive doubling and recursive halving), and reduces FP32, INT32 and
BF16 payloads (sum, max, min) in 64 accumulator slots across 8 lanes. A neighbouring group's 544-bit flit bus
crosses the block north to south through two register stages. The block is flat, in ASAP7, at 800 MHz, with 19
SRAM macros.

![placement](runs/second_placement_cells.png)

**Status: not signed off.** The figures below come from commit f386975's RTL for function and from commit
f78e0a1's for layout (the two later classifier fixes, 4d2021c and f386975, are not in any layout yet). The RTL
passes its bench, coverage and mutant bars, and the full design is placed at 1.25 ns with setup met at SS. The
first pass through the clock tree reached global routing (runs/first_route.rst); detailed routing, GDS, the views
and the full sign-off run have not run, and the RTL is not frozen. `LANES` is 8: the locked throughput targets
need a whole FP32 beat reduced each cycle.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, mode func | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV | setup WNS +28.3 ps, TNS 0 at placement (ideal clocks); +0.10 ps after the tree; -52.3 ps at global route, hold -73.8 ps after the tree (open) | runs/second_placement.rst, runs/first_route.rst |
| Clock, mode shift | 10 ns | only its constraints checked (signoff --early passes sdc, constrained, exceptions in both modes) | CI |
| Uncertainty | setup 30 ps, hold 8 ps | in constraints/clock.sdc | |
| Ingress beats per cycle | at least 0.98 | 1.000 | runs/function.rst |
| Lookups per cycle | at least 0.98 | 1.000 | runs/function.rst |
| FP32 elements per lane and cycle | at least 0.98 | 1.000 (8 per cycle at 8 lanes) | runs/function.rst |
| Header latency | at most 6 cycles | 6 | runs/function.rst |
| Result latency | at most 9 cycles | 9 (BF16), 8 (FP32, INT32); 10 for an own host's forwarded 4-beat BF16 contribution (open, DR-16) | runs/function.rst |
| Pass-through latency | exactly 2 cycles | 2 | runs/function.rst |
| Outline | width 1.2 x height, 48% at start | 232.848 x 194.400 um die, 48% at start (not frozen) | runs/second_placement.rst |
| Layers | signals M1 to M7, M8 and M9 power | MAX_ROUTING_LAYER M7, supply pins on M9 | tools/check_floorplan.py |
| Vt mix | SLVT at most 25% of cells | 0.1% SLVT at placement | runs/second_placement.rst |
| Static IR drop | at most 2% per rail | not yet measured | |
| Coverage | 90% lines and branches | 100% and 100% | runs/function.rst |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | runs/function.rst |
| Cells | about 50,000 planned | 100,857 synthesized, 106,905 placed (lanes 6,600 each, egress 19,900) | runs/second_placement.rst |

Figures that rest on the macros' typical-only Liberty are estimates.

## Building and checking

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME` (OpenROAD, Yosys with read_slang),
Verilator, Icarus Verilog, Python 3, GNU make, and the sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan-target check, and that check failing on a broken database |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan swap and stitching, placement with timing repair |
| `make final` | clock tree, routing, fill and GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) in build/views/ |
| `make signoff` | every stage to GDS, the views, `signoff run signoff/cancan_cre.toml` and `make checks` |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset simulation, Vt mix, floorplan and scan targets, clock skew and insertion at each corner |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `cancan_cre` |
| tb/ | the self-checking testbench and the macro simulation models |
| model/ | the reference model and the generator of the test vectors |
| tests/cases/ | generated test vectors and the inputs that the project's checks must fail on |
| constraints/ | SDC by mode (`func`, `shift`) and the flow's SDC |
| flow/ | ORFS configuration and the floorplan, pin, macro, power-grid, scan and repair scripts |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| tools/ | the project's own checks and the CI script |
| doc/ | the plan, the interface specification, the design-review record and integration notes |
| runs/ | the table of runs and a record of each run that decided something |

## Open items

Every item that a sign-off run fails stands in signoff/pending with its figure and cause. No full sign-off run
has been made yet, so the list holds only the miss that the bench measures (DR-16). The work in hand:

- a full `make final` on the current RTL, with the HB delay cells free for hold repair from the tree on;
- the tree's branch skew, which puts the ingress port registers about 97 ps behind the mean arrival with the
  derates in (runs/first_route.rst);
- setup at global route (-52.3 ps on the accumulator read address and the lanes' X2 loop), where the lanes'
  cells spread out of their slices beside the macro columns;
- the own host's 4-beat BF16 result latency of 10 cycles (design review DR-16);
- the full sign-off run, the views, RTL freeze with the outline fixed, and the change-order revision.
