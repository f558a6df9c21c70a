# ==============================================================================
# eco.tcl : register cones of a new netlist on the routed database
# ==============================================================================

set eco_block [ord::get_db_block]
set eco_db    [ord::get_db]

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------
# The flat netlist of synthesis holds one instance per statement with one pin
# per line. Escaped names lose their backslash and closing blank.
proc read_synth_netlist {path} {
    set ::synth_master [dict create]
    set ::synth_pins   [dict create]
    set ::synth_driver [dict create]
    set in [open $path r]
    set inst ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s+(\w+)\s+(\S+)\s+\($} $line -> master name]} {
            set inst [string trimleft $name \\]
            dict set ::synth_master $inst $master
            dict set ::synth_pins $inst {}
        } elseif {$inst ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin connection]} {
            # A bus pin takes a concatenation, most significant bit first.
            if {[regexp {^\{(.*)\}$} [string trim $connection] -> bits]} {
                set bits [split [string map {" " ""} $bits] ,]
                set index [llength $bits]
                set pairs {}
                foreach bit $bits { lappend pairs "$pin\[[incr index -1]\]" $bit }
            } else {
                set pairs [list $pin $connection]
            }
            foreach {name net} $pairs {
                set net [string trimleft [string trim $net] \\]
                if {$net eq ""} continue
                dict lappend ::synth_pins $inst $name $net
                if {[pin_is_output $master $name]} { dict set ::synth_driver $net [list $inst $name] }
            }
        } elseif {[string match {*);*} $line]} {
            set inst ""
        }
    }
    close $in
    puts "eco: [dict size $::synth_master] cells read from $path"
}

proc pin_is_output {master pin} {
    if {![info exists ::pin_output($master/$pin)]} {
        set db_master [$::eco_db findMaster $master]
        if {$db_master eq "NULL"} { error "no cell $master in the libraries" }
        set mterm [$db_master findMTerm $pin]
        if {$mterm eq "NULL"} { error "cell $master has no pin $pin" }
        set ::pin_output($master/$pin) [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    return $::pin_output($master/$pin)
}

proc synth_inputs {inst} {
    set master [dict get $::synth_master $inst]
    set inputs {}
    foreach {pin net} [dict get $::synth_pins $inst] {
        if {![pin_is_output $master $pin]} { lappend inputs $pin $net }
    }
    return $inputs
}

proc synth_net {inst pin} {
    foreach {name net} [dict get $::synth_pins $inst] {
        if {$name eq $pin} { return $net }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Names and cell kinds
# ------------------------------------------------------------------------------
# The database keeps the brackets of escaped names behind a backslash.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} { $::eco_block findInst [db_name $name] }

# The function of a cell is its name without drive strength and Vt.
proc cell_function {master} {
    if {[regexp {^([A-Z0-9]+?)x[0-9p]+} $master -> function]} { return $function }
    return $master
}

proc is_register {master} { regexp {^(DFF|SDF|ICG|fakeregfile)} $master }
proc is_buffer   {master} { regexp {^(BUF|HB)} $master }

# Register name without the suffix that synthesis appends
proc register_name {name} { regsub {\$_\w+$} $name {} }

# ------------------------------------------------------------------------------
# Database nets
# ------------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Repair and the input ports put buffers on nets, which do not change logic.
proc net_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![is_buffer [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

# The net and its copies behind buffers
proc net_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend copies $out }
        }
    }
    return $copies
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------
# Every net gets the values that it takes over random samples of the
# registers, macros and ports, the same sample for a start point of the same
# name in both netlists. A net of the new netlist whose values a database net
# repeats carries the same signal, short of a rare difference, which the
# equivalence check then finds.
set signature_width 2048
set signature_mask  [expr {(1 << $signature_width) - 1}]
set signature_start [dict create]
expr {srand(20431)}
interp recursionlimit {} 20000

proc start_signature {key} {
    if {![dict exists $::signature_start $key]} {
        set value 0
        for {set word 0} {$word < $::signature_width / 16} {incr word} {
            set value [expr {($value << 16) | int(rand() * 65536)}]
        }
        dict set ::signature_start $key $value
    }
    dict get $::signature_start $key
}

# Liberty function of an output pin as a Tcl expression over the array in
proc cell_expression {master pin} {
    if {![info exists ::cell_expression($master/$pin)]} {
        set function [[[sta::find_liberty_cell $master] find_liberty_port $pin] function]
        if {$function eq ""} { error "cell $master has no function on $pin" }
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} expression
        set expression [string map {* & + | ! ~} $expression]
        regsub -all {(^|[^A-Za-z0-9_)])1([^A-Za-z0-9_(]|$)} $expression {\1$::signature_mask\2} expression
        set ::cell_expression($master/$pin) $expression
    }
    return $::cell_expression($master/$pin)
}

proc evaluate {master pin inputs} {
    array set in $inputs
    expr "([cell_expression $master $pin]) & \$::signature_mask"
}

proc synth_signature {net} {
    if {[dict exists $::synth_values $net]} { return [dict get $::synth_values $net] }
    if {![dict exists $::synth_driver $net]} {
        set value [start_signature port/$net]
    } else {
        lassign [dict get $::synth_driver $net] inst pin
        set master [dict get $::synth_master $inst]
        if {[is_register $master]} {
            set value [start_signature [register_name $inst]/$pin]
        } else {
            set inputs {}
            foreach {name input} [synth_inputs $inst] { lappend inputs $name [synth_signature $input] }
            set value [evaluate $master $pin $inputs]
        }
    }
    dict set ::synth_values $net $value
    return $value
}

proc db_signature {net} {
    if {[dict exists $::db_values $net]} { return [dict get $::db_values $net] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        set key [expr {$bterm eq "" ? "undriven/[$net getName]" : "port/[$bterm getName]"}]
        set value [start_signature $key]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[is_register $master]} {
            set name [string map {\\[ [ \\] ]} [$inst getName]]
            set value [start_signature [register_name $name]/$pin]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set input [$iterm getNet]
                lappend inputs [[$iterm getMTerm] getName] [expr {$input eq "NULL" ? 0 : [db_signature $input]}]
            }
            set value [evaluate $master $pin $inputs]
        }
    }
    dict set ::db_values $net $value
    return $value
}

