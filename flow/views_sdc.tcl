# Mean clock arrival of one mode at one corner, with the mode's constraints recorded as flat commands

read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

namespace eval views {
  variable constraints [file normalize $::env(VIEWS_CONSTRAINTS)]
  variable helper [file normalize $::env(VIEWS_ARRIVAL_HELPER)]
  variable plan {}
  variable buses {}
}

# Bus widths of the ports, to write a whole bus as name[*]
foreach port [get_ports *] {
  if { [regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> base] } {
    dict incr views::buses $base
  }
}

# Object queries in the constraints return one word per object, its kind and its name
proc views::query { kind command args } {
  set words {}
  foreach object [uplevel #0 [list $command {*}$args]] {
    if { $kind eq "clock" } {
      lappend words "clock:[get_name $object]"
    } else {
      lappend words "$kind:[get_full_name $object]"
    }
  }
  return $words
}

proc views::is_objects { word } {
  if { [catch { llength $word } count] || $count == 0 } {
    return 0
  }
  foreach element $word {
    if { ![regexp {^(port|pin|cell|net|clock):} $element] } {
      return 0
    }
  }
  return 1
}

# A list of objects as one SDC query, a complete port bus as name[*]
proc views::render_objects { word } {
  set kinds [lsort -unique [lmap element $word { lindex [split $element :] 0 }]]
  if { [llength $kinds] != 1 } {
    error "objects of several kinds in one argument: [lrange $word 0 5]"
  }
  set kind [lindex $kinds 0]
  set names [lsort -unique -dictionary [lmap element $word { string range $element [string length $kind]+1 end }]]
  if { $kind eq "port" } {
    set bits {}
    foreach name $names {
      if { [regexp {^(.*)\[[0-9]+\]$} $name -> base] } {
        dict lappend bits $base $name
      }
    }
    dict for {base members} $bits {
      if { [llength $members] == [dict get $views::buses $base] } {
        set names [lmap name $names { if { $name in $members } continue; set name }]
        lappend names "$base\[*\]"
      }
    }
    set names [lsort -dictionary $names]
  }
  set command [dict get {port get_ports pin get_pins cell get_cells net get_nets clock get_clocks} $kind]
  if { [llength $names] == 1 && ![string match {*\[*} [lindex $names 0]] } {
    return "\[$command [lindex $names 0]\]"
  }
  return "\[$command {[join $names]}\]"
}

proc views::render { command words } {
  set text $command
  foreach word $words {
    if { [is_objects $word] } {
      append text " " [render_objects $word]
    } else {
      append text " " [list $word]
    }
  }
  return $text
}

# A port delay at the mean arrival, as the writer needs it: the clock, the budget, the sides
# (max, min or both), other flags and the ports
proc views::delay { command words } {
  set entry [dict create command $command clock {} budget {} sides {} flags {} targets {}]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock {
        dict set entry clock [regsub {^clock:} [lindex $words [incr index]] {}]
      }
      -max - -min {
        dict lappend entry sides [string range $word 1 end]
      }
      -rise - -fall - -add_delay - -clock_fall {
        dict lappend entry flags $word
      }
      default {
        if { [is_objects $word] } {
          dict set entry targets [render_objects $word]
        } elseif { [string is double -strict $word] } {
          dict set entry budget $word
        } else {
          error "$command: cannot take '$word' at the mean arrival"
        }
      }
    }
  }
  foreach key {clock budget targets} {
    if { [dict get $entry $key] eq "" } {
      error "$command at the mean arrival without $key: $words"
    }
  }
  if { [dict get $entry sides] == {} } {
    dict set entry sides {max min}
  }
  return $entry
}

# Each command is kept with its line in the constraints and applied to the timer at once, a port
# delay at the mean arrival without its reference, which moves no clock.
proc views::record { line command args } {
  variable plan
  set at [lsearch -exact $args -reference_pin]
  if { $at >= 0 && [lindex $args $at+1] eq "@mean" } {
    set args [lreplace $args $at $at+1]
    lappend plan [list $line delay [delay $command $args]]
  } else {
    lappend plan [list $line text [render $command $args]]
  }
  uplevel #0 [render $command $args]
}

# The constraints run in an interpreter of their own, whose commands are recorded
set recorder [interp create]
foreach {command kind} {
  get_ports port all_inputs port all_outputs port get_pins pin get_cells cell get_nets net
  get_clocks clock all_clocks clock
} {
  $recorder alias $command views::query $kind $command
}
$recorder alias views_record views::record
$recorder alias views_error error
$recorder eval [list set views_constraints $views::constraints]
$recorder eval [list set views_helper $views::helper]
$recorder eval {
  set ::clock_tree_built 1
  unset -nocomplain ::env(LAYOUT_SCAN_FREE)

  proc views_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if { [dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::views_constraints } {
        return [dict get $frame line]
      }
    }
    views_error "a command outside $::views_constraints"
  }

  foreach command {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  } {
    proc $command { args } "views_record \[views_line\] $command {*}\$args"
  }

  # The sign-off helper is replaced by a marker that the writer turns into numbers
  rename source views_source
  proc source { file } {
    if { [file normalize $file] ne $::views_helper } {
      views_error "the constraints source $file, which a stand-alone SDC cannot carry"
    }
    proc at_mean_arrival { clock } {
      list -clock [regsub {^clock:} $clock {}] -reference_pin @mean
    }
  }
}
$recorder eval [list views_source $views::constraints]

# Plan of the constraints, one command a line
set plan [open $::env(VIEWS_PLAN) w]
foreach entry $views::plan {
  puts $plan $entry
}
close $plan

# Mean arrival of each clock at its registers. Macros are left out, because their clock pins are
# taken early on purpose, and so is every register that sees more than one clock.
set arrivals [open $::env(VIEWS_ARRIVALS).part w]
puts $arrivals "clock\tregisters\tearly_ns\tlate_ns"
foreach clock [all_clocks] {
  if { [all_registers -fall_clock $clock -edge_triggered] != {} } {
    error "[get_name $clock] has registers on its falling edge, which this mean leaves out"
  }
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
      continue
    }
    if { [llength [get_property $pin clocks]] != 1 } {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if { $late == {} } {
    continue
  }
  set count [llength $late]
  puts $arrivals [format "%s\t%d\t%.6f\t%.6f" [get_name $clock] $count \
    [expr { [tcl::mathop::+ {*}$early] / $count }] [expr { [tcl::mathop::+ {*}$late] / $count }]]
}
close $arrivals
file rename -force $::env(VIEWS_ARRIVALS).part $::env(VIEWS_ARRIVALS)
