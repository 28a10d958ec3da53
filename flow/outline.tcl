# Die and core, those of release 1.0

# Release 1.0 sized the core to hold the synthesized cells, with every flop at its scan twin's size
# and 15% more for the repair buffers and the clock tree, and the macros, at 53% and 3:2. The die
# adds at least 20 um all round. Both are whole sites (0.48 um) wide and whole rows (3.78 um) high.
set utilization 0.53
set aspect [expr { 2.0 / 3.0 }]
set margin 20.0
set growth 1.15
set site_width 0.48
set row_height 3.78

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(sg13g2_)(df.*)$} [$master getName] -> prefix rest] } {
    set scan [$db findMaster "${prefix}s${rest}"]
    if { $scan != "NULL" } { set master $scan }
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# The core of release 1.0 stays, because the chip's floorplan and pin order are built on its
# outline. The size that the cells would ask for is only reported.
set core_area [expr { ($cell_area * $growth + $macro_area) / $utilization }]
set core_width 2420.16
set core_height 1614.06
set used [expr { 100.0 * ($cell_area * $growth + $macro_area) / ($core_width * $core_height) }]
set margin_x [format %.2f [expr { ceil($margin / $site_width) * $site_width }]]
set margin_y [format %.2f [expr { ceil($margin / $row_height) * $row_height }]]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
set ::env(DIE_AREA) [list 0 0 [expr { 2 * $margin_x + $core_width }] [expr { 2 * $margin_y + $core_height }]]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::info FLW 900 [format "Cells %.0f um2 with scan, macros %.0f um2, core %.0f x %.0f um, %.1f%% used (%.0f um2 asked at 53%%)." \
                     $cell_area $macro_area $core_width $core_height $used $core_area]
