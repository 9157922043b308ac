# Glitch power from the port activity (laypnr)

foreach lib $::env(GLITCH_LIBS) { read_liberty $lib }
foreach lef $::env(GLITCH_LEFS) { read_lef $lef }
read_def $::env(GLITCH_DEF)
read_spef $::env(GLITCH_SPEF)
read_sdc $::env(GLITCH_SDC)
set_propagated_clock [all_clocks]

# Sum the instance power by unit
proc unit_power {label} {
    foreach unit {rotators filters block} {
        foreach part {internal switching total} { set sum($unit,$part) 0.0 }
    }
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        set units block
        if {[string first .u_rotator/ $name] >= 0} { lappend units rotators }
        if {[string first .u_filter/ $name] >= 0} { lappend units filters }
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        foreach unit $units {
            set sum($unit,internal) [expr {$sum($unit,internal) + $internal}]
            set sum($unit,switching) [expr {$sum($unit,switching) + $switching}]
            set sum($unit,total) [expr {$sum($unit,total) + $total}]
        }
    }
    foreach unit {rotators filters block} {
        puts [format "glitch_profile: %-6s %-8s internal %.3f mW, switching %.3f mW, total %.3f mW" $label $unit \
            [expr {$sum($unit,internal) * 1e3}] [expr {$sum($unit,switching) * 1e3}] [expr {$sum($unit,total) * 1e3}]]
    }
}

# Replay the ports without delays, then with them
set scope $::env(GLITCH_PORTS_SCOPE)
report_power_profile -input_vcd $::env(GLITCH_PORTS_VCD) -scope $scope
report_power
unit_power zero

report_power_profile -input_vcd $::env(GLITCH_PORTS_VCD) -scope $scope -glitch
report_power
unit_power glitch
