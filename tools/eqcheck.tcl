# ==============================================================================
# eqcheck.tcl : synthesized netlist against the RTL, scan held off
# ==============================================================================
# Arguments: top, build folder, threads, netlist, then the RTL files.

lassign $argv top build threads netlist
set sources  [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below.
set work [file join [exec realpath $build] eqcheck]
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
# Reference and netlist without the scan outputs
# ------------------------------------------------------------------------------
set lib_flags [concat {*}[lmap lib $libraries { list --lib $lib }]]
exec gatesyn ref --top $top {*}$lib_flags --remove-port scan_out --threads $threads \
    -o $work/in/ref.v {*}$sources >@ stdout 2>@ stderr

set in [open $netlist r]
set text [read $in]
close $in
set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\s*\)} $header ")" header
regsub {\(\s*scan_out\s*,} $header "(" header
regsub {,\s*scan_out\s*,} $header "," header
set text $header[string range $text $header_end+1 end]
regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text
set out [open $work/in/net.v w]
puts -nonewline $out $text
close $out

file copy $build/synth/stages $work/in/stages

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Two clocks make the pulse rule meaningless here, and the crossings between
# them are checked by sign-off instead.
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libraries { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'reg_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \['TAPCELL*'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
    puts stderr "eqcheck did not prove $netlist: $result"
    exit 1
}
puts "eqcheck: $netlist equal to the RTL with scan_en held at 0"
