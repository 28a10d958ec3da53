# Timing exceptions of one mode on the routed layout, with the endpoints that each one covers
# openroad -exit scripts/exception_table.tcl, with the variables of measure_load.tcl (both corners)

# Exceptions as the SDC sets them
# The timer keeps no source line with an exception, so each call is caught as it runs. The line is
# the last one of the command, as the SDC reader counts them.
set exceptions {}
proc note_exception { command operation } {
  lappend ::exceptions [list [info script] $::sta::include_line $command]
}
set watched {set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
             set_disable_timing set_logic_zero set_logic_one set_logic_dc}
foreach command $watched {
  trace add execution [namespace origin $command] enter note_exception
}

# Sign-off reads the committed SDC with the tree built
set ::clock_tree_built 1
source [file join [file dirname [info script]] measure_load.tcl]
foreach command $watched {
  trace remove execution [namespace origin $command] enter note_exception
}
if { $corners != {slow fast} } {
  puts "ERROR both corners are needed, not '$corners'"
  puts "RESULT FAIL"
  exit 1
}
set mode [file rootname [file tail $sdc_file]]
set failed 0

proc object_names { objects } {
  lmap object $objects {
    if { [sta::object_type $object] == "Pin" } { get_full_name $object } else { get_name $object }
  }
}

# Reason: the comment block right above the command, over any variable lines or opening braces
# between, or else at its end. A one-line label heading a longer block is left out, and a reason
# that goes on from the one before ("and back into them") takes that one in front.
proc sdc_reason { lines first last previous } {
  set block {}
  set at [expr { $first - 1 }]
  while { $at >= 0 && [regexp {^\s*set\s|\{\s*$} [lindex $lines $at]] } {
    incr at -1
  }
  while { $at >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $at] -> text] } {
    set block [linsert $block 0 [string trim $text]]
    incr at -1
  }
  if { $block == {} && [regexp {;\s*#\s*(.*)$} [lindex $lines $last] -> text] } {
    set block [list [string trim $text]]
  }
  if { [llength $block] > 1 && [llength [lindex $block 0]] <= 4 && ![regexp {[.:,]$} [lindex $block 0]] } {
    set block [lrange $block 1 end]
  }
  set reason [join $block " "]
  if { [regexp {^(and|or|but) } $reason] && $previous != "" } {
    set reason "$previous $reason"
  }
  return $reason
}

# Endpoint kinds
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc endpoint_kind { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  set inst [$pin instance]
  if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
    return macro
  }
  if { [dict exists $::registers [get_full_name $inst]] || [get_property $inst is_clock_gate] } {
    return register
  }
  return other
}

proc clock_name { clock } {
  if { $clock == "NULL" || $clock == "" } {
    return none
  }
  return [get_name $clock]
}

# Endpoints, clock pairs and worst slack of a set of path ends
proc path_cover { ends } {
  set endpoints [dict create]
  set pairs [dict create]
  set slack {}
  foreach end $ends {
    set pin [$end pin]
    dict set endpoints [get_full_name $pin] [endpoint_kind $pin]
    dict incr pairs "[clock_name [get_property $end startpoint_clock]]>[clock_name [$end target_clk]]"
    if { ![$end is_unconstrained] && ($slack == {} || [$end slack] < $slack) } {
      set slack [$end slack]
    }
  }
  return [dict create endpoints $endpoints pairs $pairs slack $slack]
}

proc find_ends { min_max corner filters args } {
  find_timing_paths -path_delay $min_max -corner $corner {*}$filters -group_path_count 10000000 \
    -endpoint_path_count 1 {*}$args
}

# Worst path at each endpoint, late at the slow corner and early at the fast one
proc worst_paths {} {
  set worst [dict create]
  foreach {min_max corner} {max slow min fast} {
    foreach end [find_ends $min_max $corner {} -unconstrained] {
      set start [get_full_name [get_property $end startpoint]]
      set slack [expr { [$end is_unconstrained] ? "none" : [$end slack] }]
      dict set worst "$min_max [get_full_name [$end pin]]" [list $start $slack [endpoint_kind [$end pin]]]
    }
  }
  return $worst
}

set baseline [worst_paths]
set timed {}
dict for {key path} $baseline {
  if { [lindex $path 1] != "none" } {
    dict set timed [lindex $key 1] 1
  }
}

