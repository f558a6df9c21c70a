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

if {$failures} {
    puts "check_handoff_liberty: FAIL, $failures faults"
    exit 1
}
puts "check_handoff_liberty: PASS"
