# Floorplan geometry

# The eight SRAMs stand in a band flush with the north core edge as four pairs. In each pair the left
# macro is mirrored, so that the pins of both face a routing channel between them, and neighbouring
# pairs stand back to back. Their gap keeps the 0.072 um that M4 asks beside wide metal, because the
# macros' M4 obstructions cover them whole. Sizes are in microns.
set ::plan {
    pairs 4
    channel 10.0
    pair_gap 0.1
    row_halo 1.08
    end_rows_min 14.0
    lane_rows 8
    lane_top_gap 10.0
    lane_bottom_gap 12.0
}

# A layout trial may stand half the pairs on the north edge from its west end and half on the south edge
# to its east end (FLOORPLAN_STYLE=two_edges)
dict set ::plan style [expr {[info exists ::env(FLOORPLAN_STYLE)] ? $::env(FLOORPLAN_STYLE) : "band"}]

# Macro slots, band box and blocked band ends for a core {x1 y1 x2 y2} and a macro {width height}
proc band_geometry {core macro_size} {
    lassign $core x1 y1 x2 y2
    lassign $macro_size width height
    set pairs [dict get $::plan pairs]
    set channel [dict get $::plan channel]
    set halo [dict get $::plan row_halo]

    set pair_width [expr {2 * $width + $channel + [dict get $::plan pair_gap]}]
    set band_width [expr {$pairs * $pair_width - [dict get $::plan pair_gap]}]
    set band_x1 [expr {$x1 + (($x2 - $x1) - $band_width) / 2.0}]
    set band_x2 [expr {$band_x1 + $band_width}]
    set band_y1 [expr {$y2 - $height}]

    set slots {}
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set left [expr {$band_x1 + $pair * $pair_width}]
        set right [expr {$left + $width + $channel}]
        lappend slots [list $left $band_y1 MY] [list $right $band_y1 R0]
    }

    # Two edges: the first half of the pairs from the north-west corner, the rest to the south-east corner
    if {[dict get $::plan style] eq "two_edges"} {
        set half [expr {$pairs / 2}]
        set half_width [expr {$half * $pair_width - [dict get $::plan pair_gap]}]
        set slots {}
        for {set pair 0} {$pair < $pairs} {incr pair} {
            if {$pair < $half} {
                set left [expr {$x1 + $pair * $pair_width}]
                set y [expr {$y2 - $height}]
            } else {
                set left [expr {$x2 - $half_width - 0.3 + ($pair - $half) * $pair_width}]
                set y $y1
            }
            lappend slots [list $left $y MY] [list [expr {$left + $width + $channel}] $y R0]
        }
        set south [list [expr {$x2 - $half_width - 0.3}] $y1 $x2 [expr {$y1 + $height}]]
        return [dict create slots $slots blocked_ends {} band [list $x1 $band_y1 [expr {$x1 + $half_width}] $y2] \
            south $south floor [expr {$y1 + $height + $halo}]]
    }

    # Block an end of the band whose rows would be too short for a tap
    set blocked {}
    if {$band_x1 - $halo - $x1 < [dict get $::plan end_rows_min]} {
        lappend blocked [list $x1 [expr {$band_y1 - $halo}] $band_x1 $y2]
    }
    if {$x2 - $band_x2 - $halo < [dict get $::plan end_rows_min]} {
        lappend blocked [list $band_x2 [expr {$band_y1 - $halo}] $x2 $y2]
    }

    return [dict create slots $slots blocked_ends $blocked band [list $band_x1 $band_y1 $band_x2 $y2] floor $y1]
}

# Vertical span {y_low y_high} of lane row 0 (north) to 7 (south), below the band and above the floor
proc lane_row_span {core band row {floor ""}} {
    if {$floor eq ""} { set floor [lindex $core 1] }
    set top [expr {[lindex $band 1] - [dict get $::plan lane_top_gap]}]
    set bottom [expr {$floor + [dict get $::plan lane_bottom_gap]}]
    set pitch [expr {($top - $bottom) / [dict get $::plan lane_rows]}]
    list [expr {$top - ($row + 1) * $pitch}] [expr {$top - $row * $pitch}]
}
