# ==============================================================================
# picture.tcl : image of the placed layout
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(OPM_BUILD)
set def      [expr {[info exists ::env(OPM_PICTURE_DEF)] ? $::env(OPM_PICTURE_DEF) : "$build/detail_place/opm.def"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def

# Cells and macros with the M8 straps; signal layers, rails and M9 stay hidden.
set picture $::env(OPM_PICTURE)
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M9} { lappend options -display_option [list "Layers/$layer" false] }
save_image -width 1000 {*}$options $picture

# Wire demand estimated from the placement, beside it.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { lappend options -display_option [list "Layers/$layer" false] }
lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
save_image -width 1000 {*}$options [file rootname $picture]_congestion.png
