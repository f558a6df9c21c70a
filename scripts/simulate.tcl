# ==============================================================================
# simulate.tcl : four-state simulation under a time limit, for the own checks
# ==============================================================================
# Sourced by check_xprop.tcl and check_handshake_reset.tcl.
# simulate LIMIT FILE_LIST TOP LOG runs the command of OPM_SIMULATE_4STATE on
# the list and returns its exit code, which is 124 where the limit stopped it.

proc simulate {limit list top log} {
    set status [catch {exec timeout $limit {*}$::env(OPM_SIMULATE_4STATE) -f $list --top $top > $log 2>@1} result options]
    if {!$status} { return 0 }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} { return [lindex $code 2] }
    return 1
}
