# Stand-alone SDC of one mode from its recorded plan and the mean clock arrivals of both corners
#
# tclsh scripts/write_views_sdc.tcl CONSTRAINTS SLOW_PLAN FAST_PLAN SLOW_ARRIVALS FAST_ARRIVALS OUTPUT

if { $argc != 6 } {
  puts stderr "usage: write_views_sdc.tcl CONSTRAINTS SLOW_PLAN FAST_PLAN SLOW_ARRIVALS FAST_ARRIVALS OUTPUT"
  exit 2
}
lassign $argv constraints slow_plan fast_plan slow_arrivals fast_arrivals output

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Plans of both corners must agree, or the corners read different constraints
set plan [split [string trimright [read_text $slow_plan] \n] \n]
if { $plan != [split [string trimright [read_text $fast_plan] \n] \n] } {
  puts stderr "write_views_sdc: the plans of $slow_plan and $fast_plan differ"
  exit 1
}
if { $plan == {} } {
  puts stderr "write_views_sdc: $slow_plan holds no command"
  exit 1
}

# Arrivals: clock registers early_ns late_ns
foreach {corner path} [list slow $slow_arrivals fast $fast_arrivals] {
  set lines [split [string trimright [read_text $path] \n] \n]
  if { [lindex $lines 0] ne "clock\tregisters\tearly_ns\tlate_ns" } {
    puts stderr "write_views_sdc: $path does not start with the arrival header"
    exit 1
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if { [llength $fields] != 4 || ![string is integer -strict [lindex $fields 1]] ||
         ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]] } {
      puts stderr "write_views_sdc: cannot read '$line' in $path"
      exit 1
    }
    lassign $fields clock registers early late
    set arrival($corner,$clock) [list $registers $early $late]
  }
}

# An input arrives after the edge at the registers, so the arrival adds to its delay. An output
# must be taken before that edge, so the arrival comes off its delay. As at sign-off, setup (max)
# takes the slow corner, the late arrival for a launch and the early one for a capture, and hold
# (min) the fast corner the other way round.
proc delay_value { entry side } {
  global arrival
  set clock [dict get $entry clock]
  set corner [expr { $side eq "max" ? "slow" : "fast" }]
  if { ![info exists arrival($corner,$clock)] } {
    error "no mean arrival of $clock at the $corner corner"
  }
  lassign $arrival($corner,$clock) registers early late
  set budget [dict get $entry budget]
  if { [dict get $entry command] eq "set_input_delay" } {
    return [expr { $budget + ($side eq "max" ? $late : $early) }]
  }
  return [expr { $budget - ($side eq "max" ? $early : $late) }]
}

set lines [split [read_text $constraints] \n]
set title [string trimright [lindex $lines 0]]
if { ![string match "# *" $title] } {
  puts stderr "write_views_sdc: $constraints does not begin with a title comment"
  exit 1
}
set name [file tail $constraints]

set out [open $output.part w]
puts $out "$title, stand-alone for the routed block"
puts $out "# Written by make views from constraints/$name and the mean clock arrivals of the final layout, with no"
puts $out "# command that needs the layout or a helper. Edit constraints/$name, not this file."
puts $out "# Port delays are the budgets of constraints/$name plus the mean clock arrival at the registers (minus it for outputs), -max values at the slow corner, -min values at the fast corner."

# Arrivals used
puts $out "#"
puts $out "# Mean clock arrival at the registers (ns)"
puts $out [format "# %-10s %9s %11s %11s %11s %11s" clock registers slow_early slow_late fast_early fast_late]
foreach key [lsort -dictionary [array names arrival slow,*]] {
  set clock [string range $key 5 end]
  if { ![info exists arrival(fast,$clock)] } {
    puts stderr "write_views_sdc: $clock has a mean arrival at the slow corner only"
    exit 1
  }
  lassign $arrival(slow,$clock) registers slow_early slow_late
  lassign $arrival(fast,$clock) - fast_early fast_late
  puts $out [format "# %-10s %9d %11.4f %11.4f %11.4f %11.4f" $clock $registers $slow_early $slow_late $fast_early $fast_late]
}

# Commands in the order they ran. The comments of the constraints above a command's line come out
# just before the first command from that line, and a blank line of the constraints ends a group.
# Code lines are not copied.
set done 1
set gap 1
foreach entry $plan {
  lassign $entry line kind body
  if { $line > $done } {
    for {set number [expr { $done + 1 }]} {$number < $line} {incr number} {
      set text [string trim [lindex $lines $number-1]]
      if { $text eq "" } {
        set gap 1
      } elseif { [string index $text 0] eq "#" } {
        if { $gap } {
          puts $out ""
          set gap 0
        }
        puts $out $text
      }
    }
    set done $line
  }
  if { $gap } {
    puts $out ""
    set gap 0
  }
  if { $kind eq "text" } {
    puts $out $body
  } elseif { $kind eq "delay" } {
    foreach side [dict get $body sides] {
      set value [format %.4f [delay_value $body $side]]
      puts $out [join [concat [list [dict get $body command] -clock [dict get $body clock]] \
        [dict get $body flags] [list -$side $value [dict get $body targets]]]]
    }
  } else {
    puts stderr "write_views_sdc: unknown entry '$kind' in $slow_plan"
    exit 1
  }
}
close $out
file rename -force $output.part $output