# The support of a net is a mask with one random bit set for each register,
# macro and port in its input cone. A signature match must have the same
# support, which rejects a net that differs from another only in a case too
# rare for the samples, such as an OR with a rarely true term.
set support_bits [dict create]

proc support_bit {key} {
    if {![dict exists $::support_bits $key]} {
        dict set ::support_bits $key [expr {1 << int(rand() * 256)}]
    }
    dict get $::support_bits $key
}

proc synth_support {net} {
    if {[dict exists $::synth_supports $net]} { return [dict get $::synth_supports $net] }
    if {![dict exists $::synth_driver $net]} {
        set value [support_bit port/$net]
    } else {
        lassign [dict get $::synth_driver $net] inst pin
        if {[is_register [dict get $::synth_master $inst]]} {
            set value [support_bit [register_name $inst]/$pin]
        } else {
            set value 0
            foreach {name input} [synth_inputs $inst] { set value [expr {$value | [synth_support $input]}] }
        }
    }
    dict set ::synth_supports $net $value
    return $value
}

proc db_support {net} {
    if {[dict exists $::db_supports $net]} { return [dict get $::db_supports $net] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        set value [support_bit [expr {$bterm eq "" ? "undriven/[$net getName]" : "port/[$bterm getName]"}]]
    } else {
        set inst [$driver getInst]
        if {[is_register [[$inst getMaster] getName]]} {
            set name [string map {\\[ [ \\] ]} [$inst getName]]
            set value [support_bit [register_name $name]/[[$driver getMTerm] getName]]
        } else {
            set value 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set value [expr {$value | [db_support [$iterm getNet]]}]
            }
        }
    }
    dict set ::db_supports $net $value
    return $value
}

# Database nets by signature, over every net simulated so far. A signal that
# is nearly constant over the samples is left out, because its signature
# says too little.
proc index_signatures {} {
    set ::db_by_signature [dict create]
    set floor [expr {$::signature_width / 64}]
    dict for {net value} $::db_values {
        set ones [popcount $value]
        if {$ones < $floor || $ones > $::signature_width - $floor} continue
        set net [net_source $net]
        if {![dict exists $::db_by_signature $value]} { dict set ::db_by_signature $value $net }
    }
    puts "eco: [dict size $::db_values] database nets simulated, [dict size $::db_by_signature] signatures indexed"
}

proc popcount {value} {
    string length [string map {0 ""} [format %llb $value]]
}

