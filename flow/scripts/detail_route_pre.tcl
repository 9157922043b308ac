# Before detailed routing

# Fill the rows now, so that the router sees the fillers' and decaps' M1 and routes clear of it
filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] supply_connect.tcl]
check_placement
