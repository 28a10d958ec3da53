# Stand-alone SDC of one mode at one corner from its recorded plan and mean clock arrivals
#
# tclsh scripts/write_views_sdc.tcl CONSTRAINTS CORNER PLAN ARRIVALS OUTPUT

if { $argc != 5 } {
  puts stderr "usage: write_views_sdc.tcl CONSTRAINTS CORNER PLAN ARRIVALS OUTPUT"
  exit 2
}
lassign $argv constraints corner plan_path arrivals_path output

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set plan [split [string trimright [read_text $plan_path] \n] \n]
if { $plan == {} } {
  puts stderr "write_views_sdc: $plan_path holds no command"
  exit 1
}

# Arrivals: clock registers early_ns late_ns
set lines [split [string trimright [read_text $arrivals_path] \n] \n]
if { [lindex $lines 0] ne "clock\tregisters\tearly_ns\tlate_ns" } {
  puts stderr "write_views_sdc: $arrivals_path does not start with the arrival header"
  exit 1
}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if { [llength $fields] != 4 || ![string is integer -strict [lindex $fields 1]] ||
       ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]] } {
    puts stderr "write_views_sdc: cannot read '$line' in $arrivals_path"
    exit 1
  }
  lassign $fields clock registers early late
  set arrival($clock) [list $registers $early $late]
}
if { [array size arrival] == 0 } {
  puts stderr "write_views_sdc: $arrivals_path holds no clock"
  exit 1
}

# An input arrives after the edge at the registers, so the arrival adds to its delay. An output
# must be taken before that edge, so the arrival comes off its delay. Setup (max) takes the late
# arrival for a launch and the early one for a capture, and hold (min) the other way round, both
# at the corner of the file.
proc delay_value { entry side } {
  global arrival corner
  set clock [dict get $entry clock]
  if { ![info exists arrival($clock)] } {
    error "no mean arrival of $clock at the $corner corner"
  }
  lassign $arrival($clock) registers early late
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
puts $out "$title, stand-alone for the routed block at the $corner corner"
puts $out "# Written by make views from constraints/$name and the mean clock arrivals of the final layout, with no"
puts $out "# command that needs the layout or a helper. Edit constraints/$name, not this file."
puts $out "# Port delays are the budgets of constraints/$name plus the mean clock arrival at the registers (minus it"
puts $out "# for outputs) at the $corner corner, for both -max and -min. Time this file at the $corner corner only."

# Arrivals used
puts $out "#"
puts $out "# Mean clock arrival at the registers at the $corner corner (ns)"
puts $out [format "# %-10s %9s %9s %9s" clock registers early late]
foreach clock [lsort -dictionary [array names arrival]] {
  lassign $arrival($clock) registers early late
  puts $out [format "# %-10s %9d %9.4f %9.4f" $clock $registers $early $late]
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
    puts stderr "write_views_sdc: unknown entry '$kind' in $plan_path"
    exit 1
  }
}
close $out
file rename -force $output.part $output
