# Arrival of every Gray pointer bit at its synchronizer, slow and fast corner
# openroad -exit scripts/gray_spread.tcl, with the variables of measure_load.tcl

source [file join [file dirname [info script]] measure_load.tcl]

set bit_limit_ns 8.0
set spread_limit_ns 1.0

# Buses by name: each lane's write pointer and code error count, from the flop in rx_clkN to the
# first stage of its synchronizer in core_clk
set buses {}
# The database keeps the DEF's escapes in its names.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^g_lane\[(\d+)\]\.u_rx\.(write|error)_gray\[(\d+)\]} $name -> lane kind bit] } {
    set launch($lane,$kind,$bit) $name
    if { "$lane $kind" ni $buses } { lappend buses "$lane $kind" }
  } elseif { [regexp {^g_lane\[(\d+)\]\.u_rx\.u_(pointer|error)_sync\.meta\[(\d+)\]} $name -> lane sync bit] } {
    set capture($lane,[expr { $sync == "pointer" ? "write" : "error" }],$bit) $name
  }
}
set widths {write 4 error 2}
if { [llength $buses] != 8 } {
  puts "ERROR found [llength $buses] Gray buses, expected 8: $buses"
  puts "RESULT FAIL"
  exit 1
}

proc pin_of { inst_name pin_name } {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
  if { $pin == "" } {
    puts "ERROR no pin $inst_name/$pin_name"
    puts "RESULT FAIL"
    exit 1
  }
  return $pin
}

# Data path delay, without clock latency: the latest arrival at D, rising or falling, less the late
# arrival of the launching edge at the clock pin.
set failed 0
foreach corner {slow fast} {
  foreach bus [lsort $buses] {
    lassign $bus lane kind
    set arrivals {}
    for { set bit 0 } { $bit < [dict get $widths $kind] } { incr bit } {
      if { ![info exists launch($lane,$kind,$bit)] || ![info exists capture($lane,$kind,$bit)] } {
        puts "ERROR lane $lane $kind bit $bit has no flop or no synchronizer"
        puts "RESULT FAIL"
        exit 1
      }
      set clock_pin [pin_of $launch($lane,$kind,$bit) CLK]
      set data_pin [pin_of $capture($lane,$kind,$bit) D]
      sta::redirect_string_begin
      report_arrival -scene $corner -digits 4 $clock_pin
      set text [sta::redirect_string_end]
      if { ![regexp "\\(rx_clk$lane \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> clock_late] } {
        puts "ERROR no rx_clk$lane arrival at $launch($lane,$kind,$bit)/CLK at $corner: $text"
        puts "RESULT FAIL"
        exit 1
      }
      set latest {}
      foreach edge {-rise_to -fall_to} {
        set paths [find_timing_paths -from $clock_pin $edge $data_pin -path_delay max -scenes $corner]
        if { [llength $paths] != 1 } {
          puts "ERROR no path from $launch($lane,$kind,$bit) to $capture($lane,$kind,$bit) at $corner"
          puts "RESULT FAIL"
          exit 1
        }
        set point [lindex [get_property [lindex $paths 0] points] end]
        if { [get_full_name [get_property $point pin]] != [get_full_name $data_pin] } {
          puts "ERROR path to $capture($lane,$kind,$bit) ends elsewhere"
          puts "RESULT FAIL"
          exit 1
        }
        lappend latest [get_property $point arrival]
      }
      set arrival [expr { [tcl::mathfunc::max {*}$latest] - $clock_late }]
      lappend arrivals $arrival
      puts [format "bit    %-6s lane %d %-5s %d  %6.3f ns" $corner $lane $kind $bit $arrival]
    }
    set longest [tcl::mathfunc::max {*}$arrivals]
    set spread [expr { $longest - [tcl::mathfunc::min {*}$arrivals] }]
    set tag ${kind}_gray_lane${lane}_$corner
    puts [format "FIGURE %s_max_ns %.3f" $tag $longest]
    puts [format "FIGURE %s_spread_ns %.3f" $tag $spread]
    if { $longest >= $bit_limit_ns } {
      puts [format "MISS %s: a bit arrives at %.3f ns, limit %.1f ns" $tag $longest $bit_limit_ns]
      incr failed
    }
    if { $spread >= $spread_limit_ns } {
      puts [format "MISS %s: spread %.3f ns, limit %.1f ns" $tag $spread $spread_limit_ns]
      incr failed
    }
    lappend all_longest $longest
    lappend all_spread $spread
  }
}

puts [format "FIGURE gray_bit_max_ns %.3f" [tcl::mathfunc::max {*}$all_longest]]
puts [format "FIGURE gray_spread_max_ns %.3f" [tcl::mathfunc::max {*}$all_spread]]
if { $failed > 0 } {
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
