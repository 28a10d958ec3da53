# Birdwing-SFN functional mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core_clk
create_clock -name core_clk -period 10.0 [get_ports core_clk]

# cfg_clk
# The chip divides core_clk by two for cfg_clk, rising edges aligned, so it is a clock of its own port
# with the same (zero) source latency as core_clk, and paths between the two are timed.
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

# Lane receive clocks
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 9.999 [get_ports rx_clk$lane]
}

# Forwarded lane clocks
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
# Functional mode holds test_mode and scan_en low: resets come through their synchronizers, the scan
# muxes pass functional data and every clock gate follows its enable.
if {![info exists ::env(LAYOUT_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk cfg_clk rx_clk*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {tx_data* tx_k* tx_clk*}]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# AXI4-Stream
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$core_outside -max 5.5 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 5.5 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# AXI4-Lite and interrupt
set cfg_outside [at_mean_arrival cfg_clk]
set lite_inputs [get_ports -filter "direction == input" s_axil_*]
set lite_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay {*}$cfg_outside -max 9.0 $lite_inputs
set_input_delay {*}$cfg_outside -min 0.0 $lite_inputs
set_output_delay {*}$cfg_outside -max 9.0 $lite_outputs
set_output_delay {*}$cfg_outside -min 0.0 $lite_outputs

# Lane inputs, at the rx_clk pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "rx_data$lane* rx_k$lane*"]
  set_input_delay -clock rx_clk$lane -max 4.5 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 2.0 $lane_inputs
}

# Lane outputs, at the tx_clk pin
foreach lane {0 1 2 3} {
  set lane_outputs [get_ports "tx_data$lane* tx_k$lane*"]
  set_output_delay -clock tx_clk$lane -max 4.0 $lane_outputs
  set_output_delay -clock tx_clk$lane -min -1.0 $lane_outputs
}

# Asynchronous inputs
# Resets and bit lock come from outside with no clock and are taken by a synchronizer in each domain
# they reach, so each is held to 8 ns, the bound of every crossing.
set async_inputs [get_ports {core_rst_n cfg_rst_n rx_lock*}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
# No hold check on them, since they have no clock to hold against
set_false_path -hold -from $async_inputs

# Lane crossings
# rx_clkN is asynchronous to core_clk. Only the Gray write pointer, the Gray code error count, the
# status handshake and resets cross into synchronizers, and buffer entries are read only behind the
# synchronized pointer, so every path from a lane is held to 8 ns, the bound of a Gray bit.
set lane_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_max_delay 8.0 -ignore_clock_latency -from $lane_clocks -to [get_clocks core_clk]
# The same bound back into the lanes (handshake acknowledge, lane and base resets)
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clocks
# No hold check between unrelated clocks, from the lanes
set_false_path -hold -from $lane_clocks -to [get_clocks core_clk]
# and back into them
set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks

# Scan ports
# The chains shift only in the shift mode. Here scan_en is 0, so these delays time no path and only
# give every port its budget.
set_input_delay {*}$core_outside 2.0 [get_ports scan_in*]
set_output_delay {*}$core_outside 2.0 [get_ports scan_out*]

# Layout only
# The layout flow sets LAYOUT_SCAN_FREE, so that test_mode and scan_en stay free and the shift paths get
# hold repair with the functional ones. The test controls, the forwarded clock outputs and the pins that
# only a bounded crossing reaches then need a delay, or placement would count them as untimed.
if {[info exists ::env(LAYOUT_SCAN_FREE)]} {
  set_input_delay -clock core_clk 2.0 [get_ports {scan_en test_mode}]
  set_output_delay -clock core_clk 0.0 [get_ports tx_clk*]
  set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n cfg_rst_n rx_lock*}]
}
