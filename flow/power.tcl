# ==============================================================================
# power.tcl : supply grid from M1 rails to M9 pins
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/floorplan/opm.odb

# The platform leaves M8 and M9 without resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2, thin M5 straps down to the rails, and an M8/M9 mesh with
# the block's supply pins on M9. Cut pitches keep the stacked vias at the
# spacing that the rule deck wants on V6 and V8. The M6 pad of an M5 to M8
# stack is as tall as the M8 strap, and M6 may be at most 640 nm wide, so the
# M8 straps are 0.6 um wide.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 0.6  -spacing 1.0   -pitch 10.8 -offset 3.24
add_pdn_stripe -grid core -layer M9 -width 1.6  -spacing 1.0   -pitch 10.8 -offset 3.24
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# M5 straps over each register file reach its M4 rails and rise to the mesh.
define_pdn_grid -name banks -macro -cells $macro_cell -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_checkpoint power
