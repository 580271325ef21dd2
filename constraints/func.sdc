set period 1250
source constraints/clock.sdc

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

set port_max 450
source constraints/ports.sdc
