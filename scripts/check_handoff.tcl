# ==============================================================================
# check_handoff.tcl : reads the hand-off layout and netlist views back
# ==============================================================================

source flow/settings.tcl

set handoff  $::env(OPM_CHECK_HANDOFF)
set abstract [expr {[info exists ::env(OPM_CHECK_LEF)] ? $::env(OPM_CHECK_LEF) : "$handoff/opm.lef"}]
set failures 0

proc fail {message} {
    puts "check_handoff: FAIL $message"
    incr ::failures
}

foreach view [list $abstract $handoff/opm.v $handoff/opm.spef $handoff/opm.gds $handoff/opm.odb $handoff/opm.def] {
    if {![file exists $view]} { fail "$view is missing" }
}
if {$failures} { exit 1 }

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $handoff/opm.v
link_design opm

set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set cells [llength [get_cells *]]
set banks [llength [get_cells -filter "ref_name == $macro_cell" *]]
puts "check_handoff: netlist has $cells cells, $banks banks and [llength $ports] ports"
if {$banks != 16} { fail "the netlist has $banks banks" }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
read_spef $handoff/opm.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "no parasitic annotation report" }

# A driver without a load has no wire, so it has no parasitics either.
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> driver]} continue
    set net [get_nets -of_objects [get_pins $driver]]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $driver
    } else {
        incr unloaded
    }
}
if {[llength $missing]} { fail "[llength $missing] loaded drivers have no parasitics: [lrange $missing 0 4]" }
puts "check_handoff: parasitics on every loaded driver, $unloaded drivers without a load"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
read_lef $abstract
set master [[ord::get_db] findMaster opm]
if {$master eq "NULL"} {
    fail "$abstract has no macro opm"
    exit 1
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

set pins {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
    } else {
        lappend pins [$term getName]
    }
}
set pins [lsort $pins]
foreach port $ports {
    if {$port ni $pins} { fail "port $port is missing from the abstract" }
}
foreach pin $pins {
    if {$pin ni $ports} { fail "pin $pin of the abstract is no port of the netlist" }
}
if {[lsort $supplies] ne {VDD VSS}} { fail "the abstract has the supplies {$supplies}" }

# Butterfly buses west, load/unload port south, register port, clocks,
# resets and scan east below the notch
proc edge_of {name} {
    switch -glob -- $name {
        opd_* - wb_* { return west }
        ls_*         { return south }
        default      { return east }
    }
}
set sides {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set box  [$term getBBox]
    switch -- [edge_of $name] {
        west  { set placed [expr {[$box xMin] == 0}] }
        south { set placed [expr {[$box yMin] == 0}] }
        east  { set placed [expr {[$box xMax] == $width && [$box yMax] <= $height / 2}] }
    }
    if {!$placed} {
        fail [format "pin %s lies at (%.3f %.3f), off the %s edge" $name \
            [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] [edge_of $name]]
    }
    dict incr sides [edge_of $name]
}
puts "check_handoff: abstract has [llength $pins] pins ($sides) and the supplies $supplies"

# The northeast quarter is left to the twiddle generator.
set blocked {}
set in_notch 0
foreach obstruction [$master getObstructions] {
    dict set blocked [[$obstruction getTechLayer] getName] 1
    if {[$obstruction xMax] > $width / 2 && [$obstruction yMax] > $height / 2} { incr in_notch }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $blocked $layer]} { fail "the abstract has no obstruction on $layer" }
}
if {$in_notch} { fail "$in_notch obstructions of the abstract reach into the notch" }
puts "check_handoff: obstructions on [dict size $blocked] layers, none in the notch"

if {$failures} {
    puts "check_handoff: FAIL, $failures faults"
    exit 1
}
puts "check_handoff: PASS"
