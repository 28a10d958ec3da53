# Abstract LEF of the routed block

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# The chip routes only TopMetal2 over the block, so every layer that the block uses is blocked
# over the whole outline and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Read back
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if { $master == "NULL" } {
  error "no macro [$block getName] in $::env(VIEWS_LEF)"
}
set missing {}
foreach bterm [$block getBTerms] {
  if { [$master findMTerm [$bterm getName]] == "NULL" } {
    lappend missing [$bterm getName]
  }
}
if { $missing != {} } {
  error "[llength $missing] ports of the block are no pins in $::env(VIEWS_LEF): [lrange $missing 0 9]"
}
foreach {supply type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if { $mterm == "NULL" || [$mterm getSigType] != $type } {
    error "no $type pin $supply in $::env(VIEWS_LEF)"
  }
}
puts "[llength [$master getMTerms]] pins in $::env(VIEWS_LEF) for [llength [$block getBTerms]] ports"
