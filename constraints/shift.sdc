set period 10000
source constraints/clock.sdc

# Scan enable is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

set port_max 4000
source constraints/ports.sdc