# ------------------------------------------------------------------------------
# Matching
# ------------------------------------------------------------------------------
# A net of the new netlist maps to the database net that carries the same
# signal: the same port, the output of the register of the same name, the
# output of a cell of the same function on the same nets, or a net with the
# same signature. An empty result means that the logic is new.
proc map_net {net} {
    if {[dict exists $::net_map $net]} { return [dict get $::net_map $net] }
    if {![dict exists $::synth_driver $net]} {
        set bterm [$::eco_block findBTerm $net]
        if {$bterm eq "NULL"} { error "net $net of the new netlist has no driver and no port" }
        set result [$bterm getNet]
    } else {
        lassign [dict get $::synth_driver $net] inst pin
        set master [dict get $::synth_master $inst]
        if {[is_register $master]} {
            set db_inst [find_inst $inst]
            if {$db_inst eq "NULL"} { error "register $inst of the new netlist is not in the database" }
            set result [net_source [[$db_inst findITerm $pin] getNet]]
        } elseif {[is_buffer $master]} {
            set result [map_net [synth_net $inst A]]
        } else {
            set result ""
            set db_inst [match_cell $inst]
            if {$db_inst ne "NULL"} {
                set result [[$db_inst findITerm $pin] getNet]
            } else {
                set value [synth_signature $net]
                if {[dict exists $::db_by_signature $value]} {
                    set candidate [dict get $::db_by_signature $value]
                    if {[synth_support $net] == [db_support $candidate]} { set result $candidate }
                }
            }
        }
    }
    dict set ::net_map $net $result
    return $result
}

# Cells whose inputs may be taken in any order
proc symmetric {function} { regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[2-5]$|^MAJ$} $function }

proc match_cell {inst} {
    set master [dict get $::synth_master $inst]
    set function [cell_function $master]
    set inputs {}
    foreach {pin net} [synth_inputs $inst] {
        set mapped [map_net $net]
        if {$mapped eq ""} { return NULL }
        lappend inputs $pin $mapped
    }
    if {![llength $inputs]} { return NULL }
    set wanted [lsort [lmap {pin mapped} $inputs { set mapped }]]

    lassign $inputs first_pin first_net
    foreach copy [net_copies $first_net] {
        foreach iterm [$copy getITerms] {
            if {![$iterm isInputSignal]} continue
            set candidate [$iterm getInst]
            if {[cell_function [[$candidate getMaster] getName]] ne $function} continue
            set nets {}
            foreach {pin mapped} $inputs {
                set candidate_net [[$candidate findITerm $pin] getNet]
                lappend nets [expr {$candidate_net eq "NULL" ? "" : [net_source $candidate_net]}]
            }
            if {$nets eq [lmap {pin mapped} $inputs { set mapped }]} { return $candidate }
            if {[symmetric $function] && [lsort $nets] eq $wanted} { return $candidate }
        }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Copying
# ------------------------------------------------------------------------------
# The database net that a new cell input joins. A port's own net keeps its
# single input buffer, so the cell joins the buffer's output.
proc eco_net {net} {
    set mapped [map_net $net]
    if {$mapped eq ""} {
        copy_cell [lindex [dict get $::synth_driver $net] 0]
        set mapped [dict get $::net_map $net]
    }
    if {[llength [$mapped getBTerms]]} {
        foreach iterm [$mapped getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
        }
    }
    return $mapped
}

proc new_net {} {
    set net [odb::dbNet_create $::eco_block [format "%s_net_%d" $::eco_prefix [incr ::eco_net_count]]]
    lappend ::eco_touched [$net getName]
    return $net
}

proc copy_cell {inst} {
    set master [dict get $::synth_master $inst]
    set db_master [$::eco_db findMaster $master]
    set cell [odb::dbInst_create $::eco_block $db_master [format "%s_cell_%d" $::eco_prefix [incr ::eco_cell_count]]]
    lappend ::eco_cells $cell
    foreach {pin net} [dict get $::synth_pins $inst] {
        if {[pin_is_output $master $pin]} {
            set out [new_net]
            [$cell findITerm $pin] connect $out
            dict set ::net_map $net $out
        }
    }
    foreach {pin net} [synth_inputs $inst] {
        [$cell findITerm $pin] connect [eco_net $net]
    }
    return $cell
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers of the new netlist that the database lacks, and flops of the
# database that the new netlist lacks. Synthesis names a register with a
# suffix for its kind of enable and reset, which a changed register can
# change: such a flop takes the new name.
proc register_changes {} {
    set flops [dict create]
    foreach inst [$::eco_block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        dict set flops [register_name [string map {\\[ [ \\] ]} [$inst getName]]] $inst
    }
    set added {}
    set kept [dict create]
    dict for {inst master} $::synth_master {
        if {![regexp {^DFF} $master]} continue
        set name [register_name $inst]
        dict set kept $name 1
        if {[find_inst $inst] ne "NULL"} continue
        if {[dict exists $flops $name]} {
            set flop [dict get $flops $name]
            lappend ::eco_renamed [$flop getName]
            puts "eco: [$flop getName] renamed $inst"
            $flop rename [db_name $inst]
        } else {
            lappend added $inst
        }
    }
    set removed {}
    dict for {name flop} $flops {
        if {![dict exists $kept $name]} { lappend removed $flop }
    }
    list $added $removed
}

# A new flop is the scan twin of its synthesized flop. It takes the clock
# and scan enable nets of its anchor, a changed register on the same clock,
# and enters the anchor's chain just ahead of it, so the chain keeps its
# last flop.
proc add_flop {inst anchor} {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $::synth_master $inst] -> drive flavour
    set master [$::eco_db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} { error "no scan twin for $inst" }
    set flop [odb::dbInst_create $::eco_block $master [db_name $inst]]
    lappend ::eco_cells $flop
    set location [$anchor getLocation]
    $flop setLocation [lindex $location 0] [lindex $location 1]
    $flop setPlacementStatus PLACED

    foreach pin {CLK SE} {
        set net [[$anchor findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        lappend ::eco_touched [$net getName]
    }
    set out [new_net]
    [$flop findITerm QN] connect $out
    dict set ::net_map [synth_net $inst QN] $out

    set scan_pin [$anchor findITerm SI]
    set scan_net [$scan_pin getNet]
    [$flop findITerm SI] connect $scan_net
    $scan_pin disconnect
    $scan_pin connect $out
    lappend ::eco_touched [$scan_net getName]
    puts "eco: added $inst on [[[$anchor findITerm CLK] getNet] getName], scan ahead of [$anchor getName]"
    return $flop
}

# A removed flop leaves its chain: the pin that took its output takes its
# scan input.
proc remove_flop {flop} {
    set scan_net [[$flop findITerm SI] getNet]
    foreach copy [net_copies [[$flop findITerm QN] getNet]] {
        foreach iterm [$copy getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
                $iterm disconnect
                $iterm connect $scan_net
                lappend ::eco_touched [$scan_net getName]
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend ::eco_scan_hops [$inst getName] }
                puts "eco: removed [$flop getName], [$inst getName] takes its scan input"
            }
        }
    }
    set data [[[$flop findITerm D] getNet] getName]
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend ::eco_touched [$net getName] }
    }
    lappend ::eco_removed [$flop getName]
    odb::dbInst_destroy $flop
    return $data
}

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
# Whether a net's input cone reaches one of the given registers, in the new
# netlist or in the database
proc synth_reaches {net registers} {
    if {[dict exists $::synth_reach $net]} { return [dict get $::synth_reach $net] }
    set result 0
    if {[dict exists $::synth_driver $net]} {
        set inst [lindex [dict get $::synth_driver $net] 0]
        if {[is_register [dict get $::synth_master $inst]]} {
            set result [dict exists $registers $inst]
        } else {
            foreach {pin input} [synth_inputs $inst] {
                if {[synth_reaches $input $registers]} { set result 1; break }
            }
        }
    }
    dict set ::synth_reach $net $result
    return $result
}

