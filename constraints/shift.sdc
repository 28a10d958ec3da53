# Birdwing-SFN scan shift mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks, all at the tester's 40 ns
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 40.0 [get_ports rx_clk$lane]
}
foreach lane {0 1 2 3} {
  create_generated_clock -name tx_clk$lane -source [get_ports core_clk] -divide_by 1 -combinational \
    [get_ports tx_clk$lane]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode holds test_mode and scan_en high: every reset comes from its port, the scan muxes pass
# the chains and every clock gate is open.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk cfg_clk rx_clk*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {tx_data* tx_k* tx_clk*}]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# Scan chains by clock domain
# Each chain stays in one domain. The stitching shares the chains out by flip-flop count and numbers
# them by clock name, which gives chain 0 to cfg_clk, 1 to 11 to core_clk and one to each lane. A
# change of that split must change this table too.
set chain_clocks {
  cfg_clk
  core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  rx_clk0 rx_clk1 rx_clk2 rx_clk3
}
foreach clock [lsort -unique $chain_clocks] {
  set outside($clock) [at_mean_arrival $clock]
}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set_input_delay {*}$outside($clock) -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside($clock) -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Functional ports
# The tester holds the functional inputs and ignores the outputs, but each port keeps the budget of
# functional mode, so that no path in shift goes untimed.
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$outside(core_clk) -max 5.5 $stream_inputs
set_input_delay {*}$outside(core_clk) -min 0.0 $stream_inputs
set_output_delay {*}$outside(core_clk) -max 5.5 $stream_outputs
set_output_delay {*}$outside(core_clk) -min 0.0 $stream_outputs

set lite_inputs [get_ports -filter "direction == input" s_axil_*]
set lite_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay {*}$outside(cfg_clk) -max 9.0 $lite_inputs
set_input_delay {*}$outside(cfg_clk) -min 0.0 $lite_inputs
set_output_delay {*}$outside(cfg_clk) -max 9.0 $lite_outputs
set_output_delay {*}$outside(cfg_clk) -min 0.0 $lite_outputs

# The lane ports count from the mean arrival of their registers' clocks, since in shift there is no
# serializer at the pins to serve.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "rx_data$lane* rx_k$lane*"]
  set_input_delay {*}$outside(rx_clk$lane) -max 4.5 $lane_inputs
  set_input_delay {*}$outside(rx_clk$lane) -min 2.0 $lane_inputs
  set lane_outputs [get_ports "tx_data$lane* tx_k$lane*"]
  set_output_delay {*}$outside(core_clk) -max 4.0 $lane_outputs
  set_output_delay {*}$outside(core_clk) -min -1.0 $lane_outputs
}

# Asynchronous inputs
# The resets reach every flip-flop straight from their ports in shift, and bit lock reaches its
# synchronizer. They have no clock, so each is held to 8 ns, the bound of every crossing.
set async_inputs [get_ports {core_rst_n cfg_rst_n rx_lock*}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
# No hold check on them, since they have no clock to hold against
set_false_path -hold -from $async_inputs

# Lane crossings
# Until the chains are stitched the functional crossings between rx_clkN and core_clk are still in
# the netlist. They keep the bound of functional mode, since the clocks come from separate pins.
set lane_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_max_delay 8.0 -ignore_clock_latency -from $lane_clocks -to [get_clocks core_clk]
# The same bound back into the lanes
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clocks
# No hold check between clocks from separate pins, from the lanes
set_false_path -hold -from $lane_clocks -to [get_clocks core_clk]
# and back into them
set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks
