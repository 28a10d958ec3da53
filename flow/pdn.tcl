# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offset
# A TopMetal1 strap across the side edge of an SRAM gets the SRAM grid's Metal5 vias and the rails'
# via stacks side by side, and these break the TopVia1 spacing rules. The offset moves by whole
# sites from 22 um until every strap clears each side edge by 4 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend edges [expr { [[$inst getBBox] xMin] / double($dbu) }] [expr { [[$inst getBBox] xMax] / double($dbu) }]
  }
}
set core_width [expr { [[$block getCoreArea] dx] / double($dbu) }]
set offset 22.0
for { set step 0 } { $step < 100 } { incr step } {
  set clear 1
  for { set left [expr { $core_lx + $offset }] } { $left < $core_lx + $core_width } { set left [expr { $left + 50.0 }] } {
    foreach edge $edges {
      if { $left - 4.0 < $edge && $edge < $left + 6.0 + 4.0 } { set clear 0 }
    }
  }
  if { $clear } { break }
  set offset [expr { $offset + 0.48 }]
}
if { !$clear } {
  utl::error FLW 906 "No TopMetal1 strap offset clears the SRAM edges."
}
utl::info FLW 907 [format "TopMetal1 straps from %.2f um" $offset]

# Core grid, whose TopMetal1 straps are the block's supply pins; the chip feeds them from TopMetal2.
# VDD and VSS straps alternate every 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 44.0 -pitch 100.0 -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the macros' upright Metal4 supply pins
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $srams] -halo {2.0 2.0 2.0 2.0} \
  -voltage_domains CORE -grid_over_boundary
# VSS and VDD alternate every 25 um from 8 um above the macro's lower edge. A VDD strap then crosses
# the 47 um tall VDD! pins beside the pin edge in either orientation (at 33 um in R0, 183 um in MX).
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 21.0 -pitch 50.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
