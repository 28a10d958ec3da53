# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Each flop master with a scan twin of the same name behind "s", as sg13g2_dfrbp_1 and sg13g2_sdfrbp_1
set twin {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [regexp {^(sg13g2_)(df.*)$} $name -> prefix rest] } {
      set scan [$db findMaster "${prefix}s${rest}"]
      if { $scan != "NULL" && [$scan findMTerm SCD] != "NULL" && [$scan findMTerm SCE] != "NULL" } {
        dict set twin $name $scan
      }
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "Port scan_en has no net."
}

# The old cell is destroyed before its twin takes the same name. SCD is tied to the flop's own Q
# (or D where Q is unused) until the chains are stitched after global placement.
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![dict exists $twin $master_name] } {
    if { [$master findMTerm CLK] != "NULL" && [$master findMTerm D] != "NULL" \
         && [$master findMTerm SCD] == "NULL" } {
      lappend unswapped "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [dict get $twin $master_name] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if { [dict exists $nets Q] } {
    [$scan_inst findITerm SCD] connect [dict get $nets Q]
  } else {
    [$scan_inst findITerm SCD] connect [dict get $nets D]
  }
  incr swapped
}

if { $unswapped != {} } {
  utl::error FLW 911 "Flops without a scan twin: [lrange $unswapped 0 9]"
}
utl::info FLW 912 "Swapped $swapped flops to scan flops."
