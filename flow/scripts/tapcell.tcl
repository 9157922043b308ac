# Rows and taps

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set halo [dict get $::plan row_halo]
cut_rows -halo_width_x $halo -halo_width_y $halo

# Remove the row pieces left in the pin channels and in blocked band ends
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach area $blocked {
        lassign $area x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "tapcell: $removed row pieces removed under placement blockages"

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo
