#!/usr/bin/env tclsh
# Scan shift simulation of the routed netlist

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set netlist [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/flow/results/asap7/echo_canceller/base/6_final.v"}]
set report [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/flow/scan_chains.rpt"}]
set out [expr {[llength $argv] > 2 ? [lindex $argv 2] : "build/scan"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit [file join $flow_home platforms asap7 verilog stdcell]
set start [clock seconds]

proc step {text} {
    puts "scan: $text"
    flush stdout
}

proc fail {text} {
    puts "SCAN FAIL: $text"
    exit 1
}

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Check the inputs
foreach path [list $netlist $report tests/scan/scan_shift_tb.sv tb/fakeram_256x64.sv] {
    if {![file readable $path]} { fail "$path is missing" }
}
set kit_files [lsort [glob -nocomplain [file join $kit asap7sc7p5t_*_RVT_*.v]]]
if {[llength $kit_files] != 5} { fail "expected five RVT cell model files in $kit, found [llength $kit_files]" }
step "netlist $netlist"
step "chains from $report"

# Read the chains as stitched
set plusargs {}
set stitched 0
set chains 0
foreach line [split [slurp $report] \n] {
    if {[regexp {^\s*(\d+)\s+(dsp_clk|hclk)\s+(\d+)\s} $line -> chain clock length]} {
        lappend plusargs +length$chain=$length +hclk$chain=[expr {$clock eq "hclk"}]
        incr stitched $length
        incr chains
    }
}
if {$chains != 16} { fail "the report lists $chains chains, not 16" }

# Every flip-flop of the netlist must be a scan flop on one of the chains
set text [slurp $netlist]
set scan_flops [regexp -all -line {^\s*SDFH\w+_ASAP7_75t_\w+\s} $text]
set plain_flops [regexp -all -line {^\s*(DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+\s} $text]

# Leave out the spare flops, which stand unclocked and unconnected until a metal-only fix uses one
set spare_flops [regexp -all -line {^\s*SDFH\w+_ASAP7_75t_\w+\s+spare_\w+\s} $text]
set scan_flops [expr {$scan_flops - $spare_flops}]
unset text
step "$scan_flops scan flops in the netlist, $stitched on the chains, $spare_flops spare flops off the chains,\
      $plain_flops other flip-flops or latches"
if {$plain_flops != 0} { fail "$plain_flops flip-flops or latches are not scan flops" }
if {$scan_flops != $stitched} { fail "the netlist has $scan_flops scan flops but the chains hold $stitched" }

# Make cell models for the low and super-low threshold cells from the kit's regular ones
# The copies drop the UDPs, which the regular files already define. The scan flops are replaced by models
# that update by nonblocking assignment: the kit's UDP flop would race the next flop on its chain, whose
# clock leaf rises later in the same time step of this zero-delay simulation.
file mkdir $out
set models [file join $out cells.v]
set channel [open $models w]
set replaced 0
foreach path $kit_files {
    set body [slurp $path]
    incr replaced [regsub -all {module SDFHx\d_ASAP7_75t_R \(QN, D, SE, SI, CLK\);.*?endmodule} $body {} body]
    puts $channel $body
    regsub -all {primitive\s.*?endprimitive} $body {} body
    foreach flavour {L SL} {
        puts $channel [regsub -all {(module\s+\w+_ASAP7_75t_)R\M} $body "\\1$flavour"]
    }
}
foreach flavour {R L SL} {
    foreach drive {1 2 3 4} {
        puts $channel "module SDFHx${drive}_ASAP7_75t_$flavour (QN, D, SE, SI, CLK);"
        puts $channel "  output reg QN;"
        puts $channel "  input D, SE, SI, CLK;"
        puts $channel "  always @(posedge CLK) QN <= ~(SE ? SI : D);"
        puts $channel "endmodule"
    }
}
close $channel
if {$replaced != 4} { fail "expected four scan flop models in the kit, found $replaced" }
step "cell models for R, L and SL cells in $models, scan flops updated by nonblocking assignment"

# Build the netlist with its testbench
set build [file join $out obj]
step "building the netlist with Verilator (8 jobs), log in $out/build.log"
if {[catch {exec verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                --x-initial unique --x-assign unique --top-module scan_shift_tb --Mdir $build -o Vscan \
                $models tb/fakeram_256x64.sv $netlist tests/scan/scan_shift_tb.sv >& [file join $out build.log]}]} {
    fail "the build failed, see $out/build.log"
}
step "built in [expr {[clock seconds] - $start}] s"

# Shift every chain from a random start state
set log [file join $out scan.log]
set channel [open "|[file join $build Vscan] +verilator+rand+reset+2 +verilator+seed+7 $plusargs 2>@1" r]
set result [open $log w]
set passed 0
while {[gets $channel line] >= 0} {
    puts $line
    puts $result $line
    if {[string match "SCAN PASS*" $line]} { set passed 1 }
}
close $result
if {[catch {close $channel}] || !$passed} {
    puts "SCAN FAIL: see $log"
    exit 1
}
step "done in [expr {[clock seconds] - $start}] s"
