# ==============================================================================
# tree_figures.tcl : clock tree and delay cell counts of a layout
# ==============================================================================
# Run in openroad; scripts/clock_setup.tcl lists the settings.

set check_name tree_figures
set ::env(OPM_CHECK_CLOCKS) propagated
source scripts/clock_setup.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set gates 0
set tree_buffers 0
set placed 0
set delay_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr placed
    if {[string match ICG* $name]} { incr gates }
    if {[string match clkbuf_* [$inst getName]]} { incr tree_buffers }
    if {[string match HB* $name]} { lappend delay_cells $inst }
}

# ------------------------------------------------------------------------------
# Delay cells by the path they serve
# ------------------------------------------------------------------------------
# A delay cell's chain of delay cells and buffers is followed back to its
# driver and on to its loads: a chain from an input port serves the port, one
# into a bank or a scan input serves that, and the rest are counted as other.
proc passes {inst} { regexp {^(HB|BUF)} [[$inst getMaster] getName] }

proc from_port {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return 1 }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL" || ![passes $driver]} { return 0 }
        set inst $driver
    }
    return 0
}

proc load_kind {inst} {
    set queue [list $inst]
    set kind other
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} { return bank }
            if {[[$iterm getMTerm] getName] eq "SI"} { set kind scan }
            if {[passes $load]} { lappend queue $load }
        }
    }
    return $kind
}

set counts [dict create port 0 bank 0 scan 0 other 0]
foreach inst $delay_cells {
    if {[from_port $inst]} {
        dict incr counts port
    } else {
        dict incr counts [load_kind $inst]
    }
}

puts "$check_name: placed cells $placed, clock gates $gates, tree buffers $tree_buffers"
puts "$check_name: delay cells [llength $delay_cells]: port inputs [dict get $counts port],\
 bank inputs [dict get $counts bank], scan [dict get $counts scan], other [dict get $counts other]"

# ------------------------------------------------------------------------------
# Insertion of clk at SS
# ------------------------------------------------------------------------------
# The latest arrival over the corners is the slow corner's.
set earliest ""
set latest ""
foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
}
puts [format "$check_name: clk insertion at SS %.1f to %.1f ps, spread %.1f ps" $earliest $latest [expr {$latest - $earliest}]]
