# Scan chain stitching

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Place once where the stage left the cells unplaced. All pins are fixed at the floorplan, so the
# stage skips its own placement, and the chains are stitched by location.
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -density $::env(PLACE_DENSITY)
}

# Split the chains between the clocks in proportion to their flops, so that the longest chain is as
# short as it can be, dsp_clk chains first, as the constraints do
set chains [llength [get_ports scan_in*]]
set domains {}
foreach clock {dsp_clk hclk} {
    dict set domains $clock {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
            dict lappend domains $clock [get_full_name $cell]
        }
    }
}
set dsp_flops [llength [dict get $domains dsp_clk]]
set bus_flops [llength [dict get $domains hclk]]
set dsp_chains 1
set shortest [expr {$dsp_flops + $bus_flops + 1}]
for {set count 1} {$count < $chains} {incr count} {
    set longest [expr {max(ceil($dsp_flops / double($count)), ceil($bus_flops / double($chains - $count)))}]
    if {$longest < $shortest} {
        set shortest $longest
        set dsp_chains $count
    }
}
dict set counts dsp_clk $dsp_chains
dict set counts hclk [expr {$chains - $dsp_chains}]
puts "scan: $dsp_flops dsp_clk flops in $dsp_chains chains, $bus_flops hclk flops in [expr {$chains - $dsp_chains}] chains"

# Refuse a register that is no scan flop, and one that both clocks reach
set seen {}
dict for {clock names} $domains {
    foreach name $names {
        set master [[$block findInst $name] getMaster]
        if {![string match SDFH* [$master getName]]} {
            error "scan: $name is a [$master getName], not a scan flop"
        }
        if {[dict exists $seen $name]} {
            error "scan: $name is clocked by both clocks"
        }
        dict set seen $name $clock
    }
}

# Order a domain's flops by location: equal strips from west to east, one a chain, each walked in
# columns up and down, so that a chain starts and ends near the south edge, where its ports are
proc order_chains {block micron names count} {
    set located [lmap name $names {
        lassign [[$block findInst $name] getLocation] x y
        list $name [expr {double($x) / $micron}] [expr {double($y) / $micron}]
    }]
    set located [lsort -real -index 1 $located]
    set total [llength $located]
    set orders {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $located $first $last]
        set x_low [lindex $strip 0 1]
        set x_high [lindex $strip end 1]
        set columns [expr {max(2, 2 * round(($x_high - $x_low) / 20.0))}]
        set width [expr {max(1e-3, ($x_high - $x_low) / $columns)}]
        set walk {}
        for {set column 0} {$column < $columns} {incr column} {
            set members [lmap flop $strip {
                set index [expr {min($columns - 1, int(([lindex $flop 1] - $x_low) / $width))}]
                expr {$index == $column ? $flop : [continue]}
            }]
            set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
            lappend walk {*}[lmap flop [lsort -real $direction -index 2 $members] { lindex $flop 0 }]
        }
        lappend orders $walk
    }
    return $orders
}

# Never end a chain on the first stage of a synchronizer, whose output the crossing check follows
proc move_first_stage {walk} {
    set last [llength $walk]
    while {$last > 1 && [string match *first_stage* [lindex $walk $last-1]]} {
        incr last -1
    }
    if {$last == [llength $walk]} { return $walk }
    set ending [lindex $walk $last-1]
    return [concat [lreplace $walk $last-1 $last-1] [list $ending]]
}

# Join a pin to a net, leaving any earlier connection
proc join_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in port to its scan_out port
set enable [[$block findBTerm scan_en] getNet]
set chain 0
set lines {}
foreach clock {dsp_clk hclk} {
    foreach walk [order_chains $block $micron [dict get $domains $clock] [dict get $counts $clock]] {
        set walk [move_first_stage $walk]
        set port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$port getName]]
            $port connect $previous
        }
        foreach name $walk {
            set inst [$block findInst $name]
            join_pin [$inst findITerm SI] $previous
            join_pin [$inst findITerm SE] $enable
            set previous [output_net $block $inst]
        }

        # Hand scan_out to the last flop's output, and drop the constant that drove it before
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL" && $old ne $previous} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            odb::dbNet_destroy $old
        }
        lappend lines [format "%-6d %-8s %6d  %s  %s" $chain $clock [llength $walk] [lindex $walk 0] [lindex $walk end]]
        incr chain
    }
}

# Drive the test enable of every clock gate from scan_en as well
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        join_pin [$inst findITerm SE] $enable
        incr gates
    }
}

# Record the chains
set report [open $::env(SCAN_REPORT) w]
puts $report "Scan chains: $chains, stitched by location; $gates clock gates on scan_en"
puts $report ""
puts $report [format "%-6s %-8s %6s  %s  %s" chain clock length first last]
foreach line $lines { puts $report $line }
close $report
puts "scan: [llength $lines] chains stitched, $gates clock gates on scan_en, recorded in $::env(SCAN_REPORT)"
