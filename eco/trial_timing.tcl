# Timing of a metal-only trial

set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)

# Read the corner's libraries, the routed layout and its extraction
foreach lib $::env(TRIAL_LIBS_$corner) {
    read_liberty $lib
}
read_db $::env(TRIAL_DB)
read_spef $::env(TRIAL_SPEF)
puts "trial timing: $mode $corner, [file tail $::env(TRIAL_DB)] of [file tail [file dirname $::env(TRIAL_DB)]]"

# Apply the mode's constraints on the built trees
set ::clock_tree_built 1
source $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]

# Worst slack in ps of the paths that the options select
proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return nan
    }
    format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Report the worst setup and hold of each clock
foreach clock {dsp_clk hclk} {
    foreach {check delay} {setup max hold min} {
        set slack [worst_slack $delay -path_group $clock]
        puts "trial timing: $mode $corner $clock $check $slack ps"
    }
}

# Report the worst paths through each named net, and write the paths themselves
set report $::env(TRIAL_REPORT)
close [open $report w]
foreach name $::env(TRIAL_NETS) {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        puts "trial timing: no net $name"
        exit 1
    }
    foreach {check delay} {setup max hold min} {
        set slack [worst_slack $delay -through $net]
        puts "trial timing: $mode $corner through $name $check $slack ps"
        set channel [open $report a]
        puts $channel "$check through $name, $mode $corner: $slack ps"
        close $channel
        report_checks -through $net -path_delay $delay -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 1 >> $report
    }
}
