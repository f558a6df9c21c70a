# ==============================================================================
# check_clocks.tcl : Vt mix, port register skew and insertion
# ==============================================================================
# Run in openroad; scripts/clock_setup.tcl lists the settings.

set check_name check_clocks
source scripts/clock_setup.tcl

set failures 0
proc fail {text} {
    global check_name failures
    incr failures
    puts "$check_name: FAIL, $text"
}

# ------------------------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------------------------
# Cells are counted by the master's suffix, without macros and the taps,
# fillers and decaps that carry no logic.
set max_slvt_share 0.35
set vt_count [dict create SL 0 L 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr vt_count $vt }
}
dict for {vt count} $vt_count {
    puts [format "$check_name: Vt %-4s %6d cells  %5.1f%%" [dict get {SL SLVT L LVT R RVT} $vt] $count [expr {100.0 * $count / max($cells, 1)}]]
}
set other [expr {$cells - [expr [join [dict values $vt_count] +]]}]
if {$other} { fail "$other cells carry no Vt suffix" }
set slvt_share [expr {double([dict get $vt_count SL]) / max($cells, 1)}]
if {$slvt_share > $max_slvt_share} {
    fail [format "SLVT is %.1f%% of %d cells, over %.0f%%" [expr {100 * $slvt_share}] $cells [expr {100 * $max_slvt_share}]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# A port register captures an input port or launches an output port. They are
# found through the logic between the port and the first flop, and each one's
# insertion is the capture clock's latency at its clock pin.
proc is_flop {inst} { regexp {^(DFF|SDF)} [[$inst getMaster] getName] }

set skipped {clk reg_clk rst_n reg_rst_n scan_en}
set registers [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in $skipped || [$bterm getSigType] in {POWER GROUND}} continue
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set forward [expr {[$bterm getIoType] eq "INPUT"}]
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] in {D SI Q QN}} { dict set registers [$inst getName] 1 }
                continue
            }
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend queue [$other getNet] }
            }
        }
    }
}
if {![dict size $registers]} { fail "no port registers found" }

# Names with escaped brackets do not match as patterns, so the timer's pins
# are taken from every cell and matched by their layout object. The scan
# input is timed too, because shift mode leaves the data input untimed.
set data_pins {}
foreach cell [get_cells *] {
    if {![dict exists $registers [[sta::sta_to_db_inst $cell] getName]]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in {D SI}} { lappend data_pins $pin }
    }
}
puts "$check_name: [dict size $registers] port registers with [llength $data_pins] data and scan inputs"

# Every port register stays within 30 ps of the mean insertion of its clock,
# the stricter of sign-off's two ASAP7 figures (5% of the period or 30 ps).
set max_deviation 30.0
dict for {corner tag} $corners {
    set insertion [dict create]
    foreach end [find_timing_paths -to $data_pins -scenes $corner -group_path_count [llength $data_pins] -endpoint_path_count 1] {
        set register [get_name [get_cells -of_objects [get_property $end endpoint]]]
        dict set insertion [get_property [$end target_clk] name] $register [expr {1e12 * [$end target_clk_delay]}]
    }
    if {![dict size $insertion]} { fail "no timed port registers at the $corner corner" }
    set timed [expr [join [lmap members [dict values $insertion] { dict size $members }] +]]
    puts "$check_name: $corner, $timed of [dict size $registers] port registers have a timed input in this mode"

    dict for {clock members} $insertion {
        set values [dict values $members]
        set mean [expr {[expr [join $values +]] / [llength $values]}]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set deviation [expr {max($high - $mean, $mean - $low)}]
        puts [format "$check_name: %-7s %-7s %5d port registers, insertion %7.1f to %7.1f ps, mean %7.1f, skew %6.1f ps" \
            $corner $clock [llength $values] $low $high $mean [expr {$high - $low}]]
        if {$deviation > $max_deviation} {
            set worst ""
            dict for {register value} $members { if {abs($value - $mean) == $deviation} { set worst $register } }
            fail [format "%s at %s: %s lies %.1f ps from the mean insertion of the port registers, over %.0f ps" \
                $clock $corner $worst $deviation $max_deviation]
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$clocks eq "ideal"} {
    puts "$check_name: ideal clocks, so insertion and skew hold only the SDC's latencies until the tree is built"
}
if {$failures} {
    puts "$check_name: FAIL, $failures findings"
    exit 1
}
puts "$check_name: PASS"
