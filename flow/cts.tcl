# ==============================================================================
# cts.tcl : clock trees, ECO leaves and repair at both corners
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/detail_place/opm.odb -corners {slow fast} -timing -dont_use -layers

# ------------------------------------------------------------------------------
# ECO room
# ------------------------------------------------------------------------------
# Padding is a setting of the session and not of the database, so each stage
# that legalizes sets it again, or repair cells fill the room.
set_placement_padding -left $eco_room_sites -right $eco_room_sites -instances [get_cells $eco_room_cells]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Input buffers
# ------------------------------------------------------------------------------
source flow/input_buffers.tcl

set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![input_needs_buffer $bterm]} continue
    buffer_input $bterm input_buffer input_net
    incr port_buffers
}
puts "input buffers: $port_buffers"
detailed_placement

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um. The trunk runs on M5 at
# about 19, so the tree is balanced on M5's values.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Bank clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the 16 banks a macro tree of their own, clocked
# well ahead of the registers. Their rclk and wclk pins are taken off clk here
# and joined to the register tree's nearest leaf once it stands.
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_cell} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        lappend bank_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "bank clock pins taken off the tree: [llength $bank_pins]"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# LVT buffers throughout with a BUFx12f trunk. Skew is bounded to 30 ps so that
# the port registers stay within sign-off's 30 ps of the mean, and the sink slew
# aim at SS keeps the typical clock-pin slew under 60 ps. No way between two
# cells of the tree is longer than 60 um, since the wire sets the slew of the
# tree's own nets, which the sink aim does not hold.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_cts_config -sink_clustering_size 24 -sink_clustering_max_diameter 40
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers \
                     -max_skew 30 -max_slew 55 -no_gate_clones \
                     -distance_between_buffers 60
report_cts -out_file $build/cts/cts.rpt

# ------------------------------------------------------------------------------
# Leaf drivers
# ------------------------------------------------------------------------------
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Ungated leaves: nets reached from the clk port through buffers alone that
# drive register clock pins
set clk_leaves {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            incr sinks
        }
    }
    set driver [clock_driver $net]
    if {$sinks && $driver ne "NULL"} { lappend clk_leaves [list $net [$driver getInst]] }
}
puts "ungated clk leaves: [llength $clk_leaves]"
if {![llength $clk_leaves]} { error "no ungated clk leaf found for the banks" }

# ------------------------------------------------------------------------------
# Banks on the register tree
# ------------------------------------------------------------------------------
# Each bank's two clock pins load 50 fF, as much as 50 flops, so a bank gets a
# clock buffer of its own beside its pins. A BUFx6f gave them 74 ps at TT, and
# a BUFx12f 62 to 66 ps at SS against the clock-path limit of 63 ps, so the
# buffer is a BUFx16f, whose input loads the tree as a BUFx12f's does.
set banks {}
foreach entry $bank_pins {
    set inst [[lindex $entry 0] getInst]
    dict lappend banks [$inst getName] [lindex $entry 0]
}

set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
}