proc db_reaches {net registers} {
    if {[dict exists $::db_reach $net]} { return [dict get $::db_reach $net] }
    set result 0
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_register [[$inst getMaster] getName]]} {
            set result [dict exists $registers [$inst getName]]
        } else {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[db_reaches [$iterm getNet] $registers]} { set result 1; break }
            }
        }
    }
    dict set ::db_reach $net $result
    return $result
}

# A register changes where its input carries another signature in the new
# netlist than in the database, or reads a flop that is added or removed. The
# second rule catches a change too rare for the samples, such as a count that
# must reach 15. Outputs, macro inputs and clock gate enables must keep their
# signatures, since only register inputs are taken over.
proc changed_registers {added removed} {
    set ::synth_reach [dict create]
    set ::db_reach    [dict create]
    set new_flops [dict create]
    foreach inst $added { dict set new_flops $inst 1 }
    set old_flops [dict create]
    foreach flop $removed { dict set old_flops [$flop getName] 1 }

    set changed {}
    set fixed {}
    dict for {inst master} $::synth_master {
        if {![is_register $master]} continue
        set db_inst [find_inst $inst]
        if {$db_inst eq "NULL"} continue
        foreach {pin net} [synth_inputs $inst] {
            if {$pin in {CLK rclk wclk SE}} continue
            set db_net [[$db_inst findITerm $pin] getNet]
            set db_value [expr {$db_net eq "NULL" ? 0 : [db_signature $db_net]}]
            if {[synth_signature $net] eq $db_value && ![synth_reaches $net $new_flops]
                && ($db_net eq "NULL" || ![db_reaches $db_net $old_flops])} continue
            if {[regexp {^DFF} $master]} { lappend changed $inst } else { lappend fixed $inst/$pin }
        }
    }
    foreach bterm [$::eco_block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
        if {[synth_signature [$bterm getName]] ne [db_signature [$bterm getNet]]} { lappend fixed [$bterm getName] }
    }
    if {[llength $fixed]} { error "the new netlist changes what only registers may change: [lrange $fixed 0 9]" }
    return $changed
}

