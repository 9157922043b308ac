# Routed delays for the glitch runs

foreach lib $::env(GLITCH_LIBS) { read_liberty $lib }
foreach lef $::env(GLITCH_LEFS) { read_lef $lef }
read_def $::env(GLITCH_DEF)
read_spef $::env(GLITCH_SPEF)
read_sdc $::env(GLITCH_SDC)

# Drop the derates, since the simulation wants typical delays, not the bounds of the timing check
unset_timing_derate
report_checks -path_delay max -group_path_count 1 -format end

# Fill in the arcs that the scan_en case analysis turns off, which would otherwise simulate at zero delay
puts "glitch_sdf: writing $::env(GLITCH_SDF)"
write_sdf -digits 4 -include_typ -compute_unused_arcs $::env(GLITCH_SDF)
