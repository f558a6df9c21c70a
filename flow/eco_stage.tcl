# ==============================================================================
# eco_stage.tcl : one ECO on the routed database
# ==============================================================================

# The caller sets stage to eco_a or eco_b, and OPM_ECO_START names the
# database that the ECO starts from.

source flow/settings.tcl
source flow/stage.tcl

load_design $::env(OPM_ECO_START) -corners {slow fast} -clock_tree -timing -dont_use -layers
source flow/input_buffers.tcl
source flow/eco.tcl

set reports $build/$stage

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------
remove_fillers
set before [placement_snapshot]
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# ------------------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------------------
# A register counts as changed where its input signature differs from the
# database.
read_synth_netlist $build/$stage/synth/opm.v
set eco_prefix $stage
lassign [take_cones] changed added removed
buffer_inputs $eco_prefix
balance_chains 15 8

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------
# Cells of the start layout are locked while the new ones legalize. Repair
# may then resize and buffer the paths through the new cells, and its cells
# legalize in turn around the locked rest.
seed_places $eco_cells
nearest_copies $eco_cells
straighten_path [get_pins -of_objects [get_cells -hierarchical {u_hazard.opd_req_ready*}] -filter "lib_pin_name == D"] \
    $eco_cells 4
puts "eco: [sweep $eco_dead] cells swept: [lsort -unique $eco_removed]"
set locked [lock_unchanged $before]
detailed_placement
unlock_placed $locked

repeat_far_loads $eco_prefix

# Unchanged nets keep their extracted parasitics, which the global route
# estimate overstates. New and changed nets are estimated.
set changed_nets [concat $eco_touched [lindex [changed_cells $before] 1]]
estimate_parasitics -global_routing
keep_spef [file rootname $::env(OPM_ECO_START)].spef $reports/kept.spef $changed_nets
read_spef -corner slow $reports/kept.spef
read_spef -corner fast $reports/kept.spef
file delete $reports/kept.spef
write_figures $reports/placed_figures.rpt

# The estimate of the new nets read up to 26 ps better than their extraction
# on the hold mask paths, so setup repair aims 15 ps past zero here and the
# rest is left to a repair on the extracted layout. A wider aim resized over
# a hundred cells, whose rerouting did not close.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_eco_paths 15

set locked [lock_unchanged $before]
detailed_placement
unlock_placed $locked
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
route_changes $before $eco_touched $reports/drc.rpt

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------
# Long new nets can extract slower than their estimate. Paths that still miss
# on the extracted layout are repaired and routed once more.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set short [short_scan_hops 7]
if {[llength $short]} {
    set routed [placement_snapshot]
    global_route -start_incremental
    buffer_scan_hops $short
    set locked [lock_unchanged $routed]
    detailed_placement
    unlock_placed $locked
    route_changes $routed {} $reports/drc.rpt
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
write_figures $reports/routed_figures.rpt
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
    set routed [placement_snapshot]
    global_route -start_incremental
    repair_eco_paths 5
    set locked [lock_unchanged $routed]
    detailed_placement
    unlock_placed $locked
    route_changes $routed {} $reports/drc.rpt
}
check_antennas -report_file $reports/antenna.rpt

lassign [changed_cells $before] counts nets moved
puts "eco: [llength [lsort -unique $eco_removed]] cells removed, [dict get $counts added] added,\
 [dict get $counts resized] resized, [dict get $counts moved] moved"
puts "eco: cells of the start in other places: [lsort $moved]"

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------
fill_and_connect

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
write_checkpoint $stage -remove_cells [concat $fill_cells $tap_cell]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/opm.spef
read_spef -corner slow $reports/opm.spef
read_spef -corner fast $reports/opm.spef
write_reports $stage
