# Placement checks: macros, supplies, constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set faults {}

# Macros fixed, inside the core, on the manufacturing grid, apart
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } { lappend faults "$name is not fixed" }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } { lappend faults "$name is off the manufacturing grid" }
}
foreach a $macros {
  foreach b $macros {
    if { [$a getId] >= [$b getId] } { continue }
    set p [$a getBBox]
    set q [$b getBBox]
    if { [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax] } {
      lappend faults "[$a getName] overlaps [$b getName]"
    }
  }
}

# Every supply pin on its net. Cells added by repair take their supply from the global connections.
global_connect
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supply
      if { $open_supply <= 10 } { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Constraints: every endpoint timed, but for data pins tied to a constant
set report $::env(REPORTS_DIR)/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set stream [open $report]
set untimed {}
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if { $name == "" || [string match "Warning:*" $name] } { continue }
  set tied 0
  if { [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if { $inst != "NULL" && [[$inst findITerm $pin_name] getNet] != "NULL" } {
      foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
        if { [$iterm isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName]] } {
          set tied 1
        }
      }
    }
  }
  if { !$tied } { lappend untimed $name }
}
close $stream
if { $untimed != {} } {
  lappend faults "[llength $untimed] endpoints or clock pins untimed, such as [lrange $untimed 0 4] (see $report)"
}

if { $faults != {} } {
  foreach fault $faults { utl::warn FLW 930 $fault }
  utl::error FLW 931 "[llength $faults] placement faults."
}
