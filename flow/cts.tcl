# Timing repair with the clock tree built

# The SDC is read again with ::clock_tree_built set, so that it propagates the clocks and the port
# budgets follow the tree. The flow no longer passes SDC_FILE at this stage.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
