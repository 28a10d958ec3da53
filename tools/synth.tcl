# Birdwing-SFN synthesis: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# Libraries, slow corner
# The first library sets the time unit, so the SRAMs come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Cells
# No latch, delay cell, three-state driver or scan flop comes from synthesis: scan flops, lockup
# latches and hold buffers are added in layout. The clock gate without a test enable is barred, so
# that every gate has one.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn*
  sg13g2_einvn* sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the RTL keeps its name and polarity, also where it is constant or equal to
# another, so that the netlist can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on register banks
# The library marks sg13g2_slgcp_1 dont_use, and naming it here frees it for the gates alone.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# Units keep their names in the flat netlist
set_keep_hierarchy -across {lane_rx lane_ctrl multilane dlink redundancy vc_tx vc_rx mib}

# Design and constraints
read_rtl -top birdwing_sfn {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Reset and test ports as timed inputs
# gatesyn puts no clock gate on a register whose reset comes untimed from a port, and the sign-off
# bound on the reset ports counts as untimed. For synthesis alone, the bound is taken off and the
# ports get an input delay in the clock of the synchronizer that takes them.
unset_path_exceptions -from [get_ports {core_rst_n cfg_rst_n rx_lock*}]
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n test_mode scan_en}]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay 0.0 -clock rx_clk$lane [get_ports rx_lock$lane]
}

synthesize -stages $out/stages
write_hints $out/hints

# Reports
report_results > $out/results.txt
report_results -power >> $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
report_cell_usage -flat > $out/cells.txt

# Netlist
write_netlist -flat -paths $out/gates.v
write_register_record -flat $out/registers.tsv
