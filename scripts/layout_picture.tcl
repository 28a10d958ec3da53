# Picture of a layout: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
# LAYOUT_DEF and LAYOUT_PNG name the files (default the placed DEF), LAYOUT_RESOLUTION the um per pixel.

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

# The Metal1 rails and TopMetal1 straps are left out, since they would hide the cells and wires.
set resolution [expr { [info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 1.2 }]
save_image -resolution $resolution -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} $image
