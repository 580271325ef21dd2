# PORT BUDGETS FROM THE BUILT TREE
set ::clock_tree_built 1
source $::env(CANCAN_FLOW_SDC)

# SETUP AND HOLD REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
