# Clock gates of the start layout and the flops, gates and macros behind each, through the clock
# tree's buffers and inverters, one line a sink: gate, then sink, tab separated (an empty sink for a
# gate with none)

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

proc sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master findMTerm SCD] != "NULL" || [$master findMTerm GCLK] != "NULL" || [$master isBlock] } {
      lappend found [$inst getName]
    } elseif { [regexp {^sg13g2_(buf|inv)} [$master getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          set found [concat $found [sinks [$out getNet]]]
        }
      }
    }
  }
  return $found
}

set table [open $::env(ECO_START_GATES) w]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm GCLK] == "NULL" } { continue }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    puts $table "[$inst getName]\t"
    continue
  }
  set found [sinks $net]
  if { $found == {} } {
    puts $table "[$inst getName]\t"
  }
  foreach flop $found {
    puts $table "[$inst getName]\t$flop"
  }
}
close $table
