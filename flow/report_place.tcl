# Figures of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] / double($dbu) * [$core dy] / double($dbu) }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
  incr cells
}

set report [open $::env(PLACE_REPORT) w]
puts $report [format "instances            %d" $cells]
puts $report [format "core_area_um2        %.0f" $core_area]
puts $report [format "cell_area_um2        %.0f" $cell_area]
puts $report [format "macro_area_um2       %.0f" $macro_area]
puts $report [format "utilization_pct      %.1f" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
foreach corner {slow fast} {
  puts $report [format "setup_wns_ns_%-6s  %.3f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "setup_tns_ns_%-6s  %.3f" $corner [total_negative_slack -max -corner $corner]]
}

# Worst setup path of each group, slow corner
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] {
  puts $report [format "worst  %7.3f  %-14s %s -> %s" [get_property $path slack] \
                  [get_name [get_property $path endpoint_clock]] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 3 -corner slow -format full_clock_expanded
report_design_area

# Congestion estimate from a global route of the placed cells
set congestion $::env(REPORTS_DIR)/3_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion
set overflow 0
if { [file exists $congestion] } {
  set stream [open $congestion]
  set overflow [regexp -all {violation type} [read $stream]]
  close $stream
}
puts $report [format "gcells_over_capacity %d" $overflow]
close $report
