# Picture of the placed layout: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set def [expr { [info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$root/build/pnr/place/birdwing_sfn.def" }]
set image [expr { [info exists ::env(LAYOUT_PNG)] ? $::env(LAYOUT_PNG) : "$root/build/pnr/place/birdwing_sfn.png" }]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $def

# The Metal1 rails are left out, since they would hide the cells.
save_image -resolution 1.2 -display_option {Layers/Metal1 false} $image
