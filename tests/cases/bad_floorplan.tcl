# Floorplan with planted faults

set block [ord::get_db_block]

# Turn the westmost macro, so that its pins face away from its channel
set west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] 0]
$west setPlacementStatus PLACED
$west setOrient R0
$west setPlacementStatus FIRM

# Move a transmit pin to the south edge
set die [$block getDieArea]
place_pin -pin_name {tx_symbols[0]} -layer M5 -location [list [expr {[$die xMin] / 1000.0 + 20.0}] 0] -force_to_die_boundary

# Swap the scan inputs of the last flops of the first and the last chain, so that both chains mix
# clocks and end at each other's port
set channel [open build/flow/scan_chains.rpt]
set lasts {}
foreach line [split [read $channel] \n] {
    if {[llength $line] == 5 && [lindex $line 0] in {0 15}} { lappend lasts [lindex $line 4] }
}
close $channel
lassign [lmap name $lasts { [$block findInst $name] findITerm SI }] first_si last_si
set first_net [$first_si getNet]
set last_net [$last_si getNet]
$first_si disconnect
$last_si disconnect
$first_si connect $last_net
$last_si connect $first_net
