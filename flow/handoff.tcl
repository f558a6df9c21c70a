# ==============================================================================
# handoff.tcl : abstract, constraint and timing views of a revision
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

set view     $::env(OPM_HANDOFF_VIEW)
set handoff  $::env(OPM_HANDOFF)
set final    $::env(OPM_FINAL)
set revision $::env(OPM_REVISION)

switch -- $view {
    abstract        { set inputs [list $final/opm.odb] }
    func - shift    { set inputs [list $final/opm.odb $final/opm.spef constraints/opm_$view.sdc] }
    SS - FF - TT    { set inputs [list $final/opm.odb $handoff/opm.spef $handoff/opm_model.sdc] }
    default         { error "handoff: unknown view $view" }
}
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

} elseif {$view in {func shift}} {

    # --------------------------------------------------------------------------
    # Constraints of one mode, resolved on the layout at SS
    # --------------------------------------------------------------------------
    foreach lib $slow_libs { read_liberty $lib }
    read_db $final/opm.odb
    source $platform/setRC.tcl
    read_spef $final/opm.spef
    set ::clock_tree_built 1

    # The parasitics are read first, so the reference registers are chosen on
    # the extracted tree, as sign-off chooses them.
    set project_sdc constraints/opm_$view.sdc
    read_sdc $project_sdc

    set source [open $project_sdc]
    set lines [split [string trimright [read $source] \n] \n]
    close $source

    # Project banner
    set rules [lsearch -all -regexp $lines {^# =+$}]
    if {[llength $rules] < 2 || [lindex $rules 0] != 0} { error "handoff: $project_sdc has no banner" }
    set title [lindex $lines 1]
    set lines [lrange $lines [lindex $rules 1]+1 end]

    # Each edge that the SDC procedures found is written out with its clock and its
    # reference register, and the lines that load and call them go.
    set edges {}
    set body {}
    set clocks_at 0
    foreach line $lines {
        if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} continue
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            lassign [set ::$name] clock_flag clock_name pin_flag pin
            if {$clock_flag ne "-clock" || $pin_flag ne "-reference_pin" || $pin eq ""} {
                error "handoff: $clock has no reference register in this layout: [set ::$name]"
            }
            dict set edges "{*}\$$name" "-clock $clock_name -reference_pin \[get_pins {[get_full_name $pin]}\]"
            continue
        }
        set line [string map $edges $line]
        if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}} $line]} { error "handoff: $project_sdc keeps a call of the SDC procedures or an expansion: $line" }
        if {$line eq "" && [lindex $body end] eq ""} continue
        lappend body $line
        if {[string match create_clock* $line]} { set clocks_at [llength $body] }
    }
    if {!$clocks_at} { error "handoff: $project_sdc creates no clock" }
    if {![dict size $edges]} { error "handoff: $project_sdc resolves no port delay" }

    # The SDC procedures propagate the clocks itself, so the written file must say so.
    set body [linsert $body $clocks_at \
        "" \
        "# The clock tree is built, so the port delays count from the propagated" \
        "# clock at their reference registers." \
        "set_propagated_clock \[all_clocks\]"]

    set rule "# [string repeat = 78]"
    set header [list $rule $title $rule \
        "# Written by flow/handoff.tcl from $project_sdc on the layout" \
        "# $final/opm.odb (revision $revision) with its parasitics at SS."]

    set target [open $handoff/opm_$view.sdc w]
    puts $target [join [concat $header $body] \n]
    close $target

    # The driving cell would be counted into every arc of the timing models, so
    # their constraints leave it out.
    if {$view eq "func"} {
        set model_header [list $rule "# opm_model.sdc : functional constraints of the timing models" $rule \
            {*}[lrange $header 3 end] \
            "# As opm_func.sdc, without the driving cells."]
        set model_body [lsearch -all -inline -not -glob $body set_driving_cell*]
        set target [open $handoff/opm_model.sdc w]
        puts $target [join [concat $model_header $model_body] \n]
        close $target
    }
    puts "handoff: opm_$view.sdc with [dict size $edges] resolved clock edges"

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
    source $platform/setRC.tcl
    read_spef $handoff/opm.spef
    read_sdc $handoff/opm_model.sdc

    write_timing_model -library_name opm_$view -cell_name opm $handoff/opm_$view.lib
}
