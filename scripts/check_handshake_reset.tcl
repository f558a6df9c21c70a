# ==============================================================================
# check_handshake_reset.tcl : command and status crossings under each reset
# ==============================================================================
# tclsh scripts/check_handshake_reset.tcl WORK_DIR FILE...
# The simulator's command comes from OPM_SIMULATE_4STATE. The crossing's
# modules are taken from the RTL files by name.

source [file join [file dirname [info script]] simulate.tcl]

set work  [lindex $argv 0]
set files [lrange $argv 1 end]
file mkdir $work

proc fail {text} {
    puts "check_handshake_reset: FAIL, $text"
    exit 1
}
if {![info exists ::env(OPM_SIMULATE_4STATE)] || $::env(OPM_SIMULATE_4STATE) eq ""} { fail "no simulator is set" }

# ------------------------------------------------------------------------------
# Modules of the crossing
# ------------------------------------------------------------------------------
set by_name [dict create]
foreach file $files { dict set by_name [file rootname [file tail $file]] $file }

set sources {}
foreach module {opm_pkg opm_sync opm_reset_sync opm_reg_port opm_cmd_sync} {
    if {![dict exists $by_name $module]} { fail "$module.sv is not among the RTL files" }
    set file [dict get $by_name $module]
    if {![file exists $file]} { fail "$file does not exist" }
    lappend sources [file normalize $file]
}
set bench [file normalize [file join [file dirname [info script]] handshake_reset_tb.sv]]
if {![file exists $bench]} { fail "$bench does not exist" }

# ------------------------------------------------------------------------------
# Revision from the port width
# ------------------------------------------------------------------------------
# Revision b widens reg_wdata to 3 bits for CLEAR_HAZARD and adds the hazard
# flag ports, which the testbench connects under HAZARD_FLAG.
set text [read [set channel [open [dict get $by_name opm_reg_port]]]][close $channel]
if {![regexp {input\s+logic\s+\[(\d+):0\]\s+reg_wdata\M} $text -> msb]} {
    fail "the width of reg_wdata could not be read from opm_reg_port.sv"
}
set revision [open $work/revision.sv w]
switch -- [expr {$msb + 1}] {
    2       { puts "check_handshake_reset: reg_wdata has 2 bits, no hazard flag ports" }
    3       { puts "check_handshake_reset: reg_wdata has 3 bits, hazard flag ports connected"
              puts $revision "`define HAZARD_FLAG" }
    default { fail "reg_wdata has [expr {$msb + 1}] bits, and the testbench knows 2 and 3" }
}
close $revision

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# The run takes about a second, so a limit of 100 s only stops a hung one.
set list [open $work/files.f w]
foreach file [list [file normalize $work/revision.sv] {*}$sources $bench] { puts $list $file }
close $list

set limit  100
set code   [simulate $limit $work/files.f handshake_reset_tb $work/simulation.log]
set log [read [set channel [open $work/simulation.log]]][close $channel]
foreach line [split $log \n] { if {[string match handshake_reset_tb:* $line]} { puts $line } }
if {$code == 124} { fail "the simulation did not end within $limit s" }

set summary {^handshake_reset_tb: (\d+) trials, (\d+) status captures and (\d+) command executions checked, (\d+) clean writes, (\d+) failures}
if {![regexp -line $summary $log -> trials captures executions clean failures]} {
    exec tail -20 $work/simulation.log >@ stdout
    fail "the simulation did not finish"
}
if {$failures} { fail "$failures failures in $trials trials" }
if {$code} { fail "the simulator exited with $code" }
if {!$trials || !$captures || !$executions || !$clean} {
    fail "$trials trials, $captures captures, $executions executions and $clean clean writes, none may be 0"
}
puts "check_handshake_reset: PASS, $captures captures and $executions executions in $trials trials as the core and the register side held them"
