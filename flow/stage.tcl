# ==============================================================================
# stage.tcl : loading, checkpoints and reports of the layout stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------
# With -corners slow no corners are defined, so the slow libraries load into
# the default corner. -clock_tree is for stages after the tree is built: the
# port budgets come from its mean arrival and the clocks are propagated.
proc load_design {input args} {
    set corners    {}
    set timing     0
    set clock_tree 0
    set dont_use   0
    set layers     0
    while {[llength $args]} {
        set args [lassign $args option]
        switch -- $option {
            -corners    { set args [lassign $args corners] }
            -timing     { set timing 1 }
            -clock_tree { set clock_tree 1 }
            -dont_use   { set dont_use 1 }
            -layers     { set layers 1 }
            default     { error "load_design: unknown option $option" }
        }
    }

    set_thread_count $::threads

    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::macro_lef

    switch -- $corners {
        {} {}
        slow {
            foreach lib $::slow_libs { read_liberty $lib }
        }
        {slow fast} {
            define_corners slow fast
            foreach lib $::slow_libs { read_liberty -corner slow $lib }
            foreach lib $::fast_libs { read_liberty -corner fast $lib }
        }
        default { error "load_design: unknown corners $corners" }
    }

    if {[file extension $input] eq ".v"} {
        read_verilog $input
        link_design opm
    } else {
        read_db $input
    }

    if {$clock_tree} { set ::clock_tree_built 1 }
    if {$timing} {
        read_sdc $::sdc_func
        if {$clock_tree} { set_propagated_clock [all_clocks] }
        source $::platform/setRC.tcl
    }
    if {$dont_use} { set_dont_use $::dont_use }
    if {$layers} { set_routing_layers -signal $::signal_layers -clock $::clock_layers }
}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
# -remove_cells also writes the netlist, without the cells it lists.
proc write_checkpoint {stage args} {
    set verilog      0
    set remove_cells {}
    while {[llength $args]} {
        set args [lassign $args option]
        switch -- $option {
            -verilog      { set verilog 1 }
            -remove_cells { set args [lassign $args remove_cells]; set verilog 1 }
            default       { error "write_checkpoint: unknown option $option" }
        }
    }

    set directory $::build/$stage
    write_db  $directory/opm.odb
    write_def $directory/opm.def
    if {[llength $remove_cells]} {
        write_verilog -remove_cells $remove_cells $directory/opm.v
    } elseif {$verilog} {
        write_verilog $directory/opm.v
    }
}

# ------------------------------------------------------------------------------
# Places and scan nets
# ------------------------------------------------------------------------------
# Centre of a cell's box, and the Manhattan distance of two such points, in
# database units
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Net of a scan flop's QN output, made where the output has none
proc scan_output_net {inst block} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain is walked from its scan_in port along SI pins. Repair may have put
# buffers or inverter pairs on the scan wires, which the walk passes. A scan
# net reaches exactly one SI pin or scan-out port.
proc scan_next {net} {
    set found {}
    set queue [list $net]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set copy [lindex $queue $index]
        foreach bterm [$copy getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$copy getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    if {[llength $found] != 1} { error "scan net [$net getName] reaches [llength $found] scan inputs" }
    return [lindex $found 0]
}

# The flops of one chain in shift order
proc scan_chain_flops {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "no port scan_in\[$chain\]" }
    set net [$port getNet]
    set flops {}
    while {1} {
        lassign [scan_next $net] kind object
        if {$kind eq "port"} break
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { error "scan chain $chain stops at [$object getName]" }
        if {[llength $flops] > 100000} { error "scan chain $chain does not end" }
    }
    if {$object ne "scan_out\[$chain\]"} { error "scan chain $chain ends at $object" }
    return $flops
}

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------
# Every gap in every row gets filler of the Vt beside it, and the taps stay.
proc fill_and_connect {} {
    filler_placement $::fill_cells
    check_placement -verbose
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc write_figures {file} {
    set figures [open $file w]
    puts $figures [format "setup_wns_ps  %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $figures [format "setup_tns_ps  %10.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $figures [format "hold_wns_ps   %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $figures
}

# The parasitics are the caller's to set before the reports are written.
proc write_reports {stage args} {
    set hold_paths 10
    set fields     {}
    set skew       0
    set electrical 0
    while {[llength $args]} {
        set args [lassign $args option]
        switch -- $option {
            -hold_paths { set args [lassign $args hold_paths] }
            -fields     { set fields {-fields {fanout cap slew}} }
            -skew       { set skew 1 }
            -electrical { set electrical 1 }
            default     { error "write_reports: unknown option $option" }
        }
    }

    set reports $::build/$stage
    report_checks -path_delay max -group_path_count 10 {*}$fields -digits 1 > $reports/setup.rpt
    report_checks -path_delay min -group_path_count $hold_paths -digits 1 > $reports/hold.rpt
    if {$skew} {
        report_clock_skew > $reports/skew.rpt
        report_clock_skew -hold >> $reports/skew.rpt
    }
    if {$electrical} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
    }
    report_design_area > $reports/area.rpt
    write_figures $reports/figures.rpt
}

# ------------------------------------------------------------------------------
# West band
# ------------------------------------------------------------------------------
# The west band holds the lanes' port registers, and hold repair puts most of
# its delay cells on their paths. A delay cell may stand anywhere on its path,
# so while the band is over the given density, delay cells of the band north
# of the hub, nearest its east edge first, move 3 um east of it into the
# northwest quadrant. The caller legalizes. Density counts the cells whose
# centre lies in the band over the band's row area, as the floorplan check.
proc relieve_west_band {target} {
    set block [ord::get_db_block]
    set band  [ord::microns_to_dbu $::west_band]
    set north [ord::microns_to_dbu [expr {$::box_side / 2.0}]]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min([$box xMax], $band) - [$box xMin]}]
        if {$width > 0} { set rows [expr {$rows + double($width) * [$box dy]}] }
    }
    set cells 0.0
    set movable {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x >= $band} continue
        set area [expr {double([$box dx]) * [$box dy]}]
        set cells [expr {$cells + $area}]
        if {[string match HB* [$master getName]] && [$inst getPlacementStatus] eq "PLACED" \
                && ([$box yMin] + [$box yMax]) / 2 >= $north} {
            lappend movable [list $inst $x $area]
        }
    }
    set before [expr {$cells / $rows}]
    set moved 0
    foreach entry [lsort -integer -decreasing -index 1 $movable] {
        if {$cells / $rows <= $target} break
        lassign $entry inst x area
        $inst setLocation [expr {$band + [ord::microns_to_dbu 3.0]}] [[$inst getBBox] yMin]
        set cells [expr {$cells - $area}]
        incr moved
    }
    puts [format "west band: %.1f%% dense, %d delay cells moved east, %.1f%% before legalizing" \
        [expr {100 * $before}] $moved [expr {100 * $cells / $rows}]]
}
