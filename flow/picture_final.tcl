# ==============================================================================
# picture_final.tcl : floorplan view of the final layout
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(OPM_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $build/finish/opm.def

# Cells and banks only: every routing layer, the rails and the fill stay
# hidden, so that the banks, the hub and the bands read. Below about 1000
# pixels the cells are not drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -width 1000 {*}$options $::env(OPM_PICTURE)
