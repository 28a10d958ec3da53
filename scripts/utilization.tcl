# Core utilization of a routed DEF: openroad -exit scripts/utilization.tcl
# MEASURE_DEF names the DEF.

if { ![info exists ::env(MEASURE_DEF)] || ![file readable $::env(MEASURE_DEF)] } {
  puts "ERROR cannot read the DEF named by MEASURE_DEF"
  puts "RESULT FAIL"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(MEASURE_DEF)

# Target of the floorplan, with the band that the floorplan check allows
set target_pct 53.0
set band_pct 3.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] / double($dbu) * [$core dy] / double($dbu) }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } { continue }
  set area [expr { [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macros
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
if { $core_area <= 0.0 || $cells == 0 || $macros == 0 } {
  puts "ERROR core $core_area um2, $cells cells, $macros macros: not a placed design"
  puts "RESULT FAIL"
  exit 1
}

set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set free_utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
puts [format "FIGURE core_area_um2 %.0f" $core_area]
puts [format "FIGURE cell_area_um2 %.0f" $cell_area]
puts [format "FIGURE macro_area_um2 %.0f" $macro_area]
puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE macros %d" $macros]
puts [format "FIGURE utilization_pct %.1f" $utilization]
puts [format "FIGURE cell_utilization_free_core_pct %.1f" $free_utilization]
if { abs($utilization - $target_pct) > $band_pct } {
  puts [format "MISS utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target_pct $band_pct]
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
