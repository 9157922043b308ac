# Port arcs of a model against the block

set top $::env(ARCS_TOP)
set side $::env(ARCS_SIDE)
set mode $::env(ARCS_MODE)
set corner $::env(ARCS_CORNER)

# Take max paths at SS and min paths at FF, unless ARCS_DELAY names them, as it must at TT
if {[info exists ::env(ARCS_DELAY)]} {
    set delay $::env(ARCS_DELAY)
} else {
    set delay [dict get {ss max ff min} $corner]
}

# Compare the probe ports, or with ARCS_PORTS=all every port that the block's constraints time, or the
# ports and clocks that ARCS_PORTS lists in pairs. For all ports the block session finds the ports and
# their clocks, and the model session takes them from it.
set ports [expr {[info exists ::env(ARCS_PORTS)] ? $::env(ARCS_PORTS) : "probes"}]
set probes {rx_valid dsp_clk out_valid dsp_clk ahb_addr[2] hclk ahb_rdata[0] hclk scan_in[0] dsp_clk scan_out[0] dsp_clk}
if {$mode eq "shift"} {
    lappend probes scan_en dsp_clk
}
if {$ports ni {probes all}} {
    set probes $ports
}
puts "views-arcs: $side, $mode mode, $corner corner, $delay paths, [expr {$ports in {probes all} ? $ports : "listed"}] ports"

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Find the worst path of one port to or from its clock. An input can have delays on both clocks, and
# only the path launched by its own clock is compared. An input is compared on paths to registers and
# an output on paths from registers, because a path from an input straight to an output is a
# combinational arc of the model.
proc worst_path {port clock delay} {
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    if {$input} {
        set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
                       -group_path_count 200 -endpoint_path_count 2 -sort_by_slack]
    } else {
        set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay \
                       -group_path_count 200 -endpoint_path_count 200]
    }
    foreach path_end $paths {
        if {[$path_end is_unconstrained] || [get_name [get_property $path_end startpoint_clock]] ne $clock} {
            continue
        }
        set far_end [get_property $path_end [expr {$input ? "endpoint" : "startpoint"}]]
        if {![$far_end is_top_level_port]} {
            return [list $path_end [expr {[$path_end is_path_delay] || [[lindex $paths 0] is_path_delay]}]]
        }
    }

    # Look again from the registers alone, because paths from the bus inputs can fill the list of an
    # output such as ahb_readyout
    set registers [all_registers -clock $clock -clock_pins]
    if {!$input && [llength $registers]} {
        foreach path_end [find_timing_paths -from $registers -to [get_ports $port] -path_delay $delay] {
            if {![$path_end is_unconstrained]} {
                return [list $path_end [$path_end is_path_delay]]
            }
        }
    }
    error "no constrained $delay path for $port on $clock"
}

# Time each port from the clock edge at the source and the input delay at the port, so that the figures
# carry the port drivers' delays alike in the block and in the model
proc port_figures {probes delay} {
    set figures {}
    foreach {port clock} $probes {
        if {[catch {worst_path $port $clock $delay} found]} {
            if {$::ports ne "all"} {
                error $found
            }
            puts "views-arcs: skipped, $found"
            continue
        }
        lassign $found path_end exception
        set arrival [ps [$path_end data_arrival_time]]
        if {[get_property [get_ports $port] direction] eq "input"} {
            set start [ps [[[$path_end path] start_path] arrival]]
            set data [expr {$arrival - $start}]
            set capture [ps [$path_end target_clk_delay]]
            set margin [ps [$path_end margin]]
            if {$delay eq "max"} {
                set figure [expr {$data + $margin - $capture}]
            } else {
                set figure [expr {$capture + $margin - $data}]
            }
            dict set figures [list $port $clock] [list $figure $data $capture $margin $exception]
        } else {
            dict set figures [list $port $clock] [list $arrival 0 0 0 $exception]
        }
    }
    return $figures
}

# Find the rising clock's arrival at a pin, once the arrivals are up to date
proc clock_arrival {pin delay} {
    sta::worst_slack_cmd $delay
    set vertex [lindex [$pin vertices] 0]
    ps [[sta::vertex_worst_arrival_path_rf $vertex rise $delay] arrival]
}

