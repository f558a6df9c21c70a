# ==============================================================================
# scan_swap.tcl : plain flops become scan flops
# ==============================================================================

source flow/settings.tcl
source flow/stage.tcl

load_design $build/power/opm.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# SDFH has only QN and no reset, like DFFHQN, so each flop keeps its name,
# place and nets, and gains SE on scan_en. SI stays open until the chains are
# stitched by location after global placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} { lappend refused "[$inst getName] ($name)" }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "no scan twin for $name" }

    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $refused]} { error "flops without a scan twin: [lrange $refused 0 9]" }
puts "scan swap: $swapped flops"

global_connect

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_checkpoint scan_swap
