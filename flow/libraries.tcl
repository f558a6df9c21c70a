# ==============================================================================
# libraries.tcl : SS Liberty files of the cells that opm maps to
# ==============================================================================
# Sourced by the layout settings, the synthesis script and the equivalence jobs.

# The LVT sequential, buffer and logic libraries, then the SLVT buffer and
# logic libraries, and the register file's view last. Flops and clock gates
# therefore come from LVT alone, and the first file sets the time unit.
proc slow_liberty_files {platform} {
    set libraries {}
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
    }
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
    }
    lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
    return $libraries
}
