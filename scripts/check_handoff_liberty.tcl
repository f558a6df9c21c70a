# ==============================================================================
# check_handoff_liberty.tcl : reads the hand-off timing models back
# ==============================================================================

set handoff  $::env(OPM_CHECK_HANDOFF)
set abstract [expr {[info exists ::env(OPM_CHECK_LEF)] ? $::env(OPM_CHECK_LEF) : "$handoff/opm.lef"}]
set models   $::env(OPM_CHECK_MODELS)
set failures 0

proc fail {message} {
    puts "check_handoff_liberty: FAIL $message"
    incr ::failures
}

# ------------------------------------------------------------------------------
# Signal pins of the abstract
# ------------------------------------------------------------------------------
set pins {}
set name {}
set channel [open $abstract]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { dict set pins $name 1 }
    if {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} { dict unset pins $name }
}
close $channel

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------
foreach corner $models {
    set file $handoff/opm_$corner.lib
    if {![file exists $file]} {
        fail "$file is missing"
        continue
    }
    if {[catch { read_liberty $file } message]} {
        fail "opm_$corner.lib does not read: $message"
        continue
    }
    set cell [get_lib_cells -quiet opm_$corner/opm]
    if {$cell eq ""} {
        fail "opm_$corner.lib has no cell opm in a library opm_$corner"
        continue
    }

    set inputs {}
    set outputs {}
    foreach pin [get_lib_pins opm_$corner/opm/*] {
        if {[$pin is_bus]} continue
        set port [get_name $pin]
        if {![dict exists $pins $port]} { fail "opm_$corner.lib has the pin $port, which the abstract lacks" }
        switch -- [get_property $pin direction] {
            input  { dict set inputs $port 1 }
            output { dict set outputs $port 1 }
        }
    }
    foreach port [dict keys $pins] {
        if {![dict exists $inputs $port] && ![dict exists $outputs $port]} {
            fail "opm_$corner.lib lacks the pin $port"
        }
    }

    set checked {}
    set driven {}
    foreach arcs [$cell timing_arc_sets] {
        switch -- [$arcs role] {
            setup          { dict set checked [[$arcs to] name] 1 }
            {Reg Clk to Q} { dict set driven [[$arcs to] name] 1 }
        }
    }
    foreach port [dict keys $outputs] {
        if {![dict exists $driven $port]} { fail "output $port has no clock arc in opm_$corner.lib" }
    }
    set unchecked {}
    foreach port [dict keys $inputs] {
        if {![dict exists $checked $port]} { lappend unchecked $port }
    }
    puts [format "check_handoff_liberty: opm_%s.lib %4d inputs, %4d without setup (%s ...), %4d outputs" \
        $corner [dict size $inputs] [llength $unchecked] [lrange $unchecked 0 3] [dict size $outputs]]
}

# ------------------------------------------------------------------------------
# Corner order of the clock-to-output delays
# ------------------------------------------------------------------------------
# Each model is written in a session with only its corner's Liberty loaded. A
# model written with several corners loaded takes the slow corner's delays, so
# the least and the largest clock-to-output delay of the models must rise from
# FF to TT to SS. The delays are the first entry of every cell_rise and
# cell_fall table of the clock edge arcs.
proc clock_to_output {file} {
    set least {}
    set most {}
    set edge 0
    set table 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*timing\s*\(} $line]} { set edge 0 }
        if {[regexp {^\s*timing_type\s*:\s*(rising|falling)_edge\s*;} $line]} { set edge 1 }
        if {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} { set table $edge; continue }
        if {$table && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
            if {$least eq "" || $value < $least} { set least $value }
            if {$most eq "" || $value > $most} { set most $value }
            set table 0
        }
    }
    close $channel
    list $least $most
}

set ordered {}
foreach corner {FF TT SS} {
    if {$corner ni $models || ![file exists $handoff/opm_$corner.lib]} continue
    lassign [clock_to_output $handoff/opm_$corner.lib] least most
    if {$least eq ""} {
        fail "opm_$corner.lib has no clock-to-output table"
        continue
    }
    puts [format "check_handoff_liberty: opm_%s.lib clock to output %7.2f to %7.2f" $corner $least $most]
    lappend ordered [list $corner $least $most]
}
foreach faster [lrange $ordered 0 end-1] slower [lrange $ordered 1 end] {
    lassign $faster fast_corner fast_least fast_most
    lassign $slower slow_corner slow_least slow_most
    if {!($fast_least < $slow_least && $fast_most < $slow_most)} {
        fail "clock to output of opm_$fast_corner.lib ($fast_least to $fast_most) is not below that of opm_$slow_corner.lib ($slow_least to $slow_most)"
    }
}

if {$failures} {
    puts "check_handoff_liberty: FAIL, $failures faults"
    exit 1
}
puts "check_handoff_liberty: PASS"
