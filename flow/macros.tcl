# SRAM placement in three columns and three rows

source [file join [file dirname [info script]] plan.tcl]
set geometry [plan_geometry]

# Wrapper, column, row and orientation. Pins face south in R0 and north in MX.
set macro_plan {
  u_rxfb0  west   row1 MX
  u_rxvc0  middle row1 MX
  u_rxfb1  east   row1 MX
  u_retry0 west   row2 R0
  u_txvc0  middle row2 R0
  u_retry1 east   row2 R0
  u_txvc1  middle row3 MX
  u_rxvc1  east   row3 MX
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}
foreach {wrapper column row orientation} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match RM_IHPSG13_2P_* [$master getName]] \
         && [regexp "^${wrapper}\[./\]" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 902 "Expected one SRAM in $wrapper, found [llength $found]."
  }
  set inst [lindex $found 0]
  set x [dict get $geometry $column]
  set y [dict get $geometry $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

set all_macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { incr all_macros }
}
if { $all_macros != [llength $placed] } {
  utl::error FLW 903 "The design holds $all_macros macros and the plan places [llength $placed]."
}

# Keep-out around each macro
lassign [dict get $geometry core] core_lx core_ly core_ux core_uy
foreach inst $placed {
  set box [$inst getBBox]
  set lx [expr { max($core_lx, [$box xMin] / double($dbu) - $::plan_halo) }]
  set ly [expr { max($core_ly, [$box yMin] / double($dbu) - $::plan_halo) }]
  set ux [expr { min($core_ux, [$box xMax] / double($dbu) + $::plan_halo) }]
  set uy [expr { min($core_uy, [$box yMax] / double($dbu) + $::plan_halo) }]

  # A sliver left between a keep-out and the core edge is taken into the keep-out.
  if { $lx - $core_lx < $::plan_halo } { set lx $core_lx }
  if { $core_ux - $ux < $::plan_halo } { set ux $core_ux }
  odb::dbBlockage_create $block [expr { round($lx * $dbu) }] [expr { round($ly * $dbu) }] \
    [expr { round($ux * $dbu) }] [expr { round($uy * $dbu) }]
}
