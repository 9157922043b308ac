# After clock tree synthesis

# Commands of the place-and-route tool, by the names that the layout scripts use
source $::env(TOOL_HOOKS)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] floorplan_plan.tcl]

# Follow a clock from its port through buffers, inverters and, if asked, clock gates. Returns a dict of
# net and 1 where the net reaches a register or macro clock pin, else 0.
proc clock_nets {block port through_gates} {
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $found $net]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {$through_gates} { lappend queue [[$inst findITerm GCLK] getNet] }
            } else {
                set leaf 1
            }
        }
        dict set found $net $leaf
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Route every clock net on M5 to M7 at double spacing. ASAP7's width tables hold no double width, and
# a trunk at the next one (0.12 um on M5, 0.16 um on M6 and M7) left the router spacing and rect-only
# faults in two of eleven runs, so the trunk keeps the least width. Kept on M6 and M7 alone, it spread
# the registers' arrival by 10 ps more at the fast corner.
create_ndr -name clock -width *1 -spacing *2
proc rule_clock_nets {block} {
    set count 0
    foreach port {dsp_clk hclk} {
        foreach net [dict keys [clock_nets $block $port 1]] {
            assign_ndr -ndr clock -net [$net getName]
            flow_net_layers [$net getName] M5-M7
            incr count
        }
    }
    puts "cts: $count clock nets on M5 to M7 at double spacing"
}

# Source the constraints again with the tree built, so that port budgets count from the registers' mean
# clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the leaf buffers of the ungated dsp_clk tree
set leaf_buffers {}
dict for {net leaf} [clock_nets $block dsp_clk 0] {
    set driver [driver_of $net]
    if {$leaf && $driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        lappend leaf_buffers $driver
    }
}
puts "cts: [llength $leaf_buffers] leaf buffers on the ungated dsp_clk tree"

# Give each SRAM a buffer of its own at the mouth of its channel, beside the pin, fed at first from the
# input of the nearest leaf buffer
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round([dict get $::plan row_halo] * $micron)}]
set srams {}
foreach pin $::sram_clock_pins {
    set inst [$pin getInst]
    set pin_x [[$pin getBBox] xMin]
    set step [expr {$micron * ([$inst getOrient] in {MY R180} ? 1 : -2)}]
    set x [expr {$pin_x + $step}]
    set y [expr {[[$inst getBBox] yMin] - $halo - 2 * $row_height}]
    if {[[$inst getBBox] yMin] <= [[$block getCoreArea] yMin]} {
        set y [expr {[[$inst getBBox] yMax] + $halo + $row_height}]
    }

    set nearest ""
    set best 0
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }

    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
    set net [odb::dbNet_create $block sram_clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend srams $pin $buffer $nearest
}
source [file join [file dirname [info script]] supply_connect.tcl]
detailed_placement
rule_clock_nets $block

# Feed each SRAM buffer from the level of the tree above its nearest leaf, and give it the size, that
# clock the macro closest to CTS_SRAM_LEAD ahead of the registers' mean, and at least half that ahead,
# since routing moves either by up to 10 ps. The lead helps the SRAM's 50 ps of hold at its inputs. Fed
# at the leaf's own input, the long wire up the channel clocks the macro after its registers. Only nets
# that tree buffers drive are tried, because a branch on the port's net slows the whole tree behind the
# port's weak driver. The sizes split the 20 to 30 ps between levels. The choice is timed on global
# routes, updated after each change of wiring or size, since placement estimates put the leaf nets
# 20 ps early and the SRAM nets up to 20 ps late.
proc rewire {buffer net master} {
    global_route -start_incremental
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    $buffer swapMaster $master
    global_route -end_incremental -allow_congestion
}

source [file join [file dirname [info script]] global_route_pre.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
set mean [mean_arrival [dict get [pin_arrivals dsp_clk slow] register]]
set lead $::env(CTS_SRAM_LEAD)
set target [expr {$mean - $lead}]
puts [format "cts: registers' mean dsp_clk arrival %.1f ps at the slow corner, SRAMs aimed at %.1f ps" $mean $target]
set sizes [lmap name $::env(CTS_SRAM_BUFFERS) { [ord::get_db] findMaster $name }]

foreach {pin buffer leaf} $srams {
    set feeds {}
    set net [[$leaf findITerm A] getNet]
    for {set driver [driver_of $net]} {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {set driver [driver_of $net]} {
        lappend feeds $net
        set net [[$driver findITerm A] getNet]
    }
    set sram_pin [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "name == clk"]
    set chosen {}
    foreach feed $feeds {
        set latest 0
        foreach size $sizes {
            rewire $buffer $feed $size
            estimate_parasitics -global_routing
            set arrival [mean_arrival [list [pin_arrival $sram_pin dsp_clk slow]]]
            set latest [expr {max($latest, $arrival)}]
            if {$arrival <= $mean - $lead / 2 && (![llength $chosen] || abs($arrival - $target) < abs($closest - $target))} {
                set chosen [list $feed $size]
                set closest $arrival
            }
        }
        if {$latest < $target} break
    }
    if {![llength $chosen]} {
        set chosen [list [lindex $feeds end] [lindex $sizes end]]
        set closest $arrival
    }
    lassign $chosen feed size
    rewire $buffer $feed $size
    puts [format "cts: %s clocked at %.1f ps by a %s fed from %s, %d up from the input of its nearest leaf" \
        [[$pin getInst] getName] $closest [$size getName] [$feed getName] [lsearch $feeds $feed]]
}
detailed_placement

# Repair setup on the built trees to the setup margin, where a variant's settings ask for it. Releases
# 1.0 and 1.1 repair setup at placement alone.
if {[env_var_equals CTS_REPAIR_SETUP 1]} {
    estimate_parasitics -placement
    repair_timing_helper -setup
    detailed_placement
}

# Repair setup and hold against the constraints as built. Hold repair pads only the ends that miss the
# margin: by default it also pads those that just meet it, which took 800 buffers for 100 ends.
estimate_parasitics -placement
flow_repair_missed_hold
detailed_placement
source [file join [file dirname [info script]] supply_connect.tcl]
rule_clock_nets $block

# Report timing, skew and insertion delay
estimate_parasitics -placement
set ::report_stage 4_cts
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
