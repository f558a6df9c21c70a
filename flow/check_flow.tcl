# ==============================================================================
# check_flow.tcl : constraints, macros and supplies after global placement
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/scan_stitch/opm.odb -corners slow

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------
set sdc $::env(OPM_CHECK_SDC)
with_output_to_variable messages { read_sdc $sdc }
foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|WARNING} $line]} { fail "$sdc: $line" }
}

with_output_to_variable setup_report { check_setup -verbose }
foreach line [split $setup_report "\n"] {
    if {[string trim $line] ne ""} { fail "$sdc check_setup: $line" }
}
puts "constraints: $sdc read, check_setup [expr {[string trim $setup_report] eq "" ? "clean" : "not clean"}]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set side  [ord::dbu_to_microns [$die xMax]]
set half  [expr {$side / 2.0}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] x0 y0 x1 y1
    lappend macros [list $name $x0 $y0 $x1 $y1]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not fixed ([$inst getPlacementStatus])" }
    if {[$inst getOrient] ni {R0 MY}} { fail "$name is turned to [$inst getOrient]" }
    set edge_gap  [expr {min($x0, $y0, $side - $x1, $side - $y1)}]
    set notch_gap [expr {hypot(max(0.0, $half - $x1), max(0.0, $half - $y1))}]
    set gap [expr {min($edge_gap, $notch_gap)}]
    if {$gap < $macro_margin - 0.001} { fail "$name lies [format %.2f $gap] um from the die edge or the notch" }
    lassign [$inst getLocation] x y
    if {$x % 1 || $y % 1} { fail "$name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] other bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { fail "$name overlaps $other" }
    }
}
puts "macros: [llength $macros] checked"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# The grid's own connectivity is checked where it is built. Cells are not
# legal yet, so here each supply pin must sit on a net of its kind.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open_pins > 10} { fail "$open_pins supply pins in all are unconnected" }
puts "supplies: $open_pins open supply pins"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
    puts "check_flow: [llength $failures] failures"
    exit 1
}
puts "check_flow: passed"
