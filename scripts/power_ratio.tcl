# Standard-cell power of the idle run against the workload (idle power target, at most 20% of full load)
# Inputs by environment: NETLIST, SDC, IDLE_VCD, LOAD_VCD, SCOPE; optional LIMIT (default 0.20)

foreach name {NETLIST SDC IDLE_VCD LOAD_VCD SCOPE} {
  if {![info exists ::env($name)]} {
    puts "power_ratio: $name is not set"
    exit 2
  }
}
foreach name {NETLIST SDC IDLE_VCD LOAD_VCD} {
  if {![file readable $::env($name)]} {
    puts "power_ratio: cannot read $::env($name)"
    exit 2
  }
}
set limit 0.20
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}

# Typical corner, as the sign-off power check
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(NETLIST)
link_design birdwing_sfn
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  if {![file readable $::env(SPEF)]} {
    puts "power_ratio: cannot read $::env(SPEF)"
    exit 2
  }
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
}

package require json

# Standard cells only: the design's total without the SRAM macros
proc measure {vcd report} {
  read_vcd -scope $::env(SCOPE) $vcd
  report_activity_annotation
  # Six digits: the default three move the ratio by up to 0.3 of a point
  report_power -format json -digits 6 > $report
  set stream [open $report]
  set groups [json::json2dict [read $stream]]
  close $stream
  foreach group {Total Macro} {
    if {![dict exists $groups $group total]} {
      puts "power_ratio: no $group power in $report"
      exit 2
    }
  }
  return [expr {[dict get $groups Total total] - [dict get $groups Macro total]}]
}

set out [file dirname $::env(IDLE_VCD)]
set idle [measure $::env(IDLE_VCD) $out/idle_power.json]
set load [measure $::env(LOAD_VCD) $out/load_power.json]
if {$load <= 0.0} {
  puts "power_ratio: the workload gives no power"
  exit 2
}
set ratio [expr {$idle / $load}]
puts [format "FIGURE idle_power_mw %.3f" [expr {$idle * 1e3}]]
puts [format "FIGURE load_power_mw %.3f" [expr {$load * 1e3}]]
puts [format "FIGURE idle_power_ratio %.5f" $ratio]
if {$ratio > $limit} {
  puts [format "power_ratio: FAIL, idle is %.3f%% of full load, limit %.0f%%" [expr {$ratio * 100}] [expr {$limit * 100}]]
  exit 1
}
puts [format "power_ratio: PASS, idle is %.3f%% of full load, limit %.0f%%" [expr {$ratio * 100}] [expr {$limit * 100}]]
exit 0
