set period 1250
source constraints/clock.sdc

# No case analysis on scan_en, so that the flow also repairs hold on the shift paths.

set port_max 450
source constraints/ports.sdc
