# ==============================================================================
# eqcheck_synth.tcl : layout netlist against its synthesized netlist
# ==============================================================================
# Arguments: top, work folder, threads, layout netlist, synthesized netlist.

lassign $argv top folder threads netlist golden
set platform $env(FLOW_HOME)/platforms/asap7

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real work folder with its inputs one folder below.
set work [file join [exec realpath $folder] eqcheck]
file delete -force $work
file mkdir $work/in

set libraries {}
foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach group {INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Both netlists without the scan outputs
# ------------------------------------------------------------------------------
# The chains exist in the layout alone, so scan_out becomes a plain wire of
# each netlist.
proc copy_without_scan_out {top source target} {
    set in [open $source r]
    set text [read $in]
    close $in
    set header_end [string first ";" $text [string first "module $top" $text]]
    set header [string range $text 0 $header_end]
    regsub {,\s*scan_out\s*\)} $header ")" header
    regsub {\(\s*scan_out\s*,} $header "(" header
    regsub {,\s*scan_out\s*,} $header "," header
    set text $header[string range $text $header_end+1 end]
    if {![regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text]} {
        error "$source declares no scan_out output"
    }
    set out [open $target w]
    puts -nonewline $out $text
    close $out
}

copy_without_scan_out $top $golden $work/in/golden.v
copy_without_scan_out $top $netlist $work/in/net.v

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Registers keep their names through the layout and the ECOs, so they are
# paired one to one. Two clocks make the pulse rule meaningless here, as in
# the job against the RTL.
# The layout gives a clock gate one copy for each region of its registers, so
# registers may take a copy of their gate.
set job [open $work/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/net.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libraries { string cat ' $lib ' }] {, }]\]"
puts $job "registers: paired"
puts $job "clock: \['clk', 'reg_clk'\]"
puts $job "control_rule: off"
puts $job "cloned_gates: allow"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \['TAPCELL*', 'FILLER*'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Exit 1 is a proven difference, and any other failure leaves the question
# open, which fails as well.
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {$code eq "1"} {
        puts stderr "equivalence: $netlist differs from its synthesis $golden"
    } else {
        puts stderr "eqcheck did not prove $netlist equal to $golden: $result"
    }
    exit 1
}
puts "eqcheck: $netlist equal to $golden with scan_en held at 0"
