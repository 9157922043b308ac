# Echo canceller synthesis (gatesyn)

set out $::env(SYNTH_OUT_DIR)
file mkdir $out
set_thread_count 8

# Read three thresholds at the slow corner, the SRAM last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
read_liberty $::env(SYNTH_MACRO_LIB)
read_lef {*}$::env(SYNTH_LEFS)

# Bar every cell off the approved list, but let the plain flops with a scan twin in, because the
# mapper has no scan flop of its own. The layout flow swaps each one for its SDFH twin.
set channel [open $::env(SYNTH_DONT_USE)]
set barred [split [string trim [read $channel]]]
close $channel
set_dont_use [lsearch -all -inline -not -glob $barred DFFHQNx*]
set_tie_cells -per_port

# Read the sources
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)

# Keep every register of the source, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each module in place, timed with the whole design, so that layout finds a unit by its instance
# name and the first synthesis can be counted by module
set_keep_hierarchy -all -in_place

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

# Write the netlist and its reports
write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
report_cell_usage > $out/cells_by_module.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_wns > $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_count 10 >> $out/timing.rpt
puts "synthesis: wrote $out/$::env(SYNTH_TOP).v"

# Count cells by module, each module once with its own cells and then over all its instances
set channel [open $out/$::env(SYNTH_TOP).v]
set netlist [read $channel]
close $channel
set own {}
set children {}
foreach text [lrange [split [string map {endmodule \x01} $netlist] \x01] 0 end-1] {
    if {![regexp {module\s+([A-Za-z0-9_$]+)} $text -> name]} continue
    dict set own $name 0
    dict set children $name {}
    foreach {line master} [regexp -all -inline -line {^\s+(\S+)\s+\S+\s*\($} $text] {
        if {[string match *_ASAP7_75t_* $master] || [string match fakeram* $master]} {
            dict incr own $name
        } else {
            dict lappend children $name $master
        }
    }
}
proc count_instances {name copies} {
    global children instances
    dict incr instances $name $copies
    foreach child [dict get $children $name] {
        count_instances $child $copies
    }
}
set instances {}
count_instances $::env(SYNTH_TOP) 1
set report [open $out/cell_count.rpt w]
puts $report [format "%-28s %10s %10s %12s" module instances "cells each" "cells total"]
set total 0
foreach name [lsort [dict keys $own]] {
    set count [expr {[dict exists $instances $name] ? [dict get $instances $name] : 0}]
    set cells [expr {$count * [dict get $own $name]}]
    incr total $cells
    puts $report [format "%-28s %10d %10d %12d" $name $count [dict get $own $name] $cells]
}
puts $report [format "%-28s %10s %10s %12d" total "" "" $total]
close $report
puts "synthesis: $total cells, counted by module in $out/cell_count.rpt"
