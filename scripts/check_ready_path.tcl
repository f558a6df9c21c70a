# ==============================================================================
# check_ready_path.tcl : ready flop input against its budget
# ==============================================================================
# Run in the layout tool with OPM_BUILD, OPM_THREADS and OPM_READY_BUDGET (ps).
# Reads the placed checkpoint and times it at SS with the functional SDC.
# OPM_READY_NO_PATH names sources that must not reach the ready flop at all.

source flow/settings.tcl
set_thread_count $threads
set budget $::env(OPM_READY_BUDGET)

# Placed design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db [expr {[info exists ::env(OPM_READY_DB)] ? $::env(OPM_READY_DB) : "$build/detail_place/opm.odb"}]
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Ready flop
set ready [get_cells -hierarchical {u_hazard.opd_req_ready*}]
if {[llength $ready] != 1} {
    puts "check_ready_path: FAIL, [llength $ready] cells match the ready flop"
    exit 1
}
set data_pin [get_pins -of_objects $ready -filter "lib_pin_name == D"]

# Worst arrival by source
set failed 0
set sources [list \
    port           [get_ports opd_req_valid] \
    tracker        [get_cells -hierarchical {u_hazard.*}] \
    set_registers  [get_cells -hierarchical {u_addr_gen.*}] \
    load_unload    [get_cells -hierarchical {u_ls_port.*}] \
    control        [get_cells -hierarchical {u_ctrl.*}]]
set no_path [expr {[info exists ::env(OPM_READY_NO_PATH)] ? $::env(OPM_READY_NO_PATH) : ""}]
foreach {label from} $sources {
    set path [lindex [find_timing_paths -from $from -to $data_pin -path_delay max] 0]
    if {$label in $no_path} {
        if {$path ne ""} {
            puts "check_ready_path: FAIL, a path from $label reaches the ready flop from [get_full_name [get_property $path startpoint]]"
            set failed 1
        } else {
            puts [format "ready path: %-14s none, as this revision requires" $label]
        }
        continue
    }
    if {$path eq ""} {
        puts "check_ready_path: FAIL, no path from $label"
        set failed 1
        continue
    }
    set arrival [expr {[get_property $path arrival]}]
    set verdict ok
    if {$arrival > $budget} {
        set verdict OVER
        set failed 1
    }
    puts [format "ready path: %-14s arrival %7.1f ps  budget %6.1f ps  %s  from %s" \
        $label $arrival $budget $verdict [get_full_name [get_property $path startpoint]]]
}

if {$failed} {
    puts "check_ready_path: FAIL"
    exit 1
}
puts "check_ready_path: passed"
