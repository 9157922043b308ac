# SRAM band

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $micron} }]

# Find the SRAMs and order them by their index in the history
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend rams [$inst getName] }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 2 * [dict get $::plan pairs]} {
    error "macro place: found [llength $rams] macros, the band holds [expr {2 * [dict get $::plan pairs]}]"
}
set master [[$block findInst [lindex $rams 0]] getMaster]
set ram_size [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
set geometry [band_geometry $core_box $ram_size]

# Place the macros from west to east on the site grid, the left one of each pair mirrored so that its
# pins face the channel. Each starts at the first site clear of its western neighbour and gap, so that
# rounding never makes two of them overlap.
set site 0.054
set core_x1 [lindex $core_box 0]
set channel [dict get $::plan channel]
set boxes {}
set x [lindex [dict get $geometry slots] 0 0]
set row_y [lindex [dict get $geometry slots] 0 1]
foreach name $rams slot [dict get $geometry slots] index [lsearch -all $rams *] {
    lassign $slot slot_x y orientation
    if {$y != $row_y} {
        set x $slot_x
        set row_y $y
    }
    set x [expr {$core_x1 + $site * ceil(($x - $core_x1) / $site - 1e-6)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $micron} }]
    puts [format "macro place: %s %s at %.3f %.3f" $name [$inst getOrient] {*}[lrange [lindex $boxes end] 0 1]]
    set x [expr {[lindex $boxes end 2] + ($index % 2 == 0 ? $channel : [dict get $::plan pair_gap])}]
}

# Keep cells out of the pin channels, which carry routing only, and out of band ends too short for taps
proc block_box {block micron box} {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create $block [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
        [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
}

# Start each blockage on a row boundary, so that no row straddles it
set halo [dict get $::plan row_halo]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set bottom [expr {$core_y1 + 0.27 * ceil(([lindex $boxes 0 1] - $halo - $core_y1) / 0.27 - 1e-6)}]
foreach {left right} $boxes {
    if {[lindex $left 1] - $core_y1 < 1e-6} {
        set top [expr {$core_y1 + 0.27 * ceil(([lindex $left 3] + $halo - $core_y1) / 0.27 - 1e-6)}]
        block_box $block $micron [list [lindex $left 2] $core_y1 [lindex $right 0] $top]
        continue
    }
    block_box $block $micron [list [lindex $left 2] $bottom [lindex $right 0] $core_y2]
}
foreach end [dict get $geometry blocked_ends] {
    block_box $block $micron [lreplace $end 1 1 $bottom]
}
puts "macro place: [expr {[llength $boxes] / 2}] channels and [llength [dict get $geometry blocked_ends]] band ends blocked"
