# Stage timing report

# The caller names the stage in ::report_stage and has estimated or extracted the parasitics
set report $::env(REPORTS_DIR)/${::report_stage}_timing.rpt
set summary $::env(REPORTS_DIR)/${::report_stage}_summary.txt
set channel [open $report w]
set figures [dict create stage $::report_stage]

# Sum the failing endpoints of a path group
proc slack_figures {group delay scene} {
    set failing [find_timing_paths -path_group $group -path_delay $delay -scenes $scene -sort_by_slack \
        -group_path_count 100000 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    set worst [find_timing_paths -path_group $group -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : "nan"}]
    list $wns $total [llength $failing]
}

# Summarize setup at the slow corner and hold at both, by clock
foreach {delay scene} {max slow min slow min fast} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set design_wns 1e9
    set design_tns 0.0
    foreach clock {dsp_clk hclk} {
        lassign [slack_figures $clock $delay $scene] wns tns count
        puts $channel [format "%-5s %-4s %-8s WNS %7.1f ps  TNS %10.1f ps  failing endpoints %d" \
            $check $scene $clock $wns $tns $count]
        if {$wns ne "nan"} { set design_wns [expr {min($design_wns, $wns)}] }
        set design_tns [expr {$design_tns + $tns}]
    }
    dict set figures ${check}_wns_$scene [format %.1f $design_wns]
    dict set figures ${check}_tns_$scene [format %.1f $design_tns]
}

# Record size and area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set used 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr count
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
dict set figures instances $count
dict set figures core_area_um2 [format %.0f $core_area]
dict set figures utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]
puts $channel [format "design   %d instances without fill, core %.0f um2, utilization %.1f %%" $count $core_area \
    [expr {100.0 * $used / $core_area}]]
puts $channel ""

# Add the worst paths of each clock, setup at the slow corner and hold at the fast one
close $channel
foreach clock {dsp_clk hclk} {
    report_checks -path_group $clock -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} >> $report
}
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} >> $report

set channel [open $summary w]
dict for {key value} $figures { puts $channel "$key $value" }
close $channel
puts "timing: $::report_stage: [join [lmap {key value} $figures { expr {$key eq "stage" ? [continue] : "$key $value"} }] {, }]"
