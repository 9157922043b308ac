# Clock tree report

set report $::env(REPORTS_DIR)/${::report_stage}_clock.rpt
set channel [open $report w]

source [file join [file dirname [info script]] clock_arrivals.tcl]

# Tabulate insertion delay and spread at the registers, and the macros' arrival
puts $channel [format "%-8s %-5s %9s %10s %10s %10s %10s  %s" clock corner registers "earliest" "mean" "latest" \
    "spread" "macros (mean arrival)"]
foreach clock {dsp_clk hclk} {
    foreach scene {slow fast} {
        set found [pin_arrivals $clock $scene]
        if {![dict exists $found register]} continue
        set registers [dict get $found register]
        set earliest [tcl::mathfunc::min {*}[lmap pair $registers { lindex $pair 0 }]]
        set latest [tcl::mathfunc::max {*}[lmap pair $registers { lindex $pair 1 }]]
        set mean [mean_arrival $registers]
        set macros {}
        if {[dict exists $found macro]} {
            set macros [lmap pair [dict get $found macro] { format %.1f [mean_arrival [list $pair]] }]
        }
        puts $channel [format "%-8s %-5s %9d %10.1f %10.1f %10.1f %10.1f  %s" $clock $scene [llength $registers] \
            $earliest $mean $latest [expr {$latest - $earliest}] [join [lsort -real $macros] " "]]
    }
}
puts $channel "Arrivals in ps, derates included; spread is the latest late less the earliest early arrival."
puts $channel ""

# Add the timer's own skew between registers joined by paths
foreach scene {slow fast} {
    foreach check {-setup -hold} {
        with_output_to_variable text [list report_clock_skew $check -scenes $scene -digits 1]
        puts $channel "Corner $scene, skew $check"
        puts $channel $text
    }
}
close $channel
puts "clock: insertion delay and skew in $report"
