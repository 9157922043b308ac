# Block views in a small top

set top $::env(VIEWS_TOP)
set corners {ss tt ff}
set models $::env(VIEWS_MODELS)
set failures 0

proc fail {message} {
    global failures
    puts "views-check: FAIL $message"
    incr failures
}

# Collect the block's ports from the routed netlist
set ports {}
set declarations {}
set netlist [open $::env(VIEWS_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction range high low name]} {
        lappend declarations [string trim $line]
        if {$range eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $declarations]} {
        break
    }
}
close $netlist
set ports [lsort $ports]
puts "views-check: [llength $ports] ports in the netlist"
if {![llength $ports]} {
    fail "no ports found in $::env(VIEWS_NETLIST)"
    exit 1
}

# Compare the abstract's pins, supplies aside
set lef [open $::env(VIEWS_LEF)]
set abstract [read $lef]
close $lef
set lef_pins [lsort [lsearch -all -inline -not -regexp \
    [regexp -all -inline -line {^\s*PIN\s+(\S+)} $abstract] {^\s*PIN|^(VDD|VSS)$}]]
if {$lef_pins ne $ports} {
    fail "the abstract has [llength $lef_pins] signal pins that differ from the netlist's ports"
}

# Find the supply pins on M9 alone
foreach supply {VDD VSS} {
    if {![regexp "\n\\s*PIN $supply\n(.*?)\n\\s*END $supply\n" $abstract -> body]} {
        fail "the abstract has no pin $supply"
        continue
    }
    set layers [lsort -unique [regexp -all -inline -line {^\s*LAYER\s+(\S+)} $body]]
    set layers [lsearch -all -inline -not -regexp $layers {LAYER}]
    if {$layers ne "M9"} {
        fail "the abstract's $supply pin is on [join $layers {, }], not on M9 alone"
    }
}

# Load the kit and each corner's model
suppress_msg 1111 1140 1212
define_corners {*}$corners
foreach corner $corners model $models {
    foreach lib $::env(VIEWS_KIT_$corner) {
        read_liberty -corner $corner $lib
    }
    if {[catch {read_liberty -corner $corner $model} message]} {
        fail "$model does not load: $message"
        continue
    }
    set library [lindex [get_libs -quiet [file rootname [file tail $model]]] end]
    set cell [get_lib_cells -quiet [file rootname [file tail $model]]/$top]
    if {$cell eq ""} {
        fail "$model has no cell $top"
        continue
    }
    # Drop the bus names, which stand beside their bits
    set names [lmap pin [get_lib_pins -quiet [get_name $library]/$top/*] { get_name $pin }]
    set buses [lsort -unique [lmap name $names {
        if {![regexp {^(.*)\[\d+\]$} $name -> bus]} continue
        set bus
    }]]
    set model_pins [lsort [lmap name $names {
        if {$name in $buses} continue
        set name
    }]]
    puts "views-check: $corner model [file tail $model], [llength $model_pins] pins"
    if {$model_pins ne $ports} {
        fail "$model has [llength $model_pins] pins that differ from the netlist's ports"
    }
}
if {$failures} {
    exit 1
}

# Write the top, with one kit register before and one after the block
set verilog $::env(VIEWS_WORK)/views_top.v
set file [open $verilog w]
set connections {}
foreach declaration $declarations {
    regexp {(\S+)\s*;} $declaration -> name
    if {$name ni {rx_valid out_valid}} {
        lappend connections ".$name\($name\)"
    }
}
lappend connections ".rx_valid(launch_q)" ".out_valid(capture_d)"
puts $file "module views_top ([join [lmap d $declarations {
    regexp {(\S+)\s*;} $d -> name
    if {$name in {rx_valid out_valid}} continue
    set name
}] {, }], launch_d, capture_q);"
foreach declaration $declarations {
    if {![regexp {\m(rx_valid|out_valid)\s*;} $declaration]} {
        puts $file "  $declaration"
    }
}
puts $file "  input launch_d;\n  output capture_q;\n  wire launch_q, capture_d;"
puts $file "  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(dsp_clk), .D(launch_d), .QN(launch_q));"
puts $file "  $top u_block ([join $connections {, }]);"
puts $file "  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(dsp_clk), .D(capture_d), .QN(capture_q));"
puts $file "endmodule"
close $file

# Time the top at every corner
read_verilog $verilog
link_design views_top
create_clock -name dsp_clk -period 1000 [get_ports dsp_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group dsp_clk -group hclk

set launch_edge [get_pins u_block/rx_valid]
set capture_edge [get_pins u_block/out_valid]
foreach corner $corners {
    foreach {kind pin} [list into $launch_edge out_of $capture_edge] {
        foreach delay {max min} {
            set paths [find_timing_paths -through $pin -path_delay $delay -scenes $corner]
            if {![llength $paths]} {
                fail "$corner: no $delay path $kind the block"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            if {![string is double -strict $slack]} {
                fail "$corner: $delay path $kind the block unconstrained"
                continue
            }
            set end_point [lindex [get_property [lindex $paths 0] points] end]
            set figure($corner,$kind,$delay) [get_property $end_point arrival]
            puts [format "views-check: %s %s path %-7s the block, arrival %7.1f ps, slack %7.1f ps" \
                $corner $delay $kind $figure($corner,$kind,$delay) $slack]
        }
    }
    report_checks -through $capture_edge -path_delay max -scenes $corner -format end
}

# Order the corners by clock-to-output
if {!$failures} {
    foreach delay {max min} {
        set ss $figure(ss,out_of,$delay)
        set tt $figure(tt,out_of,$delay)
        set ff $figure(ff,out_of,$delay)
        if {!($ss > $tt && $tt > $ff)} {
            fail "$delay clock-to-output does not fall from ss to ff ($ss, $tt, $ff ps)"
        }
    }
}

if {$failures} {
    puts "views-check: $failures failures"
    exit 1
}
puts "views-check: passed, [llength $models] models of [llength $ports] pins timed in a top"
