# Outline from the synthesized area

source [file join [file dirname [info script]] floorplan_plan.tcl]

# Hold every repair to the approved cells. The floorplan step repairs timing before any later step bars them.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set database [ord::get_db]
set micron [[$database getTech] getDbUnitsPerMicron]
set target $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN_UM)

# Sum cell and macro areas. A plain flop counts at the area of the scan twin that replaces it after the
# floorplan, so that the start utilization holds for the scan netlist.
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> size suffix]} {
        set master [$database findMaster SDFH$size$suffix]
        incr swapped
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: cells [format %.1f $cell_area] um2 ($swapped flops at their scan twin's area), macros [format %.1f $macro_area] um2"

# Size the core for the target, with a height on a 2.16 um step. That step holds whole row pairs and
# the M4 track pitch, so the SRAMs (42 um tall) stand flush with the north edge with their pins on track.
# The width follows the height at the aspect ratio, so that rounding the height moves the utilization a
# little (under a point) and leaves the aspect ratio as it is.
set core_area [expr {($cell_area + $macro_area) / $target}]
set step 2.16
set height [expr {$step * round(sqrt($core_area / $aspect) / $step)}]
set site 0.054
set width [expr {$site * round($height * $aspect / $site)}]

# Widen a core that is narrower than the SRAM band, keeping the aspect ratio
set ram [$database findMaster fakeram_256x64]
set band_width [expr {[dict get $::plan pairs] * (2.0 * [$ram getWidth] / $micron + [dict get $::plan channel] + [dict get $::plan pair_gap])}]
if {$width < $band_width + 2 * [dict get $::plan row_halo]} {
    set height [expr {$step * ceil(($band_width + 2 * [dict get $::plan row_halo]) / $aspect / $step)}]
    set width [expr {$site * ceil($height * $aspect / $site)}]
    puts "floorplan: widened to hold the SRAM band of [format %.2f $band_width] um"
}
puts "floorplan: core [format %.3f $width] x [format %.3f $height] um, utilization [format %.3f [expr {($cell_area + $macro_area) / ($width * $height)}]]"

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
