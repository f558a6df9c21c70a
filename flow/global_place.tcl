# ==============================================================================
# global_place.tcl : first global placement
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/scan_swap/opm.odb -corners slow -timing -dont_use -layers

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set_placement_padding -left $eco_room_sites -right $eco_room_sites -instances [get_cells $eco_room_cells]

global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_checkpoint global_place
