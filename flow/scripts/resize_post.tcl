# After placement repair

# Repair setup at the real clock before legalization, so that the clock tree starts with margin
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
