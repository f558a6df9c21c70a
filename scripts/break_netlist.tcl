# ==============================================================================
# break_netlist.tcl : bad netlist copies for the checks' failure runs
# ==============================================================================
# tclsh scripts/break_netlist.tcl NETLIST CASE_FILE OUTPUT
#
# A case file holds one line, either of:
#   cut_scan  CHAIN POSITION   the scan input of that flop of the chain is tied low
#   hold_flop PORT             the flop behind PORT takes its own output, so
#                              no reset reaches it

lassign $argv netlist case_file output
source scripts/netlist.tcl
read_netlist $netlist

set rule {}
foreach line [split [read [set channel [open $case_file]]][close $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set rule $line
}

# ------------------------------------------------------------------------------
# Instance and pin to change
# ------------------------------------------------------------------------------
switch -- [lindex $rule 0] {
    cut_scan {
        lassign $rule -> chain position
        set flops [lindex [trace_chain $chain] 0]
        if {$position < 1 || $position > [llength $flops]} { error "chain $chain has [llength $flops] flops" }
        set target [lindex $flops $position-1]
        set pin    SI
        set net    "1'b0"
    }
    hold_flop {
        set net [lindex $rule 1]
        while {1} {
            if {![dict exists $drivers $net]} { error "nothing drives $net" }
            lassign [dict get $drivers $net] target pin
            set cell [dict get $master $target]
            if {[regexp {^(SDFH|DFFHQN)} $cell]} break
            if {![regexp {^(BUF|HB|INV)} $cell]} { error "[lindex $rule 1] comes from $cell $target, not from a flop" }
            set net [dict get $pins $target A]
        }
        set pin D
        set net [dict get $pins $target QN]
    }
    default { error "no rule in $case_file" }
}
puts "break_netlist: $target pin $pin now takes $net"

# ------------------------------------------------------------------------------
# Copy with the one change
# ------------------------------------------------------------------------------
set in  [open $netlist]
set out [open $output w]
set statement ""
set changed 0
while {[gets $in line] >= 0} {
    append statement $line \n
    if {[string first ";" $line] < 0} continue
    if {[regexp {^\s*[A-Za-z][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> name] && $name eq $target} {
        incr changed [regsub "\\.$pin\\s*\\(\\s*(\\\\\\S+|\[^\\s()\]+)\\s*\\)" $statement ".$pin\($net \)" statement]
    }
    puts -nonewline $out $statement
    set statement ""
}
puts -nonewline $out $statement
close $in
close $out
if {$changed != 1} { error "the netlist copy holds $changed changes, not one" }
