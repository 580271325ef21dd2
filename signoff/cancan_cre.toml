include = ["signoff/cancan_cre.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The equivalence check lowered its effort and failed in full runs that shared the machine (signoff/pending).
patience = 8

[files]
synth = "build/flow/results/asap7/cancan_cre/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cancan_cre/base/6_final.odb"
gds = "build/flow/results/asap7/cancan_cre/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
