# Cancan-CRE

Cancan-CRE is the MPI collective reduction engine of one port group of a scale-out HPC switch. It forwards the
group's ingress packets to the crossbar, answers in-band configuration packets, steers collective packets by a
256-entry communicator table (binomial tree, recursive doubling and recursive halving), and reduces FP32, INT32 and
BF16 payloads (sum, max, min) in 64 accumulator slots across 8 lanes. A neighbouring group's 544-bit flit bus
crosses the block north to south through two register stages. The block is flat, in ASAP7, at 800 MHz, with 19
SRAM macros.

![placement](runs/first_placement_cells.png)

**Status: not signed off.** The RTL, bench, constraints and the flow through placement are in place and checked;
the clock tree, routing, GDS and the full sign-off run are the open work (see Open items).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, mode func | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV | setup WNS +0.9 ps, TNS 0 at placement (ideal clocks) | runs/first_placement.rst |
| Clock, mode shift | 10 ns | not yet timed after placement | |
| Uncertainty | setup 30 ps, hold 8 ps | in constraints/clock.sdc | |
| Ingress beats per cycle | at least 0.98 | 1.000 | runs/function.rst |
| Lookups per cycle | at least 0.98 | 1.000 | runs/function.rst |
| FP32 elements per lane and cycle | at least 0.98 | 1.000 (8 per cycle at 8 lanes) | runs/function.rst |
| Header latency | at most 6 cycles | 6 | runs/function.rst |
| Result latency | at most 9 cycles | 9 (BF16), 8 (FP32, INT32) | runs/function.rst |
| Pass-through latency | exactly 2 cycles | 2 | runs/function.rst |
| Outline | width 1.2 x height, 48% at start | 225.072 x 187.920 um die, 48.0% at start | runs/first_placement.rst |
| Layers | signals M1 to M7, M8 and M9 power | MAX_ROUTING_LAYER M7, supply pins on M9 | tools/check_floorplan.py |
| Vt mix | SLVT at most 25% of cells | 0.2% SLVT at placement | runs/first_placement.rst |
| Static IR drop | at most 2% per rail | not yet measured | |
| Coverage | 90% lines and branches | 100% and 100% | runs/function.rst |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | runs/function.rst |

Figures that rest on the macros' typical-only Liberty are estimates.

## Building and checking

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME` (OpenROAD, Yosys with read_slang),
Verilator, Icarus Verilog, Python 3, GNU make, and the sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan-target check, and that check failing on a broken database |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan swap and stitching, placement with timing repair |
| `make final` | clock tree, routing and GDS |
| `signoff run signoff/cancan_cre.toml` | the full sign-off of the block |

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

Every item that sign-off does not pass yet stands in signoff/pending with its figure and cause.
