# Block views in a small top

set top $::env(VIEWS_TOP)
set mode $::env(VIEWS_MODE)
set corners {ss tt ff}
set models $::env(VIEWS_MODELS)
set failures 0
puts "views-check: $mode mode, models [join [lmap model $models { file tail $model }] {, }]"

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

# Expect arcs on scan_en only where the mode's constraints leave it free, because the model of a
# mode that holds it by case analysis has none
set channel [open $::env(VIEWS_SDC)]
set held [regexp -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?scan_en\}?\]} [read $channel]]
close $channel
puts "views-check: the $mode constraints [expr {$held ? {hold scan_en} : {leave scan_en free}}]"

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
    set library ${top}_${mode}_$corner
    if {[get_libs -quiet $library] eq ""} {
        fail "$model holds no library $library"
        continue
    }
    if {[get_lib_cells -quiet $library/$top] eq ""} {
        fail "$model has no cell $top"
        continue
    }
    # Drop the bus names, which stand beside their bits
    set names [lmap pin [get_lib_pins -quiet $library/$top/*] { get_name $pin }]
    set buses [lsort -unique [lmap name $names {
        if {![regexp {^(.*)\[\d+\]$} $name -> bus]} continue
        set bus
    }]]
    set model_pins [lsort [lmap name $names {
        if {$name in $buses} continue
        set name
    }]]
    if {$model_pins ne $ports} {
        fail "$model has [llength $model_pins] pins that differ from the netlist's ports"
    }

    # Count the model's own arcs on scan_en. The top's timing graph takes its arcs from the first
    # corner's model alone, so a later corner's model is judged here.
    set enable_arcs 0
    foreach arc_set [[get_lib_cells $library/$top] timing_arc_sets] {
        if {[get_name [$arc_set to]] eq "scan_en"} {
            incr enable_arcs
        }
    }
    puts "views-check: $corner model [file tail $model], [llength $model_pins] pins, $enable_arcs arcs on scan_en"
    if {$held && $enable_arcs} {
        fail "$corner: the model times scan_en, which the $mode constraints hold by case analysis"
    } elseif {!$held && !$enable_arcs} {
        fail "$corner: the model has no arc on scan_en, which the $mode constraints leave free"
    }
}
if {$failures} {
    exit 1
}

# Write the top, with kit registers on dsp_clk that drive rx_valid and scan_en and take out_valid
set inner {rx_valid launch_q scan_en enable_q out_valid capture_d}
set outer {}
set connections {}
foreach declaration $declarations {
    regexp {(\S+)\s*;} $declaration -> name
    if {![dict exists $inner $name]} {
        lappend outer $name
        lappend connections ".$name\($name\)"
    }
}
dict for {port net} $inner {
    lappend connections ".$port\($net\)"
}
set verilog $::env(VIEWS_WORK)/views_top_$mode.v
set file [open $verilog w]
puts $file "module views_top ([join $outer {, }], launch_d, enable_d, capture_q);"
foreach declaration $declarations {
    regexp {(\S+)\s*;} $declaration -> name
    if {![dict exists $inner $name]} {
        puts $file "  $declaration"
    }
}
puts $file "  input launch_d, enable_d;\n  output capture_q;\n  wire launch_q, enable_q, capture_d;"
puts $file "  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(dsp_clk), .D(launch_d), .QN(launch_q));"
puts $file "  DFFHQNx1_ASAP7_75t_R u_enable (.CLK(dsp_clk), .D(enable_d), .QN(enable_q));"
puts $file "  $top u_block ([join $connections {, }]);"
puts $file "  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(dsp_clk), .D(capture_d), .QN(capture_q));"
puts $file "endmodule"
close $file

# Clock the top as the mode does
set periods [dict get {func {dsp_clk 1000 hclk 4000} shift {dsp_clk 10000 hclk 10000}} $mode]
read_verilog $verilog
link_design views_top
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group dsp_clk -group hclk
puts "views-check: $mode clocks [join [lmap {clock period} $periods { list $clock $period ps }] {, }]"

# Time the paths into and out of the block at every corner
set checked [list into [get_pins u_block/rx_valid] out_of [get_pins u_block/out_valid]]
if {!$held} {
    lappend checked enable [get_pins u_block/scan_en]
}
foreach corner $corners {
    foreach {kind pin} $checked {
        foreach delay {max min} {
            set paths [find_timing_paths -through $pin -path_delay $delay -scenes $corner]
            if {![llength $paths]} {
                set reason [expr {$kind eq "enable" ? ", which the $mode constraints leave free" : ""}]
                fail "$corner: no $delay path through [get_full_name $pin]$reason"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            if {![string is double -strict $slack]} {
                fail "$corner: $delay path through [get_full_name $pin] unconstrained"
                continue
            }
            set end_point [lindex [get_property [lindex $paths 0] points] end]
            set figure($corner,$kind,$delay) [get_property $end_point arrival]
            puts [format "views-check: %s %s %s path through %-17s arrival %7.1f ps, slack %7.1f ps" \
                $mode $corner $delay [get_full_name $pin], $figure($corner,$kind,$delay) $slack]
        }
    }
    report_checks -through [get_pins u_block/out_valid] -path_delay max -scenes $corner -format end
}

# Order the corners by clock-to-output
if {!$failures} {
    foreach delay {max min} {
        set ss $figure(ss,out_of,$delay)
        set tt $figure(tt,out_of,$delay)
        set ff $figure(ff,out_of,$delay)
        if {!($ss > $tt && $tt > $ff)} {
            fail "$mode $delay clock-to-output does not fall from ss to ff ($ss, $tt, $ff ps)"
        }
    }
}

if {$failures} {
    puts "views-check: $failures failures"
    exit 1
}
puts "views-check: passed, $mode mode, [llength $models] models of [llength $ports] pins timed in a top"
