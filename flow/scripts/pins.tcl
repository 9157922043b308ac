# Pin placement

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $micron} }]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $micron} }]
lassign $die_box die_x1 die_y1 die_x2 die_y2
set die_centre_y [expr {($die_y1 + $die_y2) / 2.0}]
set die_centre_x [expr {($die_x1 + $die_x2) / 2.0}]

set ram [[ord::get_db] findMaster fakeram_256x64]
set ram_size [list [expr {double([$ram getWidth]) / $micron}] [expr {double([$ram getHeight]) / $micron}]]
set geometry [band_geometry $core_box $ram_size]
set band [dict get $geometry band]

# Spread ports evenly over a span, stepping over a reserved window
proc spread {ports low high {reserved {}}} {
    set count [llength $ports]
    if {$count == 0} { return {} }
    set free [expr {$high - $low}]
    if {[llength $reserved]} {
        lassign $reserved keep_low keep_high
        set cut [expr {max(0.0, min($high, $keep_high) - max($low, $keep_low))}]
        set free [expr {$free - $cut}]
    }
    set step [expr {$free / $count}]
    set places {}
    set position [expr {$low + $step / 2.0}]
    foreach port $ports {
        if {[llength $reserved] && $position > $keep_low && $position < $keep_high} {
            set position [expr {$position + ($keep_high - $keep_low)}]
        }
        lappend places $port $position
        set position [expr {$position + $step}]
    }
    return $places
}

proc put {port layer x y} {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Keep the middle of the west and east edges for the clock, the valid bits and the reset
set centre_window [list [expr {$die_centre_y - 1.5}] [expr {$die_centre_y + 1.5}]]
put dsp_clk M4 $die_x1 $die_centre_y
put rx_valid M4 $die_x1 [expr {$die_centre_y + 0.96}]
put dsp_rst_n M4 $die_x1 [expr {$die_centre_y - 0.96}]
put out_valid M4 $die_x2 $die_centre_y

# Place each lane row's 20 receive bits on the west edge at the row's height, and the matching
# cancelled bits on the east edge at the same heights. Rows run X0, Y0, X1, Y1 .. from the north, and
# lane (polarization q, position p) owns bits 20 * (4q + p) to 20 * (4q + p) + 19.
set lane_pins 0
for {set row 0} {$row < [dict get $::plan lane_rows]} {incr row} {
    set position [expr {$row / 2}]
    set polarization [expr {$row % 2}]
    set first [expr {20 * (4 * $polarization + $position)}]
    lassign [lane_row_span $core_box $band $row [dict get $geometry floor]] low high
    set bits {}
    for {set bit [expr {$first + 19}]} {$bit >= $first} {incr bit -1} {
        lappend bits $bit
    }
    foreach {bit y} [spread $bits [expr {$low + 0.2}] [expr {$high - 0.2}] $centre_window] {
        put "rx_data\[$bit\]" M4 $die_x1 $y
        put "out_data\[$bit\]" M4 $die_x2 $y
        incr lane_pins
    }
}
puts "pins: $lane_pins receive and cancelled bits in eight lane rows"

# Place the transmit symbols on the west edge beside the band's west end
set tx_ports [lsort -dictionary -decreasing [lmap port [get_ports tx_symbols*] { get_full_name $port }]]
foreach {port y} [spread $tx_ports [expr {[lindex $band 1] + 2.0}] [expr {[lindex $band 3] - 2.0}]] {
    put $port M4 $die_x1 $y
}

# Centre the AHB-Lite ports, hclk and hresetn on the south edge
set bus_ports {}
foreach pattern {ahb_sel ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_mastlock ahb_ready
                 ahb_addr* hclk hresetn ahb_readyout ahb_resp ahb_wdata* ahb_rdata*} {
    lappend bus_ports {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}
set bus_span [expr {0.48 * [llength $bus_ports]}]
set core_x1 [lindex $core_box 0]
set core_x2 [lindex $core_box 2]

# Keep the south pins clear of SRAMs on the south edge
if {[dict exists $geometry south]} {
    set core_x2 [lindex [dict get $geometry south] 0]
    set die_centre_x [expr {($core_x1 + $core_x2) / 2.0}]
}
foreach {port x} [spread $bus_ports [expr {$die_centre_x - $bus_span / 2}] [expr {$die_centre_x + $bus_span / 2}]] {
    put $port M5 $x $die_y1
}

# Place the scan ports on both sides of them, each chain's input beside its output
set scan_ports {scan_en}
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set bus_window [list [expr {$die_centre_x - $bus_span / 2 - 2.0}] [expr {$die_centre_x + $bus_span / 2 + 2.0}]]
foreach {port x} [spread $scan_ports [expr {$core_x1 + 2.0}] [expr {$core_x2 - 2.0}] $bus_window] {
    put $port M5 $x $die_y1
}

# Refuse a port that no rule placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pins: no place for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
