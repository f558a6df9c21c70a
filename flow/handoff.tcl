# ==============================================================================
# handoff.tcl : abstract and timing views of the final layout
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

set view    $::env(OPM_HANDOFF_VIEW)
set handoff $::env(OPM_HANDOFF)
set final   $build/finish

if {$view ni {abstract SS FF TT}} { error "handoff: unknown view $view" }
set inputs [expr {$view eq "abstract" ? [list $final/opm.odb] : [list $final/opm.odb $handoff/opm.spef $sdc_func]}]
foreach input $inputs {
    if {![file exists $input]} { error "handoff: $input is missing" }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef

if {$view eq "abstract"} {

    # --------------------------------------------------------------------------
    # Outline as rectangles
    # --------------------------------------------------------------------------
    read_db $final/opm.odb
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set points [[$block getDieAreaPolygon] getPoints]

    set upright {}
    foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $start x0 y0
        lassign $end x1 y1
        if {$x0 == $x1} { lappend upright [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
    }
    set levels [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set outline {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set crossings {}
        foreach edge $upright {
            lassign $edge x bottom top
            if {$bottom <= $low && $top >= $high} { lappend crossings $x }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend outline [lmap value [list $left $low $right $high] { expr {double($value) / $micron} }]
        }
    }

    # --------------------------------------------------------------------------
    # Abstract
    # --------------------------------------------------------------------------
    # The tool blocks every used layer over the whole bounding box, the notch
    # included. Each of those obstructions is cut to the rectangles of the L
    # outline, so that the twiddle generator keeps every layer in the notch.
    write_abstract_lef -bloat_occupied_layers $handoff/opm_box.lef

    set source [open $handoff/opm_box.lef]
    set target [open $handoff/opm.lef w]
    set in_obstruction 0
    set cut 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            puts $target $line
            continue
        }
        foreach rectangle $outline {
            lassign $rectangle left bottom right top
            set a [expr {max($x0, $left)}]
            set b [expr {max($y0, $bottom)}]
            set c [expr {min($x1, $right)}]
            set d [expr {min($y1, $top)}]
            if {$a < $c && $b < $d} { puts $target [format "%sRECT  %g %g %g %g ;" $indent $a $b $c $d] }
        }
        incr cut
    }
    close $source
    close $target
    file delete $handoff/opm_box.lef
    if {!$cut} { error "handoff: the abstract has no obstruction" }
    puts "handoff: opm.lef, $cut obstructions cut to [llength $outline] outline rectangles"

} else {

    # --------------------------------------------------------------------------
    # Timing model of one corner
    # --------------------------------------------------------------------------
    # Only this corner's Liberty is loaded, since with several corners the fast
    # model took the slow clock-to-output. The register file keeps its one
    # typical view at every corner.
    foreach lib $slow_libs {
        set corner_lib [string map [list _SS_ _${view}_] $lib]
        if {![file exists $corner_lib]} { error "handoff: $corner_lib is missing" }
        read_liberty $corner_lib
    }

    read_db $final/opm.odb
    set ::clock_tree_built 1

    # The driving cell would be counted into every arc of the model, so the
    # constraints are read without it.
    set model_sdc $handoff/opm_model.sdc
    set source [open $sdc_func]
    set target [open $model_sdc w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} { puts $target $line }
    }
    close $source
    close $target
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]

    source $platform/setRC.tcl
    read_spef $handoff/opm.spef

    write_timing_model -library_name opm_$view -cell_name opm $handoff/opm_$view.lib
}
