# ==============================================================================
# clock_setup.tcl : layout, corners and clocks for the clock checks
# ==============================================================================
# Sourced in openroad with OPM_CHECK_DEF, OPM_CHECK_SDC, OPM_CHECK_CLOCKS
# (ideal or propagated) and, where they exist, OPM_CHECK_SPEF and
# OPM_CHECK_EXTRA_SDC.

set ::env(OPM_BUILD)   [expr {[info exists ::env(OPM_BUILD)] ? $::env(OPM_BUILD) : "build/opm"}]
set ::env(OPM_THREADS) 1
source flow/settings.tcl

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set def        [setting OPM_CHECK_DEF]
set sdc        [setting OPM_CHECK_SDC $sdc_func]
set extra_sdc  [setting OPM_CHECK_EXTRA_SDC]
set spef       [setting OPM_CHECK_SPEF]
set clocks     [setting OPM_CHECK_CLOCKS ideal]
foreach file [list $def $sdc {*}$extra_sdc {*}$spef] {
    if {![file exists $file]} {
        puts "$check_name: FAIL, $file does not exist"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
set corners {slow SS typical TT fast FF}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef

define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt {LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] {
                read_liberty -corner $corner $lib
            }
        }
    }
    # The register file has one typical view, used at every corner.
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

read_def $def
read_sdc $sdc
foreach file $extra_sdc { read_sdc $file }

# ------------------------------------------------------------------------------
# Clocks and parasitics
# ------------------------------------------------------------------------------
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    foreach corner [dict keys $corners] { read_spef -corner $corner $spef }
    set parasitics "SPEF $spef"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "$check_name: $def, [file tail $sdc], $clocks clocks, $parasitics"
