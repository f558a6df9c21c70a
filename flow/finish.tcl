# ==============================================================================
# finish.tcl : fill, supplies and the final views
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/route/opm.odb -corners {slow fast} -clock_tree -timing

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------
fill_and_connect

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
write_checkpoint finish -remove_cells [concat $fill_cells $tap_cell]

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------
# The SPEF is read back for the reports, so both corners time the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish/opm.spef
read_spef -corner slow $build/finish/opm.spef
read_spef -corner fast $build/finish/opm.spef
write_reports finish
