# Figures of one stage: STAGE (place, cts, grt, route, final), STAGE_ODB, STAGE_SDC, STAGE_REPORT

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set stage $::env(STAGE)
set routed [expr { $stage in {route final} }]
set ::clock_tree_built [expr { $stage ni {place} }]

# Parasitics: estimates before detailed routing, extraction after it. Nothing is written back, since
# extraction drops the router's patches.
if { $routed } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif { $stage == "grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] / double($dbu) * [$core dy] / double($dbu) }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu) }]
  if { [$master isFiller] } {
    incr fillers
    continue
  }
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
  incr cells
}

set report [open $::env(STAGE_REPORT) w]
puts $report [format "stage                %s" $stage]
puts $report [format "instances            %d" $cells]
puts $report [format "fill_cells           %d" $fillers]
puts $report [format "core_area_um2        %.0f" $core_area]
puts $report [format "cell_area_um2        %.0f" $cell_area]
puts $report [format "macro_area_um2       %.0f" $macro_area]
puts $report [format "utilization_pct      %.1f" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Setup at the slow corner, hold at the fast one
puts $report [format "setup_wns_ns_slow    %.3f" [worst_slack -max -corner slow]]
puts $report [format "setup_tns_ns_slow    %.3f" [total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ns_fast     %.3f" [worst_slack -min -corner fast]]
puts $report [format "hold_tns_ns_fast     %.3f" [total_negative_slack -min -corner fast]]
puts $report [format "setup_wns_ns_fast    %.3f" [worst_slack -max -corner fast]]
puts $report [format "hold_wns_ns_slow     %.3f" [worst_slack -min -corner slow]]

# Clock latency at every register and SRAM clock pin, midway between early and late, as the port
# budgets count it. Skew is the span of these; the late latency with derate is the insertion delay.
if { $::clock_tree_built } {
  puts $report "clock      corner  sinks  sram  min_ns  mean_ns  max_ns  skew_ns  logic_skew_ns  sram_offset_ns  insertion_ns"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    if { $pins == {} } { continue }
    foreach corner {slow fast} {
      set logic {}
      set sram {}
      set late 0.0
      foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if { ![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early latest] } { continue }
        set mid [expr { ($early + $latest) / 2.0 }]
        set late [expr { max($late, $latest) }]
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
        if { $inst != "NULL" && [[$inst getMaster] isBlock] } { lappend sram $mid } else { lappend logic $mid }
      }
      if { $logic == {} } { continue }
      set all [concat $logic $sram]
      set logic_mean [expr { [tcl::mathop::+ {*}$logic] / [llength $logic] }]
      set offset [expr { $sram == {} ? 0.0 : $logic_mean - [tcl::mathop::+ {*}$sram] / [llength $sram] }]
      puts $report [format "%-10s %-6s %6d %5d %7.3f %8.3f %7.3f %8.3f %14.3f %15.3f %13.3f" $name $corner \
                      [llength $all] [llength $sram] [tcl::mathfunc::min {*}$all] \
                      [expr { [tcl::mathop::+ {*}$all] / [llength $all] }] [tcl::mathfunc::max {*}$all] \
                      [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }] \
                      [expr { [tcl::mathfunc::max {*}$logic] - [tcl::mathfunc::min {*}$logic] }] $offset $late]
    }
  }
}

# Worst setup path of each group, slow corner
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] {
  puts $report [format "worst  %7.3f  %-14s %s -> %s" [get_property $path slack] \
                  [get_name [get_property $path endpoint_clock]] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# Worst hold path of each group, fast corner
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] {
  puts $report [format "hold   %7.3f  %-14s %s -> %s" [get_property $path slack] \
                  [get_name [get_property $path endpoint_clock]] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 3 -corner slow -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -corner fast -format full_clock_expanded
report_design_area

# Congestion from a global route of the stage, or router markers and antennas on a routed one
if { $routed } {
  set markers $::env(REPORTS_DIR)/${stage}_markers.rpt
  file delete $markers
  detailed_route -check_only -output_drc $markers
  set stream [open $markers]
  puts $report [format "router_markers       %d" [regexp -all {violation type} [read $stream]]]
  close $stream
  puts $report [format "antenna_violations   %d" [check_antennas]]
  puts $report [format "wiring_faults        %d" [check_wiring]]
} else {
  set congestion $::env(REPORTS_DIR)/${stage}_congestion.rpt
  file delete $congestion
  if { $stage != "grt" } {
    global_route -allow_congestion -congestion_report_file $congestion
  }
  set overflow 0
  if { [file exists $congestion] } {
    set stream [open $congestion]
    set overflow [regexp -all {violation type} [read $stream]]
    close $stream
  }
  puts $report [format "gcells_over_capacity %d" $overflow]
}

# Run time of the stage's steps, from their logs
set seconds 0
foreach log [glob -nocomplain $::env(LOG_DIR)/*.log] {
  if { ![string match $::env(STAGE_LOGS) [file tail $log]] } { continue }
  set stream [open $log]
  set text [read $stream]
  close $stream
  if { [regexp {Elapsed time: (?:(\d+):)?(\d+):([0-9.]+)} $text -> hours minutes secs] } {
    if { $hours == "" } { set hours 0 }
    scan "$hours $minutes" "%d %d" hours minutes
    set seconds [expr { $seconds + $hours * 3600 + $minutes * 60 + $secs }]
  } else {
    # A step run outside the flow's timer: its commands' own wall times
    foreach {match wall} [regexp -all -inline {LPN-0001\] [^:]+: wall ([0-9.]+) s} $text] {
      set seconds [expr { $seconds + $wall }]
    }
  }
}
puts $report [format "run_time_s           %.0f" $seconds]
close $report
