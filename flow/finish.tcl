# ==============================================================================
# finish.tcl : fill, supplies and the final views
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/route/opm.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Every gap in every row gets filler of the Vt beside it, and the taps stay.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
write_db  $build/finish/opm.odb
write_def $build/finish/opm.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $build/finish/opm.v

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------
set reports $build/finish
# The SPEF is read back for the reports, so both corners time the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish/opm.spef
read_spef -corner slow $build/finish/opm.spef
read_spef -corner fast $build/finish/opm.spef
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_design_area > $reports/area.rpt
set figures [open $reports/figures.rpt w]
puts $figures [format "setup_wns_ps  %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "setup_tns_ps  %10.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures [format "hold_wns_ps   %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $figures
