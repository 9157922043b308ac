# ECO on a routed layout

set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]

# Read the routed layout
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
puts "eco: [llength [$block getInsts]] instances read from $::env(ECO_START)"

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return $iterm
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Lift dont_touch from a kept cell or net for one edit of its pins, then set it again. The spares that
# the flow places, and their tie nets, are kept from repair, and stay kept once wired in.
proc with_kept_lifted {objects body} {
    set lifted {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend lifted $object
        }
    }
    uplevel 1 $body
    foreach object $lifted {
        $object setDoNotTouch 1
    }
    incr ::kept_edits [expr {[llength $lifted] > 0}]
}
set kept_edits 0

# Lift the fillers, keeping each one's place so that those the new cells leave free go back as they were
set fillers {}
set filler_masters {}
if {!$metal_only} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            continue
        }
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[$master getName] ni $filler_masters} {
            lappend filler_masters [$master getName]
        }
    }
    remove_fillers
    puts "eco: [llength $fillers] fillers lifted"
}

# Open an incremental global route around the edits
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Apply the change lists in order
set added {}
set touched {}
set count(cell) 0
set count(net) 0
set count(connect) 0
set count(disconnect) 0
set count(buffer) 0
set count(reroute) 0
foreach path $::env(ECO_CHANGES) {
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set rest [lrange $words 1 end]
        switch -- [lindex $words 0] {
            cell {
                lassign $rest name master_name x y
                if {$metal_only} {
                    error "eco: $path:$number places a cell in a metal-only change"
                }
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    error "eco: $path:$number, no cell $master_name"
                }
                set inst [odb::dbInst_create $block $master $name]
                $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
                $inst setPlacementStatus PLACED
                lappend added $inst
            }
            net {
                odb::dbNet_create $block [lindex $rest 0]
            }
            connect {
                lassign $rest name pin net_name
                set net [find_net $net_name]
                set iterm [find_iterm $name $pin]
                with_kept_lifted [list [$iterm getInst] $net] {
                    $iterm connect $net
                }
                lappend touched $net
            }
            disconnect {
                lassign $rest name pin
                set iterm [find_iterm $name $pin]
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    lappend touched $net
                }
                with_kept_lifted [list [$iterm getInst] $net] {
                    $iterm disconnect
                }
            }
            buffer {
                lassign $rest name master_name x y
                if {$metal_only} {
                    error "eco: $path:$number places a cell in a metal-only change"
                }
                set loads [lrange $rest 4 end]
                set pins [get_pins $loads]
                if {[llength $pins] != [llength $loads]} {
                    error "eco: $path:$number, not every load pin of $name was found"
                }
                regexp {^(.*)/([^/]+)$} [lindex $loads 0] -> load_name load_pin
                lappend touched [[find_iterm $load_name $load_pin] getNet]
                set buffer [insert_buffer -buffer_cell [get_lib_cells */$master_name] -load_pins $pins \
                                -location [list $x $y] -buffer_name $name -net_name ${name}_net]
                set inst [sta::sta_to_db_inst $buffer]
                $inst rename $name
                lappend added $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                        lappend touched [$iterm getNet]
                    }
                }
            }
            reroute {
                lappend touched [find_net [lindex $rest 0]]
            }
            default {
                error "eco: $path:$number, unknown command [lindex $words 0]"
            }
        }
        incr count([lindex $words 0])
    }
    close $channel
    puts "eco: [file tail $path] applied"
}
puts "eco: $count(buffer) buffers, $count(cell) cells, $count(net) nets, $count(connect) connections,\
      $count(disconnect) disconnections, $count(reroute) nets to reroute"
if {$kept_edits > 0} {
    puts "eco: $kept_edits edits on cells or nets kept from repair, which stay kept"
}

# Legalise the new cells alone, every other cell held where it is
if {[llength $added] > 0} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [llength $added] new cells legalised, [llength $held] cells held"
}

# Put back every filler that no new cell overlaps, then fill what is left
if {!$metal_only} {
    set boxes {}
    foreach inst $added {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set restored 0
    foreach filler $fillers {
        lassign $filler name master_name x y orient
        set master [$db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set y_max [expr {$y + [$master getHeight]}]
        set free 1
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
                set free 0
                break
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        }
    }
    filler_placement -prefix ECO_FILLER_ $filler_masters
    puts "eco: $restored of [llength $fillers] fillers put back, the gaps beside new cells filled again"
}
source $::env(ECO_SUPPLY_CONNECT)
check_placement

# Reroute the nets whose pins changed
set rerouted {}
foreach net $touched {
    if {[lsearch -exact $rerouted $net] >= 0} {
        continue
    }
    lappend rerouted $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
puts "eco: [llength $rerouted] nets rerouted"

# Write the changed layout for the final report
write_db $::env(ECO_DB)
set channel [open $::env(ECO_NETS) w]
foreach net $rerouted {
    puts $channel [$net getName]
}
close $channel
puts "eco: layout written to $::env(ECO_DB)"
