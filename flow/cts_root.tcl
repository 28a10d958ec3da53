# Unit clock gates at the root of the core clock tree

source [file join [file dirname [info script]] plan.tcl]
set geometry [plan_geometry]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock [[$block findBTerm core_clk] getNet]

# The unit gates are the clock_gate wrappers' cells on core_clk itself. Placement leaves them beside
# their units, and the tree then starts each gated branch from there, up to 0.9 ns away from the
# ungated leaves. The lane gates of the forwarded clocks stay beside their output registers.
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] != "sg13g2_slgcp_1" || ![regexp {\.u_cell$} $name] \
       || [string match g_lane* $name] } {
    continue
  }
  if { [[$inst findITerm CLK] getNet] != $core_clock } { continue }
  lappend gates $inst
}
if { $gates == {} } {
  utl::error FLW 940 "No unit clock gate on core_clk."
}

# One row of gates in the middle of the spine, centred under the middle column
set root_x [expr { [dict get $geometry middle] + $::plan_macro_width / 2.0 }]
set root_y [plan_snap [dict get $geometry spine] $::plan_row_height [lindex [dict get $geometry core] 1]]
set pitch 6.72
set x [expr { $root_x - ([llength $gates] - 1) * $pitch / 2.0 }]
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $gates] {
  $inst setLocation [expr { round([plan_snap $x $::plan_site_width 0.0] * $dbu) }] [expr { round($root_y * $dbu) }]
  $inst setPlacementStatus PLACED
  utl::info FLW 941 [format "%s at the root, %.1f %.1f um" [$inst getName] $x $root_y]
  set x [expr { $x + $pitch }]
}
detailed_placement
