# ==============================================================================
# detail_place.tcl : repair, legal placement and placed timing
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/scan_stitch/opm.odb -corners slow -timing -dont_use -layers

# ------------------------------------------------------------------------------
# ECO room
# ------------------------------------------------------------------------------
set_placement_padding -left $eco_room_sites -right $eco_room_sites -instances [get_cells $eco_room_cells]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_checkpoint detail_place -verilog

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
write_reports detail_place -fields -hold_paths 5 -electrical

global_route -allow_congestion -verbose -congestion_report_file $build/detail_place/congestion.rpt
