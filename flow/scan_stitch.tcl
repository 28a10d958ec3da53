# Scan chains by clock domain and location

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } { incr chain_count }
if { $chain_count == 0 } {
  utl::error FLW 920 "The design has no scan_in ports."
}

# Scan flops by clock domain
array unset ::scan_cone
set domains {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } { continue }
  set clock [scan_clock_root $inst]
  if { $clock == "" } {
    utl::error FLW 921 "No clock port reaches [$inst getName]."
  }
  dict lappend domains $clock $inst
}
set flop_count 0
dict for {clock flops} $domains { incr flop_count [llength $flops] }

# Chains per domain in proportion to its flops, at least one each. The count is then evened out one
# chain at a time where that keeps the longest chain shortest.
set chains {}
dict for {clock flops} $domains {
  dict set chains $clock [expr { max(1, round($chain_count * [llength $flops] / double($flop_count))) }]
}
while { 1 } {
  set total 0
  dict for {clock count} $chains { incr total $count }
  if { $total == $chain_count } { break }
  set step [expr { $total < $chain_count ? 1 : -1 }]
  set pick ""
  set best 0
  dict for {clock count} $chains {
    if { $count + $step < 1 } { continue }
    set length [expr { [llength [dict get $domains $clock]] / double($count + ($step < 0 ? -1 : 0)) }]
    if { $pick == "" || ($step > 0 && $length > $best) || ($step < 0 && $length < $best) } {
      set pick $clock
      set best $length
    }
  }
  if { $pick == "" } {
    utl::error FLW 922 "[dict size $domains] clock domains do not fit $chain_count chains."
  }
  dict incr chains $pick $step
}

# Serpentine order over bands of 20 rows, cut into chains of equal length
set band [expr { 20 * 3.78 * $dbu }]
proc serpentine_key { inst band } {
  lassign [$inst getLocation] x y
  set row [expr { int($y / $band) }]
  if { $row % 2 } { set x [expr { -$x }] }
  return [expr { $row * 1.0e9 + $x }]
}

proc reconnect { iterm net } {
  if { [$iterm getNet] != "NULL" } { $iterm disconnect }
  $iterm connect $net
}

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  if { [$iterm getNet] == "NULL" } {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Removes the tie or buffers left driving nothing once a scan output is taken off them
proc remove_dead_driver { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] } else { return }
    }
    if { $driver == "" } { odb::dbNet_destroy $net; return }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } { lappend inputs [$iterm getNet] }
    }
    if { [llength $inputs] > 1 } { return }
    set next [expr { $inputs == {} ? "NULL" : [lindex $inputs 0] }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Chain order for the scan shift simulation, one line a flop after a header line, tab separated:
# chain (k of scan_in[k] and scan_out[k]), position (0 takes scan_in[k], the last drives scan_out[k]),
# domain (the clock port) and instance (the database name, brackets escaped as in the DEF).
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order [open $::env(REPORTS_DIR)/scan_chains.tsv w]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set core [$block getCoreArea]
puts $order "chain\tposition\tdomain\tinstance"
set chain 0
foreach clock [lsort -dictionary [dict keys $domains]] {
  set keyed {}
  foreach inst [dict get $domains $clock] {
    lappend keyed [list [serpentine_key $inst $band] $inst]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }

  set count [dict get $chains $clock]
  set total [llength $sorted]
  for { set part 0 } { $part < $count } { incr part } {
    set first [expr { $part * $total / $count }]
    set last [expr { ($part + 1) * $total / $count - 1 }]
    set members [lrange $sorted $first $last]

    # The chain must not end on a synchronizer's first stage: the nearest other flop takes its place.
    for { set index [expr { [llength $members] - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![scan_first_stage [lindex $members $index] $clock] } { break }
    }
    if { $index < 0 } {
      utl::error FLW 923 "Chain $chain holds only first synchronizer stages."
    }
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set position 0
    foreach inst $members {
      reconnect [$inst findITerm SCD] $previous
      set previous [output_net $inst]
      puts $order "$chain\t$position\t$clock\t[$inst getName]"
      incr position
    }
    # The chain reaches scan_out[k] through an AND with scan_en, so that the output stays low in the
    # functional mode and needs no output delay there. The gate stands beside the port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if { $old != "NULL" } { remove_dead_driver $old }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$tail findITerm SCE] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    $scan_out connect $gated
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $gate setLocation [$core xMin] [expr { max([$core yMin], [$pin_box yMin] - [$and_master getHeight] / 2) }]
    $gate setPlacementStatus PLACED

    # Port buffers, since the flow buffered the ports before the chains reached them. Repair takes
    # out buffers that it did not put in itself, unless they are dont_touch.
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set location [list [expr { [$core xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
      set_dont_touch [insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell sg13g2_buf_2 \
                        -location $location -buffer_name scan_port -net_name scan_port]
    }

    puts $report [format "chain %2d  %-10s %5d flops  first %s  last %s" $chain $clock [llength $members] \
                    [[lindex $members 0] getName] [$tail getName]]
    incr chain
  }
}
close $order
close $report
utl::info FLW 924 "Stitched $flop_count scan flops into $chain_count chains."
