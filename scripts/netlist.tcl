# ==============================================================================
# netlist.tcl : connections of a gate-level netlist, for tclsh
# ==============================================================================

set output_pins {Y QN Q GCLK CON SN H L}

# Every instance statement is read as master, name and pin connections, from
# both the synthesis and the layout writer's layout of the text.
proc read_netlist {path} {
    global master pins loads drivers output_pins
    set master  [dict create]
    set pins    [dict create]
    set loads   [dict create]
    set drivers [dict create]
    set channel [open $path]
    set statement ""
    while {[gets $channel line] >= 0} {
        append statement " " $line
        if {[string first ";" $line] < 0} continue
        if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;} $statement -> cell name body]
            && $cell ni {module input output wire inout assign}} {
            dict set master $name $cell
            set connections {}
            foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
                dict set connections $pin $net
                if {$pin in $output_pins} {
                    dict set drivers $net [list $name $pin]
                } else {
                    dict lappend loads $net [list $name $pin]
                }
            }
            dict set pins $name $connections
        }
        set statement ""
    }
    close $channel
}

# From a net, buffers and inverters are followed to the next scan input or
# scan_out port, counting the inversions on the way; returns {kind object parity}.
proc next_stop {net} {
    global loads master pins
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[string match scan_out\\\[*\\\] $net]} { lappend found [list port $net $parity] }
        if {![dict exists $loads $net]} continue
        foreach load [dict get $loads $net] {
            lassign $load name pin
            set cell [dict get $master $name]
            if {$pin eq "SI" && [string match SDFH* $cell]} {
                lappend found [list flop $name $parity]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|CKBUF)} $cell]} {
                lappend queue [list [dict get $pins $name Y] $parity]
            } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $cell]} {
                lappend queue [list [dict get $pins $name Y] [expr {1 - $parity}]]
            }
        }
    }
    if {[llength $found] != 1} { return [list none [llength $found] 0] }
    return [lindex $found 0]
}

# Walks a chain from scan_in[CHAIN]; returns {flops parity end}, where end is
# the scan_out port reached or empty.
proc trace_chain {chain} {
    global pins
    set net "scan_in\[$chain\]"
    set flops {}
    set parity 0
    while {1} {
        lassign [next_stop $net] kind object step
        set parity [expr {$parity ^ $step}]
        if {$kind ne "flop"} break
        lappend flops $object
        set parity [expr {1 - $parity}]
        set net [dict get $pins $object QN]
    }
    return [list $flops $parity [expr {$kind eq "port" ? $object : ""}]]
}
