# Timing repair with the clock tree built

# The SDC is read again with ::clock_tree_built set, so that it propagates the clocks and the port
# budgets follow the tree. The flow no longer passes SDC_FILE at this stage.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Clock gates at the clock ports
# The tree leaves the lane clock gates on the port net beside its own first buffers, up to 12 loads
# against the fanout limit of 8. Up to eight gates at a time go behind a buffer of their own, which
# delays the gated branches by about 0.1 ns.
foreach port [get_ports {core_clk cfg_clk rx_clk*}] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if { [llength $loads] <= 8 } { continue }
  set gates {}
  foreach pin $loads {
    if { [get_property [$pin instance] ref_name] == "sg13g2_slgcp_1" } { lappend gates $pin }
  }
  if { [llength $loads] - [llength $gates] + ([llength $gates] + 7) / 8 > 8 } {
    utl::error FLW 951 "[get_name $port] drives [llength $loads] pins, of which [llength $gates] clock gates."
  }
  for { set first 0 } { $first < [llength $gates] } { incr first 8 } {
    set group [lrange $gates $first [expr { $first + 7 }]]
    set_dont_touch [insert_buffer -load_pins $group -buffer_cell sg13g2_buf_8 \
                      -buffer_name [get_name $port]_gates -net_name [get_name $port]_gates]
  }
}
estimate_parasitics -placement

# cfg_clk delay at its root
# The cfg_clk tree comes out about 1 ns shorter than the core_clk tree, and every path from the MIB
# into the core would need that much hold delay. Buffers between its port and its tree bring its
# registers to the mean latency of core_clk at the slow corner. They are dont_touch, or repair would
# take them out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set location [list [expr { [[$block getCoreArea] xMin] / double($dbu) + 10.0 }] \
                [expr { [$port_box yMin] / double($dbu) }]]
set target [mean_clock_arrival core_clk slow]
set delays {}
while { [mean_clock_arrival cfg_clk slow] < $target - 0.05 && [llength $delays] < 16 } {
  set net [get_nets -of_objects [get_ports cfg_clk]]
  lappend delays [insert_buffer -net $net -buffer_cell sg13g2_buf_2 -location $location \
                    -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  estimate_parasitics -placement
}
foreach buffer $delays {
  set_dont_touch $buffer
}
utl::info FLW 950 [format "cfg_clk behind %d buffers: %.3f ns against %.3f ns of core_clk (slow corner)" \
                     [llength $delays] [mean_clock_arrival cfg_clk slow] $target]

# Port budgets against the finished tree
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
