# Corner parasitics of a routed DEF: openroad -exit scripts/extract_corners.tcl
# MEASURE_DEF names the DEF and MEASURE_SPEF_DIR the folder for nominal.spef, slow.spef and fast.spef.

set def_file $::env(MEASURE_DEF)
set spef_dir $::env(MEASURE_SPEF_DIR)
if { ![file readable $def_file] } {
  puts "ERROR cannot read $def_file"
  exit 1
}
file mkdir $spef_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $def_file

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $spef_dir/nominal.spef

# Maximum and minimum RC are the nominal wires with resistance and capacitance 12% up or down, the
# spread that sign-off uses for its slow and fast corners. adjust_rc scales what is stored, so the
# fast factor is taken from the slow values.
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef_dir/slow.spef
set back [expr { 0.88 / 1.12 }]
adjust_rc -res_factor $back -cc_factor $back -gndc_factor $back
write_spef $spef_dir/fast.spef
