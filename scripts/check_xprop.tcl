# ==============================================================================
# check_xprop.tcl : four-state reset simulation of the RTL or a netlist
# ==============================================================================
# tclsh scripts/check_xprop.tcl WORK_DIR FILE...
# The simulator's command comes from OPM_SIMULATE_4STATE.

source [file join [file dirname [info script]] simulate.tcl]

set work  [lindex $argv 0]
set files [lrange $argv 1 end]
file mkdir $work

proc fail {text} {
    puts "check_xprop: FAIL, $text"
    exit 1
}
if {![info exists ::env(OPM_SIMULATE_4STATE)] || $::env(OPM_SIMULATE_4STATE) eq ""} { fail "no simulator is set" }
foreach file $files {
    if {![file exists $file]} { fail "$file does not exist" }
}

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# The RTL needs them too, for the clock gate cell behind its wrapper.
set models [file dirname $work]/cells.v
if {![file exists $models]} { exec tclsh scripts/cell_models.tcl $models >@ stdout }
set files [list $models {*}$files]

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
set list [open $work/files.f w]
foreach file [list {*}$files rtl/macros/fakeregfile_128x64.sv scripts/xprop_tb.sv] { puts $list [file normalize $file] }
close $list

# The run takes a few seconds, so a limit of 300 s only stops a hung one.
# OPM_XPROP_LIMIT sets another, for the failing case of a hung simulator.
set limit 300
if {[info exists ::env(OPM_XPROP_LIMIT)]} { set limit $::env(OPM_XPROP_LIMIT) }
set code [simulate $limit $work/files.f xprop_tb $work/simulation.log]
set log [read [set channel [open $work/simulation.log]]][close $channel]
foreach line [split $log \n] { if {[string match check_xprop:* $line]} { puts $line } }
if {$code == 124} { fail "the simulation did not end within $limit s" }
if {![regexp -line {^check_xprop: (\d+) unknown control output samples} $log -> unknown]} {
    exec tail -20 $work/simulation.log >@ stdout
    fail "the simulation did not finish"
}
if {$unknown} { fail "$unknown unknown samples of control outputs after reset" }
if {$code} { fail "the simulator exited with $code" }
puts "check_xprop: PASS, every control output is known after the minimum resets"