# The changed registers take the outputs of their new cones. New flops come
# first, so that the cones can read them, and removed flops leave their
# chains. The old inputs are kept in eco_dead for the sweep.
proc take_cones {} {
    set ::net_map       [dict create]
    set ::synth_values  [dict create]
    set ::db_values     [dict create]
    set ::synth_supports [dict create]
    set ::db_supports    [dict create]
    set ::eco_cells     {}
    set ::eco_touched   {}
    set ::eco_removed   {}
    set ::eco_renamed   {}
    set ::eco_scan_hops {}
    set ::eco_net_count  0
    set ::eco_cell_count 0

    lassign [register_changes] added removed
    set changed [changed_registers $added $removed]
    if {![llength $changed]} { error "no register input differs from the database" }
    index_signatures
    puts "eco: changed registers: [lsort $changed]"

    # A new flop's anchor is a changed register or a flop on an ECO leaf, of
    # the same clock, and one on an ECO leaf where there is one.
    set leaf_flops {}
    foreach inst [$::eco_block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        if {![string match clk_eco_leaf_* [[[$inst findITerm CLK] getNet] getName]]} continue
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        if {[dict exists $::synth_master $name]} { lappend leaf_flops $name }
    }
    foreach inst $added {
        set clock [synth_net $inst CLK]
        set anchor NULL
        foreach other [concat $changed $leaf_flops] {
            if {[synth_net $other CLK] ne $clock} continue
            set candidate [find_inst $other]
            if {$anchor eq "NULL"} { set anchor $candidate }
            if {[string match clk_eco_leaf_* [[[$candidate findITerm CLK] getNet] getName]]} {
                set anchor $candidate
                break
            }
        }
        if {$anchor eq "NULL"} { error "no changed register shares the clock of $inst" }
        add_flop $inst $anchor
    }

    set dead {}
    foreach inst $changed {
        set flop [find_inst $inst]
        set pin [$flop findITerm D]
        set old [$pin getNet]
        set target [eco_net [synth_net $inst D]]
        $pin disconnect
        $pin connect $target
        lappend ::eco_touched [$target getName]
        if {$old ne "NULL"} {
            lappend ::eco_touched [$old getName]
            lappend dead [$old getName]
        }
    }
    foreach inst $added {
        [[find_inst $inst] findITerm D] connect [eco_net [synth_net $inst D]]
    }

    set removed_names [lmap flop $removed { $flop getName }]
    foreach flop $removed { lappend dead [remove_flop $flop] }
    set ::eco_dead $dead

    puts "eco: [llength $changed] changed registers, [llength $added] added, [llength $removed] removed"
    puts "eco: [llength $::eco_cells] cells added"
    list $changed $added $removed_names
}

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------
# Logic that drives nothing goes, net by net back from the given nets, up to
# registers, macros and ports. The sweep waits until the new cells have taken
# the nearest copies of their nets, so that the buffers of the old cone can
# serve them.
proc sweep {names} {
    set removed 0
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$::eco_block findNet $name]
        if {$net eq "NULL" || [net_loads $net]} continue
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[is_register [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                lappend names [[$iterm getNet] getName]
                lappend ::eco_touched [[$iterm getNet] getName]
            }
            lappend ::eco_removed [$inst getName]
            odb::dbInst_destroy $inst
            incr removed
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    return $removed
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# A new cell starts halfway between the mean place of the drivers of its
# inputs and that of the loads of its output, clock nets aside, and then
# legalizes to the nearest free site. Cells that only meet other new cells
# follow in later passes.
proc seed_places {cells} {
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach cell $cells {
            if {[$cell getPlacementStatus] eq "PLACED"} continue
            set sides {}
            foreach direction {input output} {
                set x 0
                set y 0
                set count 0
                foreach iterm [$cell getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
                    if {[$iterm isInputSignal] != ($direction eq "input")} continue
                    set others {}
                    foreach other [$net getITerms] {
                        if {$other eq $iterm || [$other isInputSignal] == ($direction eq "input")} continue
                        lappend others [$other getInst]
                    }
                    foreach inst $others {
                        if {![$inst isPlaced]} continue
                        lassign [$inst getLocation] ox oy
                        set x [expr {$x + $ox}]
                        set y [expr {$y + $oy}]
                        incr count
                    }
                }
                if {$count} { lappend sides [expr {$x / $count}] [expr {$y / $count}] }
            }
            if {[llength $sides] == 2} {
                $cell setLocation {*}$sides
                $cell setPlacementStatus PLACED
            } elseif {[llength $sides] == 4} {
                lassign $sides in_x in_y out_x out_y
                $cell setLocation [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}]
                $cell setPlacementStatus PLACED
            }
        }
    }
    foreach cell $cells {
        if {![$cell isPlaced]} { error "no place found for [$cell getName]" }
    }
}

