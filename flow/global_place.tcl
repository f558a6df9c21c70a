# ==============================================================================
# global_place.tcl : first global placement
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $build/scan_swap/opm.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set_placement_padding -left $eco_room_sites -right $eco_room_sites -instances [get_cells $eco_room_cells]

global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $build/global_place/opm.odb
write_def $build/global_place/opm.def
