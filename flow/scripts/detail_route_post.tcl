# After detailed routing

# Commands of the place-and-route tool, by the names that the layout scripts use
source $::env(TOOL_HOOKS)

# Count what the router's checker and the antenna check leave
set drc_report $::env(REPORTS_DIR)/5_route_drc_check.rpt
flow_check_routes $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.rpt]

set channel [open $::env(REPORTS_DIR)/5_2_route_summary.txt w]
puts $channel "stage 5_2_route"
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
puts "route: $violations router violations, $antennas antenna violations"
