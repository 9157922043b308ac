# Workload power of a layout at TT

set libs [split [string trim $::env(POWER_LIBS)]]
set database $::env(POWER_DB)
set activity_file $::env(POWER_ACTIVITY)
set table_file $::env(POWER_TABLE)

# Read the libraries and the layout
foreach lib $libs {
    read_liberty $lib
}
if {[string match *.def $database]} {
    foreach lef [split [string trim $::env(POWER_LEFS)]] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}

# Take extracted parasitics where there are some, else estimate them from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
    sta::set_path_divider $divider
    read_spef $::env(POWER_SPEF)
    sta::set_path_divider /
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {[info exists ::env(POWER_SDC)] && $::env(POWER_SDC) ne ""} {
    source $::env(POWER_SDC)
}

# Read the simulated toggle densities and duties by pin name, in transitions per ns
set channel [open $activity_file]
set entries 0
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
        set activity([string map [list "\\" ""] $name]) [list [expr {$density * 1e-9}] $duty]
        incr entries
    }
}
close $channel
puts "power: $entries toggle densities read from $activity_file"

# Annotate every pin and input port that the workload names
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
    set name [string map [list "\\" "" / .] [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr annotated
    } else {
        incr missing
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}
puts "power: $annotated pins annotated, $missing left to propagation"

# Write the power of every cell
set register_cells {^(SDF|DFF|DHL|DLL|ASYNC)}
proc write_table {file_name registers_only} {
    set table [open $file_name w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set total 0.0
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        set cell [get_property $inst ref_name]
        if {$registers_only && ![regexp $::register_cells $cell]} continue
        set power [sta::instance_power $inst [sta::cmd_scene]]
        set total [expr {$total + [lindex $power 3]}]
        puts $table [join [list [string map [list "\\" ""] [get_full_name $inst]] $cell {*}$power] "\t"]
    }
    close $table
    return $total
}
set total [write_table $table_file 0]
puts [format "power: %.3f mW in all, table %s" [expr {$total * 1e3}] $table_file]

# Hold the registers' data still, so that their clock pins alone are priced
if {[info exists ::env(POWER_CLOCK_TABLE)] && $::env(POWER_CLOCK_TABLE) ne ""} {
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        if {![regexp $::register_cells [get_property $inst ref_name]]} continue
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] eq "CLK"} continue
            set_power_activity -pins $pin -density 0 -duty 0
        }
    }
    set clock_total [write_table $::env(POWER_CLOCK_TABLE) 1]
    puts [format "power: %.3f mW in the registers with their data held, table %s" [expr {$clock_total * 1e3}] $::env(POWER_CLOCK_TABLE)]
}
