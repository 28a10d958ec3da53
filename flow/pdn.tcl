# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, whose TopMetal1 straps are the block's supply pins; the chip feeds them from TopMetal2.
# VDD and VSS straps alternate every 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 44.0 -pitch 100.0 -offset 22.0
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
