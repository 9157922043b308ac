# Floorplan and scan check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)
puts "check_floorplan: $stage database [file tail $::env(CHECK_DB)]"

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "check_floorplan: damaging the design with $::env(DAMAGE)"
    source $::env(DAMAGE)
}

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "FAIL: $text"
}
proc um {value} {
    expr {double($value) / $::micron}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]

# Utilization of cells and macros at the start, against the flow's target
if {$stage eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {$used / $area}]
    set target $::env(CORE_UTILIZATION_TARGET)
    puts [format "check_floorplan: start utilization %.3f, target %.2f" $utilization $target]
    if {abs($utilization - $target) > 0.02} {
        fault [format "start utilization %.3f is not within 0.02 of %.2f" $utilization $target]
    }
    set aspect [expr {double([$core dx]) / [$core dy]}]
    if {abs($aspect - 1.6) > 0.02} {
        fault [format "core aspect %.3f is not 1.6, long side west to east" $aspect]
    }
}

# Macros in facing pairs along the north core edge, each pair's pins toward its channel
puts "check_floorplan: [llength $macros] macros"
if {[llength $macros] != 8} {
    fault "found [llength $macros] macros, the plan has 8"
}
set pins_east {MY R180 MXR90 MYR90}
set channels {}
foreach {left right} $macros {
    if {$right eq ""} break
    foreach inst [list $left $right] {
        if {[[$inst getBBox] yMax] != [$core yMax]} {
            fault "[$inst getName] is not flush with the north core edge"
        }
    }
    if {[$left getOrient] ni $pins_east} {
        fault "[$left getName] is [$left getOrient], so its pins face away from the channel"
    }
    if {[$right getOrient] in $pins_east} {
        fault "[$right getName] is [$right getOrient], so its pins face away from the channel"
    }
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$gap < 9.0 || $gap > 11.0} {
        fault [format "channel of %.2f um between [$left getName] and [$right getName], the plan has about 10" $gap]
    }
    lappend channels [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$left getBBox] yMax]]
}

# Placement blockages over every channel, and no cell inside one
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $bx2 >= $x2 && $by1 <= $y1 && $by2 >= $y2} { set covered 1 }
    }
    if {!$covered} {
        fault [format "no placement blockage covers the channel at x %.2f to %.2f um" [um $x1] [um $x2]]
    }
    # Global placement may still leave cells over a blockage, which legalization moves out
    if {[string match *place_gp* $::env(CHECK_DB)]} continue
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            fault "[$inst getName] is placed in a channel"
            break
        }
    }
}
puts "check_floorplan: [llength $channels] channels, [llength $blockages] placement blockages"

# Pin sides, lane rows and layers
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [[$box getTechLayer] getRoutingLevel]]
        }
    }
    return {}
}
proc side {place} {
    lassign $place x y
    if {$x <= [$::die xMin] + 100} { return west }
    if {$x >= [$::die xMax] - 100} { return east }
    if {$y <= [$::die yMin] + 100} { return south }
    if {$y >= [$::die yMax] - 100} { return north }
    return inside
}
set wanted {rx_* west tx_* west dsp_clk west dsp_rst_n west out_* east ahb_* south hclk south hresetn south scan_* south}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set levels [lsort -unique [concat {*}[lmap pin [$bterm getBPins] {
            lmap box [$pin getBoxes] { [$box getTechLayer] getRoutingLevel }
        }]]]
        if {$levels ne {9}} {
            fault "supply port $name has pins on routing levels $levels, the plan puts them on M9"
        }
        continue
    }
    set place [pin_place $name]
    if {![llength $place]} {
        fault "port $name has no pin"
        continue
    }
    set expected ""
    foreach {pattern edge} $wanted {
        if {[string match $pattern $name]} { set expected $edge; break }
    }
    if {$expected eq ""} {
        fault "port $name has no side in the plan"
    } elseif {[side $place] ne $expected} {
        fault "port $name is on the [side $place] edge, the plan puts it on the $expected"
    }
    set layer [lindex $place 2]
    if {[$bterm getSigType] eq "SIGNAL" && ($layer < $min_layer || $layer > $max_layer)} {
        fault "port $name is on routing level $layer, outside the signal layers"
    }
}
set centre [expr {([$die yMin] + [$die yMax]) / 2}]
if {abs([lindex [pin_place dsp_clk] 1] - $centre) > 1.0 * $micron} {
    fault "dsp_clk is not at the centre of the west edge"
}
set row_heights {}
for {set row 0} {$row < 8} {incr row} {
    set first [expr {20 * (4 * ($row % 2) + $row / 2)}]
    set sum 0.0
    for {set bit $first} {$bit < $first + 20} {incr bit} {
        set rx [pin_place "rx_data\[$bit\]"]
        set out [pin_place "out_data\[$bit\]"]
        if {abs([lindex $rx 1] - [lindex $out 1]) > 0.1 * $micron} {
            fault "out_data\[$bit\] is not at the height of rx_data\[$bit\]"
        }
        set sum [expr {$sum + [lindex $rx 1]}]
    }
    lappend row_heights [expr {$sum / 20}]
}
if {$row_heights ne [lsort -real -decreasing $row_heights]} {
    fault "lane rows X0, Y0, X1, Y1 .. do not run north to south on the west edge"
}
if {[llength $macros]} {
    foreach port [lmap bterm [$block getBTerms] { expr {[string match tx_* [$bterm getName]] ? [$bterm getName] : [continue]} }] {
        if {[lindex [pin_place $port] 1] < [[[lindex $macros 0] getBBox] yMin]} {
            fault "$port is not beside the band's west end"
            break
        }
    }
}
puts [format "check_floorplan: [llength [$block getBTerms]] ports, signal layers M%d to M%d" $min_layer $max_layer]
if {$min_layer != 2 || $max_layer != 7} {
    fault "signals may use routing levels $min_layer to $max_layer, the plan allows M2 to M7"
}

