# After global placement

# Join the cells that placement added to the supplies
source [file join [file dirname [info script]] supply_connect.tcl]

# Write the placed DEF, which the early sign-off run reads
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
