# After detailed placement

# Join the cells that placement added to the supplies
source [file join [file dirname [info script]] supply_connect.tcl]

# Write the placed DEF, which the early sign-off run reads
write_def $::env(RESULTS_DIR)/3_place.def

# Report timing
estimate_parasitics -placement
set ::report_stage 3_place
source [file join [file dirname [info script]] timing_report.tcl]

# Estimates for the layer RC table's fit and check
set ::rc_mode placement
source [file join [file dirname [info script]] rc_estimates.tcl]
