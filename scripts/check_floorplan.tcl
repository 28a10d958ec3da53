# Floorplan and scan check of a placed layout: openroad -exit scripts/check_floorplan.tcl
# CHECK_DEF names the DEF (default build/pnr/place/birdwing_sfn.def).

set root [file normalize [file join [file dirname [info script]] ..]]
set def_file [expr { [info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$root/build/pnr/place/birdwing_sfn.def" }]
set config_file "$root/flow/config.mk"
set outline_file "$root/flow/outline.tcl"

set ::passed 0
set ::failed 0
proc verdict { name ok detail } {
  if { $ok } {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc finish { } {
  puts "$::passed passed, $::failed failed"
  exit [expr { $::failed > 0 || $::passed == 0 }]
}

foreach file [list $def_file $config_file $outline_file] {
  if { ![file readable $file] } {
    verdict inputs 0 "cannot read $file"
    finish
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } { return [expr { $value / $::dbu }] }

# Targets of the floorplan
set utilization_target 53.0
set utilization_band 3.0
set halo 10.0
set row_gap 20.0
set min_channel 140.0
set die_margin 20.0
set chain_count 16
set domains {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set synchronous_clocks {core_clk cfg_clk}
set async_ports {rx_lock*}
set macro_plan {
  u_rxfb0  west   row1 MX
  u_rxvc0  middle row1 MX
  u_rxfb1  east   row1 MX
  u_retry0 west   row2 R0
  u_txvc0  middle row2 R0
  u_retry1 east   row2 R0
  u_txvc1  middle row3 MX
  u_rxvc1  east   row3 MX
}

# Flow settings
set stream [open $config_file]
set config [read $stream]
close $stream
set layers {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { [regexp -line "^export\\s+$key\\s*\\??=\\s*(\\S+)" $config -> value] } {
    dict set layers $key $value
  }
}
verdict routing_layers [expr { [dict exists $layers MAX_ROUTING_LAYER] && [dict get $layers MAX_ROUTING_LAYER] == "Metal5" \
                                 && [dict exists $layers MIN_ROUTING_LAYER] \
                                 && [dict get $layers MIN_ROUTING_LAYER] in {Metal1 Metal2} }] \
  "flow routes signals on [expr { [dict exists $layers MIN_ROUTING_LAYER] ? [dict get $layers MIN_ROUTING_LAYER] : {?} }]\
 to [expr { [dict exists $layers MAX_ROUTING_LAYER] ? [dict get $layers MAX_ROUTING_LAYER] : {?} }], allowed Metal1 to Metal5"

set stream [open $outline_file]
set outline [read $stream]
close $stream
set ok [expr { [regexp -line {^set utilization\s+([0-9.]+)} $outline -> setting] && abs($setting - 0.53) < 1e-6 }]
verdict utilization_setting $ok "outline sized for [expr { $ok ? {53%} : {another utilization} }]"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set ratio [expr { $core_w / $core_h }]
verdict outline [expr { abs($ratio - 1.5) < 0.015 }] [format "core %.1f x %.1f um, %.3f:1 (3:2 within 1%%)" $core_w $core_h $ratio]
set margins [list [um [expr { [$core xMin] - [$die xMin] }]] [um [expr { [$core yMin] - [$die yMin] }]] \
               [um [expr { [$die xMax] - [$core xMax] }]] [um [expr { [$die yMax] - [$core yMax] }]]]
set ok 1
foreach margin $margins { if { abs($margin - $die_margin) > 3.0 } { set ok 0 } }
verdict die_margin $ok "core to die [join [lmap m $margins { format %.2f $m }] {, }] um (20 um within 3)"

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_w * $core_h) }]
verdict utilization [expr { abs($utilization - $utilization_target) <= $utilization_band }] \
  [format "%.1f%% of the core (target 53%%, within %.0f points)" $utilization $utilization_band]

# Macros
set found {}
foreach {wrapper column row orientation} $macro_plan {
  set match {}
  foreach inst $macros {
    if { [string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] && [regexp "^${wrapper}\[./\]" [$inst getName]] } {
      lappend match $inst
    }
  }
  if { [llength $match] != 1 } {
    verdict macro_$wrapper 0 "[llength $match] SRAMs found in $wrapper"
    continue
  }
  set inst [lindex $match 0]
  dict set found $wrapper $inst
  verdict macro_$wrapper [expr { [$inst getOrient] == $orientation && [$inst isFixed] }] \
    "[$inst getName] [$inst getOrient] [$inst getPlacementStatus], planned $orientation and fixed"
}
verdict macro_count [expr { [llength $macros] == 8 && [dict size $found] == 8 }] \
  "[llength $macros] macros in the design, [dict size $found] of the 8 of the plan"

if { [dict size $found] == 8 } {
  proc box { inst } {
    set b [$inst getBBox]
    return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
  }
  set by_column {}
  set by_row {}
  foreach {wrapper column row orientation} $macro_plan {
    dict lappend by_column $column [box [dict get $found $wrapper]]
    dict lappend by_row $row [box [dict get $found $wrapper]]
  }
  set ok 1
  set detail {}
  foreach column {west middle east} {
    set xs [lsort -unique [lmap b [dict get $by_column $column] { lindex $b 0 }]]
    if { [llength $xs] != 1 } { set ok 0 }
    dict set column_x $column [lindex $xs 0]
  }
  foreach row {row1 row2 row3} {
    set ys [lsort -unique [lmap b [dict get $by_row $row] { lindex $b 1 }]]
    if { [llength $ys] != 1 } { set ok 0 }
  }
  verdict macro_alignment $ok "each column shares one x and each row one y"

  set width [expr { [lindex [lindex [dict get $by_column west] 0] 2] - [dict get $column_x west] }]
  set channel_1 [expr { [dict get $column_x middle] - [dict get $column_x west] - $width }]
  set channel_2 [expr { [dict get $column_x east] - [dict get $column_x middle] - $width }]
  verdict channels [expr { $channel_1 >= $min_channel && $channel_2 >= $min_channel }] \
    [format "channels of %.1f and %.1f um between the columns (at least %.0f)" $channel_1 $channel_2 $min_channel]

  set row1_top [lindex [lindex [dict get $by_row row1] 0] 3]
  set row2_bottom [lindex [lindex [dict get $by_row row2] 0] 1]
  set row2_top [tcl::mathfunc::max {*}[lmap b [dict get $by_row row2] { lindex $b 3 }]]
  set row3_bottom [lindex [lindex [dict get $by_row row3] 0] 1]
  verdict row_order [expr { $row1_top < $row2_bottom && $row2_top < $row3_bottom }] "rows 1, 2 and 3 from south to north"
  verdict row_gap [expr { $row3_bottom - $row2_top >= $row_gap }] \
    [format "%.2f um between rows 2 and 3 (at least %.0f)" [expr { $row3_bottom - $row2_top }] $row_gap]

  set ok 1
  foreach inst $macros {
    lassign [box $inst] lx ly ux uy
    if { $lx < [um [$core xMin]] || $ly < [um [$core yMin]] || $ux > [um [$core xMax]] || $uy > [um [$core yMax]] } {
      set ok 0
    }
    foreach other $macros {
      if { [$other getId] <= [$inst getId] } { continue }
      lassign [box $other] ox oy oux ouy
      if { $lx < $oux && $ox < $ux && $ly < $ouy && $oy < $uy } { set ok 0 }
    }
  }
  verdict macro_legal $ok "macros inside the core and apart"
}

# Keep-outs: no cell within the halo of a macro
set intruders {}
foreach inst $cells {
  if { ![$inst isPlaced] } { continue }
  set b [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    set h [expr { round($halo * $dbu) }]
    if { [$b xMin] < [$m xMax] + $h && [$m xMin] - $h < [$b xMax] && [$b yMin] < [$m yMax] + $h && [$m yMin] - $h < [$b yMax] } {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict keep_out [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells within $halo um of a macro[expr { $intruders == {} ? {} : ", such as [lindex $intruders 0]" }]"

set unplaced 0
foreach inst $cells { if { ![$inst isPlaced] } { incr unplaced } }
verdict cells_placed [expr { $unplaced == 0 && [llength $cells] > 0 }] "[llength $cells] cells, $unplaced unplaced"

# Supplies
set open_supply {}
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr { $open_supply == {} }] \
  "[llength $open_supply] supply pins without a net[expr { $open_supply == {} ? {} : ", such as [lindex $open_supply 0]" }]"

# SRAM supply pins crossed by Metal5 straps of their net, port by port, in R0 or MX
set stranded {}
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set height [[$macro getMaster] getHeight]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] ni {POWER GROUND} || $net == "NULL" } { continue }
    set straps {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [$shape getTechLayer] != "NULL" && [[$shape getTechLayer] getName] == "Metal5" } { lappend straps $shape }
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach port [$mpin getGeometry] {
        if { $orient ni {R0 MX} } {
          lappend stranded "[$macro getName] in $orient"
          continue
        }
        set lx [expr { [$box xMin] + [$port xMin] }]
        set ux [expr { [$box xMin] + [$port xMax] }]
        if { $orient == "R0" } {
          set ly [expr { [$box yMin] + [$port yMin] }]
          set uy [expr { [$box yMin] + [$port yMax] }]
        } else {
          set ly [expr { [$box yMin] + $height - [$port yMax] }]
          set uy [expr { [$box yMin] + $height - [$port yMin] }]
        }
        set crossed 0
        foreach shape $straps {
          if { [$shape xMin] < $ux && $lx < [$shape xMax] && [$shape yMin] < $uy && $ly < [$shape yMax] } {
            set crossed 1
            break
          }
        }
        if { !$crossed } {
          lappend stranded [format "%s/%s at %.1f %.1f um" [$macro getName] [[$iterm getMTerm] getName] [um $lx] [um $ly]]
        }
      }
    }
  }
}
verdict sram_supply [expr { $stranded == {} && [llength $macros] > 0 }] \
  "[llength $stranded] SRAM supply ports without a Metal5 strap[expr { $stranded == {} ? {} : ", such as [lindex $stranded 0]" }]"

# Pins
proc pin_side { bterm } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set sides {}
  if { [$box yMin] <= [$die yMin] } { lappend sides south }
  if { [$box yMax] >= [$die yMax] } { lappend sides north }
  if { [$box xMin] <= [$die xMin] } { lappend sides west }
  if { [$box xMax] >= [$die xMax] } { lappend sides east }
  return $sides
}
proc pin_x { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}
proc pin_y { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set wrong_side {}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set name [$bterm getName]
  lappend signal_pins $bterm
  if { [$bterm getBPins] == {} } {
    lappend wrong_side "$name unplaced"
    continue
  }
  if { [regexp {^(rx|tx)_} $name] } {
    set expected south
  } elseif { [regexp {^(s|m)_axis_} $name] } {
    set expected north
  } else {
    set expected west
  }
  if { [pin_side $bterm] != $expected } {
    lappend wrong_side "$name on [pin_side $bterm], planned $expected"
  }
}
verdict pin_sides [expr { $wrong_side == {} && [llength $signal_pins] > 0 }] \
  "[llength $signal_pins] signal pins, [llength $wrong_side] off their edge[expr { $wrong_side == {} ? {} : ", such as [lindex $wrong_side 0]" }]"

proc pins_matching { pattern } {
  set list {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getBPins] != {} } { lappend list $bterm }
  }
  return $list
}
proc x_range { bterms } {
  set xs [lmap b $bterms { pin_x $b }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

set ok 1
set detail {}
set previous_east -1e9
foreach lane {0 1 2 3} {
  set receive [concat [pins_matching rx_data$lane*] [pins_matching rx_k$lane*] [pins_matching rx_lock$lane]]
  set transmit [concat [pins_matching tx_data$lane*] [pins_matching tx_k$lane*]]
  set rx_clock [pins_matching rx_clk$lane]
  set tx_clock [pins_matching tx_clk$lane]
  if { [llength $receive] != 19 || [llength $transmit] != 18 || [llength $rx_clock] != 1 || [llength $tx_clock] != 1 } {
    set ok 0
    lappend detail "lane $lane has [expr { [llength $receive] + [llength $transmit] + [llength $rx_clock] + [llength $tx_clock] }] placed pins of 39"
    continue
  }
  lassign [x_range $receive] rx_west rx_east
  lassign [x_range $transmit] tx_west tx_east
  if { $rx_west <= $previous_east } { set ok 0; lappend detail "lane $lane overlaps the lane before it" }
  if { $rx_east >= $tx_west } { set ok 0; lappend detail "lane $lane receive is not west of transmit" }
  set rx_clock_x [pin_x [lindex $rx_clock 0]]
  set tx_clock_x [pin_x [lindex $tx_clock 0]]
  if { $rx_clock_x <= $rx_west || $rx_clock_x >= $rx_east } { set ok 0; lappend detail "rx_clk$lane outside its group" }
  if { $tx_clock_x <= $tx_west || $tx_clock_x >= $tx_east } { set ok 0; lappend detail "tx_clk$lane outside its group" }
  set previous_east [expr { max($tx_east, $tx_clock_x, $rx_clock_x) }]
}
verdict lane_order $ok [expr { $ok ? "lanes 0 to 3 west to east, receive west of transmit, clocks inside their groups" : [join $detail {; }] }]

set ok 0
set detail "no stream pins"
if { [pins_matching s_axis_*] != {} && [pins_matching m_axis_*] != {} } {
  lassign [x_range [pins_matching s_axis_*]] s_west s_east
  lassign [x_range [pins_matching m_axis_*]] m_west m_east
  set ok [expr { $s_east < $m_west }]
  set detail [format "s_axis %.0f to %.0f um, m_axis %.0f to %.0f um" $s_west $s_east $m_west $m_east]
}
verdict stream_order $ok $detail

if { [dict size $found] == 8 } {
  set clock [pins_matching core_clk]
  set ok [expr { [llength $clock] == 1 && [pin_y [lindex $clock 0]] > $row1_top && [pin_y [lindex $clock 0]] < $row2_bottom }]
  verdict core_clock_pin $ok [format "core_clk at y %.1f um, spine from %.1f to %.1f um" \
                                [expr { [llength $clock] == 1 ? [pin_y [lindex $clock 0]] : -1 }] $row1_top $row2_bottom]
}

# Layers of signal pins and of the grid
set bad_layers {}
set decoder [odb::dbWireDecoder]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [[$shape getTechLayer] getName] ni $signal_layers } { lappend bad_layers "[$bterm getName] on [[$shape getTechLayer] getName]" }
    }
  }
}
foreach net [$block getNets] {
  set special [expr { [$net getSigType] in {POWER GROUND} }]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if { $layer == "NULL" } { continue }
      if { [$layer getName] == "TopMetal2" || (!$special && [$layer getName] ni $signal_layers) } {
        lappend bad_layers "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if { !$special && $wire != "NULL" } {
    $decoder begin $wire
    set layer_names {}
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                         $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT] } {
        dict set layer_names [[$decoder getLayer] getName] 1
      }
    }
    foreach layer_name [dict keys $layer_names] {
      if { $layer_name ni $signal_layers } { lappend bad_layers "[$net getName] on $layer_name" }
    }
  }
}
verdict layers [expr { $bad_layers == {} }] \
  "[llength $bad_layers] signal shapes above Metal5 or supply shapes on TopMetal2[expr { $bad_layers == {} ? {} : ", such as [lindex $bad_layers 0]" }]"

