# Functional ECO on the routed start database
# The target netlist (flow/eco_target.tcl) is taken in by the router's netlist update, which keeps
# every cell and wire that still serves. Start cells are locked and kept from repair, so that only
# new cells are placed, sized and buffered, and only the nets that changed are routed again. The
# router's own edit commands come from ECO_EDIT_TCL (see tools/).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_EDIT_TCL)
load_design 6_start.odb 6_start.sdc
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start cells, their masters and places
set start {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } { continue }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
set changed_nets [eco_take_netlist $::env(ECO_TARGET)]
utl::info FLW 950 "$changed_nets nets of the start layout have other pins."

# Buffers and inverters left driving nothing, such as a clock leaf whose registers went, are taken out
set swept 1
set dead 0
while { $swept } {
  set swept 0
  foreach inst [$block getInsts] {
    if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } { continue }
    set net [[lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] getNet]
    if { $net != "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1) } { continue }
    odb::dbInst_destroy $inst
    if { $net != "NULL" } { odb::dbNet_destroy $net }
    incr dead
    set swept 1
  }
}
utl::info FLW 952 "$dead buffers and inverters that drove nothing were taken out."

# New registers start at the clock driver that feeds them, so that legalization keeps them in a
# cluster around it. Spread out, eight of them on a start leaf inverter went over the clock slew
# limit.
set clustered 0
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] || ![[$inst getMaster] isSequential] } { continue }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } { continue }
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      $inst setLocation $x $y
      incr clustered
    }
  }
}
utl::info FLW 953 "$clustered new registers placed at their clock drivers."

# Start cells stay where they are and as they are
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    set_dont_touch $inst
    lappend kept $inst
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# New logic: limits first, then setup and hold, each on the cells that came
repair_design -cap_margin $::env(CAP_MARGIN)
# The setup margin covers what sign-off adds to the flow's estimate (OCV and its extraction), about
# 0.3 ns on the grant paths from the use registers in the first layout of this stage
repair_timing -setup -skip_pin_swap -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set result [eco_route_edits $::env(RCX_RULES)]
utl::info FLW 951 "After the edit: $result"

eco_routed_repair $::env(RCX_RULES) $::env(CAP_MARGIN)

foreach inst $kept {
  unset_dont_touch $inst
  $inst setPlacementStatus PLACED
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_worst_slack -max
report_worst_slack -min

# Cells added, removed, resized and moved, one line each
set changes [open $::env(REPORTS_DIR)/eco_cells.tsv w]
puts $changes "change\tinstance\tstart master\tmaster"
set now {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } { continue }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set now $name 1
  if { ![dict exists $start $name] } {
    puts $changes "added\t$name\t\t$master"
    continue
  }
  lassign [dict get $start $name] start_master location orient
  if { $start_master ne $master } {
    puts $changes "resized\t$name\t$start_master\t$master"
  }
  if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
    puts $changes "moved\t$name\t$start_master\t$master"
  }
}
dict for {name entry} $start {
  if { ![dict exists $now $name] } {
    puts $changes "removed\t$name\t[lindex $entry 0]\t"
  }
}
close $changes

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
