# Insertion delay and skew of every clock at the slow and fast corner
# openroad -exit scripts/clock_report.tcl, with the variables of measure_load.tcl

source [file join [file dirname [info script]] measure_load.tcl]

# Limits by clock: insertion delay and skew in ns; none for cfg_clk and the forwarded clocks
set limits {core_clk {2.7 0.6} rx_clk0 {2.0 0.5} rx_clk1 {2.0 0.5} rx_clk2 {2.0 0.5} rx_clk3 {2.0 0.5}}

proc arrival_window { corner clock pin } {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    puts "ERROR no rising $clock arrival at [get_full_name $pin] at $corner"
    puts "RESULT FAIL"
    exit 1
  }
  return [list $early $late]
}

# Latency of a sink is the mean of its early and late arrival, as the port budgets count it, and
# skew is the span of these over the register clock pins. The SRAM clock pins are taken early on
# purpose by the tree, so they are reported apart. Insertion delay is the latest late arrival,
# derates included, over every sink.
set failed 0
puts "clock      corner  registers  sram  min_ns  max_ns  skew_ns  sram_min_ns  sram_max_ns  insertion_ns"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -clock_pins]
  if { $pins == {} } { continue }
  foreach corner {slow fast} {
    set logic {}
    set sram {}
    set late 0.0
    foreach pin $pins {
      lassign [arrival_window $corner $name $pin] early latest
      set late [expr { max($late, $latest) }]
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
      if { $inst == "NULL" } {
        puts "ERROR no instance for [get_full_name $pin]"
        puts "RESULT FAIL"
        exit 1
      }
      if { [[$inst getMaster] isBlock] } {
        lappend sram [expr { ($early + $latest) / 2.0 }]
      } else {
        lappend logic [expr { ($early + $latest) / 2.0 }]
      }
    }
    if { $logic == {} } {
      puts "ERROR $name reaches no register at $corner"
      puts "RESULT FAIL"
      exit 1
    }
    set skew [expr { [tcl::mathfunc::max {*}$logic] - [tcl::mathfunc::min {*}$logic] }]
    set sram_min [expr { $sram == {} ? 0.0 : [tcl::mathfunc::min {*}$sram] }]
    set sram_max [expr { $sram == {} ? 0.0 : [tcl::mathfunc::max {*}$sram] }]
    puts [format "%-10s %-6s %10d %5d %7.3f %7.3f %8.3f %12.3f %12.3f %13.3f" $name $corner [llength $logic] \
            [llength $sram] [tcl::mathfunc::min {*}$logic] [tcl::mathfunc::max {*}$logic] $skew $sram_min $sram_max $late]
    puts [format "FIGURE %s_%s_insertion_ns %.3f" $name $corner $late]
    puts [format "FIGURE %s_%s_skew_ns %.3f" $name $corner $skew]
    if { $sram != {} } {
      puts [format "FIGURE %s_%s_sram_skew_ns %.3f" $name $corner [expr { $sram_max - $sram_min }]]
      puts [format "FIGURE %s_%s_skew_with_sram_ns %.3f" $name $corner \
              [expr { max([tcl::mathfunc::max {*}$logic], $sram_max) - min([tcl::mathfunc::min {*}$logic], $sram_min) }]]
    }
    dict set seen $name 1
    if { [dict exists $limits $name] } {
      lassign [dict get $limits $name] insertion_limit skew_limit
      if { $late > $insertion_limit } {
        puts [format "MISS %s at %s: insertion delay %.3f ns, limit %.1f ns" $name $corner $late $insertion_limit]
        incr failed
      }
      if { $skew > $skew_limit } {
        puts [format "MISS %s at %s: skew %.3f ns, limit %.1f ns" $name $corner $skew $skew_limit]
        incr failed
      }
    }
  }
}

# Forwarded clocks: core_clk at the cell that drives each tx_clkN port. The generated clock at
# the port itself takes its source latency over both corners at once, so it is not used.
foreach port {tx_clk0 tx_clk1 tx_clk2 tx_clk3} {
  if { [$block findBTerm $port] == "NULL" } {
    puts "ERROR no port $port"
    puts "RESULT FAIL"
    exit 1
  }
  set driver {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set driver [get_pins "[string map {[ \\[ ] \\]} [string map {\\ {}} [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
    }
  }
  if { $driver == {} } {
    puts "ERROR no cell drives $port"
    puts "RESULT FAIL"
    exit 1
  }
  foreach corner {slow fast} {
    lassign [arrival_window $corner core_clk $driver] early latest
    puts [format "FIGURE %s_%s_insertion_ns %.3f" $port $corner $latest]
    puts [format "FIGURE %s_%s_early_ns %.3f" $port $corner $early]
  }
}

# Every clock of the block must have been reported, cfg_clk too, which has no limit
foreach name {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  if { ![info exists seen] || ![dict exists $seen $name] } {
    puts "ERROR clock $name was not found"
    puts "RESULT FAIL"
    exit 1
  }
}
if { $failed > 0 } {
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
