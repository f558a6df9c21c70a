# ==============================================================================
# check_floorplan.tcl : floorplan and scan targets of opm
# ==============================================================================
# Run in openroad with OPM_CHECK_DEF and OPM_CHECK_STAGE (floorplan, placed or
# eco, the final layout of the ECO revision).

set ::env(OPM_BUILD)   [expr {[info exists ::env(OPM_BUILD)] ? $::env(OPM_BUILD) : "build/opm"}]
set ::env(OPM_THREADS) 1
source flow/settings.tcl

set def   $::env(OPM_CHECK_DEF)
set stage $::env(OPM_CHECK_STAGE)
if {$stage ni {floorplan placed eco}} {
    puts "check_floorplan: FAIL, unknown stage $stage"
    exit 1
}
if {![file exists $def]} {
    puts "check_floorplan: FAIL, $def does not exist"
    exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $def

set block [ord::get_db_block]
set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}
proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The L is the die's bounding box less the rectangle above and right of the
# polygon's inner corner.
lassign [box_um [$block getDieArea]] die_x0 die_y0 side top
set corner {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [um [$point getX]]
    set y [um [$point getY]]
    if {$x > $die_x0 && $x < $side && $y > $die_y0 && $y < $top} { set corner [list $x $y] }
}
if {[llength $corner] != 2} {
    fail "the die is not an L with one inner corner"
    lassign [list [expr {$side / 2}] [expr {$top / 2}]] half_x half_y
} else {
    lassign $corner half_x half_y
}
set notch   [list $half_x $half_y $side $top]
set l_area  [expr {$side * $top - ($side - $half_x) * ($top - $half_y)}]
if {abs($half_x - $side / 2.0) > 0.01 || abs($half_y - $top / 2.0) > 0.01} {
    fail "the notch is not the northeast quarter (corner at $half_x $half_y)"
}
puts [format "outline: %.2f x %.2f um, L of %.1f um2" $side $top $l_area]
if {abs($side - $box_side) > 0.001 || abs($top - $box_side) > 0.001} {
    fail [format "the box is %.2f x %.2f um, not the fixed %.2f um square" $side $top $box_side]
}

# ------------------------------------------------------------------------------
# Utilization of the L
# ------------------------------------------------------------------------------
# Taps and, on the final layout, filler cells are not counted.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "utilization: %.2f%% of the L (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]
if {$stage eq "floorplan"} {
    set target [expr {100.0 * $target_utilization}]
    if {abs($utilization - $target) > 0.5} { fail [format "utilization %.2f%% misses the target of %.0f%%" $utilization $target] }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "$name is turned to [dict get {R90 W R180 S R270 E MX FS MXR90 FE MYR90 FW} $orient]; only N and FN are allowed"
    }
    set edge_gap  [expr {min($x0 - $die_x0, $y0 - $die_y0, $side - $x1, $top - $y1)}]
    set notch_gap [expr {hypot(max(0.0, $half_x - $x1), max(0.0, $half_y - $y1))}]
    if {$edge_gap < $macro_margin - 0.001}  { fail [format "%s lies %.2f um from the die edge" $name $edge_gap] }
    if {$notch_gap < $macro_margin - 0.001} { fail [format "%s lies %.2f um from the notch" $name $notch_gap] }
}
if {$macro_count != 16} { fail "$macro_count macros, not 16" }
puts "macros: $macro_count checked for orientation and keep-outs"

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------
set intruders 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    if {[overlap [box_um [$inst getBBox]] $notch] > 0} {
        incr intruders
        if {$intruders <= 5} { fail "[$inst getName] lies in the notch" }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlap [box_um $shape] $notch] > 0} {
                incr intruders
                if {$intruders <= 5} { fail "a [$net getName] strap on [[$shape getTechLayer] getName] enters the notch" }
            }
        }
    }
}

# Routed wires are read from the DEF's NETS section, since the database gives
# no wire box here. A wire that enters the notch, which the die's north and
# east edges close, has a point inside it. A '*' repeats the coordinate of
# the point before.
set micron  [$block getDefUnits]
set notch_x [expr {round($half_x * $micron)}]
set notch_y [expr {round($half_y * $micron)}]
set scan {
    /^NETS / { nets = 1; next }
    /^END NETS/ { ended = 1; exit }
    !nets { next }
    $1 == "-" { name = $2 }
    {
        for (i = 1; i + 2 <= NF; i++) {
            if ($i != "(") continue
            if ($(i + 1) != "*") x = $(i + 1)
            if ($(i + 2) != "*") y = $(i + 2)
            points++
            if (x + 0 > nx && y + 0 > ny && !(name in seen)) { seen[name] = 1; print "INSIDE " name }
        }
    }
    END { print "POINTS " points + 0 " " ended + 0 }
}
set wire_points 0
set ended 0
foreach line [split [exec awk -v nx=$notch_x -v ny=$notch_y $scan $def] \n] {
    if {[regexp {^INSIDE (\S+)} $line -> name]} {
        incr intruders
        if {$intruders <= 5} { fail "wires of $name enter the notch" }
    } elseif {[regexp {^POINTS (\d+) (\d+)} $line -> wire_points ended]} {
    } elseif {$line ne ""} {
        fail "unread line from the DEF scan: $line"
    }
}
if {!$ended} { fail "$def has no complete NETS section" }
puts "notch: $wire_points points of routed wires read"
puts "notch: $intruders cells, straps or wires inside"

