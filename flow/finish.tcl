# ==============================================================================
# finish.tcl : fill, supplies and the final views
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/route/opm.odb -corners {slow fast} -clock_tree -timing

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
write_checkpoint finish -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------
# The SPEF is read back for the reports, so both corners time the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish/opm.spef
read_spef -corner slow $build/finish/opm.spef
read_spef -corner fast $build/finish/opm.spef
write_reports finish
