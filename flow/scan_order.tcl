# ==============================================================================
# scan_order.tcl : scan chains restitched in clock-tree order
# ==============================================================================
# Sourced by cts.tcl once the trees and the ECO leaves stand. A scan path
# between flops on different branches of the tree carries the derates of both
# branches below their common point, which at 300 ps of insertion needs a
# delay cell on almost every such path. Chains therefore follow the tree: flops
# of one leaf are neighbours, and leaves follow in depth-first order, so that
# consecutive leaves share their parent.

set order_block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Present chains
# ------------------------------------------------------------------------------
# Each chain is walked from its scan_in port along SI pins (scan_chain_flops
# of the stage procedures), so that the chains keep their clock domain and
# their count.
set order_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [scan_chain_flops $order_block $chain]
    if {![llength $flops]} { error "scan chain $chain has no flops before reordering" }
    lappend order_chains $flops
}

# ------------------------------------------------------------------------------
# Tree order of the flops
# ------------------------------------------------------------------------------
# Depth first from each clock port. Among the cells and flops on one net the
# nearest to the last flop taken comes next, which keeps the scan wires short.
proc tree_loads {net} {
    set cells {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend cells [list $inst [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend cells [list $inst [[$inst findITerm GCLK] getNet]]
        }
    }
    list $cells $flops
}

proc tree_order {net cursor_name order_name} {
    upvar 1 $cursor_name cursor
    upvar 1 $order_name order
    lassign [tree_loads $net] cells flops

    set items {}
    foreach flop $flops { lappend items [list flop $flop [center $flop]] }
    foreach cell $cells {
        lassign $cell inst out
        if {$out ne "NULL"} { lappend items [list tree $out [center $inst]] }
    }
    while {[llength $items]} {
        set best 0
        set best_gap -1
        for {set index 0} {$index < [llength $items]} {incr index} {
            lassign [lindex $items $index 2] x y
            set gap [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
            if {$best_gap < 0 || $gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
        }
        lassign [lindex $items $best] kind object place
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend order $object
            set cursor $place
        } else {
            tree_order $object cursor order
        }
    }
}

# Leaf net of each flop, for the count of leaf changes along a chain
proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr changes }
        set previous $leaf
    }
    return $changes
}

set changes_before 0
foreach flops $order_chains { incr changes_before [leaf_changes $flops] }

# ------------------------------------------------------------------------------
# Flops cleared by reset
# ------------------------------------------------------------------------------
# A chain ends on a flop that the synchronized reset clears, so that scan_out
# is known after reset in functional mode. The reset nets are the outputs of
# the synchronizers' last two stages and every buffer and inverter below them,
# each with its value while reset is active. A flop counts when its D input,
# through buffers and inverters, comes from an AND, NAND, OR or NOR gate that
# one of those nets controls.
set reset_nets [dict create]
set queue {}
foreach inst [$order_block getInsts] {
    if {[regexp {reset_sync\.stage_q\\?\[[12]\\?\]} [$inst getName]]} {
        lappend queue [list [[$inst findITerm QN] getNet] 1]
    }
}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net value
    if {$net eq "NULL" || [dict exists $reset_nets [$net getName]]} continue
    dict set reset_nets [$net getName] $value
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} { lappend queue [list [[$inst findITerm Y] getNet] $value] }
        if {[string match INV* $master]} { lappend queue [list [[$inst findITerm Y] getNet] [expr {!$value}]] }
    }
}
puts "reset nets: [dict size $reset_nets]"

proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc reset_cleared {inst reset_nets} {
    set driver [net_driver [[$inst findITerm D] getNet]]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getMaster] getName]
    if {[regexp {^N?AND[2-5]} $master]} {
        set controlling 0
    } elseif {[regexp {^N?OR[2-5]} $master]} {
        set controlling 1
    } else {
        return 0
    }
    foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set name [[$input getNet] getName]
        if {[dict exists $reset_nets $name] && [dict get $reset_nets $name] == $controlling} { return 1 }
    }
    return 0
}

