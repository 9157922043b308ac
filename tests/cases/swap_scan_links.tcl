#!/usr/bin/env tclsh
# Damaged netlist: two scan links swapped between chains

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root
if {[llength $argv] != 3} {
    puts "usage: tclsh tests/cases/swap_scan_links.tcl NETLIST CHAINS_REPORT OUTPUT_NETLIST"
    exit 1
}
lassign $argv netlist report output

# Take the last flop of chains 2 and 3 from the report
set last {}
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(2|3)\s+dsp_clk\s+\d+\s+\S+\s+(\S+)\s*$} $line -> chain name]} { dict set last $chain $name }
}
close $channel
if {[dict size $last] != 2} {
    puts "swap_scan_links: chains 2 and 3 were not found in $report"
    exit 1
}

# Swap the nets on the SI pins of the two flops
set channel [open $netlist]
set text [read $channel]
close $channel
set nets {}
set places {}
foreach chain {2 3} {
    set name [dict get $last $chain]
    set start [string first "\\$name " $text]
    if {$start < 0} {
        puts "swap_scan_links: flop $name is not in $netlist"
        exit 1
    }
    set end [string first ";" $text $start]
    set cell [string range $text $start $end]
    if {![regexp -indices {\.SI\(([^()]*)\)} $cell -> net]} {
        puts "swap_scan_links: flop $name has no SI pin"
        exit 1
    }
    lappend nets [string range $cell {*}$net]
    lappend places [list [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}]]
}
# Replace the later net first, so the earlier place keeps its offset
set order [expr {[lindex $places 0 0] > [lindex $places 1 0] ? {0 1} : {1 0}}]
foreach index $order {
    set text [string replace $text {*}[lindex $places $index] [lindex $nets [expr {1 - $index}]]]
}
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "swap_scan_links: SI of [dict get $last 2] and [dict get $last 3] swapped in $output"
