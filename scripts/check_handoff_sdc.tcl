# ==============================================================================
# check_handoff_sdc.tcl : hand-off constraints against the project constraints
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

set handoff $::env(OPM_CHECK_HANDOFF)
set role    $::env(OPM_CHECK_ROLE)
set view    $::env(OPM_CHECK_VIEW)
set sdc     $::env(OPM_CHECK_SDC)
set table   $::env(OPM_CHECK_TABLE)
set label   [file tail $sdc]
set tolerance 1.0
set failures 0

proc fail {message} {
    puts "check_handoff_sdc: FAIL $message"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "check_handoff_sdc: FAIL $::label, $::failures faults"
        exit 1
    }
}

if {$role ni {reference standalone}} { error "check_handoff_sdc: unknown role $role" }
foreach input [list $handoff/opm.odb $handoff/opm.spef $sdc] {
    if {![file exists $input]} { fail "$input is missing" }
}
if {$role eq "standalone" && $view ne "model" && ![file exists $table]} { fail "the reference table $table is missing" }
finish

# ------------------------------------------------------------------------------
# Layout at SS
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $handoff/opm.odb
source $platform/setRC.tcl
read_spef $handoff/opm.spef

set block [ord::get_db_block]
set banks [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $macro_cell]]
if {[$block getName] ne "opm" || $banks != 16} { fail "opm.odb holds [$block getName] with $banks banks" }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
if {$role eq "reference"} {
    set ::clock_tree_built 1
    if {[catch { read_sdc $sdc } message]} { fail "$label does not read: $message" }
} else {

    # The handed-over file must read where the SDC procedures are absent, so any file
    # that it sources is a fault, and so is any warning. The messages are
    # captured here only, because the procedures' own captures would end one.
    if {[info commands at_mean_arrival] ne ""} { fail "the session already has the SDC procedures" }
    proc ::source {args} { error "$::label sources [lindex $args end]" }

    sta::redirect_string_begin
    set status [catch { read_sdc $sdc } message]
    set messages [sta::redirect_string_end]
    if {$status} { fail "$label does not read: $message" }
    foreach line [split $messages \n] {
        if {[regexp -nocase {warning|error} $line]} { fail "$label: [string trim $line]" }
    }
    if {[info commands at_mean_arrival] ne ""} { fail "$label defines the SDC procedures" }
}
finish

# ------------------------------------------------------------------------------
# Model constraints
# ------------------------------------------------------------------------------
# The models' constraints have no driving cells, so the clock latencies differ
# from those of the project constraints. They are held to the functional file
# instead, line for line without comments.
proc commands {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    lsearch -all -inline -not -regexp $lines {^\s*(#.*)?$}
}

if {$view eq "model"} {
    set expected [lsearch -all -inline -not -glob [commands $handoff/opm_func.sdc] set_driving_cell*]
    set actual [commands $sdc]
    if {$actual ne $expected} {
        foreach want $expected have $actual {
            if {$want ne $have} {
                fail "$label has '$have' where opm_func.sdc without driving cells has '$want'"
                break
            }
        }
    }
    finish
    puts "check_handoff_sdc: PASS $label, opm_func.sdc without driving cells, no file sourced"
    exit 0
}

# ------------------------------------------------------------------------------
# Port delays as timed
# ------------------------------------------------------------------------------
# The worst slacks, each clock's period, and the arrival and required time at
# every port per clock edge. A port entry holds rise early, rise late, fall
# early and fall late in ps. The slacks are taken first, so that the timing
# update prints nothing into a port's report.
set measured {}
dict set measured {slack setup} [list [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set measured {slack hold}  [list [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach clock [all_clocks] {
    dict set measured [list clock [get_name $clock]] [list [get_property $clock period]]
}
foreach port [get_ports *] {
    foreach kind {arrival required} {
        with_output_to_variable text [list report_$kind -digits 6 $port]
        foreach line [split [string trim $text \n] \n] {
            if {$line eq ""} continue
            if {![regexp {^\s*(?:\((\S+) ([\^v])\))?\s*r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
                fail "unparsed line for [get_name $port]: $line"
                continue
            }
            set key [list [get_name $port] $kind [expr {$clock eq "" ? "none" : "$clock $edge"}]]
            dict set measured $key [list $rise_early $rise_late $fall_early $fall_late]
        }
    }
}
finish

if {$role eq "reference"} {
    set target [open $table w]
    dict for {key values} $measured { puts $target [list $key $values] }
    close $target
    puts "check_handoff_sdc: reference of [dict size $measured] entries from $label"
    exit 0
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
set reference {}
set channel [open $table]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 2} {
        fail "unparsed line in $table: $line"
        continue
    }
    dict set reference {*}$line
}
close $channel
if {![dict size $reference]} { fail "$table is empty" }

set names {rise_early rise_late fall_early fall_late}
set worst 0.0
dict for {key values} $reference {
    if {![dict exists $measured $key]} {
        fail "$label lacks [join $key { }], which the project constraints give"
        continue
    }
    set actuals [dict get $measured $key]
    if {[llength $actuals] != [llength $values]} {
        fail "$label gives [join $key { }] as {$actuals}, the project constraints as {$values}"
        continue
    }
    foreach name [lrange $names 0 [llength $values]-1] expected $values actual $actuals {
        if {$expected eq "---" || $actual eq "---"} {
            if {$expected ne $actual} { fail "$label gives [join $key { }] $name as $actual, the project constraints as $expected" }
            continue
        }
        set gap [expr {abs($actual - $expected)}]
        set worst [expr {max($worst, $gap)}]
        if {$gap > $tolerance} {
            fail [format "%s gives %s %s as %.3f, which is %.3f ps from the project constraints" \
                $label [join $key { }] [expr {[llength $values] > 1 ? $name : "value"}] $actual $gap]
        }
    }
}
dict for {key values} $measured {
    if {![dict exists $reference $key]} { fail "$label adds [join $key { }], which the project constraints lack" }
}
finish
puts [format "check_handoff_sdc: PASS %s, %d entries within %.3f ps of the project constraints, no file sourced" \
    $label [dict size $measured] $worst]
