# SETUP REPAIR
# Both corners are loaded, so the slow one sets the repair. Hold waits for the clock tree, since ideal clocks
# would put hold buffers where the tree then moves the arrivals.
estimate_parasitics -placement
repair_timing_helper -setup

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
