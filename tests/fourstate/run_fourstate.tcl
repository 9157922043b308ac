#!/usr/bin/env tclsh
# Four-state reset simulation of the RTL

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set rtl [expr {[llength $argv] > 0 ? [lindex $argv 0] : "rtl"}]
set out [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/fourstate"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit [file join $flow_home platforms asap7 verilog stdcell]
set start [clock seconds]

proc step {text} {
    puts "fourstate: $text"
    flush stdout
}

proc fail {text} {
    puts "FOURSTATE FAIL: $text"
    exit 1
}

# List the RTL in the project's order, taken from the given folder
set sources {}
foreach path [exec tclsh flow/rtl_sources.tcl] {
    set copy [file join $rtl [file tail $path]]
    if {![file readable $copy]} { fail "$copy is missing" }
    lappend sources $copy
}
set models [list [file join $kit asap7sc7p5t_SEQ_RVT_TT_220101.v] [file join $kit asap7sc7p5t_INVBUF_RVT_TT_201020.v]]
foreach path [concat $models tb/fakeram_256x64.sv tests/fourstate/fourstate_tb.sv] {
    if {![file readable $path]} { fail "$path is missing" }
}
step "RTL from $rtl/ ([llength $sources] files), clock gate cells from the kit"

file mkdir $out
set list [file join $out files.f]
set channel [open $list w]
foreach path $models { puts $channel "-v [file normalize $path]" }
foreach path [concat $sources tb/fakeram_256x64.sv tests/fourstate/fourstate_tb.sv] {
    puts $channel [file normalize $path]
}
close $channel

# Run from an unknown start and check every output cycle after the resets
set log [file join $out fourstate.log]
step "simulating in four states, log in $log"
set channel [open "|tools/fourstate.sh $list fourstate_tb [file join $out work] 2>@1" r]
set result [open $log w]
set passed 0
while {[gets $channel line] >= 0} {
    puts $line
    puts $result $line
    if {[string match "FOURSTATE PASS*" $line]} { set passed 1 }
}
close $result
if {[catch {close $channel}] || !$passed} {
    puts "FOURSTATE FAIL: see $log"
    exit 1
}
step "done in [expr {[clock seconds] - $start}] s"