set bank_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set bank_count 0
dict for {name pins} $banks {
    set inst [$block findInst $name]
    set box [[lindex $pins 0] getBBox]
    set here [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    set best_distance 0
    foreach leaf $clk_leaves {
        lassign $leaf net driver
        set gap [distance $here [center $driver]]
        if {$best eq "" || $gap < $best_distance} {
            set best $driver
            set best_distance $gap
        }
    }
    set parent [[$best findITerm A] getNet]

    # The bank's write-data and read-address registers sit below its own
    # clock gates, which the tree places well above its leaves. The bank is
    # clocked from the net that feeds its write gate, at about their depth,
    # which spares the delay cells that its 50 ps input hold would otherwise
    # take on every pin. Of the write gate's regional copies the one nearest
    # the bank's pins serves.
    regsub {u_ram$} $name {u_write_gate.u_icg} gate_name
    set gate NULL
    foreach copy $clock_gates {
        set copy_name [$copy getName]
        set tail [string range $copy_name [string length $gate_name] end]
        if {![string equal -length [string length $gate_name] $gate_name $copy_name]} continue
        if {$tail ne "" && ![regexp {^_x\d+y\d+$} $tail]} continue
        if {$gate eq "NULL" || [distance $here [center $copy]] < [distance $here [center $gate]]} { set gate $copy }
    }
    if {$gate ne "NULL"} {
        set parent [[$gate findITerm CLK] getNet]
        set best $gate
    }

    # The buffer stands 1.5 um outside the pin edge of the bank.
    lassign [center $inst] bank_x
    set outward [expr {[lindex $here 0] < $bank_x ? -1 : 1}]
    set x [expr {[lindex $here 0] + $outward * [ord::microns_to_dbu 1.5]}]
    set buffer [odb::dbInst_create $block $bank_master "clkbuf_bank_$bank_count"]
    $buffer setLocation $x [lindex $here 1]
    $buffer setPlacementStatus PLACED
    set bank_net [odb::dbNet_create $block "clk_bank_$bank_count"]
    $bank_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $bank_net
    foreach pin $pins { $pin connect $bank_net }
    puts [format "bank %s: clock buffer %s on %s, beside %s (nearest leaf %.1f um)" $name [$buffer getName] \
        [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr bank_count
}

# ------------------------------------------------------------------------------
# ECO leaves
# ------------------------------------------------------------------------------
# The flops that the two ECOs change or join each get a leaf buffer of their
# own, a sibling of the leaf that the tree gave them, so that the new flops
# land on a leaf with spare fanout beside them and at the same tree depth.
set eco_flops {}
foreach inst [get_cells $eco_room_cells] {
    set db_inst [$block findInst [get_full_name $inst]]
    if {[regexp {^(SDF|DFF)} [[$db_inst getMaster] getName]]} { lappend eco_flops $db_inst }
}

set groups [dict create]
foreach flop $eco_flops {
    set net [[$flop findITerm CLK] getNet]
    dict lappend groups [$net getName] $flop
}

set eco_leaf 0
dict for {net_name flops} $groups {
    set net [$block findNet $net_name]
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts "ECO flops on $net_name keep their gate as leaf driver"
        continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set x 0
    set y 0
    foreach flop $flops {
        lassign [center $flop] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    set count [llength $flops]
    set leaf_net [odb::dbNet_create $block "clk_eco_leaf_$eco_leaf"]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clkbuf_eco_leaf_$eco_leaf"]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    foreach flop $flops {
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $leaf_net
    }
    puts "ECO leaf $eco_leaf: [$buffer getName] drives $count flops, taken from $net_name"
    incr eco_leaf
}

# ------------------------------------------------------------------------------
# Drivers of long clock nets
# ------------------------------------------------------------------------------
# The slew aim of the tree holds at register pins only, so the driver of each
# clock net that runs over 55 um to a load takes the strongest cell of its
# kind. So does the driver of each net that feeds a bank's clock buffer, whose
# input reached 62.8 ps at SS behind a BUFx6f leaf buffer.
set strongest [dict create BUF BUFx16f_ASAP7_75t_L ICG ICGx8DC_ASAP7_75t_L]
set span_limit [ord::microns_to_dbu 55.0]
set queue [list [[$block findBTerm clk] getNet]]
set seen [dict create]
set resized 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [clock_driver $net]
    set span 0
    set feeds_bank 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_bank_* [$inst getName]]} { set feeds_bank 1 }
        if {$driver ne "NULL"} {
            set span [expr {max($span, [distance [center $inst] [center [$driver getInst]]])}]
        }
        if {[regexp {^BUF} $master] || ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    if {$driver eq "NULL" || ($span <= $span_limit && !$feeds_bank)} continue
    set inst [$driver getInst]
    set kind [string range [[$inst getMaster] getName] 0 2]
    if {![dict exists $strongest $kind]} continue
    set target [dict get $strongest $kind]
    if {[[$inst getMaster] getName] eq $target} continue
    puts [format "clock net %s: %s %s to %s, %.1f um to its farthest load" [$net getName] [$inst getName] \
        [[$inst getMaster] getName] $target [ord::dbu_to_microns $span]]
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr resized
}
puts "clock net drivers sized up: $resized"
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Scan chains in tree order
# ------------------------------------------------------------------------------
source flow/scan_order.tcl

# ------------------------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair at SS and FF
# ------------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both. With ports timed from
# the mean arrival and 5% derates on a tree of about 290 ps, each register that
# takes an input straight from its pin needs about 40 ps of hold at SS, so the
# LVT delay cells, barred by the platform's pattern, are freed for hold alone.
# The scan enable is held by case analysis, which hides its net from the
# repair, so the hold is lifted while its tree is buffered for slew.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 5
set_dont_use $dont_use
relieve_west_band $west_band_density
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_checkpoint cts -verilog

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
write_reports cts -fields -skew -electrical
