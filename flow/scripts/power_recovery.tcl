# Power recovery off the critical paths
#
# Cells whose paths keep slack beyond the recovery margin are moved to the regular threshold and one
# size down. Cells on paths that then fall below the margin are put back, so every move keeps it.

set unit [sta::time_ui_sta 1.0]
set margin [expr {$::env(POWER_RECOVERY_MARGIN) * 1e-12 / $unit}]
set thresholds [split $::env(POWER_RECOVERY_THRESHOLDS)]
set skip_cells {^(SDF|DFF|DHL|DLL|ASYNC|ICG|TAPCELL|FILLER|DECAP|TIE|fakeram)}
set skip_names {^(spare_|clkbuf|clkload|sram_clock_buffer)|clkbuf}

# The flow sources this file inside a procedure, so the tables that the procedures share are global
set ::dont_use_cells {}
foreach pattern [split [string trim $::env(DONT_USE_CELLS)]] {
    foreach cell [get_lib_cells -quiet */$pattern] {
        lappend ::dont_use_cells [get_property $cell name]
    }
}
array unset ::moved

# Find the smaller cell of each kind, at the regular threshold
proc recovery_target {cell_name} {
    if {[info exists ::recovery_targets($cell_name)]} {
        return $::recovery_targets($cell_name)
    }
    set ::recovery_targets($cell_name) ""
    if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $cell_name -> function size threshold]} {
        return ""
    }
    set current [lindex [get_lib_cells */$cell_name] 0]
    set area [get_property $current area]
    set best ""
    set best_area 0
    foreach candidate [get_lib_cells */${function}x*_ASAP7_75t_R] {
        set name [get_property $candidate name]
        if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_R$" $name]} continue
        set candidate_area [get_property $candidate area]
        if {$candidate_area > $area} continue
        if {$name eq $cell_name} continue
        if {[lsearch -exact $::dont_use_cells $name] >= 0} continue
        # Take the largest cell that is not larger, so a move is one size down at most
        if {$best eq "" || $candidate_area > $best_area} {
            set best $candidate
            set best_area $candidate_area
        }
    }
    set ::recovery_targets($cell_name) $best
    return $best
}

# Worst setup slack through a cell's outputs
proc output_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Put back the moved cells on paths below the margin, worst paths first
proc restore_failing {margin} {
    set restored 0
    for {set round 0} {$round < 50} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
        if {![llength $paths]} break
        set found 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set inst [get_cells -of_objects [get_property $point pin]]
                set name [get_full_name $inst]
                if {[info exists ::moved($name)]} {
                    replace_cell $inst $::moved($name)
                    unset ::moved($name)
                    incr restored
                    incr found
                }
            }
        }
        if {!$found} break
    }
    return $restored
}

# Move cells in passes of falling slack, timing the design once before each pass
set inspected 0
foreach threshold $thresholds {
    set limit [expr {$margin + $threshold * 1e-12 / $unit}]
    set chosen {}
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        if {[info exists ::moved($name)] || [regexp $skip_names $name]} continue
        set cell_name [get_property $inst ref_name]
        if {[regexp $skip_cells $cell_name]} continue
        set target [recovery_target $cell_name]
        if {$target eq ""} continue
        incr inspected
        if {[output_slack $inst] >= $limit} {
            lappend chosen $inst $cell_name $target
        }
    }
    foreach {inst cell_name target} $chosen {
        set ::moved([get_full_name $inst]) [lindex [get_lib_cells */$cell_name] 0]
        replace_cell $inst $target
    }
    set restored [restore_failing $margin]
    puts [format "power recovery: %d cells moved with %.0f ps beyond the margin, %d put back" \
        [expr {[llength $chosen] / 3}] $threshold $restored]
}
puts [format "power recovery: %d cells kept moved" [array size ::moved]]
report_worst_slack -max
