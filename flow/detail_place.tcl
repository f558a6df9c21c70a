# ==============================================================================
# detail_place.tcl : repair, legal placement and placed timing
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $build/scan_stitch/opm.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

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
write_db  $build/detail_place/opm.odb
write_def $build/detail_place/opm.def
write_verilog $build/detail_place/opm.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build/detail_place
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
set figures [open $reports/figures.rpt w]
puts $figures [format "setup_wns_ps  %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "setup_tns_ps  %10.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures [format "hold_wns_ps   %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $figures

global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
