# Target netlist of a functional ECO: the resynthesized netlist with the start layout's scan chains.
# Flops are swapped to their scan twins as in the layout flow, and the chains are stitched in the
# order of the start layout's table. A new flop takes the place of a removed one in its chain, and
# the places left over close up, so every chain keeps its domain, its ends and its ports.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(ECO_SYNTH)
link_design birdwing_sfn

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] scan_util.tcl]

# Clock gates take the names of the start layout's gates that clock the same registers, since
# synthesis numbers its gates afresh and the ECO pairs gates by name. A gate whose registers are all
# new takes the name of a start gate that clocks only removed registers.
set block [ord::get_db_block]
set start_sinks {}
set table [open $::env(ECO_START_GATES)]
while { [gets $table line] >= 0 } {
  lassign [split $line \t] gate sink
  if { ![dict exists $start_sinks $gate] } { dict set start_sinks $gate {} }
  if { $sink ne "" } { dict lappend start_sinks $gate $sink }
}
close $table

set gate_sinks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm GCLK] == "NULL" } { continue }
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } { lappend sinks [[$iterm getInst] getName] }
  }
  dict set gate_sinks [$inst getName] $sinks
}

# A gate that the start has under its own name keeps it, unless its registers are mostly others'
set taken {}
set unmatched {}
dict for {gate sinks} $gate_sinks {
  if { [dict exists $start_sinks $gate] } {
    set members [dict get $start_sinks $gate]
    set count 0
    foreach sink $sinks { if { $sink in $members } { incr count } }
    if { $members == {} || $count * 2 > [llength $sinks] } {
      dict set taken $gate $gate
    }
  }
}
dict for {gate sinks} $gate_sinks {
  if { [dict exists $taken $gate] && [dict get $taken $gate] eq $gate } { continue }
  set best ""
  set best_count 0
  dict for {start members} $start_sinks {
    set count 0
    foreach sink $sinks { if { $sink in $members } { incr count } }
    if { $count > $best_count } { set best $start; set best_count $count }
  }
  if { $best_count * 2 > [llength $sinks] && ![dict exists $taken $best] } {
    dict set taken $best $gate
  } else {
    lappend unmatched $gate
  }
}
set free {}
dict for {start members} $start_sinks {
  if { [dict exists $taken $start] } { continue }
  set live 0
  foreach sink $members { if { [$block findInst $sink] != "NULL" } { set live 1; break } }
  if { !$live } { lappend free $start }
}
set free [lsort -dictionary $free]
foreach gate [lsort -dictionary $unmatched] {
  if { $free == {} } { break }
  dict set taken [lindex $free 0] $gate
  set free [lrange $free 1 end]
}

# Renamed through a temporary name, since a gate may take the name of another that is renamed too
set renamed 0
dict for {start gate} $taken {
  if { $start ne $gate } {
    [$block findInst $gate] rename "eco_rename_$renamed"
    dict set taken $start "eco_rename_$renamed"
    incr renamed
  }
}
dict for {start gate} $taken {
  if { $start ne $gate } { [$block findInst $gate] rename $start }
}
utl::info FLW 943 "Clock gates: [dict size $taken] take a start gate's name ($renamed renamed), [expr { [dict size $gate_sinks] - [dict size $taken] }] keep their own."

set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# Start chains, one list of instance names per chain. The table escapes brackets as the database does.
set chains {}
set table [open $::env(ECO_START_CHAINS)]
gets $table
while { [gets $table line] >= 0 } {
  lassign [split $line \t] chain position domain name
  dict lappend chains $chain [list $domain $name]
}
close $table

set listed {}
dict for {chain members} $chains {
  foreach member $members { dict set listed [lindex $member 1] 1 }
}

# Logic that nothing reads goes, as the layout flow took it out before: cells whose outputs reach
# no port and no input but their own scan input, swept until none is left. Flops of the start
# chains stay whatever they drive.
proc unread { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net == "NULL" } { continue }
    if { [llength [$net getBTerms]] > 0 } { return 0 }
    foreach sink [$net getITerms] {
      if { [$sink getInst] != $inst && [$sink isInputSignal] } { return 0 }
    }
  }
  return 1
}

set dead_flops 0
set dead_gates 0
set swept 1
while { $swept } {
  set swept 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [dict exists $listed [$inst getName]] } { continue }
    if { ![unread $inst] } { continue }
    if { [[$inst getMaster] findMTerm SCD] != "NULL" } { incr dead_flops } else { incr dead_gates }
    odb::dbInst_destroy $inst
    set swept 1
  }
}
utl::info FLW 942 "$dead_flops flops and $dead_gates gates that nothing reads were left out."

# Scan flops that the start chains do not hold, by domain
set fresh {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } { continue }
  if { [dict exists $listed [$inst getName]] } { continue }
  dict lappend fresh [scan_clock_root $inst] [$inst getName]
}
dict for {domain names} $fresh {
  dict set fresh $domain [lsort -dictionary $names]
}

proc reconnect { iterm net } {
  if { [$iterm getNet] != "NULL" } { $iterm disconnect }
  $iterm connect $net
}

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  if { [$iterm getNet] == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set order [open $::env(ECO_CHAINS) w]
puts $order "chain\tposition\tdomain\tinstance"
set kept 0
set taken 0
set closed 0
foreach chain [lsort -integer [dict keys $chains]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach member [dict get $chains $chain] {
    lassign $member domain name
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set queue [expr { [dict exists $fresh $domain] ? [dict get $fresh $domain] : {} }]
      if { $queue == {} } {
        incr closed
        continue
      }
      set inst [$block findInst [lindex $queue 0]]
      dict set fresh $domain [lrange $queue 1 end]
      incr taken
    } else {
      incr kept
    }
    reconnect [$inst findITerm SCD] $previous
    set previous [output_net $inst]
    puts $order "$chain\t$position\t$domain\t[$inst getName]"
    incr position
  }

  # scan_out[k] through an AND with scan_en, as in the start layout, with its names
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if { $old != "NULL" } {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [llength [$old getITerms]] == 1 } { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $old
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  $scan_out connect $gated
}
close $order

set left 0
dict for {domain names} $fresh { incr left [llength $names] }
if { $left != 0 } {
  utl::error FLW 940 "$left new scan flops found no removed place in a chain of their domain."
}
utl::info FLW 941 "Chains: $kept flops kept in place, $taken new flops in removed places, $closed places closed."

# Gates go by new names. Synthesis numbers them afresh, and a number that a start cell also has would
# pair that cell with other logic and move it. With new names a start gate stays only where the
# ECO proves that it still serves.
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm SCD] != "NULL" || [$master findMTerm GCLK] != "NULL" } { continue }
  if { [string match scan_out_gate_* [$inst getName]] } { continue }
  $inst rename "eco_gate_$gates"
  incr gates
}
utl::info FLW 944 "$gates gates named afresh."

write_verilog $::env(ECO_TARGET)
