# Router commands of the functional ECO, sourced by flow/functional_eco.tcl

# Start recording edits, then take in the target netlist; returns the count of changed nets
proc eco_take_netlist { target } {
  follow_edits
  return [update_netlist $target]
}

# Route the recorded edits incrementally; returns overflow, DRC and slack after the route
proc eco_route_edits { rc_rules } {
  return [follow_edits -detailed -extract_args [list -ext_model_file $rc_rules]]
}

# Repair on the routed edit, on ends that miss hold only
proc eco_routed_repair { rc_rules cap_margin } {
  repair_routed_timing -hold_margin 0.05 -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $rc_rules] -design_args [list -cap_margin $cap_margin]
}
