# Slack of the hand-off netlist under one mode's constraints at one corner, for the views check

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)

# The committed constraints take their port budgets from the built tree. The stand-alone ones
# ignore the flag.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# As at sign-off: on-chip variation, recovery, removal and clock gating checks, and the parasitics
# read again after the constraints, since a load set after an arrival was asked for is not seen
# until then
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(VIEWS_SPEF)

set report [open $::env(VIEWS_REPORT).part w]
puts $report "worst\tmax\t[worst_slack -max]"
puts $report "worst\tmin\t[worst_slack -min]"

# Worst slack through each port
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if { $direction ni {input output} } {
    continue
  }
  puts $report "port\t[get_full_name $port]\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]"
}

# Clock sources, which need no delay of their own
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $report "source\t[get_full_name $source]\t[get_name $clock]"
  }
}

# Gaps in the constraints
set gaps $::env(VIEWS_REPORT).setup
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock \
  -loops -generated_clocks > $gaps
set file [open $gaps]
set kind ""
set expected 0
foreach line [split [read $file] \n] {
  if { [regexp {^Warning: There (?:is|are) ([0-9]+) (.*)\.$} $line -> count text] } {
    if { $expected != 0 } {
      error "check_setup listed too few items under '$kind'"
    }
    set kind $text
    set expected $count
  } elseif { [regexp {^  (\S.*)$} $line -> item] && $expected > 0 } {
    puts $report "gap\t$kind\t[string trim $item]"
    incr expected -1
  } elseif { [string trim $line] ne "" } {
    error "cannot read the check_setup line '$line'"
  }
}
close $file
if { $expected != 0 } {
  error "check_setup listed too few items under '$kind'"
}

puts $report "end"
close $report
file rename -force $::env(VIEWS_REPORT).part $::env(VIEWS_REPORT)
