# Clock domains and synchronizer stages of flops, from the netlist

# Clocks that are timed together; a flop fed from the other one is no synchronizer.
set ::scan_synchronous_clocks {core_clk cfg_clk}

# Inputs asynchronous to every clock
set ::scan_async_ports {rx_lock*}

proc scan_net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {INPUT INOUT} } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return {}
}

# The clock port that reaches a flop, through buffers, inverters and clock gates
proc scan_clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [scan_net_driver $net]
    if { $driver == {} } { return "" }
    lassign $driver kind object
    if { $kind == "port" } { return $object }
    set cell [$object getInst]
    set master [$cell getMaster]
    if { [$master findMTerm GCLK] != "NULL" } {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } { lappend inputs $iterm }
    }
    if { [llength $inputs] != 1 } { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_clock_group { clock } {
  if { $clock in $::scan_synchronous_clocks } { return [join $::scan_synchronous_clocks +] }
  return $clock
}

# Sources of a net's logic cone: clock groups of flops, "async" for asynchronous inputs,
# "port" for other inputs and "macro" for macro outputs. Results are kept per net in ::scan_cone.
proc scan_cone_sources { net } {
  set key [$net getId]
  if { [info exists ::scan_cone($key)] } { return $::scan_cone($key) }
  set ::scan_cone($key) {}
  set sources {}
  set driver [scan_net_driver $net]
  if { $driver != {} } {
    lassign $driver kind object
    if { $kind == "port" } {
      set source port
      foreach pattern $::scan_async_ports {
        if { [string match $pattern $object] } { set source async }
      }
      lappend sources $source
    } else {
      set cell [$object getInst]
      set master [$cell getMaster]
      if { [$master isBlock] } {
        lappend sources macro
      } elseif { [$master findMTerm CLK] != "NULL" } {
        lappend sources [scan_clock_group [scan_clock_root $cell]]
      } else {
        foreach iterm [$cell getITerms] {
          if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
            lappend sources {*}[scan_cone_sources [$iterm getNet]]
          }
        }
      }
    }
  }
  set ::scan_cone($key) [lsort -unique $sources]
  return $::scan_cone($key)
}

# A first synchronizer stage takes its data from another clock group or an asynchronous input,
# or has a constant input, as the first flop of a reset synchronizer does.
proc scan_first_stage { inst clock } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } { return 1 }
  set sources [scan_cone_sources $net]
  if { $sources == {} } { return 1 }
  set group [scan_clock_group $clock]
  foreach source $sources {
    if { $source ni [list $group macro port] } { return 1 }
  }
  return 0
}