# ------------------------------------------------------------------------------
# Pin sides and layers
# ------------------------------------------------------------------------------
set sides {}
foreach pattern {opd_* wb_*}            { dict set sides $pattern west }
foreach pattern {ls_*}                  { dict set sides $pattern south }
foreach pattern {reg_* clk rst_n scan_*} { dict set sides $pattern east }
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    dict for {pattern edge} $sides { if {$want eq "" && [string match $pattern $name]} { set want $edge } }
    if {$want eq ""} {
        fail "port $name belongs to no edge"
        continue
    }
    set found ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            if {$x0 <= $die_x0 + 0.001} {
                set found west
            } elseif {$y0 <= $die_y0 + 0.001 && $x1 <= $half_x} {
                set found south
            } elseif {$x1 >= $side - 0.001 && $y1 <= $half_y} {
                set found east
            } else {
                set found [format "(%.2f, %.2f)" $x0 $y0]
            }
            set layers [expr {$want eq "south" ? $south_pin_layers : $west_pin_layers}]
            if {$layer ni $layers} { fail "port $name is on $layer, not on $layers" }
        }
    }
    if {$found ne $want} {
        incr misplaced
        if {$misplaced <= 10} { fail "port $name lies at $found, not on the $want edge" }
    }
}
puts "pins: [llength [$block getBTerms]] ports, $misplaced off their edge"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
if {![regexp {^M([1-9])-M([1-9])$} $signal_layers -> lowest highest] || $lowest < 1 || $highest != 7} {
    fail "signals route on $signal_layers; they must stay within M1 to M7 and reach M7"
}
foreach line [split [exec awk {
    /^NETS / { nets = 1; next }
    /^END NETS/ { exit }
    !nets { next }
    $1 == "-" { name = $2 }
    {
        for (i = 1; i < NF; i++) {
            if (($i == "ROUTED" || $i == "NEW" || $i == "FIXED") && $(i + 1) ~ /^M[89]$/ && !(name in seen)) {
                seen[name] = 1
                print "ABOVE " name " " $(i + 1)
            }
        }
    }
} $def] \n] {
    if {[regexp {^ABOVE (\S+) (\S+)} $line -> name layer]} {
        fail "net $name routes on $layer"
    } elseif {$line ne ""} {
        fail "unread line from the DEF scan: $line"
    }
}
puts "routing layers: $signal_layers"

if {$stage eq "floorplan"} {
    if {[llength $failures]} {
        puts "check_floorplan: FAIL, [llength $failures] findings"
        exit 1
    }
    puts "check_floorplan: floorplan passed"
    exit 0
}

# ------------------------------------------------------------------------------
# Region density
# ------------------------------------------------------------------------------
# Density is the cell area whose centre lies in a region over the row area of
# that region.
set regions [dict create \
    west_band  [list 0 0 $west_band $top] \
    hub        [list $west_band $south_band $half_x $half_y] \
    south_band [list $west_band 0 $half_x $south_band] \
    northwest  [list $west_band $half_y $half_x $top] \
    southeast  [list $half_x 0 [expr {$side - $east_band}] $half_y] \
    east_band  [list [expr {$side - $east_band}] 0 $side $half_y]]
set row_area  [dict map {name box} $regions { expr 0.0 }]
set cell_in   [dict map {name box} $regions { expr 0.0 }]
foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    dict for {name box} $regions { dict set row_area $name [expr {[dict get $row_area $name] + [overlap $row_box $box]}] }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    dict for {name box} $regions {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            dict set cell_in $name [expr {[dict get $cell_in $name] + ($x1 - $x0) * ($y1 - $y0)}]
            break
        }
    }
}
dict for {name box} $regions {
    set area [dict get $row_area $name]
    if {$area <= 0} { fail "$name has no rows to place in" }
    set density [expr {$area > 0 ? [dict get $cell_in $name] / $area : 0.0}]
    puts [format "density: %-10s %6.1f%% of %8.1f um2" $name [expr {100 * $density}] $area]
    if {$density > $max_region_density} { fail [format "%s is %.1f%% dense, over %.0f%%" $name [expr {100 * $density}] [expr {100 * $max_region_density}]] }
}