# A new cell starts at the mean of all its pins, so one whose late input
# comes from far off can stand well away from that input's path, and ECO A's
# cells before the ready flop stood up to 60 um from it. The new cells on the
# worst path into a pin move, a few times over, to the midpoint of the cells
# before and after them on that path. The caller legalizes.
proc straighten_path {pin cells rounds} {
    set new [dict create]
    foreach cell $cells { dict set new [$cell getName] 1 }
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set points [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] points]
        set chain {}
        foreach point $points {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
            if {[lindex $chain end] ne $inst} { lappend chain $inst }
        }
        set moved 0
        for {set index 1} {$index < [llength $chain] - 1} {incr index} {
            set inst [lindex $chain $index]
            if {![dict exists $new [$inst getName]]} continue
            lassign [[lindex $chain [expr {$index - 1}]] getLocation] before_x before_y
            lassign [[lindex $chain [expr {$index + 1}]] getLocation] after_x after_y
            $inst setLocation [expr {($before_x + $after_x) / 2}] [expr {($before_y + $after_y) / 2}]
            incr moved
        }
        puts [format "eco: worst path into %s arrives at %.1f ps, %d new cells on it moved" \
            [get_full_name $pin] [get_property [lindex $points end] arrival] $moved]
        if {!$moved} break
    }
}

# A new cell input on a buffered net takes the copy whose driver is nearest,
# so that the base's buffer trees keep serving long nets. Copies behind hold
# delay cells are passed over.
proc nearest_copies {cells} {
    set moved 0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
            set best $net
            set best_gap -1
            foreach copy [net_copies [net_source $net]] {
                set driver [net_driver $copy]
                if {$driver eq "NULL" || [string match HB* [[[$driver getInst] getMaster] getName]]} continue
                lassign [[$driver getInst] getLocation] dx dy
                set gap [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best_gap < 0 || $gap < $best_gap} {
                    set best $copy
                    set best_gap $gap
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                lappend ::eco_touched [$net getName] [$best getName]
                incr moved
            }
        }
    }
    puts "eco: $moved inputs of new cells moved to a nearer copy of their net"
}