proc first_stage {inst} { regexp {stage_q\\?\[0\\?\]} [$inst getName] }

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# A leaf holds about 24 flops spread over 40 um among other cells, so chains
# that take one whole leaf at a time double the scan wiring and cross the bank
# channels. The chains therefore visit the core in tiles of 21.6 um, in rows
# that alternate in direction. Within a tile the flops go leaf by leaf, the
# leaves in tree order, and within a leaf each next flop is the nearest.
proc nearest_order {flops cursor} {
    set items [lmap inst $flops { list $inst {*}[center $inst] }]
    set result {}
    lassign $cursor cx cy
    while {[llength $items]} {
        set best 0
        set best_gap -1
        set index 0
        foreach item $items {
            set gap [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
            if {$best_gap < 0 || $gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
            incr index
        }
        lassign [lindex $items $best] inst cx cy
        lappend result $inst
        set items [lreplace $items $best $best]
    }
    return $result
}

proc tile_order {order} {
    set tile [ord::microns_to_dbu 21.6]
    set leaf_rank [dict create]
    set tiles [dict create]
    set rank 0
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $leaf_rank $leaf]} { dict set leaf_rank $leaf [incr rank] }
        lassign [center $inst] x y
        set row [expr {$y / $tile}]
        set column [expr {$x / $tile}]
        dict lappend tiles [list $row [expr {$row % 2 ? -$column : $column}]] [list [dict get $leaf_rank $leaf] $inst]
    }

    set keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $tiles]]]
    set cursor [center [lindex $order 0]]
    set result {}
    foreach key $keys {
        set leaves [dict create]
        foreach entry [lsort -integer -index 0 [dict get $tiles $key]] {
            dict lappend leaves [lindex $entry 0] [lindex $entry 1]
        }
        dict for {leaf flops} $leaves {
            set flops [nearest_order $flops $cursor]
            lappend result {*}$flops
            set cursor [center [lindex $flops end]]
        }
    }
    return $result
}

# ------------------------------------------------------------------------------
# New chains
# ------------------------------------------------------------------------------
# Each domain keeps its chains. For each chain the flop that reset clears
# nearest its scan_out port is set aside as its last flop, and the rest of the
# domain's flops, in tree order, are cut into chains of equal length.
set domains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $order_chains $chain]
    set port ""
    set net [[[lindex $flops 0] findITerm CLK] getNet]
    while {$port eq ""} {
        foreach bterm [$net getBTerms] { set port [$bterm getName] }
        if {$port ne ""} break
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "no clock port above [[lindex $flops 0] getName]" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    dict lappend domains $port $chain
}

set new_chains [lrepeat $scan_chains {}]
dict for {port chains} $domains {
    set members [dict create]
    foreach chain $chains {
        foreach inst [lindex $order_chains $chain] { dict set members [$inst getName] 1 }
    }
    set cursor {0 0}
    set order {}
    tree_order [[$order_block findBTerm $port] getNet] cursor order
    set order [lmap inst $order {
        if {![dict exists $members [$inst getName]]} continue
        set inst
    }]
    if {[llength $order] != [dict size $members]} {
        error "tree order of $port reaches [llength $order] of [dict size $members] scan flops"
    }
    set order [tile_order $order]

    set candidates [lmap inst $order {
        if {[first_stage $inst] || ![reset_cleared $inst $reset_nets]} continue
        set inst
    }]
    puts "scan order: [llength $order] flops on $port, [llength $candidates] cleared by reset"
    set ends [dict create]
    foreach chain $chains {
        lassign [[$order_block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found px py
        set best -1
        set best_gap -1
        for {set index 0} {$index < [llength $candidates]} {incr index} {
            lassign [center [lindex $candidates $index]] x y
            set gap [expr {abs($x - $px) + abs($y - $py)}]
            if {$best_gap < 0 || $gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
        }
        if {$best < 0} { error "no flop that reset clears is left for scan chain $chain" }
        dict set ends $chain [lindex $candidates $best]
        set candidates [lreplace $candidates $best $best]
    }
    set taken [dict create]
    dict for {chain inst} $ends { dict set taken [$inst getName] 1 }
    set order [lmap inst $order {
        if {[dict exists $taken [$inst getName]]} continue
        set inst
    }]

    set count [llength $order]
    set start 0
    set part 0
    foreach chain $chains {
        set end [expr {($count * ($part + 1)) / [llength $chains]}]
        lset new_chains $chain [concat [lrange $order $start [expr {$end - 1}]] [list [dict get $ends $chain]]]
        set start $end
        incr part
    }
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------
# Every SI pin is taken off its net and joined to the QN net of its new
# predecessor. Nets made for the old stitch that now drive nothing go.
set changes_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $new_chains $chain]
    foreach inst $flops { [$inst findITerm SI] disconnect }

    set previous [[$order_block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst $order_block]
    }

    set buffer [$order_block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} { error "scan_out_buffer_$chain is missing" }
    set pin [$buffer findITerm A]
    $pin disconnect
    $pin connect $previous

    set changes [leaf_changes $flops]
    incr changes_after $changes
    puts [format "scan chain %2d: %5d flops, %4d leaf changes, last %s" $chain [llength $flops] $changes \
          [[lindex $flops end] getName]]
}

set removed 0
foreach net [$order_block getNets] {
    if {![string match *_scan_q [$net getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {!$loads} {
        odb::dbNet_destroy $net
        incr removed
    }
}
# Buffers and inverters that repair put on the old scan wires now drive
# nothing.
set again 1
while {$again} {
    set again 0
    foreach inst [$order_block getInsts] {
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}

puts "scan order: leaf changes along the chains $changes_before before, $changes_after after; $removed unused scan nets and buffers removed"
