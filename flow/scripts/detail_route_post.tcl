# After detailed routing

# Count what the router's checker and the antenna check leave
set drc_report $::env(REPORTS_DIR)/5_route_drc_check.rpt
detailed_route -check_only -output_drc $drc_report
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