# Take the latest or earliest register clock arrival, SRAMs aside
proc insertion {delay} {
    set insertion {}
    foreach clock {dsp_clk hclk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {![get_property [$pin instance] is_macro]} {
                lappend arrivals [clock_arrival $pin $delay]
            }
        }
        dict set insertion $clock [tcl::mathfunc::$delay {*}$arrivals]
    }
    return $insertion
}

# Read the block's ports from the routed netlist
set declarations {}
set netlist [open $::env(ARCS_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*\S+\s*;} $line]} {
        lappend declarations [string trim $line]
    } elseif {[regexp {^\s*wire\s} $line] && [llength $declarations]} {
        break
    }
}
close $netlist

# Load the corner's libraries
suppress_msg 1111 1140 1212
foreach lib $::env(ARCS_LIBS) {
    read_liberty $lib
}

if {$side eq "block"} {
    # Time the routed block on the views' parasitics in the mode's own constraints
    read_verilog $::env(ARCS_NETLIST)
    link_design $top
    read_spef $::env(ARCS_SPEF)
    set ::clock_tree_built 1
    source $::env(ARCS_SDC)
    set_propagated_clock [all_clocks]
    report_worst_slack -$delay

    # List every port with the clock of each of its delays, as the constraints set them
    if {$ports eq "all"} {
        set written [file rootname $::env(ARCS_BLOCK)]_constraints.sdc
        write_sdc -no_timestamp $written
        set channel [open $written]
        set clocks {}
        while {[gets $channel line] >= 0} {
            if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} \
                     $line -> clock port]} {
                dict set clocks $port $clock {}
            }
        }
        close $channel
        set probes {}
        foreach port [lsort -dictionary [dict keys $clocks]] {
            foreach clock [dict keys [dict get $clocks $port]] {
                lappend probes $port $clock
            }
        }
        set untimed {}
        foreach port [get_ports *] {
            if {![dict exists $clocks [get_full_name $port]]} {
                lappend untimed [get_full_name $port]
            }
        }
        puts "views-arcs: [dict size $clocks] ports with [expr {[llength $probes] / 2}] port clocks, none on $untimed"
    }

    # Time the ports with the constraints' derates, then without them
    set derated [list ports [port_figures $probes $delay] insertion [insertion $delay]]
    if {$ports eq "all"} {
        set probes [concat {*}[dict keys [dict get $derated ports]]]
    }
    unset_timing_derate
    set nominal [list ports [port_figures $probes $delay] insertion [insertion $delay]]
    set channel [open $::env(ARCS_BLOCK) w]
    puts $channel [list derated $derated nominal $nominal probes $probes]
    close $channel
    puts "views-arcs: block figures written to $::env(ARCS_BLOCK)"
    exit 0
}

# Take the block's own list of ports
set channel [open $::env(ARCS_BLOCK)]
set block [read $channel]
close $channel
if {$ports eq "all"} {
    set probes [dict get $block probes]
}

# Place the model alone in a wrapper with the block's ports
read_liberty $::env(ARCS_MODEL)
set names [lmap declaration $declarations { lindex [regexp -inline {(\S+)\s*;} $declaration] 1 }]
set verilog [file rootname $::env(ARCS_ROWS)]_wrapper.v
set file [open $verilog w]
puts $file "module views_wrapper ([join $names {, }]);"
foreach declaration $declarations {
    puts $file "  $declaration"
}
puts $file "  $top u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $verilog
link_design views_wrapper

# Drive and load the model as the block's constraints drive and load the block
set periods [dict get {func {dsp_clk 1000 hclk 4000} shift {dsp_clk 10000 hclk 10000}} $mode]
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
foreach {port clock} $probes {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay -clock $clock 0 -add_delay [get_ports $port]
    } else {
        set_output_delay -clock $clock 0 -add_delay [get_ports $port]
    }
}

# Read the insertion delay arcs of a clock pin at the pin's rising slew
proc tree_arc {model clock kind slew} {
    set channel [open $model]
    set text [read $channel]
    close $channel
    if {![regexp "pin\\(\"$clock\"\\) \{(.*?)\n    \}" $text -> body]
        || ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]*)\"" \
                 $body -> template values]
        || ![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
        error "no ${kind}_clock_tree_path arc on $clock in $model"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
    set low [lindex $index $at-1]
    set high [lindex $index $at]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $values $at-1] + $share * ([lindex $values $at] - [lindex $values $at-1])}
}

