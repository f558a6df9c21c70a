# ==============================================================================
# eqcheck_synth.tcl : layout netlist against its synthesized netlist
# ==============================================================================
# Arguments: top, work folder, threads, layout netlist, synthesized netlist.

source [file join [file dirname [info script]] eqcheck_common.tcl]

lassign $argv top folder threads netlist golden
set libraries [slow_liberty_files $env(FLOW_HOME)/platforms/asap7]
set work      [eqcheck_work $folder]

# ------------------------------------------------------------------------------
# Both netlists without the scan outputs
# ------------------------------------------------------------------------------
copy_without_scan_out $top $golden $work/in/golden.v
copy_without_scan_out $top $netlist $work/in/net.v

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Registers keep their names through the layout and the ECOs, so they are
# paired one to one. The layout gives a clock gate one copy for each region of
# its registers, so registers may take a copy of their gate.
set job [open $work/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/net.v'\]"
put_common_job $job $top $libraries $threads
puts $job "registers: paired"
puts $job "cloned_gates: allow"
puts $job "ignored_cells: \['TAPCELL*', 'FILLER*'\]"
close $job

run_job $work $netlist "its synthesis $golden"
puts "eqcheck: $netlist equal to $golden with scan_en held at 0"
