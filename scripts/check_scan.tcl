# ==============================================================================
# check_scan.tcl : scan shift simulation through every chain
# ==============================================================================
# tclsh scripts/check_scan.tcl NETLIST WORK_DIR

lassign $argv netlist work
set chains  16
set pattern 64
set threads [expr {[info exists ::env(OPM_THREADS)] ? min($::env(OPM_THREADS), 3) : 3}]
file mkdir $work

proc fail {text} {
    puts "check_scan: FAIL, $text"
    exit 1
}
if {![file exists $netlist]} { fail "$netlist does not exist" }

# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------
source scripts/netlist.tcl
read_netlist $netlist
puts "check_scan: [dict size $master] instances read from $netlist"

set lengths {}
set inversions {}
set broken 0
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain] flops parity end
    set length [llength $flops]
    if {$end eq "scan_out\[$chain\]"} {
        puts [format "check_scan: chain %2d holds %4d flops in the netlist, %s" $chain $length \
            [expr {$parity ? "inverting" : "not inverting"}]]
    } else {
        puts [format "check_scan: chain %2d stops after %4d flops in the netlist" $chain $length]
        incr broken
    }
    lappend lengths $length
    lappend inversions $parity
}

# ------------------------------------------------------------------------------
# Testbench settings
# ------------------------------------------------------------------------------
set include [open $work/scan_chains.svh w]
puts $include "localparam int CHAINS = $chains;"
puts $include "localparam int PATTERN = $pattern;"
puts $include "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit INVERT \[CHAINS\] = '{[join $inversions {, }]};"
puts $include "localparam int CYCLES = [expr {[tcl::mathfunc::max {*}$lengths] + 2 * $pattern}];"
close $include

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------
set models [file dirname $work]/cells.v
if {![file exists $models]} { exec tclsh scripts/cell_models.tcl $models >@ stdout }

set build $work/verilator
file delete -force $build
set command [list verilator --binary --timing -j $threads --top-module scan_shift_tb -Mdir $build \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
    +incdir+$work scripts/scan_shift_tb.sv $models rtl/macros/fakeregfile_128x64.sv $netlist]
if {[catch {exec {*}$command > $work/verilator.log 2>@1}]} {
    exec tail -20 $work/verilator.log >@ stdout
    fail "the netlist did not build in Verilator"
}
catch {exec $build/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+7 2>@1} result
puts $result
if {![regexp -line {^check_scan: shifted (\d+) of (\d+) chains} $result -> passed total] || $passed != $chains || $broken} {
    fail "[expr {$chains - ([info exists passed] ? $passed : 0)}] chains failed the shift, $broken broken in the netlist"
}
puts "check_scan: PASS, $chains chains shift through $netlist"
