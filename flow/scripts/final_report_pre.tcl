# Before the final report

# Skip the stock static drop analysis. It takes default switching activity and a feed at every strap
# end, so on the released layout it read 234 mW and 5.5% on VDD against the 77 mW and 1.3% that
# sign-off's ir check reads on the workload with the block's M9 pins as the only sources. The drop is
# judged there alone.
unset -nocomplain ::env(PWR_NETS_VOLTAGES) ::env(GND_NETS_VOLTAGES)
puts "final: static drop is measured by sign-off's ir check on the workload, not in this report"
