# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Fill cells out, so that repair finds room
remove_fillers

# Sign-off's extraction puts the clock pins of the SRAMs up to about 0.07 ns later against their
# launching flops than this one does. In the 2.2 trial layout u_rxvc0 A_DIN[3] had 0.06 ns of hold
# slack here and -0.006 ns at sign-off. The SRAM clock pins therefore take 0.07 ns of hold
# uncertainty on top of the clocks' 0.05 ns for this repair alone.
set_clock_uncertainty -hold 0.12 [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ *_CLK"]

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