# Scan chains
proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [list pin $iterm] }
  }
  return {}
}
proc signal_inputs { inst } {
  set list {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } { lappend list $iterm }
  }
  return $list
}
proc is_flop { master } {
  return [expr { [$master findMTerm CLK] != "NULL" && [$master findMTerm GCLK] == "NULL" && ![$master isBlock] }]
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == {} } { return "" }
    lassign $driver kind object
    if { $kind == "port" } { return $object }
    set cell [$object getInst]
    if { [[$cell getMaster] findMTerm GCLK] != "NULL" } {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $cell]
    if { [llength $inputs] != 1 } { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
proc clock_group { clock } {
  if { $clock in $::synchronous_clocks } { return synchronous }
  return $clock
}

# A first synchronizer stage: its D cone starts at a flop of another clock group or an asynchronous
# input, or it starts nowhere (constant), as in the first flop of a reset synchronizer.
proc cone_starts { net } {
  set key [$net getId]
  if { [info exists ::cone($key)] } { return $::cone($key) }
  set ::cone($key) {}
  set starts {}
  set driver [driver_of $net]
  if { $driver != {} } {
    lassign $driver kind object
    if { $kind == "port" } {
      set start port
      foreach pattern $::async_ports { if { [string match $pattern $object] } { set start async } }
      lappend starts $start
    } else {
      set cell [$object getInst]
      set master [$cell getMaster]
      if { [$master isBlock] } {
        lappend starts macro
      } elseif { [is_flop $master] } {
        lappend starts [clock_group [clock_of $cell]]
      } else {
        foreach iterm [signal_inputs $cell] { lappend starts {*}[cone_starts [$iterm getNet]] }
      }
    }
  }
  set ::cone($key) [lsort -unique $starts]
  return $::cone($key)
}
proc first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } { return 1 }
  set starts [cone_starts $net]
  if { $starts == {} } { return 1 }
  set own [clock_group [clock_of $inst]]
  foreach start $starts {
    if { $start ni [list $own macro port] } { return 1 }
  }
  return 0
}

