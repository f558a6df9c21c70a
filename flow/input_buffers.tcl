# ==============================================================================
# input_buffers.tcl : buffers at input ports that reach logic
# ==============================================================================

# ------------------------------------------------------------------------------
# Rule
# ------------------------------------------------------------------------------
# An input that reaches logic other than registers, or more than one cell, gets
# a buffer at its pin, so that no port drives the design's gates directly. The
# resets each feed the synchronizers of both clocks, so they count too. A
# buffer or hold buffer alone on the net counts as a register does.
proc input_needs_buffer {bterm} {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} { return 0 }
    if {[$bterm getName] in {clk reg_clk}} { return 0 }
    set net [$bterm getNet]
    if {$net eq "NULL"} { return 0 }
    set logic 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![regexp {^(SDF|DFF|BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    expr {$logic || $loads > 1}
}

# ------------------------------------------------------------------------------
# Buffer at the pin
# ------------------------------------------------------------------------------
proc buffer_input {bterm buffer_name net_name} {
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] -location $location \
                  -buffer_name $buffer_name -net_name $net_name
}
