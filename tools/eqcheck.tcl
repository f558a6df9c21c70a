# ==============================================================================
# eqcheck.tcl : synthesized netlist against the RTL, scan held off
# ==============================================================================
# Arguments: top, build folder, threads, netlist, then the RTL files.

source [file join [file dirname [info script]] eqcheck_common.tcl]

lassign $argv top build threads netlist
set sources   [lrange $argv 4 end]
set libraries [slow_liberty_files $env(FLOW_HOME)/platforms/asap7]
set work      [eqcheck_work $build]

# ------------------------------------------------------------------------------
# Reference and netlist without the scan outputs
# ------------------------------------------------------------------------------
set lib_flags [concat {*}[lmap lib $libraries { list --lib $lib }]]
exec gatesyn ref --top $top {*}$lib_flags --remove-port scan_out --threads $threads \
    -o $work/in/ref.v {*}$sources >@ stdout 2>@ stderr
copy_without_scan_out $top $netlist $work/in/net.v
file copy $build/synth/stages $work/in/stages

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
put_common_job $job $top $libraries $threads
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "ignored_cells: \['TAPCELL*'\]"
puts $job "hints: \['in/stages'\]"
close $job

run_job $work $netlist "the RTL"
puts "eqcheck: $netlist equal to the RTL with scan_en held at 0"
