# ==============================================================================
# synth.tcl : gatesyn script for opm at the slow corner
# ==============================================================================
# Arguments: top, output folder, threads, constraint file, then the RTL files.

lassign $argv top out threads sdc
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The SS views in the order of the flow's one list, whose file says why.
source flow/libraries.tcl
foreach lib [slow_liberty_files $platform] { read_liberty $lib }

# DFFHQx4 has no scan twin, and scan flops are put in after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFASRHQN* DFFL* DHL* DLL*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $top {*}$sources

# The crossbars keep their borders, so that their cells carry the unit's path
# and the floorplan can fence them into the hub.
set_keep_hierarchy {opm_read_xbar* opm_write_xbar*}

# Register names must survive for the check against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -stages $out/stages

write_netlist -flat -paths $out/opm.v
write_register_record -flat $out/registers.tsv
report_results                > $out/results.rpt
report_cell_usage             > $out/cells.rpt
report_checks -path_count 20  > $out/paths.rpt
