# ==============================================================================
# eqcheck_common.tcl : libraries, netlist copy and job lines of both eqcheck jobs
# ==============================================================================
# Sourced by tools/eqcheck.tcl and tools/eqcheck_synth.tcl.

# The Liberty files are those that synthesis reads, from the flow's one list.
source [file join [file dirname [info script]] .. flow libraries.tcl]

# Work folder, emptied, with an inputs folder below it. eqcheck refuses paths
# through links and inputs in its own folder.
proc eqcheck_work {folder} {
    set work [file join [exec realpath $folder] eqcheck]
    file delete -force $work
    file mkdir $work/in
    return $work
}

# Copy of a netlist whose scan_out output becomes a plain wire. The chains
# exist in the layout alone.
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

# Job lines that both proofs share. Two clocks make the pulse rule
# meaningless here, and the crossings between them are left to sign-off.
proc put_common_job {job top libraries threads} {
    puts $job "verilog_design1_top: '$top'"
    puts $job "verilog_design2_top: '$top'"
    puts $job "liberty_files: \[[join [lmap lib $libraries { string cat ' $lib ' }] {, }]\]"
    puts $job "clock: \['clk', 'reg_clk'\]"
    puts $job "control_rule: off"
    puts $job "constants: {scan_en: 0}"
    puts $job "threads: $threads"
    puts $job "budget_wall_s: 1800"
    puts $job "report_json: report.json"
    puts $job "log_file: eqcheck.log"
}

# Points that the report lists as failing, each with its two values
proc failing_points {report} {
    if {![file exists $report]} { return {} }
    return [exec python3 -c {
import json, sys
diagnosis = json.load(open(sys.argv[1])).get("diagnosis") or {}
for point in diagnosis.get("failing") or []:
    print(f"{point.get('candidate')} {point.get('values')}")
} $report]
}

# Runs the job in the work folder. Exit 1 is a proven difference. An
# undecided verdict whose report still lists failing points (registers that
# do not pair one to one stop the verdict, not the search) is a difference
# too, and is named so. Any other failure leaves the question open, which
# fails as well.
proc run_job {work netlist golden} {
    cd $work
    set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
        set points [failing_points $work/report.json]
        if {$code eq "1"} {
            puts stderr "equivalence: $netlist differs from $golden"
        } elseif {$points ne ""} {
            puts stderr "equivalence: $netlist differs from $golden at [join [split $points \n] {, }]\
                (values of the golden and the netlist), with the verdict left undecided"
        } else {
            puts stderr "eqcheck did not prove $netlist equal to $golden: $result"
        }
        exit 1
    }
}