# Scan chains: follow each from scan_in through buffers to scan_out, one clock a chain
proc through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            }
        }
    }
    return $found
}
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        if {$driver eq ""} { return none }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set iterm [$cell findITerm A]
        } else {
            return "$master"
        }
    }
    return none
}

# A spare flop stands off the chains, with every input on its cluster's tie net
proc spare_flop {inst} {
    if {![regexp {^spare_[0-9]+_flop$} [$inst getName]]} { return 0 }
    foreach pin {CLK D SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { return 0 }
    }
    return 1
}

if {$stage eq "placed"} {
    set flops {}
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[spare_flop $inst]} {
            incr spares
        } else {
            lappend flops $inst
        }
    }
    puts "check_floorplan: [llength $flops] scan flops, $spares spare flops with tied inputs left out"
    set chained {}
    set chains 0
    set lengths {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        incr chains
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set roots {}
        set last ""
        while {1} {
            set next [through_buffers $net]
            if {[llength $next] != 1} {
                fault "chain $chain branches or stops after $length flops: [llength $next] successors"
                break
            }
            set next [lindex $next 0]
            if {[string match scan_out* $next]} {
                if {$next ne "scan_out\[$chain\]"} { fault "chain $chain ends at $next" }
                break
            }
            if {[dict exists $chained [$next getName]]} {
                fault "[$next getName] is in two chains"
                break
            }
            dict set chained [$next getName] $chain
            dict set roots [clock_root $next] 1
            incr length
            set last [$next getName]
            set net [[$next findITerm QN] getNet]
        }
        if {[dict size $roots] != 1} {
            fault "chain $chain mixes clocks: [dict keys $roots]"
        }
        if {[string match *first_stage* $last]} {
            fault "chain $chain ends on the synchronizer stage $last"
        }
        lappend lengths [list $chain [dict keys $roots] $length]
    }
    foreach entry $lengths { puts [format "check_floorplan: chain %2d  %-8s %5d flops" {*}$entry] }
    if {$chains != 16} {
        fault "$chains scan chains, the plan has 16"
    }
    if {[dict size $chained] != [llength $flops]} {
        fault "[expr {[llength $flops] - [dict size $chained]}] of [llength $flops] scan flops are on no chain"
    }
    set off_list 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
            fault "[$inst getName] is a $master, a flop without scan"
            break
        }
        if {[string match *xp33_* $master]} {
            incr off_list
        }
    }
    if {$off_list} {
        fault "$off_list cells have an xp33 drive strength, which the approved cell list drops"
    }

    # Every scan enable and clock gate test enable behind scan_en's own tree, never inverted
    set reached {}
    set queue [list [[$block findBTerm scan_en] getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {$inverted} {
                fault "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
            } elseif {[[$iterm getMTerm] getName] ne "SE"} {
                fault "the scan_en tree also drives [$inst getName]/[[$iterm getMTerm] getName]"
            } else {
                dict set reached [$inst getName]/[[$iterm getMTerm] getName] 1
            }
        }
    }
    set missing 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {([string match SDFH* $master] || [string match ICG* $master]) && ![dict exists $reached [$inst getName]/SE]
                && ![spare_flop $inst]} {
            incr missing
        }
    }
    if {$missing} {
        fault "$missing scan enable or clock gate test pins are not driven from scan_en"
    }
    puts "check_floorplan: [dict size $reached] pins behind scan_en"
}

if {$faults} {
    error "check_floorplan: $faults faults"
}
puts "check_floorplan: PASS"