set path_keys {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
set previous_reason ""
set excepted 0
foreach exception $exceptions {
  lassign $exception file last command
  set kind [lindex $command 0]

  # Command as written
  if { ![info exists sdc_lines($file)] } {
    set stream [open $file]
    set sdc_lines($file) [split [read $stream] \n]
    close $stream
  }
  set lines $sdc_lines($file)
  set first [expr { $last - 1 }]
  while { $first > 0 && ![regexp "^\\s*$kind\\s" [lindex $lines $first]] } {
    incr first -1
  }
  set written [string trim [lindex $lines $first]]
  if { ![regexp "^$kind\\s" $written] } {
    puts "ERROR no $kind found above line $last of $file"
    set failed 1
    continue
  }
  set reason [sdc_reason $lines $first [expr { $last - 1 }] $previous_reason]
  set previous_reason $reason
  set line [expr { $first + 1 }]

  # Its arguments
  set filters {}
  set flags {}
  set from {}
  set to {}
  for {set at 1} {$at < [llength $command]} {incr at} {
    set word [lindex $command $at]
    if { [lsearch -exact $path_keys $word] >= 0 } {
      set value [lindex $command [incr at]]
      lappend filters $word $value
      if { [string match *from $word] } { lappend from {*}[object_names $value] }
      if { [string match *to $word] } { lappend to {*}[object_names $value] }
    } elseif { $word in {-setup -hold -rise -fall} } {
      lappend flags $word
    } elseif { $word == "-comment" } {
      incr at
    }
  }

  set slack {}
  switch -- $kind {
    set_max_delay -
    set_min_delay -
    set_multicycle_path {
      # Held in place: the paths that it matches are timed under it.
      if { $kind == "set_min_delay" || ($kind == "set_multicycle_path" && "-hold" in $flags) } {
        set cover [path_cover [find_ends min fast $filters]]
      } else {
        set cover [path_cover [find_ends max slow $filters]]
      }
      set slack [dict get $cover slack]
      if { $slack == {} } {
        set slack none
      }
    }
    set_false_path {
      # Lifted for the count and set again, since the timer keeps no path that it cuts. The path ends
      # are read before it is set again, which frees them.
      unset_path_exceptions {*}$flags {*}$filters
      set sides [expr { "-hold" in $flags ? {min} : ("-setup" in $flags ? {max} : {max min}) }]
      set ends {}
      foreach side $sides {
        lappend ends {*}[find_ends $side [expr { $side == "max" ? "slow" : "fast" }] $filters -unconstrained]
      }
      set cover [path_cover $ends]
      {*}$command
      set slack "none ([expr { $sides == {min} ? "hold" : "path" }] not checked)"
    }
    set_case_analysis {
      # Lifted, and every endpoint whose worst path at either corner moves, or that the ports reach
      # once free, is counted
      set objects [lindex $command end]
      set from [object_names $objects]
      set to "constant [lindex $command 1]"
      unset_case_analysis $objects
      set free [worst_paths]
      set cover [path_cover [find_ends max slow [list -from $objects] -unconstrained]]
      {*}$command
      dict set cover pairs {}
      foreach key [lsort -unique [concat [dict keys $baseline] [dict keys $free]]] {
        set before [expr { [dict exists $baseline $key] ? [dict get $baseline $key] : {} }]
        set after [expr { [dict exists $free $key] ? [dict get $free $key] : {} }]
        set moved [expr { [lindex $before 0] != [lindex $after 0] || [lindex $before 1] == "none" != ([lindex $after 1] == "none") }]
        if { !$moved && [lindex $before 1] != "none" } {
          set moved [expr { abs([lindex $before 1] - [lindex $after 1]) > 1e-12 }]
        }
        if { $moved } {
          set path [expr { $before != {} ? $before : $after }]
          dict set cover endpoints [lindex $key 1] [lindex $path 2]
        }
      }
      set slack none
    }
    default {
      puts "ERROR line $line: $kind is not counted by this table"
      set failed 1
      continue
    }
  }

  # One row
  set counts [dict create register 0 macro 0 port 0 other 0]
  dict for {pin pin_kind} [dict get $cover endpoints] {
    dict incr counts $pin_kind
  }
  set endpoints [dict size [dict get $cover endpoints]]
  if { $kind != "set_case_analysis" } {
    incr excepted $endpoints
  }
  set pairs [join [lmap {pair count} [dict get $cover pairs] { string cat $pair = $count }] ,]
  if { [string is double -strict $slack] } {
    set slack [format %.3f [expr { $slack * 1e9 }]]
  }
  puts [join [list ROW $mode $line $kind $written [join $from " "] [join $to " "] $endpoints \
    [dict get $counts register] [dict get $counts macro] [dict get $counts port] [dict get $counts other] \
    $pairs $slack $reason] \t]

  if { $reason == "" } {
    puts "MISS $mode line $line: $written has no written reason"
    set failed 1
  }
  if { $endpoints == 0 } {
    puts "MISS $mode line $line: $written covers no endpoint"
    set failed 1
  }
  if { [string is double -strict $slack] && $slack < 0.0 } {
    puts "MISS $mode line $line: $written has $slack ns slack"
    set failed 1
  }
  dict for {pair count} [dict get $cover pairs] {
    lassign [split $pair >] launch capture
    if { $launch == $capture && $launch != "none" } {
      puts "MISS $mode line $line: $written covers $count paths inside $launch"
      set failed 1
    }
  }
}

# Clocks, for the crossing column
foreach clock [all_clocks] {
  set sources [object_names [get_property $clock sources]]
  set generated [expr { [get_property $clock is_generated] ? "generated" : "primary" }]
  puts [join [list CLOCK $mode [get_name $clock] [get_property $clock period] $generated $sources] \t]
}

puts "FIGURE exceptions_$mode [llength $exceptions]"
puts "FIGURE excepted_endpoints_$mode $excepted"
puts "FIGURE timed_endpoints_$mode [dict size $timed]"
if { [llength $exceptions] == 0 } {
  puts "ERROR $sdc_file sets no exception"
  set failed 1
}
if { $failed } {
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
