# Routed design at the slow and fast corners, for the measurement scripts
# MEASURE_DEF and MEASURE_SDC name the layout, MEASURE_SPEF_DIR holds slow.spef and fast.spef, and
# MEASURE_CORNERS, if set, loads only some of the corners.

foreach name {MEASURE_DEF MEASURE_SDC MEASURE_SPEF_DIR} {
  if { ![info exists ::env($name)] } {
    puts "ERROR $name is not set"
    puts "RESULT FAIL"
    exit 1
  }
}
set def_file $::env(MEASURE_DEF)
set sdc_file $::env(MEASURE_SDC)
set corners {slow fast}
if { [info exists ::env(MEASURE_CORNERS)] } {
  set corners $::env(MEASURE_CORNERS)
}
if { $corners == {} || [llength [lsearch -all -inline -not -regexp $corners {^(slow|fast)$}]] > 0 } {
  puts "ERROR MEASURE_CORNERS must list slow, fast or both, not '$corners'"
  puts "RESULT FAIL"
  exit 1
}
foreach corner $corners {
  set spef($corner) $::env(MEASURE_SPEF_DIR)/$corner.spef
}

# Parasitics older than the layout belong to another one
foreach file [list $def_file $sdc_file {*}[lmap corner $corners { set spef($corner) }]] {
  if { ![file readable $file] } {
    puts "ERROR cannot read $file"
    puts "RESULT FAIL"
    exit 1
  }
}
foreach corner $corners {
  if { [file mtime $spef($corner)] < [file mtime $def_file] } {
    puts "ERROR $spef($corner) is older than $def_file"
    puts "RESULT FAIL"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Corners as at sign-off: the kit's slow cells with maximum RC, its fast cells with minimum RC
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C
        RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C
        RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libs $corner] cells large small
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $sram/lib/$large.lib
  read_liberty -corner $corner $sram/lib/$small.lib
}

read_def $def_file
read_sdc $sdc_file
foreach corner $corners {
  read_spef -corner $corner $spef($corner)
}

# Every net with a load must carry parasitics. Unconnected SRAM outputs and unused input ports
# drive nothing and have no wire, so they are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  puts "ERROR no parasitic annotation report"
  puts "RESULT FAIL"
  exit 1
}
if { [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0 } {
  puts "ERROR $partial nets with part of their parasitics"
  puts "RESULT FAIL"
  exit 1
}
set block [ord::get_db_block]
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set driver [string trim $line]
  if { $driver == "" } { continue }
  if { [regexp {^Found \d+ partially unannotated drivers} $driver] } { break }
  set term [$block findBTerm $driver]
  if { $term == "NULL" && [regexp {^(.*)/([^/]+)$} $driver -> inst_name pin_name] } {
    set inst [$block findInst $inst_name]
    set term [expr { $inst == "NULL" ? "NULL" : [$inst findITerm $pin_name] }]
  }
  if { $term == "NULL" } {
    puts "ERROR cannot find unannotated driver $driver"
    puts "RESULT FAIL"
    exit 1
  }
  set net [$term getNet]
  if { $net == "NULL" } { continue }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } { incr loads }
  }
  if { $loads > 0 } {
    lappend loaded $driver
  }
}
if { [llength $loaded] > 0 } {
  puts "ERROR [llength $loaded] loaded nets without parasitics, from [lrange $loaded 0 9]"
  puts "RESULT FAIL"
  exit 1
}