# Output net of a buffer or inverter, and whether it inverts; empty for other cells
proc repeater_output { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
    return [list [[$inst findITerm X] getNet] 0]
  }
  if { [regexp {^sg13g2_inv_} $master] } {
    return [list [[$inst findITerm Y] getNet] 1]
  }
  return {}
}

# Nets of the scan enable in its own polarity, from its port through buffers and inverters
proc enable_tree { net inverted } {
  if { !$inverted } { dict set ::enable_nets [$net getId] 1 }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set repeater [repeater_output [$iterm getInst]]
    if { $repeater != {} && [lindex $repeater 0] != "NULL" } {
      enable_tree [lindex $repeater 0] [expr { $inverted ^ [lindex $repeater 1] }]
    }
  }
}
set ::enable_nets {}
if { [$block findBTerm scan_en] != "NULL" && [[$block findBTerm scan_en] getNet] != "NULL" } {
  enable_tree [[$block findBTerm scan_en] getNet] 0
}

# Sinks of a net through buffers, inverters, delay cells and the AND with scan_en in front of a scan
# output: SCD pins, and scan outputs as "port" behind such a gate or "open" without one. A sink
# reached through an odd number of inverters is "inverted".
proc scan_sinks { net { gated 0 } { inverted 0 } } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [string match "scan_out*" [$bterm getName]] } {
      set kind [expr { $inverted ? "inverted" : $gated ? "port" : "open" }]
      lappend sinks [list $kind [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    set repeater [repeater_output $inst]
    if { $mterm == "SCD" } {
      lappend sinks [list [expr { $inverted ? "inverted" : "flop" }] $inst]
    } elseif { $repeater != {} } {
      lassign $repeater out flip
      if { $out != "NULL" } { lappend sinks {*}[scan_sinks $out $gated [expr { $inverted ^ $flip }]] }
    } elseif { [regexp {^sg13g2_and2_} [[$inst getMaster] getName]] && !$gated && !$inverted } {
      set other [$inst findITerm [expr { $mterm == "A" ? "B" : "A" }]]
      set out [[$inst findITerm X] getNet]
      if { [$other getNet] != "NULL" && [dict exists $::enable_nets [[$other getNet] getId]] && $out != "NULL" } {
        lappend sinks {*}[scan_sinks $out 1 0]
      }
    }
  }
  return $sinks
}

set scan_flops {}
foreach inst $cells {
  if { [[$inst getMaster] findMTerm SCD] != "NULL" } { dict set scan_flops [$inst getId] $inst }
}
set plain_flops 0
foreach inst $cells {
  if { [is_flop [$inst getMaster]] && [[$inst getMaster] findMTerm SCD] == "NULL" } { incr plain_flops }
}
verdict scan_flops [expr { [dict size $scan_flops] > 0 && $plain_flops == 0 }] \
  "[dict size $scan_flops] scan flops, $plain_flops flops without scan"

set chains {}
set chain_faults {}
set seen {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set port [$block findBTerm "scan_in\[$k\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    lappend chain_faults "scan_in\[$k\] drives nothing"
    continue
  }
  set members {}
  set sinks [scan_sinks [$port getNet]]
  set end ""
  while { 1 } {
    if { [llength $sinks] != 1 } {
      lappend chain_faults "chain $k forks or stops after [llength $members] flops ([llength $sinks] scan sinks)"
      break
    }
    lassign [lindex $sinks 0] kind object
    if { $kind == "port" } {
      set end $object
      break
    }
    if { $kind == "open" } {
      lappend chain_faults "chain $k reaches $object without the AND with scan_en"
      break
    }
    if { $kind == "inverted" } {
      lappend chain_faults "chain $k reaches [expr { [string match scan_out* $object] ? $object : [$object getName] }] inverted"
      break
    }
    if { [dict exists $seen [$object getId]] } {
      lappend chain_faults "chain $k meets [$object getName] a second time"
      break
    }
    dict set seen [$object getId] $k
    lappend members $object
    set q [[$object findITerm Q] getNet]
    if { $q == "NULL" } {
      lappend chain_faults "chain $k stops at [$object getName]"
      break
    }
    set sinks [scan_sinks $q]
  }
  if { $end != "scan_out\[$k\]" } {
    if { $end != "" } { lappend chain_faults "chain $k ends at $end" }
    continue
  }
  dict set chains $k $members
}
verdict chain_count [expr { [dict size $chains] == $chain_count && $chain_faults == {} }] \
  "[dict size $chains] of $chain_count chains run from scan_in to scan_out[expr { $chain_faults == {} ? {} : ", [lindex $chain_faults 0]" }]"

set missing [expr { [dict size $scan_flops] - [dict size $seen] }]
verdict chain_coverage [expr { $missing == 0 && [dict size $scan_flops] > 0 }] "$missing scan flops on no chain"

set mixed {}
set lengths {}
set bad_ends {}
dict for {k members} $chains {
  if { $members == {} } {
    lappend mixed "chain $k is empty"
    continue
  }
  set clocks [lsort -unique [lmap inst $members { clock_of $inst }]]
  if { [llength $clocks] != 1 || [lindex $clocks 0] ni $domains } {
    lappend mixed "chain $k on [join $clocks {, }]"
    continue
  }
  dict lappend lengths [lindex $clocks 0] [llength $members]
  if { [first_stage [lindex $members end]] } {
    lappend bad_ends "chain $k ends on [[lindex $members end] getName]"
  }
}
verdict chain_domains [expr { $mixed == {} && [dict size $chains] > 0 }] \
  [expr { $mixed == {} ? "every chain inside one clock domain" : [join $mixed {; }] }]

set ok [expr { [dict size $lengths] > 0 }]
set detail {}
foreach domain $domains {
  if { ![dict exists $lengths $domain] } {
    set ok 0
    lappend detail "$domain has no chain"
    continue
  }
  set list [dict get $lengths $domain]
  set spread [expr { [tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] }]
  if { $spread > 1 } { set ok 0 }
  lappend detail "$domain [llength $list] x [tcl::mathfunc::min {*}$list]-[tcl::mathfunc::max {*}$list]"
}
verdict chain_balance $ok "[join $detail {, }] flops (within one per domain)"
verdict chain_ends [expr { $bad_ends == {} && [dict size $chains] > 0 }] \
  [expr { $bad_ends == {} ? "no chain ends on a first synchronizer stage" : [join $bad_ends {; }] }]

finish
