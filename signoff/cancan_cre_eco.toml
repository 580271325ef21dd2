include = ["signoff/cancan_cre.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The equivalence check lowered its effort and failed in full runs that shared the machine (signoff/pending).
patience = 8

# The synthesized netlist is the base revision's, since the change order leaves the RTL as it is.
[files]
synth = "build/flow/results/asap7/cancan_cre/base/1_2_yosys.v"
odb = "build/eco/results/asap7/cancan_cre/eco/6_final.odb"
gds = "build/eco/results/asap7/cancan_cre/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/eco.sdc"]

# Scan shift keeps its 4 ns port budgets, which the change order does not touch.
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CHANGE ORDER BUDGETS
[[timing.port]]
name = ["in_valid", "in_sop", "in_eop", "in_hdr*", "in_data*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["eg_valid", "eg_sop", "eg_eop", "eg_hdr*", "eg_data*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# FROZEN BASE
# The clock tree, ports, logic, outline and the power mesh on M8 and M9 are those of the base revision. Placement is
# not kept as a whole because data-path cells may move; tools/check_eco.py holds flops and macros in place.
[frozen]
start = "build/flow/results/asap7/cancan_cre/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = ["pt_out_valid", "pt_out_data*"]
reason = "the change order moves the pass-through output pins to the west half of the south edge"

# At most 3% of the base's instances change. A resized cell that the legalizer also moved counts twice here.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through the two-flop synchronizer cre_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the same synchronizer; shift mode does not bypass it"

# POWER
# The block is fed from bumps above it, each rail's on a 50 um grid with the other rail's offset by 25 um in x
# and y. A bump's 16 um pad meets the M9 straps of its net below it, which are fed at the pad's centre and edges.
# Feeding every M9 strap along its whole length instead would hide most of the drop. The points are in
# signoff/power_sources.toml, written by tools/power_sources.py from the floorplan database.
[power]
workload = "test=workload"