# Cells that stand as in the snapshot, with their size and place, are locked
# while the others legalize, so that only new and resized cells move.
proc lock_unchanged {snapshot} {
    set locked {}
    foreach inst [$::eco_block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $snapshot $name]} continue
        if {[dict get $snapshot $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock_placed {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------------------
# Parasitics of unchanged nets
# ------------------------------------------------------------------------------
# A copy of the start's SPEF without the given nets. Read over the global
# route estimate, it gives the unchanged nets their extracted values and
# leaves the changed ones estimated, where the whole SPEF would give them the
# values of their old loads.
proc keep_spef {source target names} {
    set left_out [dict create]
    foreach name $names { dict set left_out [string map {\\ ""} $name] 1 }
    set dropped [dict create]
    set in  [open $source r]
    set out [open $target w]
    set skip 0
    set section ""
    while {[gets $in line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section names
        } elseif {[string match {\*D_NET *} $line]} {
            set section nets
            set skip [dict exists $dropped [lindex $line 1]]
        } elseif {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
            if {[dict exists $left_out [string map {\\ ""} $name]]} { dict set dropped $index 1 }
        }
        if {!$skip} { puts $out $line }
        if {$skip && [string match {\*END*} $line]} { set skip 0 }
    }
    close $in
    close $out
    puts "eco: [dict size $dropped] changed nets left out of the extracted parasitics"
}

# ------------------------------------------------------------------------------
# Figures and rerouted nets
# ------------------------------------------------------------------------------
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

# Cells added, resized and moved since the snapshot, each with its nets, and
# the names of the cells of the snapshot that stand elsewhere now
proc changed_cells {snapshot} {
    set counts [dict create added 0 resized 0 moved 0]
    set nets {}
    set moved {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} {
            dict incr counts added
        } else {
            lassign [dict get $snapshot $name] master x y
            lassign [$inst getLocation] now_x now_y
            set elsewhere [expr {$x != $now_x || $y != $now_y}]
            if {$elsewhere} { lappend moved $name }
            if {$master ne [[$inst getMaster] getName]} {
                dict incr counts resized
            } elseif {$elsewhere} {
                dict incr counts moved
            } else {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
    }
    list $counts $nets $moved
}

# Wires of the given nets go, so that the incremental global route and the
# detailed router route them again.
proc destroy_wires {names} {
    set destroyed 0
    foreach name [lsort -unique $names] {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Setup repair changes a few cells at a time around the locked layout, and the
# LVT delay cells, which the platform's pattern bars, are freed for hold alone.
proc repair_eco_paths {setup_margin} {
    repair_timing -setup -skip_pin_swap -few_cells -setup_margin $setup_margin
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin -1
    set_dont_use $::dont_use
}

# A removed or moved flop leaves a scan hop between two flops that were not
# chain neighbours, and a moved flop enters its new chain by two such hops.
# Their hold can end short when the clock reaches the next flop late. Such a
# hop gets a hold buffer in front of its scan input, beside the flop.
proc short_scan_hops {margin} {
    set short {}
    foreach name [lsort -unique $::eco_scan_hops] {
        if {[$::eco_block findInst $name] eq "NULL"} continue
        set slack [get_property [get_pins $name/SI] slack_min]
        if {$slack < $margin} {
            lappend short $name
            puts "eco: scan hop into $name/SI at [format %.1f $slack] ps of hold slack"
        }
    }
    return $short
}

proc buffer_scan_hops {names} {
    set master [$::eco_db findMaster HB1xp67_ASAP7_75t_L]
    foreach name $names {
        set flop [$::eco_block findInst $name]
        set scan_pin [$flop findITerm SI]
        set scan_net [$scan_pin getNet]
        set buffer [odb::dbInst_create $::eco_block $master [format "%s_scan_hold_%d" $::eco_prefix [incr ::eco_cell_count]]]
        lappend ::eco_cells $buffer
        set location [$flop getLocation]
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        set out [new_net]
        $scan_pin disconnect
        $scan_pin connect $out
        [$buffer findITerm A] connect $scan_net
        [$buffer findITerm Y] connect $out
        lappend ::eco_touched [$scan_net getName]
    }
}

# ------------------------------------------------------------------------------
# Scan chain balance
# ------------------------------------------------------------------------------
# Distance of two flops' origins, which balance_chains holds for each flop
proc flop_gap {a b} { distance $::flop_place($a) $::flop_place($b) }

# A flop can leave its chain, and a flop can be entered after another, where
# the scan hop out of it is a direct net with no buffer on it.
proc direct_hop {from to} {
    expr {[[$from findITerm QN] getNet] eq [[$to findITerm SI] getNet]}
}

# The ECO's removed and added flops leave the core chains uneven. While the
# longest and the shortest differ by more than the given spread, the shortest
# chain takes one flop of a longer chain, the one whose move adds the least
# scan wire, entered between two neighbours on the die. The flops stay in
# place, and only their SI pins change nets, so only scan hops are routed
# again. Three nets change for each move.
proc balance_chains {count spread} {
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains [scan_chain_flops $::eco_block $chain]
    }
    array unset ::flop_place
    foreach flops $chains {
        foreach flop $flops { set ::flop_place($flop) [$flop getLocation] }
    }
    set grid [ord::microns_to_dbu 5.0]
    set moves 0
    while {1} {
        set lengths [lmap flops $chains { llength $flops }]
        set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        set short [lindex $lengths $shortest]
        if {[tcl::mathfunc::max {*}$lengths] - $short <= $spread} break

        # Hops of the shortest chain by the grid square of their first flop
        set receiver [lindex $chains $shortest]
        set hops [dict create]
        for {set index 0} {$index < [llength $receiver] - 1} {incr index} {
            set q [lindex $receiver $index]
            set r [lindex $receiver [expr {$index + 1}]]
            if {![direct_hop $q $r]} continue
            lassign $::flop_place($q) x y
            dict lappend hops "[expr {$x / $grid}],[expr {$y / $grid}]" $index
        }

        set best {}
        for {set chain 0} {$chain < $count} {incr chain} {
            if {[lindex $lengths $chain] < $short + 2} continue
            set donor [lindex $chains $chain]
            for {set index 1} {$index < [llength $donor] - 1} {incr index} {
                set p [lindex $donor [expr {$index - 1}]]
                set f [lindex $donor $index]
                set s [lindex $donor [expr {$index + 1}]]
                if {![direct_hop $f $s]} continue
                set saved [expr {[flop_gap $p $f] + [flop_gap $f $s] - [flop_gap $p $s]}]
                lassign $::flop_place($f) x y
                set gx [expr {$x / $grid}]
                set gy [expr {$y / $grid}]
                foreach dx {-1 0 1} {
                    foreach dy {-1 0 1} {
                        set key "[expr {$gx + $dx}],[expr {$gy + $dy}]"
                        if {![dict exists $hops $key]} continue
                        foreach at [dict get $hops $key] {
                            set q [lindex $receiver $at]
                            set r [lindex $receiver [expr {$at + 1}]]
                            set cost [expr {[flop_gap $q $f] + [flop_gap $f $r] - [flop_gap $q $r] - $saved}]
                            if {![llength $best] || $cost < [lindex $best 0]} {
                                set best [list $cost $chain $index $at]
                            }
                        }
                    }
                }
            }
        }
        if {![llength $best]} { error "eco: no flop near chain $shortest can join it" }

        lassign $best cost chain index at
        set donor [lindex $chains $chain]
        set f [lindex $donor $index]
        set s [lindex $donor [expr {$index + 1}]]
        set q [lindex $receiver $at]
        set r [lindex $receiver [expr {$at + 1}]]
        set into   [[$f findITerm SI] getNet]
        set out    [[$f findITerm QN] getNet]
        set before [[$q findITerm QN] getNet]
        [$s findITerm SI] disconnect
        [$s findITerm SI] connect $into
        [$f findITerm SI] disconnect
        [$f findITerm SI] connect $before
        [$r findITerm SI] disconnect
        [$r findITerm SI] connect $out
        lappend ::eco_touched [$into getName] [$out getName] [$before getName]
        lappend ::eco_scan_hops [$s getName] [$f getName] [$r getName]
        lset chains $chain [lreplace $donor $index $index]
        lset chains $shortest [linsert $receiver [expr {$at + 1}] $f]
        incr moves
        puts "eco: [$f getName] moves from chain $chain to chain $shortest after [$q getName],\
 [format %.1f [ord::dbu_to_microns $cost]] um more scan wire"
    }
    puts "eco: $moves flops moved between chains, which now hold [lmap flops $chains { llength $flops }] flops"
    return $moves
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The nets of cells that are new, resized or moved since the snapshot, and
# the named nets that gained or lost pins, lose their wires. The incremental
# global route and the detailed router then route them again.
proc route_changes {snapshot names drc_file} {
    lassign [changed_cells $snapshot] counts nets
    puts "eco: wires of [destroy_wires [concat $names $nets]] nets removed"
    global_route -end_incremental
    detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# ------------------------------------------------------------------------------
# Input buffers
# ------------------------------------------------------------------------------
# The rule of the tree stage, on the inputs whose nets the ECO changed or gave
# a new load. An ECO that reads an input the base left unread (reg_wdata[2] in
# ECO B) needs one.
proc buffer_inputs {prefix} {
    set added {}
    foreach bterm [$::eco_block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set touched [expr {[$net getName] in $::eco_touched}]
        foreach iterm [$net getITerms] {
            if {[string match ${prefix}_cell* [[$iterm getInst] getName]]} { set touched 1 }
        }
        if {!$touched || ![input_needs_buffer $bterm]} continue
        buffer_input $bterm ${prefix}_input_buffer ${prefix}_input_net
        set net [$bterm getNet]
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set inst [$iterm getInst] }
        }
        if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
            error "eco: no buffer stands on [$bterm getName] after insert_buffer"
        }
        lappend ::eco_touched [$net getName] [[[$inst findITerm Y] getNet] getName]
        lappend added [$inst getName]
        puts "eco: input buffer [$inst getName] on [$bterm getName]"
    }
    return $added
}

# ------------------------------------------------------------------------------
# Repeaters for far new loads
# ------------------------------------------------------------------------------
# A new cell that reads a net can stand far from the net's driver, since the
# changed registers' cones join cells on both sides of the die (ECO A's hold
# mask reads the bank mask beside the load/unload port and feeds flops beside
# the ready flop). Setup repair here only resizes a few cells at a time, and
# the routed net of the base counts as wired, so each net whose new loads
# stand over 50 um from its driver gets a BUFx6f halfway to them, driving
# those loads alone. The caller legalizes.
proc repeat_far_loads {prefix} {
    set limit [ord::microns_to_dbu 50.0]
    set nets [dict create]
    foreach cell $::eco_cells {
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            dict lappend nets [$net getName] $iterm
        }
    }
    set added {}
    dict for {name loads} $nets {
        set net [$::eco_block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set origin [[$driver getInst] getLocation]
        set far {}
        set x 0
        set y 0
        foreach iterm $loads {
            set here [[$iterm getInst] getLocation]
            set gap [expr {abs([lindex $here 0] - [lindex $origin 0]) + abs([lindex $here 1] - [lindex $origin 1])}]
            if {$gap <= $limit} continue
            lappend far [sta::db_to_sta_pin $iterm]
            set x [expr {$x + [lindex $here 0]}]
            set y [expr {$y + [lindex $here 1]}]
        }
        if {![llength $far]} continue
        set x [expr {([lindex $origin 0] + $x / [llength $far]) / 2}]
        set y [expr {([lindex $origin 1] + $y / [llength $far]) / 2}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $far \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_repeater -net_name ${prefix}_repeater_net
        lappend ::eco_touched $name
        lappend added $name
        puts "eco: repeater on $name for [llength $far] new loads"
    }
    return $added
}
