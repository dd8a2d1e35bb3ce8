# Count the markers in a detailed router's report (-output_drc), one "violation type" line each.
# A missing report is an error: the router writes one on every run, empty when it leaves none.
proc router_markers {report} {
    if {![file exists $report]} {
        error "router report $report is missing"
    }
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $markers
}

# Stand-alone: tclsh scripts/router_markers.tcl REPORT, exit 1 on any marker
if {[info exists argv0] && [file tail $argv0] eq "router_markers.tcl"} {
    set markers [router_markers [lindex $argv 0]]
    puts "router markers: $markers"
    exit [expr {$markers > 0}]
}
