# After global routing

# Commands of the place-and-route tool, by the names that the layout scripts use
source $::env(TOOL_HOOKS)

# Source the constraints again on the global routes. Port budgets then count from a register near the
# mean arrival on these wires, where the one chosen on placement estimates lay 10 ps off it after
# extraction, and input hold missed at sign-off by 5 ps.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair on the global routes in the stock step's order, but pad for hold only the ends that miss the
# margin. The stock call also padded the ends that just meet it, and spent 800 buffers on 100 ends.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
if {[env_var_equals GRT_REPAIR_SETUP 1]} {
    estimate_parasitics -global_routing
    repair_timing_helper -setup
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# Give the setup slack beyond the margin back as power, where a variant asks for it, then mend slews
# and loads of the smaller drivers. Hold is repaired after it.
if {[env_var_exists_and_non_empty POWER_RECOVERY_THRESHOLDS]} {
    estimate_parasitics -global_routing
    source [file join [file dirname [info script]] power_recovery.tcl]
    repair_design_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}
estimate_parasitics -global_routing
flow_repair_missed_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
source [file join [file dirname [info script]] supply_connect.tcl]
write_guides $::env(RESULTS_DIR)/route.guide

# Report timing on the global routes
estimate_parasitics -global_routing
set ::report_stage 5_1_grt
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Estimates for the layer RC table's fit and check
set ::rc_mode global_routing
source [file join [file dirname [info script]] rc_estimates.tcl]
