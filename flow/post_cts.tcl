# PORT BUDGETS FROM THE BUILT TREE
set ::clock_tree_built 1
source $::env(CANCAN_FLOW_SDC)

# SETUP AND HOLD REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# TIMING AFTER REPAIR
# The stage's own report was taken before this hook, so the repaired figures are printed here.
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold
