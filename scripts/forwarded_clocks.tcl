# Forwarded clock and data of each lane at the block's pins, one corner per session
# openroad -exit scripts/forwarded_clocks.tcl, with the variables of measure_load.tcl and MEASURE_CORNERS

source [file join [file dirname [info script]] measure_load.tcl]

# One corner only, because with both loaded a generated clock on a port takes its source latency
# over the two corners at once
if { [llength $corners] != 1 } {
  puts "ERROR MEASURE_CORNERS must name one corner, not '$corners'"
  puts "RESULT FAIL"
  exit 1
}
set corner [lindex $corners 0]

# Serializer data sheet, and the uncertainty of every clock
set setup_ns 4.0
set hold_ns 1.0
set setup_uncertainty_ns 0.3
set hold_uncertainty_ns 0.05
set period [get_property [get_clocks core_clk] period]

proc fail { text } {
  puts "ERROR $text"
  puts "RESULT FAIL"
  exit 1
}

# Earliest and latest arrival at a port of one clock's rising edge, over both data edges
proc arrival_range { port clock } {
  sta::redirect_string_begin
  report_arrival -digits 4 $port
  set text [sta::redirect_string_end]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+|---):(\[-0-9.\]+|---) f (\[-0-9.\]+|---):(\[-0-9.\]+|---)" \
           $text -> rise_early rise_late fall_early fall_late] } {
    fail "no arrival of $clock at [get_full_name $port]"
  }
  set early [lsearch -all -inline -not -exact [list $rise_early $fall_early] ---]
  set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
  if { $early == {} || $late == {} } {
    fail "$clock reaches [get_full_name $port] on no edge"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Setup counts from the clock's early edge one period on, hold from its late edge, each against the
# data's worst arrival over the lane's 18 outputs. The timer's own slack, with the credit for the
# shared part of the tree, is given beside it.
set failed 0
puts [format "%-6s %-6s %8s %8s %10s %10s %8s %8s %9s %9s" \
  lane corner clk_min clk_max data_min data_max setup hold setup_sta hold_sta]
foreach lane {0 1 2 3} {
  set clock_port [get_ports -quiet tx_clk$lane]
  if { $clock_port == {} } {
    fail "no port tx_clk$lane"
  }
  lassign [arrival_range $clock_port tx_clk$lane] clock_early clock_late

  set ports [get_ports -quiet "tx_data$lane\[*\] tx_k$lane\[*\]"]
  if { [llength $ports] != 18 } {
    fail "lane $lane has [llength $ports] data outputs, not 18"
  }
  set data_early {}
  set data_late {}
  set slack_max {}
  set slack_min {}
  foreach port $ports {
    lassign [arrival_range $port core_clk] early late
    lappend data_early $early
    lappend data_late $late
    lappend slack_max [get_property $port slack_max]
    lappend slack_min [get_property $port slack_min]
  }
  set data_early [tcl::mathfunc::min {*}$data_early]
  set data_late [tcl::mathfunc::max {*}$data_late]
  set setup [expr { $period + $clock_early - $setup_uncertainty_ns - $setup_ns - $data_late }]
  set hold [expr { $data_early - $clock_late - $hold_uncertainty_ns - $hold_ns }]
  set setup_sta [tcl::mathfunc::min {*}$slack_max]
  set hold_sta [tcl::mathfunc::min {*}$slack_min]
  foreach value [list $setup_sta $hold_sta] {
    if { ![string is double -strict $value] || $value > 1e10 } {
      fail "lane $lane has an untimed data output at $corner"
    }
  }

  puts [format "%-6s %-6s %8.3f %8.3f %10.3f %10.3f %8.3f %8.3f %9.3f %9.3f" \
    $lane $corner $clock_early $clock_late $data_early $data_late $setup $hold $setup_sta $hold_sta]
  puts [format "FIGURE tx_clk%d_%s_port_ns %.3f %.3f" $lane $corner $clock_early $clock_late]
  puts [format "FIGURE tx_data%d_%s_port_ns %.3f %.3f" $lane $corner $data_early $data_late]
  puts [format "FIGURE tx_lane%d_%s_setup_ns %.3f" $lane $corner $setup]
  puts [format "FIGURE tx_lane%d_%s_hold_ns %.3f" $lane $corner $hold]
  puts [format "FIGURE tx_lane%d_%s_setup_sta_ns %.3f" $lane $corner $setup_sta]
  puts [format "FIGURE tx_lane%d_%s_hold_sta_ns %.3f" $lane $corner $hold_sta]
  foreach check {setup hold} {
    if { [set $check] < 0.0 } {
      puts [format "MISS lane %d at %s: %s %.3f ns at the serializer" $lane $corner $check [set $check]]
      incr failed
    }
  }
}

if { $failed > 0 } {
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
