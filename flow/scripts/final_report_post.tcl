# After the final report

# Extract the routed block again with OpenRCX, from the DEF that this step wrote, so that the final
# figures rest on the parasitics that sign-off and the views use. The router's own extraction read 10.2%
# more capacitance on run 19, which put the final setup slack 8 ps below sign-off's.
set script_dir [file dirname [info script]]
set rcx_spef $::env(RESULTS_DIR)/6_final_openrcx.spef
set rcx_lefs [concat $::env(TECH_LEF) [lsort [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef]] \
    $::env(ADDITIONAL_LEFS)]
exec env RC_LEFS=$rcx_lefs RC_DEF=$::env(RESULTS_DIR)/6_final.def RC_RULES=$::env(RCX_RULES) RC_SPEF=$rcx_spef \
    openroad -exit -no_init -threads $::env(NUM_CORES) $script_dir/rc_extract.tcl \
    > $::env(LOG_DIR)/6_openrcx.log 2>@ stderr
set channel [open $::env(LOG_DIR)/6_openrcx.log]
puts [lindex [split [string trim [read $channel]] "\n"] end]
close $channel

# Read the extraction at each corner, because the report read its own once for all
read_spef -corner slow $rcx_spef
read_spef -corner fast $rcx_spef

# Apply the functional constraints of sign-off on the built trees. The flow's constraints take inputs
# earlier for hold, which would put the final hold figures below sign-off's on input paths.
set ::clock_tree_built 1
set scan_en_free 0
set input_hold_guard 0
source [file join [file dirname $::env(FLOW_SDC)] func.sdc]
set_propagated_clock [all_clocks]

# Report timing, skew and insertion delay on the extracted layout
set ::report_stage 6_final
source $script_dir/timing_report.tcl
source $script_dir/clock_report.tcl

# Count what the instance figure holds, beside the placed cells that sign-off counts
set taps 0
set macros 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    switch -glob -- [[$inst getMaster] getType] {
        CORE_WELLTAP { incr taps }
        CORE_SPACER { incr fill }
        BLOCK* { incr macros }
    }
}
set instances [expr {[llength [[ord::get_db_block] getInsts]] - $fill}]
set channel [open $::env(REPORTS_DIR)/6_final_summary.txt a]
puts $channel "placed_cells [expr {$instances - $taps - $macros}]"
puts $channel "taps $taps"
puts $channel "macros $macros"
puts $channel "fill_and_decap $fill"
close $channel
puts "final: $instances instances without fill: [expr {$instances - $taps - $macros}] placed cells, $taps taps, $macros SRAMs"
