# ==============================================================================
# clock_gates.tcl : one clock gate copy per region of its registers
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/global_place/opm.odb

set block [ord::get_db_block]
set side  [ord::microns_to_dbu $gate_region_side]

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# ------------------------------------------------------------------------------
# Registers of each gate by region
# ------------------------------------------------------------------------------
# A gate's loads are grouped by the region in which global placement put them.
# A region with fewer loads than the setting joins the group whose centre
# lies nearest, if that is within a region's side, and otherwise makes a group
# of its own. Such regions are taken largest first. A gate whose loads stay in
# one group keeps its place and its net.
proc load_groups {gate side minimum} {
    set regions [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set here [center [$iterm getInst]]
        set region [format "x%dy%d" [expr {[lindex $here 0] / $side}] [expr {[lindex $here 1] / $side}]]
        dict lappend regions $region [list $iterm $here]
    }

    set groups [dict create]
    set strays [dict create]
    dict for {region loads} $regions {
        if {[llength $loads] >= $minimum} {
            dict set groups $region $loads
        } else {
            dict set strays $region $loads
        }
    }
    if {![dict size $groups]} { return [dict create all [concat {*}[dict values $regions]]] }

    set centres [dict create]
    dict for {region loads} $groups {
        dict set centres $region [centroid [lmap load $loads { lindex $load 1 }]]
    }
    set order [lsort -stride 2 -index 0 $strays]
    set order [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $order]
    foreach {home loads} $order {
        set here [centroid [lmap load $loads { lindex $load 1 }]]
        set best $home
        set best_gap $side
        dict for {region centre} $centres {
            set gap [distance $here $centre]
            if {$gap <= $best_gap} {
                set best $region
                set best_gap $gap
            }
        }
        dict lappend groups $best {*}$loads
        if {$best eq $home} { dict set centres $home $here }
    }
    return $groups
}

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------
# Each copy takes the gate's clock, enable and test enable nets and drives a
# gated clock net of its own. The group nearest the gate keeps the gate and
# its net, and every gate of a split stands at the centre of its registers,
# where detailed placement legalizes it.
set by_name [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { dict set by_name [$inst getName] $inst }
}
set gates [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]

set report [open $build/clock_gates/clock_gates.rpt w]
set copies 0
set split 0
foreach gate $gates {
    set groups [load_groups $gate $side $gate_region_sinks]
    if {[dict size $groups] < 2} continue
    incr split

    set home [center $gate]
    set kept ""
    dict for {region loads} $groups {
        set gap [distance $home [centroid [lmap load $loads { lindex $load 1 }]]]
        if {$kept eq "" || $gap < $kept_gap} {
            set kept $region
            set kept_gap $gap
        }
    }

    set clock_net  [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net   [[$gate findITerm SE] getNet]
    set gated_net  [[$gate findITerm GCLK] getNet]
    set line [format "%-48s %4d loads:" [$gate getName] [llength [concat {*}[dict values $groups]]]]
    dict for {region loads} $groups {
        set place [centroid [lmap load $loads { lindex $load 1 }]]
        if {$region eq $kept} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
            [$copy findITerm CLK] connect $clock_net
            [$copy findITerm ENA] connect $enable_net
            [$copy findITerm SE] connect $test_net
            set net [odb::dbNet_create $block "[$gated_net getName]_$region"]
            $net setSigType [$gated_net getSigType]
            [$copy findITerm GCLK] connect $net
            foreach load $loads {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set width  [[$copy getMaster] getWidth]
        set height [[$copy getMaster] getHeight]
        $copy setLocation [expr {[lindex $place 0] - $width / 2}] [expr {[lindex $place 1] - $height / 2}]
        $copy setPlacementStatus PLACED
        append line [format " %s %d%s" $region [llength $loads] [expr {$region eq $kept ? " (gate)" : ""}]]
    }
    puts $report $line
}
puts $report "clock gates: [llength $gates] before, [expr {[llength $gates] + $copies}] after, $split split"
close $report
puts "clock gates: [llength $gates] before, [expr {[llength $gates] + $copies}] after, $split split, $copies copies"

global_connect

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_checkpoint clock_gates
