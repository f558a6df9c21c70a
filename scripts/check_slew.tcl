# ==============================================================================
# check_slew.tcl : slew at every pin of the clock tree
# ==============================================================================
# Run in openroad; scripts/clock_setup.tcl lists the settings.

set check_name check_slew
set ::env(OPM_CHECK_CLOCKS) propagated
source scripts/clock_setup.tcl

# ------------------------------------------------------------------------------
# Clock-path limit of the SDC
# ------------------------------------------------------------------------------
# Without one, the worst typical slew is held to sign-off's ASAP7 figure.
set sdc_limit ""
foreach file [list $sdc {*}$extra_sdc] {
    foreach line [split [read [set channel [open $file]]][close $channel] \n] {
        if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
        foreach word [regexp -all -inline {\S+} $line] {
            if {[string is double -strict $word]} {
                set sdc_limit [expr {$sdc_limit eq "" ? $word : min($sdc_limit, $word)}]
                break
            }
        }
    }
}
set typical_limit 60.0

# OPM_CHECK_SLEW_LIST lists every pin over that slew (ps) at each corner.
set list_limit [setting OPM_CHECK_SLEW_LIST]

# ------------------------------------------------------------------------------
# Pins of the clock tree
# ------------------------------------------------------------------------------
# The tree is walked from each clock port through buffers, inverters, gates
# and muxes to the clock pins of flops, clock gates' outputs and macros.
set tree_pins {}
set sinks 0
set queue {}
foreach port {clk reg_clk} { lappend queue [[[ord::get_db_block] findBTerm $port] getNet] }
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        lappend tree_pins [$iterm getName /]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            incr sinks
            continue
        }
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_pins [$output getName /]
                lappend queue [$output getNet]
            }
        }
    }
}
puts "$check_name: [llength $tree_pins] clock tree pins, $sinks of them clock pins of flops and macros"

# Names with escaped brackets do not match as patterns, so the timer's pins
# are taken from every cell and matched by their layout object.
set wanted [dict create]
set tree_insts [dict create]
foreach name $tree_pins {
    dict set wanted $name 1
    dict set tree_insts [string range $name 0 [string last / $name]-1] 1
}
set timer_pins {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $tree_insts [$inst getName]]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $wanted "[$inst getName]/[get_property $pin lib_pin_name]"]} { lappend timer_pins $pin }
    }
}
if {[llength $timer_pins] != [llength $tree_pins]} {
    puts "$check_name: FAIL, [llength $timer_pins] of [llength $tree_pins] clock tree pins found in the timer"
    exit 1
}

# ------------------------------------------------------------------------------
# Slew by corner
# ------------------------------------------------------------------------------
set failures 0
dict for {corner tag} $corners {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $timer_pins {
        set name [get_full_name $pin]
        sta::redirect_string_begin
        report_slews -scenes $corner -digits 2 $pin
        set text [sta::redirect_string_end]
        set slew 0.0
        foreach {-> value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] { set slew [expr {max($slew, $value)}] }
        if {$list_limit ne "" && $slew > $list_limit} {
            puts [format "$check_name: %-7s %8.1f ps at %s" $corner $slew $name]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$sdc_limit ne "" && $slew > $sdc_limit} {
            incr over
            if {$over <= 5} { puts [format "$check_name: %s at %s: %.1f ps, over the SDC's clock-path limit of %s ps" $name $corner $slew $sdc_limit] }
        }
    }
    puts [format "$check_name: %-7s worst clock-pin slew %8.1f ps at %s" $corner $worst $worst_pin]
    if {$over} {
        incr failures
        puts "$check_name: FAIL, $over clock tree pins over the SDC's clock-path limit of $sdc_limit ps at $corner"
    }
    if {$corner eq "typical" && $worst > $typical_limit} {
        incr failures
        puts [format "$check_name: FAIL, worst typical slew %.1f ps is over sign-off's ASAP7 figure of %.0f ps" $worst $typical_limit]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$sdc_limit eq ""} { puts "$check_name: [file tail $sdc] sets no clock-path limit (set_max_transition -clock_path)" }
if {$failures} {
    puts "$check_name: FAIL, $failures findings"
    exit 1
}
puts "$check_name: PASS"