# ------------------------------------------------------------------------------
# Hub contents
# ------------------------------------------------------------------------------
# Besides taps, the hub holds the fenced cells and the buffers and inverters
# that repair put on their nets.
proc crossbar_cell {inst} {
    foreach pattern $::hub_cells { if {[string match $pattern [$inst getName]]} { return 1 } }
    return 0
}
proc serves_crossbar {inst} {
    set seen {}
    set queue [list $inst]
    while {[llength $queue] && [dict size $seen] < 256} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $current} continue
                if {[crossbar_cell $neighbour]} { return 1 }
                if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$neighbour getMaster] getName]]} { lappend queue $neighbour }
            }
        }
    }
    return 0
}
lassign [dict get $regions hub] hx0 hy0 hx1 hy1
set crossbar 0
set strangers 0
foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < $hx0 || $x >= $hx1 || $y < $hy0 || $y >= $hy1} continue
    set master [[$inst getMaster] getName]
    if {[crossbar_cell $inst]} {
        incr crossbar
    } elseif {![regexp {^(TAPCELL|FILLER)} $master] && !([regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master] && [serves_crossbar $inst])} {
        incr strangers
        if {$strangers <= 5} { fail "[$inst getName] ($master) lies in the hub" }
    }
}
if {$crossbar == 0} { fail "the hub holds no fenced cell" }
puts "hub: $crossbar fenced cells, $strangers others"

# ------------------------------------------------------------------------------
# ECO room
# ------------------------------------------------------------------------------
# Each flop named for ECO room keeps its padding free on both sides in its row.
# In the ECO revision (stage eco) the room holds the ECO's own cells, so it is
# not checked there.
if {$stage eq "eco"} {
    puts "eco room: holds the ECO cells in this revision, not checked"
} else {
    set rows [$block getRows]
    set site_width [expr {[llength $rows] ? [um [[[lindex $rows 0] getSite] getWidth]] : 0.054}]
    set room [expr {$eco_room_sites * $site_width - 0.001}]
    set row_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set eco_count 0
    foreach pattern $eco_room_cells {
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            incr matched
            incr eco_count
            set box [$inst getBBox]
            set left 1000000000
            set right 1000000000
            foreach entry [dict get $row_cells [$box yMin]] {
                lassign $entry x0 x1 other
                if {$other eq $inst} continue
                if {$x1 <= [$box xMin]} { set left [expr {min($left, [$box xMin] - $x1)}] }
                if {$x0 >= [$box xMax]} { set right [expr {min($right, $x0 - [$box xMax])}] }
            }
            if {[um $left] < $room || [um $right] < $room} {
                fail [format "%s has %.2f um free on the left and %.2f on the right, under %.2f" [$inst getName] [um $left] [um $right] $room]
            }
        }
        if {!$matched} { fail "no cell matches the ECO room pattern $pattern" }
    }
    puts "eco room: $eco_count cells checked"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain is walked from its scan_in port through the SI pins to its
# scan_out port. Chain 15 holds the reg_clk flops, chains 0 to 14 the clk flops.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
proc next_stop {net} {
    # Repair may put buffer trees or inverter pairs on a chain, so every branch
    # through buffers and inverters is searched; returns {kind object}.
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 4096} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    if {[llength $found] != 1} { return [list none [llength $found]] }
    return [lindex $found 0]
}

set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set plain_flops 0
foreach inst [$block getInsts] { if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr plain_flops } }
if {$plain_flops} { fail "$plain_flops flops are not scan flops" }

set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    while {1} {
        lassign [next_stop $net] kind object
        if {$kind ne "flop"} break
        incr length
        set last $object
        dict set clocks [clock_port [[$object findITerm CLK] getNet]] 1
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_flops} { set kind none; break }
    }
    if {$kind ne "port" || $object ne "scan_out\[$chain\]"} {
        fail "chain $chain stops after $length flops without reaching scan_out\[$chain\] ($kind $object)"
    }
    set want [expr {$chain == $scan_chains - 1 ? "reg_clk" : "clk"}]
    if {[dict keys $clocks] ne [list $want]} { fail "chain $chain is clocked by [dict keys $clocks], not by $want alone" }
    if {$last ne "" && [regexp {stage_q\\?\[0\\?\]} [$last getName]]} { fail "chain $chain ends on the first synchronizer stage [$last getName]" }
    lappend lengths $length
    incr chained $length
    puts [format "scan chain %2d: %5d flops on %s" $chain $length [dict keys $clocks]]
}
if {$chained != $scan_flops} { fail "the chains hold $chained of $scan_flops scan flops" }
# The ECOs stitch their few new flops into the chains beside their neighbours,
# so in the ECO revision the core chains may differ by up to 8 flops.
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {$stage eq "eco" ? 8 : 1}]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > $spread} {
    fail "chains 0 to 14 are unbalanced: [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
    puts "check_floorplan: FAIL, [llength $failures] findings"
    exit 1
}
puts "check_floorplan: placed design passed"
