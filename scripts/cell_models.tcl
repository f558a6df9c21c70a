# ==============================================================================
# cell_models.tcl : simulation models of the ASAP7 cells from Liberty
# ==============================================================================
# tclsh scripts/cell_models.tcl OUTPUT.v

set output   [lindex $argv 0]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set library  $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Sequential cells
# ------------------------------------------------------------------------------
# Flops, scan flops and clock gates are written by hand, because their
# Liberty groups give no function that a simulator can take.
set sequential {
    DFFHQN {
module %CELL% (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
}
    DFFHQx {
module %CELL% (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule
}
    SDFH {
module %CELL% (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
}
    ICG {
module %CELL% (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
}
}

# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
proc read_liberty {path} {
    set channel [expr {[string match *.gz $path] ? [open "|zcat $path"] : [open $path]}]
    set cells {}
    set cell ""
    set pin ""
    set direction ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            dict set cells $cell {input {} output {} function {}}
        } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
            set direction ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            if {$cell ne "" && $direction in {input output}} { dict with cells $cell { lappend $direction $pin } }
        } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> text]} {
            if {$cell ne "" && $direction eq "output"} { dict with cells $cell { lappend function [list $pin $text] } }
        }
    }
    close $channel
    return $cells
}

proc verilog_expression {function} {
    set function [string trim $function]
    if {$function eq "1"} { return "1'b1" }
    if {$function eq "0"} { return "1'b0" }
    return [string map {! ~ * & + |} $function]
}

# ------------------------------------------------------------------------------
# Model file
# ------------------------------------------------------------------------------
set out [open $output w]
puts $out "// Written by scripts/cell_models.tcl from the ASAP7 Liberty files"
puts $out "`timescale 1ns/1ps"
set written {}
foreach vt {L SL R} {
    set flavour [dict get {L LVT SL SLVT R RVT} $vt]
    set files [glob -nocomplain $library/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]
    if {![llength $files]} { error "no $flavour Liberty under $library" }
    foreach path [lsort $files] {
        dict for {cell pins} [read_liberty $path] {
            if {[dict exists $written $cell]} continue
            set family ""
            foreach name [dict keys $sequential] { if {[string match ${name}* $cell]} { set family $name } }
            if {$family ne ""} {
                puts -nonewline $out [string map [list %CELL% $cell] [dict get $sequential $family]]
                dict set written $cell 1
                continue
            }
            if {![llength [dict get $pins function]]} continue
            set known 1
            foreach item [dict get $pins function] {
                foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [lindex $item 1]] {
                    if {$word ni [dict get $pins input]} { set known 0 }
                }
            }
            if {!$known} continue
            set ports {}
            foreach name [dict get $pins output] { lappend ports "output $name" }
            foreach name [dict get $pins input] { lappend ports "input $name" }
            puts $out "module $cell ([join $ports {, }]);"
            foreach item [dict get $pins function] {
                lassign $item name function
                puts $out "  assign $name = [verilog_expression $function];"
            }
            puts $out "endmodule"
            dict set written $cell 1
        }
    }
    foreach cell {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 TAPCELL_WITH_FILLER} {
        puts $out "module ${cell}_ASAP7_75t_$vt; endmodule"
    }
}
close $out
puts "cell_models: [dict size $written] cells written to $output"
