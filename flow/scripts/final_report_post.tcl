# After the final report

# Read the extracted parasitics for each corner, where the report read them once for all, and count the
# port budgets from the register nearest the mean on the extracted wires, as sign-off does
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report timing, skew and insertion delay on the extracted layout
set ::report_stage 6_final
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
