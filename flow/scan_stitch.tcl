# ==============================================================================
# scan_stitch.tcl : sixteen scan chains stitched by location
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/clock_gates/opm.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------
# The clock pin is traced back through clock gates, buffers and inverters to
# the port that drives it.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set core_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set location [$inst getLocation]
    set entry [list $inst [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    switch -- $clock {
        clk     { lappend core_flops $entry }
        reg_clk { lappend reg_flops $entry }
        default { error "scan flop [$inst getName] has no clock port ($clock)" }
    }
}
puts "scan flops: [llength $core_flops] on clk, [llength $reg_flops] on reg_clk"

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Flops are taken in horizontal bands, west to east and back again, so that
# neighbours in a chain are neighbours on the die.
set band 10.8
proc by_band {flops band} {
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    lmap entry $keyed { lindex $entry 2 }
}

set core_order [by_band $core_flops $band]
set reg_order  [by_band $reg_flops $band]

set chains {}
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($count * ($chain + 1)) / $core_chains}]
    lappend chains [lrange $core_order $start [expr {$end - 1}]]
    set start $end
}
lappend chains $reg_order

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer, whose output would
# then reach a port as well as the second stage. Such a flop trades places
# with its neighbour.
proc first_stage {inst} { regexp {stage_q\\?\[0\\?\]} [$inst getName] }

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain 0
foreach flops $chains {
    if {![llength $flops]} { error "scan chain $chain is empty" }
    set last [expr {[llength $flops] - 1}]
    if {[first_stage [lindex $flops end]]} {
        set flops [lreplace $flops $last-1 $last [lindex $flops end] [lindex $flops end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $flops {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $previous
        set previous [scan_output_net $inst $block]
    }

    # The port keeps a buffer of its own, which replaces the tie of the RTL.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [$scan_out getFirstPinLocation] ok px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED

    puts [format "scan chain %2d: %5d flops, first %s, last %s" $chain [llength $flops] \
          [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}

# Ties and buffers that drove the scan outputs now drive nothing.
proc loads_of {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    return $loads
}
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} continue
        if {[loads_of $inst] == 0} {
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}
puts "scan stitch: removed $removed cells that drove nothing"

global_connect

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_checkpoint scan_stitch -verilog
