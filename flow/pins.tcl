# Pin placement by edge and order

source [file join [file dirname [info script]] plan.tcl]
set geometry [plan_geometry]

set block [ord::get_db_block]

proc ports_matching { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if { $names == {} } {
    utl::error FLW 904 "No port matches $args."
  }
  return [lsort -dictionary -unique $names]
}

# Places the pins in order along an edge, centred on a point
proc place_row { edge names centre pitch } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set first [expr { $centre - ([llength $names] - 1) * $pitch / 2.0 }]
  set index 0
  foreach name $names {
    set along [expr { $first + $index * $pitch }]
    switch $edge {
      south {
        set layer Metal2
        set location [list [plan_snap $along 0.48 0.0] [expr { [$die yMin] / double($dbu) }]]
      }
      north {
        set layer Metal2
        set location [list [plan_snap $along 0.48 0.0] [expr { [$die yMax] / double($dbu) }]]
      }
      west {
        set layer Metal3
        set location [list [expr { [$die xMin] / double($dbu) }] [plan_snap $along 0.42 0.0]]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set pitch 6.72
set quarter [expr { $::plan_macro_width / 4.0 }]

# South: lanes 0 and 1 under link 0, lanes 2 and 3 under link 1, receive west of transmit,
# each clock in the middle of its own group
set lane_centre [list \
  [expr { [dict get $geometry west] + $quarter }] \
  [expr { [dict get $geometry west] + 3 * $quarter }] \
  [expr { [dict get $geometry east] + $quarter }] \
  [expr { [dict get $geometry east] + 3 * $quarter }]]
foreach lane {0 1 2 3} {
  set receive [ports_matching rx_data$lane* rx_k$lane* rx_lock$lane]
  set transmit [ports_matching tx_data$lane* tx_k$lane*]
  set names [concat \
    [linsert $receive [expr { [llength $receive] / 2 }] rx_clk$lane] \
    [linsert $transmit [expr { [llength $transmit] / 2 }] tx_clk$lane]]
  place_row south $names [lindex $lane_centre $lane] $pitch
}

# North: both streams over the VC column
set middle [dict get $geometry middle]
place_row north [ports_matching s_axis_*] [expr { $middle + $quarter }] $pitch
place_row north [ports_matching m_axis_*] [expr { $middle + 3 * $quarter }] $pitch

# West: test and scan beside the lane band and row 1, core clock and reset on the spine,
# management beside row 3 and the north band
lassign [dict get $geometry core] core_lx core_ly core_ux core_uy
set test [concat [list test_mode scan_en] [ports_matching scan_in*] [ports_matching scan_out*]]
place_row west $test [expr { ($core_ly + [dict get $geometry row1] + $::plan_short_height) / 2.0 }] $pitch

place_row west [list core_rst_n core_clk] [expr { [dict get $geometry spine] - $pitch / 2.0 }] $pitch

set management [ports_matching s_axil_*]
set half [expr { [llength $management] / 2 }]
set mib_pins [concat [list cfg_rst_n] [lrange $management 0 [expr { $half - 1 }]] [list cfg_clk] \
                [lrange $management $half end] [list irq]]
place_row west $mib_pins [expr { ([dict get $geometry row3] + $core_uy) / 2.0 }] 4.2

# Every port must have a place above
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  if { [$bterm getBPins] == {} || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 905 "Ports without a place in the pin plan: $unplaced"
}
