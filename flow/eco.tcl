# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Fill cells out, so that repair finds room
remove_fillers

# Hold into the SRAMs loses up to 0.12 ns between global and detailed routing, and sign-off reads
# the fast corner with minimum RC, about 0.015 ns below the nominal extraction here. The repair
# aims at 0.05 ns on the ends that miss it and leaves the others alone, to keep the patch small.
# Capacitance keeps the margin of the earlier stages, since sign-off's maximum RC lies about 11%
# over this extraction.
repair_routed_timing -hold_margin 0.05 -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -design_args [list -cap_margin $::env(CAP_MARGIN)]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
