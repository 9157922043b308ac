# Run record
#
# Usage: tclsh flow/record_run.tcl FLOW_OUT RUN START_SECONDS [NOTE]
#
# START_SECONDS is the run's start in seconds since the epoch (date +%s).

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh flow/record_run.tcl FLOW_OUT RUN START_SECONDS \[NOTE\]"
    exit 2
}
lassign $argv flow_out run start note
set reports $flow_out/reports/asap7/echo_canceller/base
set logs $flow_out/logs/asap7/echo_canceller/base

proc read_figures {path} {
    set figures {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    close $channel
    return $figures
}

# Take the figures of the furthest stage that reported since the run's start
set reached ""
set end $start
foreach stage {3_place 4_cts 5_1_grt 5_2_route 6_final} {
    set path $reports/${stage}_summary.txt
    if {[file exists $path] && [file mtime $path] >= $start} {
        set end [expr {max($end, [file mtime $path])}]
        if {$stage ne "5_2_route"} { set reached $stage }
    }
}
set wall [format %.1f [expr {($end - $start) / 60.0}]]
if {$reached eq ""} {
    puts stderr "record_run: no stage reported since the run started"
    exit 1
}
set figures [read_figures $reports/${reached}_summary.txt]
puts "record_run: furthest stage $reached"

# Overflow after the last global route, and the router's violations
set overflow -
if {[file exists $logs/5_1_grt.log] && [file mtime $logs/5_1_grt.log] >= $start} {
    set channel [open $logs/5_1_grt.log]
    set text [read $channel]
    close $channel
    set overflow 0
    foreach {match edges} [regexp -all -inline {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity} $text] {
        set overflow "0 ($edges edges over the adjusted capacity)"
    }
    if {[regexp {GRT-0116|GRT-0118|congestion too high} $text]} { set overflow "over" }
}
set violations -
set route_summary $reports/5_2_route_summary.txt
if {[file exists $route_summary] && [file mtime $route_summary] >= $start} {
    set violations [dict get [read_figures $route_summary] router_violations]
    if {$reached eq "5_1_grt"} { set reached 5_2_route }
}

proc figure {figures key} {
    expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}
}
set line [format "%-8s %-10s setup %7s ps TNS %9s ps | hold slow %6s fast %6s ps | overflow %s | DRC %s | core %s um2, util %s %% | %s inst | %s min | %s" \
    $run $reached [figure $figures setup_wns_slow] [figure $figures setup_tns_slow] \
    [figure $figures hold_wns_slow] [figure $figures hold_wns_fast] $overflow $violations \
    [figure $figures core_area_um2] [figure $figures utilization_pct] [figure $figures instances] $wall $note]
set channel [open $flow_out/RUNS.txt a]
puts $channel $line
close $channel
puts $line

# Keep the timing report of the furthest stage, and that of global routing where the run got past it
file mkdir $flow_out/records
set kept {}
foreach stage [lsort -unique [list $reached 5_1_grt]] {
    set path $reports/${stage}_timing.rpt
    if {$stage eq "5_2_route" || ![file exists $path] || [file mtime $path] < $start} continue
    file copy -force $path $flow_out/records/${run}_${stage}_timing.rpt
    lappend kept ${run}_${stage}_timing.rpt
}
puts "record_run: kept [join $kept {, }] in $flow_out/records"