set model_figures [port_figures $probes $delay]
foreach clock {dsp_clk hclk} {
    set driver [clock_arrival [get_pins u_block/$clock] $delay]
    puts [format "views-arcs: the BUFx2 driving %s takes %.1f ps to the pin (%s)" $clock $driver $delay]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set top_figures [port_figures $probes $delay]
foreach clock {dsp_clk hclk} {
    dict set top_clock $clock [clock_arrival [get_pins u_block/$clock] $delay]
}
unset_timing_derate

# Compare each port's arc with the block's own figure, both counted from the block's pins by taking off
# the port drivers' delays that the wrapper shows. A setup or hold arc, or a late clock-to-output, is
# tighter than the block where it is larger, and an early clock-to-output where it is smaller.
proc verdict {difference} {
    expr {abs($difference) < 1.0 ? "same" : $difference > 0 ? "tighter" : "looser"}
}

# Give each arc's optimism, positive where the model is looser than the block. A check arc holds the
# derates and is compared with the derated block. A clock-to-output arc holds none, so it is compared
# with the nominal block, and under the wrapper's derates with the derated block, and the worse counts.
proc optimism {check arc at_top derated nominal} {
    if {[string match "setup*" $check] || [string match "hold*" $check]} {
        return [expr {$derated - $arc}]
    }
    if {[string match "*early*" $check]} {
        return [expr {max($arc - $nominal, $at_top - $derated)}]
    }
    expr {max($nominal - $arc, $derated - $at_top)}
}
set rows {}
foreach {port clock} $probes {
    set key [list $port $clock]
    set clock_pin [get_pins u_block/$clock]
    set sign 1
    if {[get_property [get_ports $port] direction] eq "input"} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
    } else {
        set check [expr {$delay eq "max" ? "clock to output, late" : "clock to output, early"}]
        set sign [expr {$delay eq "max" ? 1 : -1}]
    }
    if {[llength [lsearch -all -exact $probes $port]] > 1} {
        append check " to $clock"
    }

    # Keep a port that the block times and the model does not, with no figures
    if {![dict exists $model_figures $key]} {
        lappend rows [list $mode $corner $port $check "" "" "" "" "" missing no ""]
        continue
    }

    lassign [dict get $model_figures $key] figure data capture margin
    if {[get_property [get_ports $port] direction] eq "input"} {
        set drive [expr {$delay eq "max" ? $capture - $data : $data - $capture}]
        set arc $margin
        set at_top [lindex [dict get $top_figures $key] 3]
    } else {
        set drive [expr {-[clock_arrival $clock_pin $delay]}]
        set arc [expr {$figure + $drive}]
        set at_top [expr {[lindex [dict get $top_figures $key] 0] - [dict get $top_clock $clock]}]
    }
    set derated [expr {[lindex [dict get $block derated ports $key] 0] + $drive}]
    set nominal [expr {[lindex [dict get $block nominal ports $key] 0] + $drive}]
    set exception [expr {[lindex [dict get $block derated ports $key] 4] ? "yes" : "no"}]
    set difference [expr {$arc - $derated}]
    lappend rows [list $mode $corner $port $check $arc $at_top $derated $nominal $difference \
                      [verdict [expr {$sign * $difference}]] $exception \
                      [optimism $check $arc $at_top $derated $nominal]]
}

# Compare the insertion delay arcs with the block's latest or earliest register, which OpenSTA does not
# apply at a top
foreach clock {dsp_clk hclk} {
    set clock_pin [get_pins u_block/$clock]
    set slew [get_property $clock_pin [expr {$delay eq "max" ? "slew_max_rise" : "slew_min_rise"}]]
    set arc [tree_arc $::env(ARCS_MODEL) $clock $delay $slew]
    set drive [clock_arrival $clock_pin $delay]
    set derated [expr {[dict get $block derated insertion $clock] - $drive}]
    set nominal [expr {[dict get $block nominal insertion $clock] - $drive}]
    lappend rows [list $mode $corner $clock "${delay}_clock_tree_path" $arc "" $derated $nominal \
                      [expr {$arc - $derated}] "" no ""]
}

set channel [open $::env(ARCS_ROWS) w]
foreach row $rows {
    set line [lmap value $row { expr {[string is double -strict $value] ? [format %.1f $value] : $value} }]
    puts $channel [join $line \t]
    puts "views-arcs: [join $line {  }]"
}
close $channel
