# ==============================================================================
# route.tcl : global and detailed routing on M2 to M7
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/cts/opm.odb -corners {slow fast} -clock_tree -timing -dont_use -layers

# ------------------------------------------------------------------------------
# ECO room
# ------------------------------------------------------------------------------
# Padding is a setting of the session and not of the database, so each stage
# that legalizes sets it again, or repair cells fill the room.
set_placement_padding -left $eco_room_sites -right $eco_room_sites -instances [get_cells $eco_room_cells]

set reports $build/route
set block   [ord::get_db_block]

# ------------------------------------------------------------------------------
# Bank pin access
# ------------------------------------------------------------------------------
# A bank pin is a 24 nm square on M4 at the macro's edge, 24 nm from the end of
# its M4 supply rails. Where an M5 track falls inside such a pin, the router
# drops a via onto it and its M4 patch reaches the rail. An M5 obstruction over
# those pins makes the router enter them on M4 from outside the bank.
set m5 [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $m5]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set half_width [ord::microns_to_dbu 0.012]
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set track [expr {$track_origin + (([$box xMin] - $track_origin) / $track_step + 1) * $track_step}]
        if {$track >= [$box xMax]} continue
        odb::dbObstruction_create $block $m5 [expr {$track - $half_width}] [expr {[$box yMin] - 2 * $half_width}] \
            [expr {$track + $half_width}] [expr {[$box yMax] + 2 * $half_width}]
        incr blocked
    }
}
puts "bank pins with an M5 track inside: $blocked"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# A quarter of each signal layer is held back for the detailed router, as in
# the platform. Without -allow_congestion, overflow stops the run here.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/global_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/global_hold.rpt
write_figures $reports/global_figures.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The repair aims 20 ps above zero, since the detailed route and the repair
# rounds after it lengthen some wires that the global route had short.
repair_timing -setup -setup_margin 20 -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 5
set_dont_use $dont_use

# A hold buffer put in front of a bank pin can drive more than its load
# limit, so the electrical repair runs again over the hold buffers.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
relieve_west_band $west_band_density
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
write_figures $reports/repaired_figures.rpt

# Detailed routing starts only from a route that nearly meets timing.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns < -50.0 || $hold_wns < -20.0} {
    write_db $reports/opm_global.odb
    error [format "global route misses timing: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ------------------------------------------------------------------------------
# Repair of the last violations
# ------------------------------------------------------------------------------
# M6 is the only free horizontal layer over the banks next to the hub, and the
# router can stop there with a few hundred violations that its own rounds do
# not move. Each repair round takes the wires of every net in the report off
# the database and routes those nets again around the rest.
proc report_nets {file} {
    set names [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} { dict set names $name 1 }
        }
    }
    close $channel
    dict keys $names
}

for {set round 1} {$round <= 3} {incr round} {
    set names [report_nets $reports/drc.rpt]
    if {![llength $names]} break
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "repair round $round: the report names net $name, which the design lacks" }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "repair round $round: wires of $destroyed nets taken off"
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_checkpoint route -verilog

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_reports route -fields -skew -electrical
