# Parasitics and timing model of the routed block at one corner

read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# Parasitics
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF).nominal

# The kit's reference rules hold a typical model only. As at sign-off, a corner takes that
# extraction with every capacitance scaled by the corner's factor and the resistance unchanged,
# and the SPEF's capacitance unit carries the factor.
set spef [open $::env(VIEWS_SPEF).nominal]
set text [read $spef]
close $spef
if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(VIEWS_CAP_FACTOR) PF" text] != 1 } {
  error "no capacitance unit of 1 PF in $::env(VIEWS_SPEF).nominal"
}
set spef [open $::env(VIEWS_SPEF) w]
puts -nonewline $spef $text
close $spef
file delete $::env(VIEWS_SPEF).nominal
read_spef $::env(VIEWS_SPEF)

# Functional constraints on the built tree. They come after the parasitics, because the port
# budgets are taken from the mean clock arrival when the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Timing model
set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$::env(VIEWS_CORNER) -cell_name $top $::env(VIEWS_LIB)
